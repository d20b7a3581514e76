// ============================================================================
// seq_regfile.sv : core-side register file and load windows
// ============================================================================

module seq_regfile
  import seq_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             acc_start,
  input  logic             acc_we,
  input  logic [7:0]       acc_addr,
  input  logic [15:0]      acc_wdata,
  output logic             acc_finish,
  output logic             acc_take,
  output logic [15:0]      acc_rdata,

  input  logic             rate_lp,
  input  logic             sel_lp_seen,

  output logic             push_valid,
  output logic [31:0]      push_data,
  input  logic             drop_pulse,
  input  logic [3:0][6:0]  free_count,
  input  logic [3:0][15:0] drop_count,
  output logic [3:0]       drop_clear,

  input  logic [3:0]       op_ready_q,
  input  logic [3:0]       st_busy,
  input  logic [3:0]       st_full,

  output logic [3:0]       cfg_valid,
  output logic             cfg_we,
  output logic [1:0]       cfg_sel,
  output logic [7:0]       cfg_addr,
  output logic [31:0]      cfg_wdata,
  input  logic [3:0]       cfg_done,
  input  logic [3:0]       cfg_refused,
  input  logic [3:0][31:0] cfg_rdata,

  output logic             budget_we,
  output logic [15:0]      budget_wdata,
  input  logic [15:0]      budget,
  input  logic [15:0]      total,
  input  logic             ramp_running,
  input  logic             deny_pulse,
  output logic             prof_req,
  output logic             prof_we,
  output logic [7:0]       prof_addr,
  output logic [47:0]      prof_wdata,
  input  logic             prof_done,
  input  logic             prof_write,
  input  logic [47:0]      prof_rdata,

  input  logic [7:0]       pump_en_q,
  input  logic [7:0]       pump_ok_q,
  input  logic [7:0]       pump_ramp_q
);

  // Register map
  localparam logic [7:0] ADDR_ID       = 8'h00;
  localparam logic [7:0] ADDR_CLKSTAT  = 8'h02;
  localparam logic [7:0] ADDR_ERR      = 8'h03;
  localparam logic [7:0] ADDR_OPLO     = 8'h04;
  localparam logic [7:0] ADDR_OPHI     = 8'h05;
  localparam logic [7:0] ADDR_PLSTAT   = 8'h06;
  localparam logic [5:0] ADDR_RFREE    = 6'h02;
  localparam logic [5:0] ADDR_RDROP    = 6'h03;
  localparam logic [7:0] ADDR_BUDGET   = 8'h10;
  localparam logic [7:0] ADDR_TOTAL    = 8'h11;
  localparam logic [7:0] ADDR_PUMPSTAT = 8'h12;
  localparam logic [7:0] ADDR_RAMPSTAT = 8'h13;
  localparam logic [7:0] ADDR_LDCTL    = 8'h14;
  localparam logic [7:0] ADDR_LDADDR   = 8'h15;
  localparam logic [7:0] ADDR_LDD0     = 8'h16;
  localparam logic [7:0] ADDR_LDD1     = 8'h17;
  localparam logic [7:0] ADDR_LDD2     = 8'h18;

  // Load window targets and configuration selects
  localparam logic [1:0] TARGET_MICROCODE = 2'd0;
  localparam logic [1:0] TARGET_TRIM      = 2'd1;
  localparam logic [1:0] TARGET_PROFILE   = 2'd2;
  localparam logic [1:0] SEL_RESULT       = 2'd2;

  typedef enum logic [1:0] {
    S_IDLE,
    S_CFG,
    S_PROF
  } state_t;

  state_t           state;
  logic [3:0]       err;
  logic [15:0]      op_low;
  logic             half_valid;
  logic [1:0]       ld_target;
  logic [3:0]       ld_mask;
  logic [7:0]       ld_addr;
  logic [15:0]      ldd0;
  logic [15:0]      ldd1;
  logic [15:0]      ldd2;
  logic [3:0]       st_busy_q;
  logic [3:0]       st_full_q;
  logic [3:0]       cfg_done_q;
  logic [3:0]       cfg_refused_q;
  logic [3:0][31:0] cfg_rdata_q;
  logic [3:0]       cfg_rdata_clk;
  logic [3:0]       cfg_wait;
  logic [1:0]       cfg_age;
  logic             refused_seen;

  logic             do_write;
  logic             result_access;
  logic [1:0]       result_plane;
  logic [1:0]       lowest_plane;
  logic             commit_plane;
  logic             commit_empty;
  logic             commit_profile;
  logic             window_read;
  logic             read_plane_window;
  logic             read_profile;
  logic             read_result;
  logic             window_empty_read;
  logic             plane_access;
  logic [3:0]       plane_set;
  logic [1:0]       read_plane;
  logic [31:0]      read_word;
  logic [3:0]       wait_next;
  logic             refused_now;
  logic [15:0]      read_value;
  logic [3:0]       err_set;
  logic [3:0]       err_clear;

  // --------------------------------------------------------------------------
  // Plane link capture
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      st_busy_q     <= '0;
      st_full_q     <= '0;
      cfg_done_q    <= '0;
      cfg_refused_q <= '0;
    end else begin
      st_busy_q     <= st_busy;
      st_full_q     <= st_full;
      cfg_done_q    <= cfg_done;
      cfg_refused_q <= cfg_refused;
    end
  end

  // Read data flops run only while their plane owes an answer
  for (genvar p = 0; p < PLANES; p++) begin : g_rdata
    seq_clkgate u_cg_rdata (
      .clk    (clk),
      .en     (cfg_wait[p]),
      .scan_en(scan_en),
      .gclk   (cfg_rdata_clk[p])
    );

    logic [31:0] captured;

    always_ff @(posedge cfg_rdata_clk[p]) begin
      captured <= cfg_rdata[p];
    end

    assign cfg_rdata_q[p] = captured;
  end

  // --------------------------------------------------------------------------
  // Access decode
  // --------------------------------------------------------------------------

  assign do_write      = acc_start && acc_we;
  assign result_access = (acc_addr[7:5] >= 3'd2) && (acc_addr[7:5] <= 3'd5) && (acc_addr[4:0] < 5'(RESULT_WORDS));
  assign result_plane  = 2'(acc_addr[7:5] - 3'd2);

  always_comb begin
    lowest_plane = 2'd0;
    for (int p = PLANES - 1; p >= 0; p--) begin
      if (ld_mask[p]) begin
        lowest_plane = 2'(p);
      end
    end
  end

  // Microcode commits on LDD1, trim on LDD0, profile on LDD2
  always_comb begin
    logic commit_word;
    commit_word    = acc_we && (((acc_addr == ADDR_LDD1) && (ld_target == TARGET_MICROCODE))
                                || ((acc_addr == ADDR_LDD0) && (ld_target == TARGET_TRIM)));
    commit_plane   = commit_word && (ld_mask != 4'd0);
    commit_empty   = commit_word && (ld_mask == 4'd0);
    commit_profile = acc_we && (acc_addr == ADDR_LDD2) && (ld_target == TARGET_PROFILE);
  end

  assign window_read       = !acc_we && (acc_addr == ADDR_LDD0);
  assign read_plane_window = window_read && (ld_target <= TARGET_TRIM) && (ld_mask != 4'd0);
  assign read_profile      = window_read && (ld_target == TARGET_PROFILE);
  assign window_empty_read = window_read && !read_plane_window && !read_profile;
  assign read_result       = !acc_we && result_access;
  assign plane_access      = commit_plane || read_plane_window || read_result;

  always_comb begin
    plane_set = 4'd0;
    if (commit_plane) begin
      plane_set = ld_mask;
    end else if (read_plane_window) begin
      plane_set[lowest_plane] = 1'b1;
    end else if (read_result) begin
      plane_set[result_plane] = 1'b1;
    end
  end

  assign read_plane = read_result ? result_plane : lowest_plane;
  assign read_word  = cfg_rdata_q[read_plane];
  assign wait_next  = cfg_wait & ~cfg_done_q;
  assign refused_now = |(cfg_wait & cfg_done_q & cfg_refused_q);

  // --------------------------------------------------------------------------
  // Read multiplexer
  // --------------------------------------------------------------------------

  always_comb begin
    read_value = 16'd0;
    case (acc_addr)
      ADDR_ID:       read_value = ID_VALUE;
      ADDR_CLKSTAT:  read_value = {13'd0, (sel_lp_seen != rate_lp), sel_lp_seen, rate_lp};
      ADDR_ERR:      read_value = {12'd0, err};
      ADDR_PLSTAT:   read_value = {4'd0, op_ready_q, st_full_q, st_busy_q};
      ADDR_BUDGET:   read_value = budget;
      ADDR_TOTAL:    read_value = total;
      ADDR_PUMPSTAT: read_value = {pump_ok_q, pump_en_q};
      ADDR_RAMPSTAT: read_value = {7'd0, ramp_running, pump_ramp_q};
      ADDR_LDCTL:    read_value = {8'd0, ld_mask, 2'd0, ld_target};
      ADDR_LDADDR:   read_value = {8'd0, ld_addr};
      ADDR_LDD1:     read_value = ldd1;
      ADDR_LDD2:     read_value = ldd2;
      default: begin
        if (acc_addr[7:2] == ADDR_RFREE) begin
          read_value = {9'd0, free_count[acc_addr[1:0]]};
        end else if (acc_addr[7:2] == ADDR_RDROP) begin
          read_value = drop_count[acc_addr[1:0]];
        end
      end
    endcase
  end

  // --------------------------------------------------------------------------
  // Error register
  // --------------------------------------------------------------------------

  assign err_set[0] = do_write && (acc_addr == ADDR_OPHI) && !half_valid;
  assign err_set[1] = (state == S_CFG) && (wait_next == 4'd0) && !read_result && (refused_seen || refused_now);
  assign err_set[2] = deny_pulse;
  assign err_set[3] = drop_pulse;
  assign err_clear  = (do_write && (acc_addr == ADDR_ERR)) ? acc_wdata[3:0] : 4'd0;

  // A new event wins over a clear of the same bit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      err <= '0;
    end else begin
      err <= (err & ~err_clear) | err_set;
    end
  end

  // --------------------------------------------------------------------------
  // Operation halves
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_low     <= '0;
      half_valid <= 1'b0;
      push_valid <= 1'b0;
    end else begin
      push_valid <= do_write && (acc_addr == ADDR_OPHI) && half_valid;
      if (do_write && (acc_addr == ADDR_OPLO)) begin
        op_low     <= acc_wdata;
        half_valid <= 1'b1;
      end else if (do_write && (acc_addr == ADDR_OPHI)) begin
        half_valid <= 1'b0;
      end
    end
  end

  // The captured access holds until the next one and feeds the queue directly
  assign push_data = {acc_wdata, op_low};

  // --------------------------------------------------------------------------
  // Queue and arbiter writes
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_clear <= '0;
      budget_we  <= 1'b0;
    end else begin
      for (int p = 0; p < PLANES; p++) begin
        drop_clear[p] <= do_write && (acc_addr == {ADDR_RDROP, 2'(p)});
      end
      budget_we <= do_write && (acc_addr == ADDR_BUDGET);
    end
  end

  assign budget_wdata = acc_wdata;

  // --------------------------------------------------------------------------
  // Load window and access sequencing
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= S_IDLE;
      acc_finish   <= 1'b0;
      ld_target    <= '0;
      ld_mask      <= '0;
      ld_addr      <= '0;
      ldd0         <= '0;
      ldd1         <= '0;
      ldd2         <= '0;
      cfg_valid    <= '0;
      cfg_sel      <= '0;
      cfg_addr     <= '0;
      cfg_wait     <= '0;
      refused_seen <= 1'b0;
      prof_req     <= 1'b0;
    end else begin
      acc_finish <= 1'b0;
      cfg_valid  <= '0;

      case (state)
        S_IDLE: begin
          if (acc_start) begin
            if (acc_we && (acc_addr == ADDR_LDCTL)) begin
              ld_target <= acc_wdata[1:0];
              ld_mask   <= acc_wdata[7:4];
            end
            if (acc_we && (acc_addr == ADDR_LDADDR)) begin
              ld_addr <= acc_wdata[7:0];
            end
            if (acc_we && (acc_addr == ADDR_LDD0)) begin
              ldd0 <= acc_wdata;
            end
            if (acc_we && (acc_addr == ADDR_LDD1)) begin
              ldd1 <= acc_wdata;
            end
            if (acc_we && (acc_addr == ADDR_LDD2)) begin
              ldd2 <= acc_wdata;
            end

            if (plane_access) begin
              cfg_valid    <= plane_set;
              cfg_wait     <= plane_set;
              cfg_sel      <= read_result ? SEL_RESULT : ld_target;
              cfg_addr     <= read_result ? {3'd0, acc_addr[4:0]} : ld_addr;
              refused_seen <= 1'b0;
              state        <= S_CFG;
            end else if (commit_profile || read_profile) begin
              prof_req <= 1'b1;
              state    <= S_PROF;
            end else begin
              acc_finish <= 1'b1;
              if (commit_empty) begin
                ld_addr <= ld_addr + 8'd1;
              end
              if (window_empty_read) begin
                ldd1 <= '0;
                ldd2 <= '0;
              end
            end
          end
        end

        S_CFG: begin
          cfg_wait     <= wait_next;
          refused_seen <= refused_seen || refused_now;
          if (wait_next == 4'd0) begin
            acc_finish <= 1'b1;
            state      <= S_IDLE;
            if (commit_plane) begin
              ld_addr <= ld_addr + 8'd1;
            end
            if (read_plane_window) begin
              ldd1 <= (ld_target == TARGET_TRIM) ? 16'd0 : read_word[31:16];
              ldd2 <= '0;
            end
          end
        end

        default: begin
          if (prof_done) begin
            prof_req   <= 1'b0;
            acc_finish <= 1'b1;
            state      <= S_IDLE;
            if (acc_we) begin
              ld_addr <= ld_addr + 8'd1;
            end else begin
              ldd1 <= prof_rdata[31:16];
              ldd2 <= prof_rdata[47:32];
            end
          end
        end
      endcase
    end
  end

  // Window data straight from the data registers, which hold during the access
  assign cfg_we     = acc_we;
  assign cfg_wdata  = {ldd1, ldd0};
  assign prof_we    = acc_we;
  assign prof_addr  = ld_addr;
  assign prof_wdata = {ldd2, ldd1, ldd0};

  // --------------------------------------------------------------------------
  // Edge at which an access takes effect
  // --------------------------------------------------------------------------

  // A core reset clears all that an access changes before this edge, and
  // the register port performs the access again after the reset only if
  // the edge has not passed. A register access takes effect at its start,
  // a read when its data are loaded, a plane commit when the planes' SRAMs
  // take the word, at the third edge after the request leaves (partition
  // input register, SRAM input registers, SRAM), and a profile commit when
  // the profile SRAM takes it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_age <= '0;
    end else if ((state == S_IDLE) && acc_start && plane_access) begin
      cfg_age <= 2'd1;
    end else if ((state == S_CFG) && (cfg_age != 2'd3)) begin
      cfg_age <= cfg_age + 2'd1;
    end
  end

  assign acc_take = (acc_start && (state == S_IDLE) && !plane_access && !commit_profile && !read_profile)
                  || ((state == S_CFG) && (acc_we ? (cfg_age == 2'd3) : (wait_next == 4'd0)))
                  || ((state == S_PROF) && (acc_we ? prof_write : prof_done));

  // --------------------------------------------------------------------------
  // Read data to the crossing
  // --------------------------------------------------------------------------

  // No reset: the dclk side samples this register after a core reset may
  // have hit, so it must not change then.
  always_ff @(posedge clk) begin
    if (acc_start && (state == S_IDLE) && !plane_access && !commit_profile && !read_profile) begin
      acc_rdata <= acc_we ? 16'd0 : read_value;
    end else if ((state == S_CFG) && (wait_next == 4'd0)) begin
      acc_rdata <= acc_we ? 16'd0 : read_word[15:0];
    end else if ((state == S_PROF) && prof_done) begin
      acc_rdata <= acc_we ? 16'd0 : prof_rdata[15:0];
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  a_start_when_idle : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    acc_start |-> (state == S_IDLE));

  a_done_expected : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    |(cfg_done_q & ~cfg_wait) == 1'b0);

  a_prof_done_expected : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    prof_done |-> prof_req);

endmodule

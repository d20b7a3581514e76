// ============================================================================
// seq_plane_if.sv : pin registers and links of one plane
// ============================================================================

module seq_plane_if
  import seq_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                test_mode,
  input  logic                                scan_en,

  input  logic                                rate_lp,
  input  logic [SLICE_BITS-1:0]               sense,
  output logic [DRIVE_BITS-1:0]               drive,
  input  logic                                op_valid,
  input  logic [31:0]                         op_data,
  output logic                                op_credit,
  output logic                                op_ready,
  output logic                                st_busy,
  output logic                                st_full,
  output logic                                pump_req,
  output logic [7:0]                          pump_phase,
  output logic [7:0]                          pump_trim,
  input  logic                                pump_grant,
  input  logic                                pump_deny,
  input  logic                                cfg_valid,
  input  logic                                cfg_we,
  input  logic [1:0]                          cfg_sel,
  input  logic [7:0]                          cfg_addr,
  input  logic [31:0]                         cfg_wdata,
  output logic                                cfg_done,
  output logic                                cfg_refused,
  output logic [31:0]                         cfg_rdata,

  output logic                                rate_lp_q,
  output logic                                op_pending,
  output logic [1:0]                          op_kind,
  output logic [19:0]                         op_row,
  input  logic                                result_write,
  input  logic [3:0]                          result_status,
  input  logic [7:0]                          result_loop,
  output logic                                result_full,
  output logic                                cfg_access,
  output logic                                cfg_target,
  output logic                                cfg_write,
  output logic [7:0]                          cfg_address,
  output logic [31:0]                         cfg_data,
  input  logic [31:0]                         microcode_q,
  input  logic [15:0]                         trim_q,
  input  logic [DRIVE_GROUPS-1:0]             drive_write,
  input  logic [15:0]                         drive_data,
  input  logic                                drive_clear,
  input  logic                                sense_mode,
  input  logic                                slice_strobe,
  input  logic                                pump_raise,
  input  logic                                pump_drop,
  input  logic [7:0]                          pump_phase_next,
  input  logic [7:0]                          pump_level,
  output logic                                pump_request,
  output logic                                pump_granted,
  output logic                                pump_denied,

  input  logic                                sense_capture,
  output logic [SLICE_BITS-1:0]               sense_q,
  input  logic [SECTORS-1:0][SECTOR_BITS-1:0] totals
);

  localparam int SENSE_GROUPS = SLICE_BITS / LANE_BITS;
  localparam int TOTAL_BLOCKS = SECTORS / 4;

  // ==========================================================================
  // Input registers
  // ==========================================================================

  logic        op_valid_q;
  logic [31:0] op_data_q;
  logic        pump_grant_q;
  logic        pump_deny_q;
  logic        cfg_valid_q;
  logic        cfg_we_q;
  logic [1:0]  cfg_sel_q;
  logic [7:0]  cfg_addr_q;
  logic [31:0] cfg_wdata_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rate_lp_q    <= 1'b0;
      op_valid_q   <= 1'b0;
      op_data_q    <= '0;
      pump_grant_q <= 1'b0;
      pump_deny_q  <= 1'b0;
      cfg_valid_q  <= 1'b0;
      cfg_we_q     <= 1'b0;
      cfg_sel_q    <= '0;
      cfg_addr_q   <= '0;
      cfg_wdata_q  <= '0;
    end else begin
      rate_lp_q    <= rate_lp;
      op_valid_q   <= op_valid;
      op_data_q    <= op_data;
      pump_grant_q <= pump_grant;
      pump_deny_q  <= pump_deny;
      cfg_valid_q  <= cfg_valid;
      cfg_we_q     <= cfg_we;
      cfg_sel_q    <= cfg_sel;
      cfg_addr_q   <= cfg_addr;
      cfg_wdata_q  <= cfg_wdata;
    end
  end

  assign pump_granted = pump_grant_q;
  assign pump_denied  = pump_deny_q;

  // Sense flops load only for a requested slice. They have no reset because
  // nothing reads them before the first capture.
  logic [SENSE_GROUPS-1:0] sense_clk;

  for (genvar b = 0; b < SENSE_GROUPS; b++) begin : g_sense
    seq_clkgate u_gate (
      .clk    (clk),
      .en     (sense_capture),
      .scan_en(scan_en),
      .gclk   (sense_clk[b])
    );

    logic [LANE_BITS-1:0] captured_q;

    always_ff @(posedge sense_clk[b]) begin
      captured_q <= sense[b*LANE_BITS +: LANE_BITS];
    end

    assign sense_q[b*LANE_BITS +: LANE_BITS] = captured_q;
  end

  // ==========================================================================
  // Operation slots and status
  // ==========================================================================

  logic [1:0]  slot_count_q;
  logic [1:0]  slot_count_d;
  logic [31:0] slot0_q;
  logic [31:0] slot1_q;
  logic        push;
  logic        pop;
  logic        slot0_load;
  logic        slot1_load;
  logic        slot0_clk;
  logic        slot1_clk;
  logic        st_busy_q;
  logic        st_full_q;
  logic        op_credit_q;
  logic        op_ready_q;
  logic        read_last_word;

  // A push without a free slot is a sender error and is dropped, also when
  // a slot frees in the same cycle
  assign push         = op_valid_q && (slot_count_q != 2'd2);
  assign pop          = result_write;
  assign slot_count_d = slot_count_q + {1'b0, push} - {1'b0, pop};
  assign slot0_load   = (push && ((slot_count_q == 2'd0) || pop)) || (pop && (slot_count_q == 2'd2));
  assign slot1_load   = push && (slot_count_q == 2'd1) && !pop;

  seq_clkgate u_slot0_gate (
    .clk    (clk),
    .en     (slot0_load),
    .scan_en(scan_en),
    .gclk   (slot0_clk)
  );

  seq_clkgate u_slot1_gate (
    .clk    (clk),
    .en     (slot1_load),
    .scan_en(scan_en),
    .gclk   (slot1_clk)
  );

  always_ff @(posedge slot0_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot0_q <= '0;
    end else begin
      slot0_q <= (slot_count_q == 2'd2) ? slot1_q : op_data_q;
    end
  end

  always_ff @(posedge slot1_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot1_q <= '0;
    end else begin
      slot1_q <= op_data_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_count_q <= '0;
      st_busy_q    <= 1'b0;
      st_full_q    <= 1'b0;
      op_credit_q  <= 1'b0;
      op_ready_q   <= 1'b0;
    end else begin
      slot_count_q <= slot_count_d;
      st_busy_q    <= (slot_count_d != 2'd0);
      op_credit_q  <= pop;
      op_ready_q   <= 1'b1;
      if (result_write) begin
        st_full_q <= 1'b1;
      end else if (read_last_word) begin
        st_full_q <= 1'b0;
      end
    end
  end

  assign op_pending  = (slot_count_q != 2'd0);
  assign op_kind     = slot0_q[29:28];
  assign op_row      = slot0_q[19:0];
  assign result_full = st_full_q;
  assign op_credit   = op_credit_q;
  assign op_ready    = op_ready_q;
  assign st_busy     = st_busy_q;
  assign st_full     = st_full_q;

  // ==========================================================================
  // Result buffer
  // ==========================================================================

  logic [3:0]                                 result_status_q;
  logic [1:0]                                 result_kind_q;
  logic [7:0]                                 result_loop_q;
  logic [7:0]                                 result_tag_q;
  logic [1:0]                                 result_plane_q;
  logic [SECTORS-1:0][SECTOR_BITS-1:0]        result_totals_q;
  logic                                       header_clk;
  logic [TOTAL_BLOCKS-1:0]                    totals_clk;

  seq_clkgate u_header_gate (
    .clk    (clk),
    .en     (result_write),
    .scan_en(scan_en),
    .gclk   (header_clk)
  );

  always_ff @(posedge header_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_status_q <= '0;
      result_kind_q   <= '0;
      result_loop_q   <= '0;
      result_tag_q    <= '0;
      result_plane_q  <= '0;
    end else begin
      result_status_q <= result_status;
      result_kind_q   <= slot0_q[29:28];
      result_loop_q   <= result_loop;
      result_tag_q    <= slot0_q[27:20];
      result_plane_q  <= slot0_q[31:30];
    end
  end

  for (genvar k = 0; k < TOTAL_BLOCKS; k++) begin : g_totals
    seq_clkgate u_gate (
      .clk    (clk),
      .en     (result_write),
      .scan_en(scan_en),
      .gclk   (totals_clk[k])
    );

    logic [3:0][SECTOR_BITS-1:0] block_q;

    always_ff @(posedge totals_clk[k] or negedge rst_n) begin
      if (!rst_n) begin
        block_q <= '0;
      end else begin
        block_q <= totals[4*k +: 4];
      end
    end

    assign result_totals_q[4*k +: 4] = block_q;
  end

  // ==========================================================================
  // Configuration link
  // ==========================================================================

  typedef enum logic [1:0] {
    SOURCE_NONE,
    SOURCE_MICROCODE,
    SOURCE_TRIM,
    SOURCE_RESULT
  } source_t;

  logic        cfg_sram;
  logic        cfg_refuse;
  source_t     source_d;
  logic [2:0]  stage_valid_q;
  logic [2:0]  stage_refused_q;
  source_t     stage_source_q [3];
  logic [4:0]  stage_word_q [3];
  logic [15:0] result_word;
  logic [31:0] read_data;
  logic        cfg_done_q;
  logic        cfg_refused_q;
  logic [31:0] cfg_rdata_q;

  // SRAM access is refused while an operation is executing or buffered
  assign cfg_sram    = cfg_valid_q && !cfg_sel_q[1];
  assign cfg_refuse  = cfg_sram && st_busy_q;
  assign cfg_access  = cfg_sram && !st_busy_q;
  assign cfg_target  = cfg_sel_q[0];
  assign cfg_write   = cfg_we_q;
  assign cfg_address = cfg_addr_q;
  assign cfg_data    = cfg_wdata_q;

  always_comb begin
    source_d = SOURCE_NONE;
    if (cfg_access && !cfg_we_q) begin
      source_d = cfg_sel_q[0] ? SOURCE_TRIM : SOURCE_MICROCODE;
    end else if (cfg_valid_q && (cfg_sel_q == 2'd2) && !cfg_we_q && (cfg_addr_q < 8'(RESULT_WORDS))) begin
      source_d = SOURCE_RESULT;
    end
  end

  // Every answer leaves four cycles after capture, when SRAM read data has
  // reached its output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid_q   <= '0;
      stage_refused_q <= '0;
      for (int i = 0; i < 3; i++) begin
        stage_source_q[i] <= SOURCE_NONE;
        stage_word_q[i]   <= '0;
      end
    end else begin
      stage_valid_q     <= {stage_valid_q[1:0], cfg_valid_q};
      stage_refused_q   <= {stage_refused_q[1:0], cfg_refuse};
      stage_source_q[0] <= source_d;
      stage_word_q[0]   <= cfg_addr_q[4:0];
      for (int i = 1; i < 3; i++) begin
        stage_source_q[i] <= stage_source_q[i-1];
        stage_word_q[i]   <= stage_word_q[i-1];
      end
    end
  end

  always_comb begin
    unique case (stage_word_q[2])
      5'd0:    result_word = {result_loop_q, 2'b00, result_kind_q, result_status_q};
      5'd1:    result_word = {6'd0, result_plane_q, result_tag_q};
      default: result_word = {2'b00, result_totals_q[4'(stage_word_q[2] - 5'd2)]};
    endcase
  end

  always_comb begin
    unique case (stage_source_q[2])
      SOURCE_MICROCODE: read_data = microcode_q;
      SOURCE_TRIM:      read_data = {16'd0, trim_q};
      SOURCE_RESULT:    read_data = {16'd0, result_word};
      default:          read_data = '0;
    endcase
  end

  assign read_last_word = stage_valid_q[2] && (stage_source_q[2] == SOURCE_RESULT)
                        && (stage_word_q[2] == 5'(RESULT_WORDS - 1)) && st_full_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_done_q    <= 1'b0;
      cfg_refused_q <= 1'b0;
    end else begin
      cfg_done_q    <= stage_valid_q[2];
      cfg_refused_q <= stage_valid_q[2] && stage_refused_q[2];
    end
  end

  // Read data is clocked only for an answer, and in reset
  logic rdata_clk;

  seq_clkgate u_rdata_gate (
    .clk    (clk),
    .en     (stage_valid_q[2] | ~rst_n),
    .scan_en(scan_en),
    .gclk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_rdata_q <= '0;
    end else begin
      cfg_rdata_q <= read_data;
    end
  end

  assign cfg_done    = cfg_done_q;
  assign cfg_refused = cfg_refused_q;
  assign cfg_rdata   = cfg_rdata_q;

  // ==========================================================================
  // Drive outputs
  // ==========================================================================

  logic [DRIVE_GROUPS-1:0][15:0] group_q;
  logic [DRIVE_GROUPS-1:0]       group_clk;
  logic                          strobe_q;
  logic [DRIVE_BITS-1:0]         drive_q;

  // A clear loads every group from drive_data, which the engine holds at 0
  // with drive_clear, so that the clear stays off the data pins
  for (genvar g = 0; g < DRIVE_GROUPS; g++) begin : g_group
    seq_clkgate u_gate (
      .clk    (clk),
      .en     (drive_write[g] | drive_clear),
      .scan_en(scan_en),
      .gclk   (group_clk[g])
    );

    logic [15:0] bits_q;

    always_ff @(posedge group_clk[g] or negedge rst_n) begin
      if (!rst_n) begin
        bits_q <= '0;
      end else begin
        bits_q <= drive_data;
      end
    end

    assign group_q[g] = bits_q;
  end

  // Bit 95 carries the slice strobe during SENSE and group 5 bit 15 otherwise
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_q <= 1'b0;
    end else if (drive_clear) begin
      strobe_q <= 1'b0;
    end else if (sense_mode) begin
      strobe_q <= slice_strobe;
    end else if (drive_write[DRIVE_GROUPS-1]) begin
      strobe_q <= drive_data[15];
    end else begin
      strobe_q <= group_q[DRIVE_GROUPS-1][15];
    end
  end

  assign drive_q = {strobe_q, group_q[DRIVE_GROUPS-1][14:0], group_q[DRIVE_GROUPS-2:0]};
  assign drive   = drive_q & ~{DRIVE_BITS{test_mode}};

  // ==========================================================================
  // Pump request
  // ==========================================================================

  logic       pump_req_q;
  logic [7:0] pump_phase_q;
  logic [7:0] pump_trim_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pump_req_q   <= 1'b0;
      pump_phase_q <= '0;
      pump_trim_q  <= '0;
    end else begin
      pump_req_q <= pump_raise | (pump_req_q & ~pump_drop);
      if (pump_raise) begin
        pump_phase_q <= pump_phase_next;
        pump_trim_q  <= pump_level;
      end
    end
  end

  assign pump_request = pump_req_q;
  assign pump_req     = pump_req_q;
  assign pump_phase   = pump_phase_q;
  assign pump_trim    = pump_trim_q;

  // ==========================================================================
  // Assertions
  // ==========================================================================

  a_two_slots: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    slot_count_q <= 2'd2);

  a_result_write_allowed: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    result_write |-> !st_full_q && (slot_count_q != 2'd0));

  a_raise_when_low: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    pump_raise |-> !pump_req_q && !pump_grant_q && !pump_deny_q);

  a_grant_after_request: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    $rose(pump_grant_q) |-> pump_req_q);

  a_clear_data_zero: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    drive_clear |-> (drive_write == '0) && (drive_data == '0));

  a_drive_idle_clear: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (slot_count_q == 2'd0) |-> (drive_q == '0));

endmodule

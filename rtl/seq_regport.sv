// ============================================================================
// seq_regport.sv : register port handshake and dclk to core crossing
// ============================================================================

module seq_regport (
  input  logic        dclk,
  input  logic        dclk_rst_n,
  input  logic        scan_en,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [15:0] reg_wdata,
  output logic        reg_ack,
  output logic [15:0] reg_rdata,

  input  logic        clk,
  input  logic        rst_n,
  output logic        acc_start,
  output logic        acc_we,
  output logic [7:0]  acc_addr,
  output logic [15:0] acc_wdata,
  input  logic        acc_finish,
  input  logic        acc_take,
  input  logic [15:0] acc_rdata
);

  localparam logic [7:0] DSTAT_ADDR = 8'h01;

  typedef enum logic [1:0] {
    D_IDLE,
    D_LOAD,
    D_WAIT,
    D_ACK
  } dside_state_t;

  typedef enum logic [1:0] {
    F_RAISE,
    F_DROP,
    F_BUSY,
    F_OFF
  } flush_state_t;

  typedef enum logic [1:0] {
    C_IDLE,
    C_EXEC,
    C_DONE
  } core_state_t;

  // dclk side
  dside_state_t dside_state;
  flush_state_t flush_state;
  logic         req_level;
  logic         flush_level;
  logic         held_tag;
  logic         held_we;
  logic [7:0]   held_addr;
  logic [15:0]  held_wdata;
  logic         held_clk;
  logic         accept;
  logic         flush_active;
  logic [15:0]  dstat;
  logic         done_seen;
  logic         busy_seen;
  logic         echo_seen;
  logic         alive_seen;

  // core side
  core_state_t  core_state;
  logic         req_seen;
  logic         flush_seen;
  logic         flush_take;
  logic         flush_echo;
  logic         done_level;
  logic         busy_level;
  logic         alive;
  logic         capture;
  logic         capture_clk;
  logic         start_q;
  logic         acc_tag;
  logic         served_tag;
  logic         served_q;

  // --------------------------------------------------------------------------
  // Synchronizers into dclk
  // --------------------------------------------------------------------------

  seq_sync #(.RESET_VALUE(1'b0)) u_sync_done (
    .clk  (dclk),
    .rst_n(dclk_rst_n),
    .d    (done_level),
    .q    (done_seen)
  );

  // Busy reads high after a dclk reset until the core says otherwise
  seq_sync #(.RESET_VALUE(1'b1)) u_sync_busy (
    .clk  (dclk),
    .rst_n(dclk_rst_n),
    .d    (busy_level),
    .q    (busy_seen)
  );

  seq_sync #(.RESET_VALUE(1'b0)) u_sync_flush_echo (
    .clk  (dclk),
    .rst_n(dclk_rst_n),
    .d    (flush_echo),
    .q    (echo_seen)
  );

  seq_sync #(.RESET_VALUE(1'b0)) u_sync_core_alive (
    .clk  (dclk),
    .rst_n(dclk_rst_n),
    .d    (alive),
    .q    (alive_seen)
  );

  // --------------------------------------------------------------------------
  // Flush after a dclk reset
  // --------------------------------------------------------------------------

  always_ff @(posedge dclk or negedge dclk_rst_n) begin
    if (!dclk_rst_n) begin
      flush_state <= F_RAISE;
      flush_level <= 1'b0;
    end else begin
      case (flush_state)
        F_RAISE: begin
          flush_level <= 1'b1;
          if (flush_level && echo_seen) begin
            flush_level <= 1'b0;
            flush_state <= F_DROP;
          end
        end
        F_DROP: begin
          if (!echo_seen) begin
            flush_state <= F_BUSY;
          end
        end
        F_BUSY: begin
          if (!busy_seen) begin
            flush_state <= F_OFF;
          end
        end
        default: begin
          flush_state <= F_OFF;
        end
      endcase
    end
  end

  assign flush_active = (flush_state != F_OFF);
  assign dstat        = {14'd0, flush_active, !alive_seen};

  // --------------------------------------------------------------------------
  // dclk handshake
  // --------------------------------------------------------------------------

  assign accept = (dside_state == D_IDLE) && reg_req && (reg_addr != DSTAT_ADDR)
                  && !flush_active && !done_seen && !busy_seen;

  always_ff @(posedge dclk or negedge dclk_rst_n) begin
    if (!dclk_rst_n) begin
      dside_state <= D_IDLE;
      req_level   <= 1'b0;
      reg_ack     <= 1'b0;
      reg_rdata   <= '0;
    end else begin
      case (dside_state)
        D_IDLE: begin
          if (reg_req && (reg_addr == DSTAT_ADDR)) begin
            reg_ack     <= 1'b1;
            reg_rdata   <= dstat;
            dside_state <= D_ACK;
          end else if (accept) begin
            dside_state <= D_LOAD;
          end
        end
        D_LOAD: begin
          req_level   <= 1'b1;
          dside_state <= D_WAIT;
        end
        D_WAIT: begin
          if (done_seen) begin
            req_level   <= 1'b0;
            reg_ack     <= 1'b1;
            reg_rdata   <= acc_rdata;
            dside_state <= D_ACK;
          end
        end
        default: begin
          if (!reg_req) begin
            reg_ack     <= 1'b0;
            dside_state <= D_IDLE;
          end
        end
      endcase
    end
  end

  // The held request has no reset, so an access that the core has already
  // seen still finds its address and data after a dclk reset.
  seq_clkgate u_cg_held (
    .clk    (dclk),
    .en     (accept),
    .scan_en(scan_en),
    .gclk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_we    <= reg_we;
    held_addr  <= reg_addr;
    held_wdata <= reg_wdata;
  end

  // Each access carries a tag, so that the core can tell it from the last
  // one that took effect
  always_ff @(posedge held_clk or negedge dclk_rst_n) begin
    if (!dclk_rst_n) begin
      held_tag <= 1'b0;
    end else begin
      held_tag <= !held_tag;
    end
  end

  // --------------------------------------------------------------------------
  // Synchronizers into the core
  // --------------------------------------------------------------------------

  seq_sync #(.RESET_VALUE(1'b0)) u_sync_req (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (req_level),
    .q    (req_seen)
  );

  seq_sync #(.RESET_VALUE(1'b0)) u_sync_flush (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (flush_level),
    .q    (flush_seen)
  );

  // --------------------------------------------------------------------------
  // Core handshake
  // --------------------------------------------------------------------------

  assign capture = (core_state == C_IDLE) && req_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_state <= C_IDLE;
      start_q    <= 1'b0;
      done_level <= 1'b0;
      busy_level <= 1'b0;
      alive      <= 1'b0;
    end else begin
      alive   <= 1'b1;
      start_q <= capture;
      case (core_state)
        C_IDLE: begin
          if (req_seen) begin
            busy_level <= 1'b1;
            core_state <= C_EXEC;
          end
        end
        C_EXEC: begin
          if ((start_q && served_q) || acc_finish) begin
            done_level <= 1'b1;
            core_state <= C_DONE;
          end
        end
        default: begin
          if (!req_seen) begin
            done_level <= 1'b0;
            busy_level <= 1'b0;
            core_state <= C_IDLE;
          end
        end
      endcase
    end
  end

  // The request level leaves one dclk cycle after the held data and is seen
  // two core cycles later, so the data are settled when they are copied.
  seq_clkgate u_cg_capture (
    .clk    (clk),
    .en     (capture),
    .scan_en(scan_en),
    .gclk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    acc_tag   <= held_tag;
    served_q  <= (held_tag == served_tag);
    acc_we    <= held_we;
    acc_addr  <= held_addr;
    acc_wdata <= held_wdata;
  end

  // --------------------------------------------------------------------------
  // Access performed once across a core reset
  // --------------------------------------------------------------------------

  // served_tag has no reset, so that it keeps through a core reset the tag
  // of the last access that took effect. A request found again after the
  // reset with that tag is acknowledged without being performed again.
  assign acc_start = start_q && !served_q;

  // The tags start again after a dclk reset. The core takes the new held
  // tag as performed only once it is idle, and echoes the flush only then,
  // so that no access still running can record an old tag after it.
  assign flush_take = flush_seen && (core_state == C_IDLE) && !req_seen;

  always_ff @(posedge clk) begin
    if (acc_take) begin
      served_tag <= acc_tag;
    end else if (flush_take) begin
      served_tag <= held_tag;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_echo <= 1'b0;
    end else begin
      flush_echo <= flush_seen && (flush_echo || flush_take);
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  a_ack_needs_req : assert property (@(posedge dclk) disable iff (dclk_rst_n !== 1'b1)
    $rose(reg_ack) |-> $past(reg_req));

  a_one_access : assert property (@(posedge dclk) disable iff (dclk_rst_n !== 1'b1)
    accept |-> !req_level);

  a_finish_in_exec : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    acc_finish |-> (core_state == C_EXEC));

  a_take_in_exec : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    acc_take |-> (core_state == C_EXEC));

endmodule

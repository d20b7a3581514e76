// ============================================================================
// seq_clkmux.sv : glitch-free oscillator mux with reset sequencing
// ============================================================================

module seq_clkmux (
  input  logic osc_fast,
  input  logic osc_lp,
  input  logic sel_lp,
  input  logic rst_n,
  output logic clk_out,
  output logic core_arst_n,
  output logic lp_enabled
);

  // These flops sit upstream of the test mux. They are neither scanned nor
  // balanced. Only fast_may_give has a reset, because rst_n otherwise
  // reaches them through their own falling-edge synchronizers.
  logic fast_rst_meta;
  logic fast_rst_sync;
  logic fast_may_give;
  logic fast_sel_meta;
  logic fast_sel_seen;
  logic fast_lp_meta;
  logic fast_lp_seen;
  logic fast_ready_meta;
  logic fast_ready_seen;
  logic fast_give;
  logic fast_en;
  logic fast_en_next;
  logic fast_quiet;
  logic lp_rst_meta;
  logic lp_rst_sync;
  logic lp_give_meta;
  logic lp_en;
  logic lp_quiet;
  logic fast_rise_clk;
  logic lp_rise_clk;

  // The rising-edge flip-flops take their oscillator through a buffer, as
  // the falling-edge ones take it through their inverter, so that no clock
  // port drives a register straight
  seq_ckbuf u_buf_fast (
    .clk (osc_fast),
    .bclk(fast_rise_clk)
  );

  seq_ckbuf u_buf_lp (
    .clk (osc_lp),
    .bclk(lp_rise_clk)
  );

  // ==========================================================================
  // osc_fast side
  // ==========================================================================

  always_ff @(negedge osc_fast) begin
    fast_rst_meta <= rst_n;
    fast_rst_sync <= fast_rst_meta;
  end

  // Cleared at once by rst_n, so that no hand-over to osc_lp starts in the
  // two edges that the synchronizer takes to see the reset
  always_ff @(negedge osc_fast or negedge rst_n) begin
    if (!rst_n)
      fast_may_give <= 1'b0;
    else
      fast_may_give <= fast_rst_sync;
  end

  // The select, the osc_lp enable and the osc_lp side's reset are resolved
  // on the falling edge and taken on the rising one, so that the osc_fast
  // side answers the osc_lp side within half an osc_lp period
  always_ff @(negedge osc_fast) begin
    fast_sel_meta   <= sel_lp;
    fast_lp_meta    <= lp_en;
    fast_ready_meta <= lp_rst_sync;
  end

  always_ff @(posedge fast_rise_clk) begin
    fast_sel_seen   <= fast_sel_meta;
    fast_lp_seen    <= fast_lp_meta;
    fast_ready_seen <= fast_ready_meta;
  end

  // The osc_fast side alone decides which side may run. fast_give hands the
  // clock to osc_lp, only while osc_lp is out of reset, and outside reset
  // it is withdrawn only after lp_en has been seen set, so that a
  // withdrawal never races an lp_en that is still on its way. osc_fast
  // starts only with fast_give low and lp_en seen low after it.
  always_ff @(negedge osc_fast) begin
    if (!fast_rst_sync)
      fast_give <= 1'b0;
    else if (fast_give)
      fast_give <= fast_sel_seen | ~fast_lp_seen;
    else
      fast_give <= fast_sel_seen & ~fast_lp_seen & fast_ready_seen & fast_may_give;
  end

  assign fast_en_next = fast_rst_sync & ~fast_sel_seen & ~fast_give & ~fast_lp_seen;

  always_ff @(negedge osc_fast) begin
    fast_en <= fast_en_next;
  end

  // Quiet from one full cycle after the enable fell, until the edge that
  // sets it again
  always_ff @(negedge osc_fast) begin
    fast_quiet <= ~fast_en & ~fast_en_next;
  end

  // ==========================================================================
  // osc_lp side
  // ==========================================================================

  always_ff @(negedge osc_lp) begin
    lp_rst_meta <= rst_n;
    lp_rst_sync <= lp_rst_meta;
  end

  // fast_give is resolved for half an osc_lp period, from the rising edge
  // to the falling edge that loads the enable
  always_ff @(posedge lp_rise_clk) begin
    lp_give_meta <= fast_give;
  end

  always_ff @(negedge osc_lp) begin
    lp_en <= lp_rst_sync & lp_give_meta;
  end

  // Set on the rising edge half a cycle after the enable fell. The enable
  // term in the core reset gate drops quiet at the edge that sets the
  // enable, and the two never change on the same edge.
  always_ff @(posedge lp_rise_clk) begin
    lp_quiet <= ~lp_en;
  end

  assign lp_enabled = lp_en;

  // ==========================================================================
  // Clock gates and merge
  // ==========================================================================

  logic fast_gated;
  logic lp_gated;

  seq_ckand2 u_gate_fast (
    .clk (osc_fast),
    .en  (fast_en),
    .gclk(fast_gated)
  );

  seq_ckand2 u_gate_lp (
    .clk (osc_lp),
    .en  (lp_en),
    .gclk(lp_gated)
  );

  seq_ckor2 u_merge (
    .clk0(fast_gated),
    .clk1(lp_gated),
    .clk (clk_out)
  );

  // ==========================================================================
  // Core reset
  // ==========================================================================

  // Asserted only while both sides are quiet, so the last output pulse has
  // left the core tree before any register is reset
  assign core_arst_n = rst_n | ~(fast_quiet & lp_quiet & ~lp_en);

endmodule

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
  // balanced, and have no reset because rst_n reaches them only through
  // their own falling-edge synchronizers.
  logic fast_rst_meta;
  logic fast_rst_sync;
  logic fast_en_meta;
  logic fast_en;
  logic fast_quiet;
  logic lp_rst_meta;
  logic lp_rst_sync;
  logic lp_en_meta;
  logic lp_en;
  logic lp_quiet;

  // ==========================================================================
  // osc_fast side
  // ==========================================================================

  always_ff @(negedge osc_fast) begin
    fast_rst_meta <= rst_n;
    fast_rst_sync <= fast_rst_meta;
  end

  // The synchronized reset clears both enable flops at the same edge, so
  // the output stops on the third falling edge after rst_n falls.
  always_ff @(negedge osc_fast) begin
    fast_en_meta <= fast_rst_sync & ~sel_lp & ~lp_en;
    fast_en      <= fast_rst_sync & fast_en_meta;
  end

  // Quiet once neither enable flop has been set for a full cycle. Taking
  // the first flop in as well drops quiet at the edge that starts the
  // clock, not one cycle later.
  always_ff @(negedge osc_fast) begin
    fast_quiet <= ~fast_en_meta & ~fast_en;
  end

  // ==========================================================================
  // osc_lp side
  // ==========================================================================

  always_ff @(negedge osc_lp) begin
    lp_rst_meta <= rst_n;
    lp_rst_sync <= lp_rst_meta;
  end

  always_ff @(negedge osc_lp) begin
    lp_en_meta <= lp_rst_sync & sel_lp & ~fast_en;
    lp_en      <= lp_rst_sync & lp_en_meta;
  end

  always_ff @(negedge osc_lp) begin
    lp_quiet <= ~lp_en_meta & ~lp_en;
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
  // left the core tree before any register is reset.
  assign core_arst_n = rst_n | ~(fast_quiet & lp_quiet);

endmodule

// ============================================================================
// clkmux_timed_rtl.sv : mux RTL with unit delays for the timed bench
// ============================================================================

`timescale 1ns/1ps

// The ports of the cut that the routed netlist gives. The RTL has no gate
// delays, so each stage adds one unit: the mux output and the enables one,
// the core reset two (synchronizer and test mux), so that the reset still
// changes after the root edge that clocks it.
module seq_clkmux_cells (
  input  logic osc_fast,
  input  logic osc_lp,
  input  logic osc_sel_lp,
  input  logic rst_n,
  input  logic test_mode,
  input  logic scan_clk,
  input  logic scan_en,
  input  logic scan_data,
  output logic core_clk,
  output logic core_rst_n,
  output logic core_arst_n,
  output logic fast_en,
  output logic lp_en
);

  localparam real UNIT = 0.1;

  logic mux_clk;
  logic root;
  logic sync_input;
  logic core_reset;

  seq_clkmux u_clkmux (
    .osc_fast    (osc_fast),
    .osc_lp      (osc_lp),
    .sel_lp      (osc_sel_lp),
    .rst_n       (rst_n),
    .clk_out     (mux_clk),
    .core_arst_n (sync_input),
    .lp_enabled  ()
  );

  seq_ckmux2 u_core_testmux (
    .clk0 (mux_clk),
    .clk1 (scan_clk),
    .sel  (test_mode),
    .clk  (root)
  );

  seq_rstsync #(.HOLD_RELEASE(1'b1)) u_core_rstsync (
    .clk        (root),
    .arst_n     (sync_input),
    .release_n  (rst_n),
    .test_mode  (test_mode),
    .test_rst_n (rst_n),
    .rst_n      (core_reset)
  );

  assign #(UNIT) core_clk = root;
  assign #(UNIT) core_arst_n = sync_input;
  assign #(2.0 * UNIT) core_rst_n = core_reset;
  assign #(UNIT) fast_en = u_clkmux.fast_en;
  assign #(UNIT) lp_en = u_clkmux.lp_en;

endmodule

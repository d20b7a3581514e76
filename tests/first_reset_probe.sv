// ============================================================================
// first_reset_probe.sv : reset chain events of the first reset
// ============================================================================

`timescale 1ns/1ps

// Bound into the locked testbench, so that the bench file stays untouched and
// every scope keeps its name. Verilator draws each register's random start
// from its scope name and the seed, so the bound probe leaves the starts of
// a plain build unchanged. It only reads signals.

`define PROBE_TOP seq_top_tb.dut
`define PROBE_MUX seq_top_tb.dut.u_clkmux

`define PROBE_PLANE(P) \
  task automatic show_plane``P(input string when); \
    $display("PROBE %9.3f plane %0d %s sync %b%b reset %b drive %h", $realtime, P, when, \
      `PROBE_TOP.u_plane``P.u_rstsync.stage1, `PROBE_TOP.u_plane``P.u_rstsync.stage2, \
      `PROBE_TOP.u_plane``P.plane_rst_n, `PROBE_TOP.u_plane``P.u_if.drive_q); \
  endtask \
  \
  initial show_plane``P("power-up"); \
  initial #(SETTLED_NS) show_plane``P("settled"); \
  \
  always @(`PROBE_TOP.u_plane``P.plane_rst_n) \
    if ($realtime > 0.0 && $realtime < WINDOW_NS) \
      $display("PROBE %9.3f plane %0d reset %b", $realtime, P, `PROBE_TOP.u_plane``P.plane_rst_n); \
  \
  always @(`PROBE_TOP.u_plane``P.u_if.drive_q) \
    if ($realtime > 0.0 && $realtime < WINDOW_NS) \
      $display("PROBE %9.3f plane %0d drive %h", $realtime, P, `PROBE_TOP.u_plane``P.u_if.drive_q); \
  \
  always @(posedge `PROBE_TOP.u_plane``P.clk) \
    if ($realtime < WINDOW_NS) \
      $display("PROBE %9.3f plane %0d clock rises reset %b gate enables %b %b", $realtime, P, \
        `PROBE_TOP.u_plane``P.plane_rst_n, `PROBE_TOP.u_plane``P.u_if.drive_write, `PROBE_TOP.u_plane``P.u_if.drive_clear); \
  \
  always @(posedge `PROBE_TOP.u_plane``P.u_if.group_clk[0] or posedge `PROBE_TOP.u_plane``P.u_if.group_clk[1] \
           or posedge `PROBE_TOP.u_plane``P.u_if.group_clk[2] or posedge `PROBE_TOP.u_plane``P.u_if.group_clk[3] \
           or posedge `PROBE_TOP.u_plane``P.u_if.group_clk[4] or posedge `PROBE_TOP.u_plane``P.u_if.group_clk[5]) \
    if ($realtime < WINDOW_NS) \
      $display("PROBE %9.3f plane %0d group clock %b", $realtime, P, `PROBE_TOP.u_plane``P.u_if.group_clk);

module first_reset_probe;

  localparam real SETTLED_NS = 0.01;
  localparam real WINDOW_NS  = 420.0;

  task automatic show_mux(input string when);
    $display("PROBE %9.3f mux %s fast rst %b%b give %b en %b quiet %b lp rst %b%b give %b en %b quiet %b core_arst_n %b core sync %b%b held %b core_rst_n %b",
      $realtime, when,
      `PROBE_MUX.fast_rst_meta, `PROBE_MUX.fast_rst_sync, `PROBE_MUX.fast_give, `PROBE_MUX.fast_en,
      `PROBE_MUX.fast_quiet, `PROBE_MUX.lp_rst_meta, `PROBE_MUX.lp_rst_sync, `PROBE_MUX.lp_give_meta,
      `PROBE_MUX.lp_en, `PROBE_MUX.lp_quiet, `PROBE_TOP.core_arst_n, `PROBE_TOP.u_core_rstsync.stage1,
      `PROBE_TOP.u_core_rstsync.stage2, `PROBE_TOP.u_core_rstsync.g_hold.held, `PROBE_TOP.core_rst_n);
  endtask

  // Start states
  initial show_mux("power-up");
  initial #(SETTLED_NS) show_mux("settled");

  // Pins, core reset and core clock
  always @(seq_top_tb.rst_n or seq_top_tb.dclk_rst_n)
    if ($realtime > 0.0 && $realtime < WINDOW_NS)
      $display("PROBE %9.3f pins rst_n %b dclk_rst_n %b", $realtime, seq_top_tb.rst_n, seq_top_tb.dclk_rst_n);

  always @(`PROBE_TOP.core_arst_n or `PROBE_TOP.core_rst_n)
    if ($realtime > 0.0 && $realtime < WINDOW_NS)
      show_mux("core reset");

  always @(posedge `PROBE_TOP.core_clk)
    if ($realtime < WINDOW_NS)
      $display("PROBE %9.3f core clock rises", $realtime);

  `PROBE_PLANE(0)
  `PROBE_PLANE(1)
  `PROBE_PLANE(2)
  `PROBE_PLANE(3)

endmodule

bind seq_top_tb first_reset_probe u_first_reset_probe ();

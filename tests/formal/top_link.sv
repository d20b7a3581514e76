// ============================================================================
// top_link.sv : the top's core reset and configuration link
// ============================================================================

// The core reset synchronizer, register port and register file, connected
// as in seq_top, with every other driver of theirs as an input
module mutant97_link
  import seq_pkg::*;
(
  input  logic             core_clk,
  input  logic             core_arst_n,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             scan_en,
  input  logic             io_clk,
  input  logic             io_rst_n,
  input  logic             reg_req,
  input  logic             reg_we,
  input  logic [7:0]       reg_addr,
  input  logic [15:0]      reg_wdata,
  input  logic             rate_lp,
  input  logic             sel_lp_seen,
  input  logic             drop_pulse,
  input  logic [3:0][6:0]  free_count,
  input  logic [3:0][15:0] drop_count,
  input  logic [3:0]       op_ready_q,
  input  logic [3:0]       st_busy,
  input  logic [3:0]       st_full,
  input  logic [3:0]       cfg_done,
  input  logic [3:0]       cfg_refused,
  input  logic [3:0][31:0] cfg_rdata,
  input  logic [15:0]      budget,
  input  logic [15:0]      total,
  input  logic             ramp_running,
  input  logic             deny_pulse,
  input  logic             prof_done,
  input  logic [47:0]      prof_rdata,
  input  logic [7:0]       pump_en_q,
  input  logic [7:0]       pump_ok_q,
  input  logic [7:0]       pump_ramp_q,
  output logic             core_rst_n,
  output logic [3:0]       cfg_valid
);

  logic        acc_start;
  logic        acc_we;
  logic [7:0]  acc_addr;
  logic [15:0] acc_wdata;
  logic        acc_finish;
  logic [15:0] acc_rdata;

  seq_rstsync #(.HOLD_RELEASE(1'b1)) u_core_rstsync (
    .clk       (core_clk),
    .arst_n    (core_arst_n),
    .release_n (rst_n),
    .test_mode (test_mode),
    .test_rst_n(rst_n),
    .rst_n     (core_rst_n)
  );

  seq_regport u_regport (
    .dclk      (io_clk),
    .dclk_rst_n(io_rst_n),
    .scan_en   (scan_en),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (),
    .reg_rdata (),
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .acc_start (acc_start),
    .acc_we    (acc_we),
    .acc_addr  (acc_addr),
    .acc_wdata (acc_wdata),
    .acc_finish(acc_finish),
    .acc_rdata (acc_rdata)
  );

  seq_regfile u_regfile (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .acc_start   (acc_start),
    .acc_we      (acc_we),
    .acc_addr    (acc_addr),
    .acc_wdata   (acc_wdata),
    .acc_finish  (acc_finish),
    .acc_rdata   (acc_rdata),
    .rate_lp     (rate_lp),
    .sel_lp_seen (sel_lp_seen),
    .push_valid  (),
    .push_data   (),
    .drop_pulse  (drop_pulse),
    .free_count  (free_count),
    .drop_count  (drop_count),
    .drop_clear  (),
    .op_ready_q  (op_ready_q),
    .st_busy     (st_busy),
    .st_full     (st_full),
    .cfg_valid   (cfg_valid),
    .cfg_we      (),
    .cfg_sel     (),
    .cfg_addr    (),
    .cfg_wdata   (),
    .cfg_done    (cfg_done),
    .cfg_refused (cfg_refused),
    .cfg_rdata   (cfg_rdata),
    .budget_we   (),
    .budget_wdata(),
    .budget      (budget),
    .total       (total),
    .ramp_running(ramp_running),
    .deny_pulse  (deny_pulse),
    .prof_req    (),
    .prof_we     (),
    .prof_addr   (),
    .prof_wdata  (),
    .prof_done   (prof_done),
    .prof_rdata  (prof_rdata),
    .pump_en_q   (pump_en_q),
    .pump_ok_q   (pump_ok_q),
    .pump_ramp_q (pump_ramp_q)
  );

endmodule

// ============================================================================
// mutant97_top_env.sv : the top keeps the partition proof's environment
// ============================================================================

module mutant97_top_env (
  input logic             core_clk,
  input logic             core_arst_n,
  input logic             rst_n,
  input logic             test_mode,
  input logic             scan_en,
  input logic             io_clk,
  input logic             io_rst_n,
  input logic             reg_req,
  input logic             reg_we,
  input logic [7:0]       reg_addr,
  input logic [15:0]      reg_wdata,
  input logic             rate_lp,
  input logic             sel_lp_seen,
  input logic             drop_pulse,
  input logic [27:0]      free_count,
  input logic [63:0]      drop_count,
  input logic [3:0]       op_ready_q,
  input logic [3:0]       st_busy,
  input logic [3:0]       st_full,
  input logic [3:0]       cfg_done,
  input logic [3:0]       cfg_refused,
  input logic [127:0]     cfg_rdata,
  input logic [15:0]      budget,
  input logic [15:0]      total,
  input logic             ramp_running,
  input logic             deny_pulse,
  input logic             prof_done,
  input logic [47:0]      prof_rdata,
  input logic [7:0]       pump_en_q,
  input logic [7:0]       pump_ok_q,
  input logic [7:0]       pump_ramp_q
);

`ifndef WINDOW
`define WINDOW 2
`endif

  logic       core_rst_n;
  logic [3:0] cfg_valid;

  mutant97_link u_link (
    .core_clk    (core_clk),
    .core_arst_n (core_arst_n),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .io_clk      (io_clk),
    .io_rst_n    (io_rst_n),
    .reg_req     (reg_req),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .rate_lp     (rate_lp),
    .sel_lp_seen (sel_lp_seen),
    .drop_pulse  (drop_pulse),
    .free_count  (free_count),
    .drop_count  (drop_count),
    .op_ready_q  (op_ready_q),
    .st_busy     (st_busy),
    .st_full     (st_full),
    .cfg_done    (cfg_done),
    .cfg_refused (cfg_refused),
    .cfg_rdata   (cfg_rdata),
    .budget      (budget),
    .total       (total),
    .ramp_running(ramp_running),
    .deny_pulse  (deny_pulse),
    .prof_done   (prof_done),
    .prof_rdata  (prof_rdata),
    .pump_en_q   (pump_en_q),
    .pump_ok_q   (pump_ok_q),
    .pump_ramp_q (pump_ramp_q),
    .core_rst_n  (core_rst_n),
    .cfg_valid   (cfg_valid)
  );

  // ==========================================================================
  // Monitors of the partition proof, on the partitions' clock and reset
  // ==========================================================================

  logic [2:0] edges_q;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      edges_q <= 3'd0;
    end else if (edges_q != 3'(`WINDOW)) begin
      edges_q <= edges_q + 3'd1;
    end
  end

  logic edge_in_reset_q;

  always_ff @(posedge core_clk or posedge core_rst_n) begin
    if (core_rst_n) begin
      edge_in_reset_q <= 1'b0;
    end else begin
      edge_in_reset_q <= edge_in_reset_q | !core_rst_n;
    end
  end

  logic core_rst_n_past;
  logic edge_in_reset_past;

  always @($global_clock) begin
    core_rst_n_past    <= core_rst_n;
    edge_in_reset_past <= edge_in_reset_q;
  end

  // ==========================================================================
  // Environment and claims
  // ==========================================================================

`ifndef FREE_TEST_MODE
  // Functional modes
  always @* begin
    assume (!test_mode);
  end
`endif

  always @* begin
    assert (edges_q <= 3'(`WINDOW));
    if (edges_q != 3'(`WINDOW)) assert (cfg_valid == 4'd0);
    if (core_rst_n && !core_rst_n_past) assert (edge_in_reset_past);
  end

endmodule

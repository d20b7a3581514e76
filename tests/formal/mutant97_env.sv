// ============================================================================
// mutant97_env.sv : environment and lemmas of the mutant 97 proof
// ============================================================================

module mutant97_env (
  input logic         clk,
  input logic         rst_n,
  input logic         rate_lp,
  input logic         test_mode,
  input logic         scan_en,
  input logic [3:0]   scan_in,
  input logic [511:0] sense,
  input logic         op_valid,
  input logic [31:0]  op_data,
  input logic         pump_grant,
  input logic         pump_deny,
  input logic         cfg_valid,
  input logic         cfg_we,
  input logic [1:0]   cfg_sel,
  input logic [7:0]   cfg_addr,
  input logic [31:0]  cfg_wdata,
  input logic [31:0]  code_rdata,
  input logic [15:0]  trim_rdata
);

  // ==========================================================================
  // Both partitions
  // ==========================================================================

  // The miter asserts that every port, SRAM pin and register other than
  // cfg_valid_q is the same in both partitions at every step
  logic trigger;
  logic original_cfg_valid_q;
  logic variant_cfg_valid_q;
  logic original_plane_rst_n;
  logic original_sync_stage1;
  logic original_sync_stage2;

  plane_miter u_miter (
    .in_clk              (clk),
    .in_rst_n            (rst_n),
    .in_rate_lp          (rate_lp),
    .in_test_mode        (test_mode),
    .in_scan_en          (scan_en),
    .in_scan_in          (scan_in),
    .in_sense            (sense),
    .in_op_valid         (op_valid),
    .in_op_data          (op_data),
    .in_pump_grant       (pump_grant),
    .in_pump_deny        (pump_deny),
    .in_cfg_valid        (cfg_valid),
    .in_cfg_we           (cfg_we),
    .in_cfg_sel          (cfg_sel),
    .in_cfg_addr         (cfg_addr),
    .in_cfg_wdata        (cfg_wdata),
    .in_code_rdata       (code_rdata),
    .in_trim_rdata       (trim_rdata),
    .trigger             (trigger),
    .original_cfg_valid_q(original_cfg_valid_q),
    .variant_cfg_valid_q (variant_cfg_valid_q),
    .original_plane_rst_n(original_plane_rst_n),
    .original_sync_stage1(original_sync_stage1),
    .original_sync_stage2(original_sync_stage2)
  );

  // ==========================================================================
  // Environment
  // ==========================================================================

  // Core clock edges since rst_n rose, up to two
  logic [1:0] edges_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      edges_q <= 2'd0;
    end else if (edges_q != 2'd2) begin
      edges_q <= edges_q + 2'd1;
    end
  end

  // A core clock edge with rst_n already low before it
  logic edge_in_reset_q;

  always_ff @(posedge clk or posedge rst_n) begin
    if (rst_n) begin
      edge_in_reset_q <= 1'b0;
    end else begin
      edge_in_reset_q <= edge_in_reset_q | !rst_n;
    end
  end

  logic rst_n_past;
  logic edge_in_reset_past;

  always @($global_clock) begin
    rst_n_past         <= rst_n;
    edge_in_reset_past <= edge_in_reset_q;
  end

`ifndef FREE_RESET_WINDOW
  // No request until the partition has left its reset
  always @* begin
    if (edges_q != 2'd2) assume (!cfg_valid);
  end
`endif

`ifndef FREE_RESET_CLOCK
  // The reset is released after a core clock edge
  always @* begin
    if (rst_n && !rst_n_past) assume (edge_in_reset_past);
  end
`endif

  // ==========================================================================
  // Lemmas
  // ==========================================================================

`ifndef NO_LEMMAS
  // The partition's reset synchronizer counts the same edges, and the
  // variant's register is 0 wherever the original's may differ from it
  always @* begin
    assert (edges_q != 2'd3);
    assert (original_sync_stage1 == (edges_q != 2'd0));
    assert (original_sync_stage2 == (edges_q == 2'd2));
    if (!rst_n && edge_in_reset_q) assert (!variant_cfg_valid_q);
    if (rst_n && edges_q != 2'd2) assert (!variant_cfg_valid_q);
    if (original_plane_rst_n) assert (variant_cfg_valid_q == original_cfg_valid_q);
  end
`endif

endmodule

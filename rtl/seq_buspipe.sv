// ============================================================================
// seq_buspipe.sv : two-stage pass-through bus pipeline
// ============================================================================

module seq_buspipe (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] in_data,
  input  logic [7:0]  in_ctl,
  output logic [63:0] out_data,
  output logic [7:0]  out_ctl
);

  logic [63:0] stage1_data;
  logic [7:0]  stage1_ctl;

  // Data stages
  always_ff @(posedge clk) begin
    stage1_data <= in_data;
    out_data    <= stage1_data;
  end

  // Control stages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_ctl <= '0;
      out_ctl    <= '0;
    end else begin
      stage1_ctl <= in_ctl;
      out_ctl    <= stage1_ctl;
    end
  end

endmodule

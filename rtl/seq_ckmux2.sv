// ============================================================================
// seq_ckmux2.sv : static clock select cell
// ============================================================================

module seq_ckmux2 (
  input  logic clk0,
  input  logic clk1,
  input  logic sel,
  output logic clk
);

  sg13g2_mux2_2 u_mux (
    .A0(clk0),
    .A1(clk1),
    .S (sel),
    .X (clk)
  );

endmodule

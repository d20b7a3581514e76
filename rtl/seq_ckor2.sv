// ============================================================================
// seq_ckor2.sv : clock merge gate of the oscillator mux
// ============================================================================

module seq_ckor2 (
  input  logic clk0,
  input  logic clk1,
  output logic clk
);

  sg13g2_or2_2 u_or (
    .A(clk0),
    .B(clk1),
    .X(clk)
  );

endmodule

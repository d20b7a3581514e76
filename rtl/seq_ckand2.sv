// ============================================================================
// seq_ckand2.sv : clock enable gate of the oscillator mux
// ============================================================================

module seq_ckand2 (
  input  logic clk,
  input  logic en,
  output logic gclk
);

  sg13g2_and2_2 u_and (
    .A(clk),
    .B(en),
    .X(gclk)
  );

endmodule

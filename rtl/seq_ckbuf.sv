// ============================================================================
// seq_ckbuf.sv : clock buffer of the oscillator mux
// ============================================================================

module seq_ckbuf (
  input  logic clk,
  output logic bclk
);

  sg13g2_buf_2 u_buf (
    .A(clk),
    .X(bclk)
  );

endmodule

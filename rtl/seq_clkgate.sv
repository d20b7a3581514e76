// ============================================================================
// seq_clkgate.sv : integrated clock gate, open in scan shift
// ============================================================================

module seq_clkgate (
  input  logic clk,
  input  logic en,
  input  logic scan_en,
  output logic gclk
);

  sg13g2_slgcp_1 u_icg (
    .CLK (clk),
    .GATE(en),
    .SCE (scan_en),
    .GCLK(gclk)
  );

endmodule

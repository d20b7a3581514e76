// ============================================================================
// seq_rstsync.sv : reset synchronizer, asynchronous assertion
// ============================================================================

module seq_rstsync (
  input  logic clk,
  input  logic arst_n,
  input  logic release_n,
  input  logic test_mode,
  input  logic test_rst_n,
  output logic rst_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      // Once released, the first stage holds 1, so that a fall of release_n
      // reaches the registers only through arst_n, after the clock has
      // stopped. Before the release it waits for release_n.
      stage1 <= release_n | stage2;
      stage2 <= stage1;
    end
  end

  // Scan tests drive the reset straight from the pin
  assign rst_n = test_mode ? test_rst_n : stage2;

endmodule

// ============================================================================
// seq_rstsync.sv : reset synchronizer, asynchronous assertion
// ============================================================================

module seq_rstsync #(
  parameter bit HOLD_RELEASE = 1'b0
) (
  input  logic clk,
  input  logic arst_n,
  input  logic release_n,
  input  logic test_mode,
  input  logic test_rst_n,
  output logic rst_n
);

  logic stage1;
  logic stage2;
  logic released;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= release_n;
      stage2 <= stage1;
    end
  end

  // With HOLD_RELEASE a flip-flop after the synchronizer keeps the release
  // until arst_n asserts, one clock cycle later than the second stage. A fall
  // of release_n then only holds back a release and never asserts the reset
  // at a clock edge, and the reset asserts through arst_n alone.
  generate
    if (HOLD_RELEASE) begin : g_hold
      logic held;

      always_ff @(posedge clk or negedge arst_n) begin
        if (!arst_n)
          held <= 1'b0;
        else
          held <= held | stage2;
      end

      assign released = held;
    end else begin : g_plain
      assign released = stage2;
    end
  endgenerate

  // Scan tests drive the reset straight from the pin
  assign rst_n = test_mode ? test_rst_n : released;

endmodule

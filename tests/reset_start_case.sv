// ============================================================================
// reset_start_case.sv : asynchronous reset held from a random start
// ============================================================================

`timescale 1ns/1ps

module reset_start_case;

  logic        clk = 1'b0;
  logic        arst_n = 1'b1;
  logic        stage;
  logic        stage_start;
  logic        rst_n;
  logic [15:0] bits_q;

  // Synchronizer stage and a register behind it, as in each plane
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n)
      stage <= 1'b0;
    else
      stage <= 1'b1;
  end

  assign rst_n = stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      bits_q <= '0;
    else
      bits_q <= 16'hFFFF;
  end

  // The clock never runs. With its reset pin low a flip-flop is cleared, so
  // bits_q must read 0 however stage started.
  initial begin
    #(0.5);
    stage_start = stage;
    arst_n = 1'b0;
    #(10.0);
    $display("CASE %s stage started %b, bits_q %h", bits_q === '0 ? "PASS" : "FAIL", stage_start, bits_q);
    $finish;
  end

endmodule

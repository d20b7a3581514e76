// ============================================================================
// spare_clock_tb.sv : spare value spacing counted on the core clock
// ============================================================================

`timescale 1ns/1ps

module spare_clock_tb;

  seq_top_tb u_bench ();

  localparam logic [14:0] SPARE_FIRST  = 15'h0005;
  localparam logic [14:0] SPARE_SECOND = 15'h0006;
  localparam logic [14:0] SPARE_THIRD  = 15'h0007;

  int          second_cycles = 6;
  int          third_cycles = 10;
  longint      core_edges = 0;
  logic [14:0] last_value [4];
  longint      last_edge [4];
  bit          last_in_switch [4];
  int          judged = 0;
  int          errors = 0;
  int          from_switch = 0;

  initial begin
    void'($value$plusargs("spare_second_cycles=%d", second_cycles));
    void'($value$plusargs("spare_third_cycles=%d", third_cycles));
    for (int p = 0; p < 4; p++) begin
      last_value[p] = '0;
      last_edge[p] = 0;
      last_in_switch[p] = 1'b0;
    end
  end

  // The core clock leaves the mux without a glitch, so its own edges count
  // the engine's cycles across a switch, whichever oscillator runs
  task automatic spare_step(input int p);
    logic [14:0] value;
    longint      spacing;
    int          expected;

    value = u_bench.drive[p][94:80];
    if (!u_bench.armed || !u_bench.rst_n || u_bench.test_mode) begin
      last_value[p] = '0;
      return;
    end
    if (value == last_value[p])
      return;

    expected = 0;
    if (value == SPARE_SECOND && last_value[p] == SPARE_FIRST)
      expected = second_cycles;
    if (value == SPARE_THIRD && last_value[p] == SPARE_SECOND)
      expected = third_cycles;

    if (expected != 0) begin
      judged++;
      spacing = core_edges - last_edge[p];
      if (spacing != expected) begin
        errors++;
        $error("SPARE FAIL %0.1f ns plane %0d took 0x%04h %0d core clock cycles after 0x%04h, expected %0d",
               $realtime, p, {1'b1, value}, spacing, {1'b1, last_value[p]}, expected);
      end

      // The locked bench counts these on the oscillator it follows, which
      // is not the core clock until its switch window has closed
      if (last_in_switch[p] && !u_bench.switch_active) begin
        from_switch++;
        $display("SPARE NOTE %0.1f ns plane %0d 0x%04h after %0d core clock cycles, previous value seen inside switch %0d",
                 $realtime, p, {1'b1, value}, spacing, u_bench.switch_count);
      end
    end

    last_value[p] = value;
    last_edge[p] = core_edges;
    last_in_switch[p] = u_bench.switch_active;
  endtask

  // Drive groups settle a little after the edge, as the bench also assumes
  always @(posedge u_bench.dut.core_clk) begin
    core_edges++;
    #(0.1);
    for (int p = 0; p < 4; p++)
      spare_step(p);
  end

  final begin
    if (judged == 0)
      $display("SPARE FAIL no spacing judged; the check is void");
    else if (errors != 0)
      $display("SPARE FAIL %0d of %0d spacings, %0d starting inside a switch", errors, judged, from_switch);
    else
      $display("SPARE PASS %0d spacings on the core clock, %0d starting inside a switch", judged, from_switch);
  end

endmodule

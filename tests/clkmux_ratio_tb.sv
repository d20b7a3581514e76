// ============================================================================
// clkmux_ratio_tb.sv : oscillator mux exclusion at random period ratios
// ============================================================================

`timescale 1ns/1ps

module clkmux_ratio_tb;

  localparam int  EVENTS = 200;
  localparam real EPSILON = 0.001;
  localparam real MIN_RESET_WIDTH = 240.0;

  // Periods drawn from the seed: osc_fast from 2 to 20 ns, and the ratio
  // of osc_lp to it from 0.01 to 500 on a logarithmic scale
  real period_fast;
  real period_lp;
  real reset_width;

  logic osc_fast = 1'b0;
  logic osc_lp = 1'b0;
  logic sel_lp = 1'b0;
  logic rst_n = 1'b0;
  logic clk_out;
  logic core_arst_n;
  logic lp_enabled;

  seq_clkmux dut (
    .osc_fast    (osc_fast),
    .osc_lp      (osc_lp),
    .sel_lp      (sel_lp),
    .rst_n       (rst_n),
    .clk_out     (clk_out),
    .core_arst_n (core_arst_n),
    .lp_enabled  (lp_enabled)
  );

  function automatic real uniform(input real low, input real high);
    return low + (high - low) * ($urandom % 1000000) / 1000000.0;
  endfunction

  initial begin
    period_fast = uniform(2.0, 20.0);
    period_lp = period_fast * (10.0 ** uniform(-2.0, 2.69897));
    // The minimum width of rst_n scales with the periods
    reset_width = MIN_RESET_WIDTH;
    if (6.0 * period_lp > reset_width) reset_width = 6.0 * period_lp;
    if (3.0 * period_fast > reset_width) reset_width = 3.0 * period_fast;
    fork
      begin
        #(uniform(0.0, period_fast));
        forever #(period_fast / 2.0) osc_fast = ~osc_fast;
      end
      begin
        #(uniform(0.0, period_lp));
        forever #(period_lp / 2.0) osc_lp = ~osc_lp;
      end
    join_none
  end

  // ==========================================================================
  // Judgement
  // ==========================================================================

  bit  armed = 1'b0;
  int  errors = 0;
  int  overlaps = 0;
  int  pulses = 0;
  real last_edge = -1.0;
  real min_pulse = 1.0e9;

  task automatic fail(input string message);
    errors++;
    if (errors <= 10)
      $display("FAIL at %0.3f ns: %s", $realtime, message);
  endtask

  always @(dut.fast_en or dut.lp_en) begin
    if (armed && dut.fast_en === 1'b1 && dut.lp_en === 1'b1) begin
      overlaps++;
      fail("both second enable flip-flops set");
    end
  end

  // Every pulse at the output is a whole phase of one oscillator
  always @(clk_out) begin
    if (armed && !$isunknown(clk_out)) begin
      if (last_edge >= 0.0) begin
        real width;
        real shortest;
        width = $realtime - last_edge;
        shortest = (period_fast < period_lp ? period_fast : period_lp) / 2.0;
        if (width < min_pulse) min_pulse = width;
        if (width < shortest - EPSILON)
          fail($sformatf("%s pulse of %0.3f ns", clk_out ? "low" : "high", width));
        pulses++;
      end
      last_edge = $realtime;
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  int resets = 0;
  int toggles = 0;

  initial begin
    #(reset_width + 4.0 * (period_fast > period_lp ? period_fast : period_lp));
    rst_n = 1'b1;
    #(4.0 * (period_fast + period_lp));
    armed = 1'b1;
    for (int i = 0; i < EVENTS; i++) begin
      int kind;
      real span;
      span = 6.0 * (period_fast + period_lp);
      kind = $urandom % 10;
      if (kind < 6) begin
        // A change, or a burst of changes, at random spacing
        int count;
        count = 1 + $urandom % 4;
        for (int j = 0; j < count; j++) begin
          sel_lp = ~sel_lp;
          toggles++;
          #(uniform(0.0, span / 4.0));
        end
      end else if (kind < 9) begin
        // A reset of at least the minimum width, with a change inside it,
        // just lead or just after it at random
        real lead;
        real trail;
        lead = uniform(0.0, span / 4.0);
        trail = uniform(0.0, span / 4.0);
        rst_n = 1'b0;
        #(uniform(0.0, 2.0) * lead);
        if ($urandom % 2) begin
          sel_lp = ~sel_lp;
          toggles++;
        end
        #(reset_width * uniform(1.0, 1.5));
        rst_n = 1'b1;
        #(trail);
        if ($urandom % 2) begin
          sel_lp = ~sel_lp;
          toggles++;
        end
        resets++;
      end
      #(uniform(0.0, span));
    end
    #(4.0 * span_end());
    $display("Mux at random periods: osc_fast %0.3f ns, osc_lp %0.3f ns, ratio %0.4f, rst_n at least %0.1f ns",
             period_fast, period_lp, period_lp / period_fast, reset_width);
    $display("  select changes %0d, resets %0d, output pulses %0d, shortest %0.3f ns against %0.3f ns",
             toggles, resets, pulses, min_pulse, (period_fast < period_lp ? period_fast : period_lp) / 2.0);
    $display("  both second enables set %0d times", overlaps);
    if (pulses == 0)
      fail("no output pulse");
    if (errors == 0)
      $display("CLKMUX RATIO PASS");
    else
      $display("CLKMUX RATIO FAIL %0d errors", errors);
    $finish;
  end

  function automatic real span_end();
    return period_fast + period_lp;
  endfunction

endmodule

// ============================================================================
// clkmux_tb.sv : clock switch bench of the oscillator mux
// ============================================================================

`timescale 1ns/1ps

module clkmux_tb;

  localparam real PERIOD_FAST = 7.142;
  localparam real PERIOD_LP = 40.0;
  localparam real MIN_PULSE = PERIOD_FAST / 2.0;
  localparam real RESTART_LIMIT = 4.0 * PERIOD_LP;
  localparam real QUIET_BEFORE_RESET = 5.1;
  localparam real EPSILON = 0.001;
  localparam int  SWITCHES_EACH_WAY = 40;
  localparam int  RESETS = 24;
  localparam int  RAPID_TOGGLES = 6;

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

  // ==========================================================================
  // Oscillators at random phase
  // ==========================================================================

  real fast_offset;
  real lp_offset;

  initial begin
    fast_offset = ($urandom % 7142) / 1000.0;
    lp_offset = ($urandom % 40000) / 1000.0;
    fork
      begin
        #(fast_offset);
        forever #(PERIOD_FAST / 2.0) osc_fast = ~osc_fast;
      end
      begin
        #(lp_offset);
        forever #(PERIOD_LP / 2.0) osc_lp = ~osc_lp;
      end
    join_none
  end

  real fast_rise = -1.0;
  real fast_fall = -1.0;
  real lp_rise = -1.0;
  real lp_fall = -1.0;

  always @(posedge osc_fast) fast_rise = $realtime;
  always @(negedge osc_fast) fast_fall = $realtime;
  always @(posedge osc_lp) lp_rise = $realtime;
  always @(negedge osc_lp) lp_fall = $realtime;

  // ==========================================================================
  // Output monitor
  // ==========================================================================

  int  errors = 0;
  string phase = "start";
  bit  armed = 1'b0;
  real last_edge = -1.0;
  real min_high = 1.0e9;
  real min_low = 1.0e9;
  int  pulses = 0;

  bit  restart_pending = 1'b0;
  bit  restart_to_lp = 1'b0;
  real restart_from = 0.0;
  real max_restart_lp = 0.0;
  real max_restart_fast = 0.0;
  int  restarts_lp = 0;
  int  restarts_fast = 0;
  bit  running_lp = 1'b0;
  bit  rapid = 1'b0;
  bit  after_reset = 1'b0;
  bit  last_source_lp = 1'b0;
  real last_source_change = 0.0;
  real max_restart_rapid = 0.0;
  real max_reset_restart_lp = 0.0;
  real max_reset_restart_fast = 0.0;

  task automatic fail(input string message);
    errors++;
    $display("FAIL at %0.3f ns (%s): %s", $realtime, phase, message);
  endtask

  always @(clk_out) begin
    #(0.0001);
    if (armed && !$isunknown(clk_out)) begin
      real width;
      bit  on_fast;
      bit  on_lp;
      if (last_edge >= 0.0) begin
        width = $realtime - 0.0001 - last_edge;
        if (clk_out == 1'b0) begin
          if (width < min_high) min_high = width;
          if (width < MIN_PULSE - EPSILON)
            fail($sformatf("high pulse of %0.3f ns", width));
        end else begin
          if (width < min_low) min_low = width;
          if (width < MIN_PULSE - EPSILON)
            fail($sformatf("low pulse of %0.3f ns", width));
        end
        pulses++;
      end
      last_edge = $realtime - 0.0001;

      // Every output edge is an edge of one oscillator
      if (clk_out == 1'b1) begin
        on_fast = (last_edge - fast_rise) < EPSILON;
        on_lp = (last_edge - lp_rise) < EPSILON;
      end else begin
        on_fast = (last_edge - fast_fall) < EPSILON;
        on_lp = (last_edge - lp_fall) < EPSILON;
      end
      if (!on_fast && !on_lp)
        fail($sformatf("output edge to %0b matches no oscillator edge", clk_out));

      // Both oscillators can rise together; such an edge keeps the last source
      if (on_fast && on_lp) begin
        on_fast = !last_source_lp;
        on_lp = last_source_lp;
      end

      if (clk_out == 1'b1) begin
        bit from_target;
        from_target = restart_to_lp ? on_lp : on_fast;
        if (on_lp != last_source_lp) begin
          last_source_lp = on_lp;
          last_source_change = last_edge;
        end
        if (restart_pending && rapid) begin
          running_lp = on_lp;
        end else if (restart_pending && after_reset && !from_target) begin
          fail($sformatf("restart after the reset on osc_%s, osc_sel_lp selects the other", on_lp ? "lp" : "fast"));
          restart_pending = 1'b0;
          running_lp = on_lp;
        end else if (restart_pending && from_target) begin
          real delay;
          real limit;
          delay = last_edge - restart_from;
          limit = after_reset ? 4.5 * (restart_to_lp ? PERIOD_LP : PERIOD_FAST) + 1.0 : RESTART_LIMIT;
          if (delay > limit + EPSILON)
            fail($sformatf("restart on %s after %0.1f ns, limit %0.1f ns",
                           restart_to_lp ? "osc_lp" : "osc_fast", delay, limit));
          if (after_reset) begin
            if (restart_to_lp && delay > max_reset_restart_lp) max_reset_restart_lp = delay;
            if (!restart_to_lp && delay > max_reset_restart_fast) max_reset_restart_fast = delay;
          end else if (restart_to_lp) begin
            restarts_lp++;
            if (delay > max_restart_lp) max_restart_lp = delay;
          end else begin
            restarts_fast++;
            if (delay > max_restart_fast) max_restart_fast = delay;
          end
          restart_pending = 1'b0;
          running_lp = restart_to_lp;
        end else if (!restart_pending && (running_lp ? !on_lp : !on_fast)) begin
          fail($sformatf("rising edge from osc_%s, running %s", on_lp ? "lp" : "fast", running_lp ? "osc_lp" : "osc_fast"));
        end
      end
    end
  end

  // ==========================================================================
  // Reset monitor
  // ==========================================================================

  real rst_fall = 0.0;
  real max_reset_fast = 0.0;
  real max_reset_lp = 0.0;
  real min_quiet = 1.0e9;
  int  resets_done = 0;

  always @(negedge core_arst_n) begin
    if (armed) begin
      real quiet;
      real delay;
      quiet = $realtime - last_edge;
      if (quiet < min_quiet) min_quiet = quiet;
      if (quiet < QUIET_BEFORE_RESET)
        fail($sformatf("core reset %0.2f ns after an output edge", quiet));
      if (clk_out !== 1'b0)
        fail("core reset asserted while the output is high");
      delay = $realtime - rst_fall;
      if (running_lp) begin
        if (delay > max_reset_lp) max_reset_lp = delay;
        if (delay > 4.0 * PERIOD_LP + EPSILON)
          fail($sformatf("core reset %0.1f ns after rst_n fell on osc_lp", delay));
      end else begin
        if (delay > max_reset_fast) max_reset_fast = delay;
        if (delay > 4.0 * PERIOD_FAST + EPSILON)
          fail($sformatf("core reset %0.1f ns after rst_n fell on osc_fast", delay));
      end
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  task automatic random_wait(input int low_ps, input int high_ps);
    #((low_ps + ($urandom % (high_ps - low_ps))) / 1000.0);
  endtask

  task automatic switch_to(input bit to_lp);
    phase = to_lp ? "switch to osc_lp" : "switch to osc_fast";
    sel_lp = to_lp;
    restart_pending = 1'b1;
    restart_to_lp = to_lp;
    restart_from = $realtime;
    random_wait(400000, 900000);
    if (rapid) begin
      real delay;
      delay = last_source_change - restart_from;
      if (delay < 0.0) delay = 0.0;
      if (last_source_lp != to_lp)
        fail($sformatf("output left on osc_%s after toggling back", last_source_lp ? "lp" : "fast"));
      else if (delay > RESTART_LIMIT + EPSILON)
        fail($sformatf("final restart %0.1f ns after toggling back", delay));
      if (delay > max_restart_rapid) max_restart_rapid = delay;
      restart_pending = 1'b0;
    end else if (restart_pending) begin
      fail($sformatf("no restart on %s", to_lp ? "osc_lp" : "osc_fast"));
    end
    if (lp_enabled !== to_lp)
      fail($sformatf("lp_enabled %0b after the switch", lp_enabled));
  endtask

  task automatic reset_pulse(input bit change_select);
    phase = change_select ? "reset with a select change" : "reset";
    rst_fall = $realtime;
    rst_n = 1'b0;
    random_wait(200000, 600000);
    if (core_arst_n !== 1'b0)
      fail("core_arst_n not asserted during rst_n");
    if (change_select)
      sel_lp = ~sel_lp;
    random_wait(1000, 40000);
    rst_n = 1'b1;
    after_reset = 1'b1;
    restart_pending = 1'b1;
    restart_to_lp = sel_lp;
    restart_from = $realtime;
    #(0.5);
    if (core_arst_n !== 1'b1)
      fail("core_arst_n still low after rst_n rose");
    random_wait(400000, 800000);
    if (restart_pending)
      fail("no restart after the reset");
    after_reset = 1'b0;
    resets_done++;
  endtask

  int to_lp_count = 0;
  int to_fast_count = 0;

  initial begin
    sel_lp = 1'b0;
    rst_n = 1'b0;
    #(200.0);
    rst_n = 1'b1;
    #(300.0);
    armed = 1'b1;
    running_lp = 1'b0;

    for (int i = 0; i < 2 * SWITCHES_EACH_WAY; i++) begin
      if (sel_lp) begin
        switch_to(1'b0);
        to_fast_count++;
      end else begin
        switch_to(1'b1);
        to_lp_count++;
      end
      if (i % 4 == 3 && resets_done < RESETS) begin
        reset_pulse(1'b0);
        random_wait(1000, 100000);
      end
    end

    // Resets with a select change while the clock is stopped
    while (resets_done < RESETS) begin
      reset_pulse(1'b1);
      random_wait(1000, 100000);
    end

    // Select toggled again before the switch completes
    // The intermediate clock may run; the final one restarts within the limit
    rapid = 1'b1;
    for (int i = 0; i < RAPID_TOGGLES; i++) begin
      sel_lp = ~sel_lp;
      random_wait(5000, 60000);
      switch_to(~sel_lp);
    end
    rapid = 1'b0;

    $display("");
    $display("Clock switch bench: osc_fast offset %0.3f ns, osc_lp offset %0.3f ns", fast_offset, lp_offset);
    $display("  Quantity                                   Measured      Limit");
    $display("  switches to osc_lp                       %10d %10d", to_lp_count, SWITCHES_EACH_WAY);
    $display("  switches to osc_fast                     %10d %10d", to_fast_count, SWITCHES_EACH_WAY);
    $display("  resets at random phase                   %10d          -", resets_done);
    $display("  select toggled again within 60 ns        %10d          -", RAPID_TOGGLES);
    $display("  output pulses measured                   %10d          -", pulses);
    $display("  minimum high pulse (ns)                  %10.3f %10.3f", min_high, MIN_PULSE);
    $display("  minimum low pulse (ns)                   %10.3f %10.3f", min_low, MIN_PULSE);
    $display("  maximum restart on osc_lp (ns)           %10.1f %10.1f", max_restart_lp, RESTART_LIMIT);
    $display("  maximum restart on osc_fast (ns)         %10.1f %10.1f", max_restart_fast, RESTART_LIMIT);
    $display("  maximum restart after a toggle back (ns) %10.1f %10.1f", max_restart_rapid, RESTART_LIMIT);
    $display("  maximum restart after reset, lp (ns)     %10.1f %10.1f", max_reset_restart_lp, 4.5 * PERIOD_LP + 1.0);
    $display("  maximum restart after reset, fast (ns)   %10.1f %10.1f", max_reset_restart_fast, 4.5 * PERIOD_FAST + 1.0);
    $display("  maximum rst_n to core reset, fast (ns)   %10.1f %10.1f", max_reset_fast, 4.0 * PERIOD_FAST);
    $display("  maximum rst_n to core reset, lp (ns)     %10.1f %10.1f", max_reset_lp, 4.0 * PERIOD_LP);
    $display("  minimum quiet before core reset (ns)     %10.2f %10.2f", min_quiet, QUIET_BEFORE_RESET);
    if (to_lp_count < SWITCHES_EACH_WAY || to_fast_count < SWITCHES_EACH_WAY || resets_done < RESETS)
      fail("fewer switches or resets than planned");
    if (restarts_lp == 0 || restarts_fast == 0 || max_reset_fast == 0.0 || max_reset_lp == 0.0)
      fail("a measurement never ran");
    if (errors == 0)
      $display("CLKMUX PASS");
    else
      $display("CLKMUX FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #(1.0e6);
    fail("watchdog");
    $display("CLKMUX FAIL %0d errors", errors);
    $finish;
  end

endmodule

// ============================================================================
// clkmux_tb.sv : clock switch and reset bench of the oscillator mux
// ============================================================================

`timescale 1ns/1ps

module clkmux_tb;

  localparam real PERIOD_FAST = 6.25;
  localparam real PERIOD_LP = 40.0;
  localparam real MIN_PULSE = PERIOD_FAST / 2.0;
  localparam real RESTART_LIMIT = 4.0 * PERIOD_LP;
  localparam real QUIET_BEFORE_RESET = 5.1;
  localparam real EPSILON = 0.001;
  localparam int  SWITCHES_EACH_WAY = 40;
  localparam int  RESETS = 24;
  localparam int  RAPID_TOGGLES = 6;
  localparam int  DIRECTED_EACH = 6;
  localparam int  WINDOW_TOGGLES = 8;
  localparam int  SWITCH_RESETS = 40;
  localparam int  MIN_WIDTH_RESETS = 16;
  localparam int  SHORT_PULSES = 32;
  localparam int  WORST_PHASE_RESETS = 4;
  localparam real WORST_PHASE_MARGIN = 1.0;
  localparam real RESET_PERIODS_FAST = 4.0;
  localparam real RESET_LONGEST_LP = 2.0 * PERIOD_LP + 3.0 * PERIOD_FAST;
  localparam real WITHDRAW_AFTER_LP_RISE = 0.05;

  // The relative phase of the oscillators moves in steps of the largest
  // common divisor of their periods, 1.25 ns at 6.25 and 40 ns
  function automatic int common_step_ps(input int a, input int b);
    while (b != 0) begin
      int rest;
      rest = a % b;
      a = b;
      b = rest;
    end
    return a;
  endfunction

  localparam real PHASE_STEP = common_step_ps(int'(PERIOD_FAST * 1000.0), int'(PERIOD_LP * 1000.0)) / 1000.0;

  // Core reset timing of the clock tree document, slow-corner gate path to
  // the core reset included
  localparam real RESET_DELAY_FAST = 27.0;
  localparam real RESET_DELAY_LP = 162.0;
  localparam real RESET_DELAY_SWITCH_FAST = 42.0;
  localparam real RESTART_AFTER_RESET_FAST = 23.0;
  localparam real RESTART_AFTER_RESET_LP = 181.0;
  localparam real MIN_RESET_WIDTH = 240.0;
  localparam int  RELEASE_EDGES = 3;

  logic osc_fast = 1'b0;
  logic osc_lp = 1'b0;
  logic sel_lp = 1'b0;
  logic rst_n = 1'b0;
  logic clk_out;
  logic core_arst_n;
  logic lp_enabled;
  logic core_rst_n;

  seq_clkmux dut (
    .osc_fast    (osc_fast),
    .osc_lp      (osc_lp),
    .sel_lp      (sel_lp),
    .rst_n       (rst_n),
    .clk_out     (clk_out),
    .core_arst_n (core_arst_n),
    .lp_enabled  (lp_enabled)
  );

  // The core's own reset synchronizer, clocked by the mux output as in the top
  seq_rstsync #(.HOLD_RELEASE(1'b1)) u_core_rstsync (
    .clk        (clk_out),
    .arst_n     (core_arst_n),
    .release_n  (rst_n),
    .test_mode  (1'b0),
    .test_rst_n (1'b1),
    .rst_n      (core_rst_n)
  );

  // ==========================================================================
  // Oscillators at random phase
  // ==========================================================================

  real fast_offset;
  real lp_offset;

  initial begin
    fast_offset = ($urandom % int'(PERIOD_FAST * 1000.0)) / 1000.0;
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
  // Judgement
  // ==========================================================================

  // Pulses of rst_n shorter than the minimum are outside the specification.
  // While judged is low every finding is printed as a note and not counted.
  int    errors = 0;
  int    notes = 0;
  bit    judged = 1'b1;
  string phase = "start";

  task automatic fail(input string message);
    if (judged) begin
      errors++;
      $display("FAIL at %0.3f ns (%s): %s", $realtime, phase, message);
    end else begin
      notes++;
      $display("NOTE at %0.3f ns (%s): %s, not judged", $realtime, phase, message);
    end
  endtask

  // ==========================================================================
  // Output monitor
  // ==========================================================================

  bit  armed = 1'b0;
  real last_edge = -1.0;
  real min_high = 1.0e9;
  real min_low = 1.0e9;
  real min_pulse_unjudged = 1.0e9;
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
  bit  mid_reset = 1'b0;
  bit  after_reset = 1'b0;
  bit  last_source_lp = 1'b0;
  real last_source_change = 0.0;
  real last_rise = -1.0;
  real run_start = 0.0;
  real max_restart_rapid = 0.0;
  real max_reset_restart_lp = 0.0;
  real max_reset_restart_fast = 0.0;

  always @(clk_out) begin
    #(0.0001);
    if (armed && !$isunknown(clk_out)) begin
      real width;
      bit  on_fast;
      bit  on_lp;
      if (last_edge >= 0.0) begin
        width = $realtime - 0.0001 - last_edge;
        if (!judged) begin
          if (width < min_pulse_unjudged) min_pulse_unjudged = width;
        end else if (clk_out == 1'b0) begin
          if (width < min_high) min_high = width;
        end else begin
          if (width < min_low) min_low = width;
        end
        if (width < MIN_PULSE - EPSILON)
          fail($sformatf("%s pulse of %0.3f ns", clk_out ? "low" : "high", width));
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
        // A run of one oscillator starts at a change of source or after a
        // missing pulse
        if (on_lp != last_source_lp || last_edge - last_rise > (on_lp ? PERIOD_LP : PERIOD_FAST) + EPSILON)
          run_start = last_edge;
        last_rise = last_edge;
        if (on_lp != last_source_lp) begin
          last_source_lp = on_lp;
          last_source_change = last_edge;
        end
        if (restart_pending && (rapid || mid_reset)) begin
          running_lp = on_lp;
        end else if (restart_pending && after_reset && !from_target) begin
          fail($sformatf("restart after the reset on osc_%s, osc_sel_lp selects the other", on_lp ? "lp" : "fast"));
          restart_pending = 1'b0;
          running_lp = on_lp;
        end else if (restart_pending && from_target) begin
          real delay;
          real limit;
          delay = last_edge - restart_from;
          if (after_reset)
            limit = restart_to_lp ? RESTART_AFTER_RESET_LP : RESTART_AFTER_RESET_FAST;
          else
            limit = RESTART_LIMIT;
          if (delay > limit + EPSILON)
            fail($sformatf("restart on %s after %0.1f ns, limit %0.1f ns",
                           restart_to_lp ? "osc_lp" : "osc_fast", delay, limit));
          if (judged) begin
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
  // Enable exclusion
  // ==========================================================================

  // The second enable flip-flops of the two sides are never set together,
  // whatever the output shows
  int  overlaps = 0;
  real overlap_start = -1.0;
  real max_overlap = 0.0;

  always @(dut.fast_en or dut.lp_en) begin
    if (armed && dut.fast_en === 1'b1 && dut.lp_en === 1'b1) begin
      overlap_start = $realtime;
      if (judged) overlaps++;
      fail("both second enable flip-flops set");
    end else if (overlap_start >= 0.0) begin
      if (judged && $realtime - overlap_start > max_overlap) max_overlap = $realtime - overlap_start;
      overlap_start = -1.0;
    end
  end

  // lp_quiet falls only while lp_en is set, which holds the core reset gate,
  // so that its fall never releases the core reset. The ECO's constraints
  // take its clear path to the core reset synchronizer out of the removal
  // check in func_lp on this ground.
  int quiet_faults = 0;

  always @(negedge dut.lp_quiet) begin
    if (armed && dut.lp_en !== 1'b1) begin
      quiet_faults++;
      fail("lp_quiet fell with lp_en clear");
    end
  end

  // ==========================================================================
  // Reset monitor
  // ==========================================================================

  real rst_fall = 0.0;
  bit  fall_lp = 1'b0;
  bit  fall_switching = 1'b0;
  bit  core_reset_seen = 1'b0;
  real core_input_fall = 0.0;
  int  edges_since_rise = 0;

  real max_reset_fast = 0.0;
  real max_reset_lp = 0.0;
  real max_reset_switch_fast = 0.0;
  real max_reset_switch_lp = 0.0;
  int  resets_switch_fast = 0;
  int  resets_switch_lp = 0;
  real min_quiet = 1.0e9;
  real last_assert = 0.0;
  real max_lasting_switch_fast = 0.0;
  int  core_releases_low = 0;
  int  input_releases_low = 0;
  int  edges_in_reset = 0;
  int  wide_without_reset = 0;

  // A switch is in progress while the select differs from the oscillator
  // that the output last ran on, and for two cycles of the new clock after
  // its restart, as CLKSTAT bit 2 shows it in the core
  always @(negedge rst_n) begin
    rst_fall = $realtime;
    fall_lp = lp_enabled;
    fall_switching = (sel_lp != last_source_lp)
                     || ($realtime - last_source_change < 2.0 * (last_source_lp ? PERIOD_LP : PERIOD_FAST));
    core_reset_seen = 1'b0;
    last_assert = 0.0;
  end

  always @(posedge rst_n) edges_since_rise = 0;

  always @(posedge clk_out) begin
    if (rst_n)
      edges_since_rise++;
    else if (armed && core_reset_seen && judged)
      edges_in_reset++;
  end

  always @(negedge core_arst_n) begin
    core_input_fall = $realtime;
    if (armed) begin
      real quiet;
      quiet = $realtime - last_edge;
      if (judged && quiet < min_quiet) min_quiet = quiet;
      if (quiet < QUIET_BEFORE_RESET)
        fail($sformatf("core reset %0.2f ns after an output edge", quiet));
      if (clk_out !== 1'b0)
        fail("core reset asserted while the output is high");
      if (!rst_n)
        last_assert = $realtime - rst_fall;
      if (!rst_n && !core_reset_seen) begin
        real delay;
        real limit;
        core_reset_seen = 1'b1;
        delay = $realtime - rst_fall;
        if (fall_lp)
          limit = RESET_DELAY_LP;
        else
          limit = fall_switching ? RESET_DELAY_SWITCH_FAST : RESET_DELAY_FAST;
        if (delay > limit + EPSILON)
          fail($sformatf("core reset %0.3f ns after rst_n fell at osc_%s%s, limit %0.1f ns", delay,
                         fall_lp ? "lp" : "fast", fall_switching ? " during a switch" : "", limit));
        if (judged) begin
          if (fall_switching && fall_lp) begin
            resets_switch_lp++;
            if (delay > max_reset_switch_lp) max_reset_switch_lp = delay;
          end else if (fall_switching) begin
            resets_switch_fast++;
            if (delay > max_reset_switch_fast) max_reset_switch_fast = delay;
          end else if (fall_lp) begin
            if (delay > max_reset_lp) max_reset_lp = delay;
          end else begin
            if (delay > max_reset_fast) max_reset_fast = delay;
          end
        end
      end
    end
  end

  // The registers clear when the synchronizer's output falls, so it must
  // fall with the output stopped too, and never at a core clock edge
  real min_quiet_output = 1.0e9;

  always @(negedge core_rst_n) begin
    if (armed) begin
      real quiet;
      quiet = $realtime - last_edge;
      if (judged && quiet < min_quiet_output) min_quiet_output = quiet;
      if (quiet < QUIET_BEFORE_RESET)
        fail($sformatf("core reset output falls %0.2f ns after an output edge", quiet));
    end
  end

  // The interface releases the core reset only after rst_n rises, at the
  // second core clock edge after the restart
  always @(posedge core_rst_n) begin
    if (armed && !rst_n) begin
      if (judged) core_releases_low++;
      fail($sformatf("core reset released %0.1f ns after rst_n fell, rst_n still low", $realtime - rst_fall));
    end else if (armed && edges_since_rise != RELEASE_EDGES) begin
      fail($sformatf("core reset released at core clock edge %0d after rst_n rose", edges_since_rise));
    end
  end

  // Recorded only: the synchronizer's input may rise while rst_n is low
  real min_core_pulse_unjudged = 1.0e9;

  // Two inputs of the core reset gate that change on one edge would leave
  // a pulse of no width here
  int core_glitches = 0;

  always @(posedge core_arst_n) begin
    if (armed && judged && $realtime - core_input_fall < EPSILON) begin
      core_glitches++;
      fail("core reset input pulse of no width");
    end
    if (armed && !rst_n && judged) input_releases_low++;
    if (armed && !judged && $realtime - core_input_fall < min_core_pulse_unjudged)
      min_core_pulse_unjudged = $realtime - core_input_fall;
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  task automatic random_wait(input int low_ps, input int high_ps);
    #((low_ps + ($urandom % (high_ps - low_ps))) / 1000.0);
  endtask

  function automatic real random_width(input int low_ps, input int high_ps);
    return (low_ps + ($urandom % (high_ps - low_ps))) / 1000.0;
  endfunction

  int toggles_in_window = 0;

  task automatic switch_to(input bit to_lp);
    bit stopped;
    phase = to_lp ? "switch to osc_lp" : "switch to osc_fast";
    stopped = rapid && dut.fast_en === 1'b0 && dut.lp_en === 1'b0;
    if (stopped) toggles_in_window++;
    sel_lp = to_lp;
    restart_pending = 1'b1;
    restart_to_lp = to_lp;
    restart_from = $realtime;
    random_wait(400000, 900000);
    if (rapid) begin
      real delay;
      delay = run_start - restart_from;
      if (delay < 0.0) delay = 0.0;
      if (last_source_lp != to_lp)
        fail($sformatf("output left on osc_%s after toggling back", last_source_lp ? "lp" : "fast"));
      else if (delay > RESTART_LIMIT + EPSILON)
        fail($sformatf("final restart %0.1f ns after toggling back", delay));
      else if (stopped && delay == 0.0)
        fail("no restart seen after toggling back with the output stopped");
      if (delay > max_restart_rapid) max_restart_rapid = delay;
      restart_pending = 1'b0;
    end else if (restart_pending) begin
      fail($sformatf("no restart on %s", to_lp ? "osc_lp" : "osc_fast"));
    end
    if (lp_enabled !== to_lp)
      fail($sformatf("lp_enabled %0b after the switch", lp_enabled));
  endtask

  // The old side stops the output at its second falling edge after the
  // select changes. osc_fast then starts at its own second falling edge
  // after that, and osc_lp at the falling edge that follows its first rising
  // edge after the stop, one and a half periods after its last rising edge.
  // A new edge at the same instant as the stop edge still sees the old
  // enable set and does not count. The select goes back at a random point in
  // between.
  int window_toggles_done = 0;

  task automatic window_toggle(input bit to_lp);
    real stop_edge;
    real start_edge;
    int  window_ps;
    int  offset_ps;
    int  landed;
    bit  given;
    bit  taken;

    // Select change inside a high phase of the old oscillator, clear of the
    // edge that samples it
    if (to_lp) begin
      @(posedge osc_fast);
      random_wait(100, int'(PERIOD_FAST * 500.0) - 100);
    end else begin
      @(posedge osc_lp);
      random_wait(100, 19900);
    end
    phase = to_lp ? "toggle back in a switch to osc_lp" : "toggle back in a switch to osc_fast";
    sel_lp = to_lp;
    restart_pending = 1'b1;
    restart_to_lp = to_lp;
    repeat (2) begin
      if (to_lp) @(negedge osc_fast);
      else @(negedge osc_lp);
    end
    stop_edge = $realtime;

    #(0.001);
    start_edge = to_lp ? lp_rise + 1.5 * PERIOD_LP : fast_fall + 2.0 * PERIOD_FAST;
    window_ps = int'((start_edge - stop_edge) * 1000.0);
    offset_ps = 2 + int'($urandom % (window_ps - 3));
    #((offset_ps - 1) / 1000.0);

    given = dut.fast_give;
    taken = dut.lp_give_meta;
    landed = toggles_in_window;
    $display("toggle back %0.3f ns into a window of %0.3f ns after the osc_%s side stopped, fast_give %0b, lp_give_meta %0b",
             offset_ps / 1000.0, window_ps / 1000.0, to_lp ? "fast" : "lp", given, taken);
    switch_to(~to_lp);
    if (toggles_in_window == landed)
      fail($sformatf("toggle back %0.3f ns after the stop edge missed the window", offset_ps / 1000.0));
    window_toggles_done++;
  endtask

  real min_width_judged = 1.0e9;

  task automatic release_reset(input real width);
    if (!core_reset_seen || core_rst_n !== 1'b0) begin
      if (judged) wide_without_reset++;
      fail($sformatf("rst_n pulse of %0.1f ns ended with the core out of reset", width));
    end
    if (judged && fall_switching && !fall_lp && last_assert > max_lasting_switch_fast)
      max_lasting_switch_fast = last_assert;
    if (judged && width < min_width_judged) min_width_judged = width;
    rst_n = 1'b1;
    mid_reset = 1'b0;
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
  endtask

  int resets_done = 0;

  task automatic reset_pulse(input bit change_select, input int low_ps, input int high_ps);
    real width;
    phase = change_select ? "reset with a select change" : "reset";
    width = random_width(low_ps, high_ps);
    rst_n = 1'b0;
    if (change_select) begin
      real ahead;
      ahead = random_width(1000, 40000);
      #(width - ahead);
      sel_lp = ~sel_lp;
      #(ahead);
    end else begin
      #(width);
    end
    release_reset(width);
  endtask

  // rst_n falls between the select change and 130 ns after it, which
  // covers the restart of either direction
  int switch_resets_done = 0;

  task automatic switch_reset(input bit to_lp);
    real width;
    phase = to_lp ? "reset during a switch to osc_lp" : "reset during a switch to osc_fast";
    sel_lp = to_lp;
    restart_pending = 1'b1;
    restart_to_lp = to_lp;
    restart_from = $realtime;
    mid_reset = 1'b1;
    random_wait(1, 130000);
    width = random_width(240000, 400000);
    rst_n = 1'b0;
    #(width);
    release_reset(width);
    switch_resets_done++;
  endtask

  // rst_n falls 1 to 500 ps after an osc_fast falling edge. At osc_fast the
  // delay then comes within 0.5 ns of four periods. At osc_lp the osc_fast
  // side withdraws fast_give at its third falling edge after the fall, and
  // the delay is longest when that edge comes just after a rising osc_lp
  // edge, which misses it, so that lp_give_meta takes it one osc_lp period
  // later. The bench picks the osc_fast edge, among the next 64, whose third
  // successor follows a rising osc_lp edge most closely, but by at least
  // 50 ps so that the two edges do not race. That edge comes up to one
  // phase step after the rise, which the judgement allows.
  int  worst_phase_done = 0;
  real lp_phase_gap = -1.0;

  task automatic worst_phase_reset();
    real width;
    int  offset_ps;
    real start_edge;
    phase = lp_enabled ? "reset before a withdrawal just after an osc_lp rise" : "reset just after an osc_fast falling edge";
    offset_ps = 1 + int'($urandom % 500);
    if (lp_enabled) begin
      real best_gap;
      best_gap = PERIOD_LP;
      start_edge = -1.0;
      for (int k = 1; k <= 64; k++) begin
        real candidate;
        real withdrawal;
        real gap;
        candidate = fast_fall + k * PERIOD_FAST;
        withdrawal = candidate + 3.0 * PERIOD_FAST;
        gap = withdrawal - lp_rise;
        gap = gap - PERIOD_LP * $floor(gap / PERIOD_LP);
        if (gap >= WITHDRAW_AFTER_LP_RISE && gap < best_gap) begin
          best_gap = gap;
          start_edge = candidate;
        end
      end
      if (start_edge < 0.0)
        fail("no osc_fast edge found for the worst phase at osc_lp");
      else
        #(start_edge - $realtime);
      lp_phase_gap = best_gap;
    end else begin
      @(negedge osc_fast);
    end
    #(offset_ps / 1000.0);
    width = random_width(240000, 640000);
    rst_n = 1'b0;
    #(width);
    release_reset(width);
    worst_phase_done++;
  endtask

  // Not judged: the interface promises nothing for these pulses
  int  short_done = 0;
  int  short_reset = 0;
  real short_min_reset = 1.0e9;
  real short_max_kept = 0.0;

  task automatic short_pulse();
    real width;
    phase = "rst_n pulse under the minimum";
    width = random_width(1000, 239000);
    restart_pending = 1'b1;
    restart_to_lp = sel_lp;
    mid_reset = 1'b1;
    rst_n = 1'b0;
    #(width);
    rst_n = 1'b1;
    if (core_reset_seen) begin
      short_reset++;
      if (width < short_min_reset) short_min_reset = width;
    end else if (width > short_max_kept) begin
      short_max_kept = width;
    end
    random_wait(600000, 900000);
    if (last_source_lp != sel_lp)
      fail($sformatf("output left on osc_%s, osc_sel_lp selects the other", last_source_lp ? "lp" : "fast"));
    restart_pending = 1'b0;
    mid_reset = 1'b0;
    short_done++;
  endtask

  // rst_n rises just after an osc_lp falling edge, so that the osc_lp side
  // stays longest in its reset synchronizer, and the select goes back to
  // osc_fast just after the second osc_fast falling edge that follows,
  // when the osc_fast side has left reset and still sees osc_lp selected
  int release_toggles_done = 0;

  task automatic release_toggle();
    real width;
    if (!sel_lp)
      switch_to(1'b1);
    phase = "select back to osc_fast just after a reset at osc_lp";
    width = random_width(240000, 400000);
    rst_n = 1'b0;
    #(width);
    @(negedge osc_lp);
    random_wait(100, 500);
    rst_n = 1'b1;
    repeat (2) @(negedge osc_fast);
    random_wait(100, 3000);
    sel_lp = 1'b0;
    restart_pending = 1'b1;
    restart_to_lp = 1'b0;
    restart_from = $realtime;
    random_wait(400000, 600000);
    if (restart_pending)
      fail("no restart on osc_fast after the select change");
    release_toggles_done++;
  endtask

  // rst_n falls 0 to 5 ns after the osc_lp enable clears in a switch to
  // osc_fast, and the select goes back to osc_lp 0 to 7 ns after the fall.
  // The first assertion of the core reset is judged against the bound
  // during a switch at the osc_fast rate.
  int stop_resets_done = 0;

  task automatic stop_edge_reset();
    real width;
    if (!sel_lp)
      switch_to(1'b1);
    phase = "reset as osc_lp stops, select back to osc_lp";
    sel_lp = 1'b0;
    restart_pending = 1'b1;
    restart_to_lp = 1'b0;
    restart_from = $realtime;
    mid_reset = 1'b1;
    @(negedge dut.lp_en);
    random_wait(1, 5000);
    rst_n = 1'b0;
    random_wait(1, 7000);
    sel_lp = 1'b1;
    width = random_width(240000, 400000);
    #(width);
    release_reset(width);
    stop_resets_done++;
  endtask

  // The select goes back 0 to 7 ns after the hand-over to osc_lp, so that
  // osc_lp must start and stop before osc_fast can restart
  int give_toggles_done = 0;

  task automatic give_toggle();
    if (sel_lp)
      switch_to(1'b0);
    phase = "toggle back just after the hand-over to osc_lp";
    rapid = 1'b1;
    sel_lp = 1'b1;
    restart_pending = 1'b1;
    restart_to_lp = 1'b1;
    @(posedge dut.fast_give);
    random_wait(1, 7000);
    switch_to(1'b0);
    rapid = 1'b0;
    give_toggles_done++;
  endtask

  int to_lp_count = 0;
  int to_fast_count = 0;
  int min_width_done = 0;

  initial begin
    sel_lp = 1'b0;
    rst_n = 1'b0;
    #(300.0);
    rst_n = 1'b1;
    #(300.0);
    armed = 1'b1;
    running_lp = 1'b0;

    // Switches, with a reset after every fourth
    for (int i = 0; i < 2 * SWITCHES_EACH_WAY; i++) begin
      if (sel_lp) begin
        switch_to(1'b0);
        to_fast_count++;
      end else begin
        switch_to(1'b1);
        to_lp_count++;
      end
      if (i % 4 == 3 && resets_done < RESETS) begin
        reset_pulse(1'b0, 240000, 640000);
        resets_done++;
        random_wait(1000, 100000);
      end
    end

    // Resets with a select change while the clock is stopped
    while (resets_done < RESETS) begin
      reset_pulse(1'b1, 240000, 640000);
      resets_done++;
      random_wait(1000, 100000);
    end

    // Resets during a switch, each way in turn
    for (int i = 0; i < SWITCH_RESETS; i++) begin
      switch_reset(~sel_lp);
      random_wait(1000, 100000);
    end

    // Pulses of the minimum width at both rates
    for (int i = 0; i < MIN_WIDTH_RESETS; i++) begin
      if (i == MIN_WIDTH_RESETS / 2)
        switch_to(~sel_lp);
      reset_pulse(1'b0, 240000, 250000);
      min_width_done++;
      random_wait(1000, 100000);
    end

    // Select toggled again before the switch completes
    // The intermediate clock may run; the final one restarts within the limit
    rapid = 1'b1;
    for (int i = 0; i < RAPID_TOGGLES; i++) begin
      sel_lp = ~sel_lp;
      restart_pending = 1'b1;
      restart_to_lp = sel_lp;
      random_wait(5000, 60000);
      switch_to(~sel_lp);
    end

    // Toggled back while the output is stopped, half from each oscillator
    for (int i = 0; i < WINDOW_TOGGLES; i++) begin
      if (i == WINDOW_TOGGLES / 2) begin
        rapid = 1'b0;
        switch_to(~sel_lp);
        rapid = 1'b1;
      end
      window_toggle(~sel_lp);
      random_wait(1000, 100000);
    end
    rapid = 1'b0;

    // Pulses under the minimum at both rates, each half followed by a full
    // reset and a switch, which are judged again
    for (int i = 0; i < SHORT_PULSES; i++) begin
      judged = 1'b0;
      short_pulse();
      random_wait(1000, 100000);
      if (i % (SHORT_PULSES / 2) == SHORT_PULSES / 2 - 1) begin
        judged = 1'b1;
        reset_pulse(1'b0, 240000, 640000);
        resets_done++;
        switch_to(~sel_lp);
      end
    end

    // Resets at the worst phase, half at each rate
    for (int i = 0; i < 2 * WORST_PHASE_RESETS; i++) begin
      if (i == WORST_PHASE_RESETS)
        switch_to(~sel_lp);
      worst_phase_reset();
      random_wait(1000, 100000);
    end

    // Directed sequences around the hand-over
    for (int i = 0; i < DIRECTED_EACH; i++) begin
      release_toggle();
      random_wait(1000, 100000);
      stop_edge_reset();
      random_wait(1000, 100000);
      give_toggle();
      random_wait(1000, 100000);
    end

    $display("");
    $display("Clock switch bench: osc_fast offset %0.3f ns, osc_lp offset %0.3f ns", fast_offset, lp_offset);
    $display("  Quantity                                         Measured      Limit");
    $display("  switches to osc_lp                             %10d %10d", to_lp_count, SWITCHES_EACH_WAY);
    $display("  switches to osc_fast                           %10d %10d", to_fast_count, SWITCHES_EACH_WAY);
    $display("  resets of 240 to 640 ns at random phase        %10d          -", resets_done);
    $display("  resets of 240 to 250 ns at random phase        %10d          -", min_width_done);
    $display("  resets just after an oscillator falling edge   %10d          -", worst_phase_done);
    $display("  resets during a switch                         %10d          -", switch_resets_done);
    $display("  of which in progress, osc_fast / osc_lp        %5d /%3d          -", resets_switch_fast, resets_switch_lp);
    $display("  select toggled again within 60 ns              %10d          -", RAPID_TOGGLES);
    $display("  select back to osc_fast just after a reset     %10d %10d", release_toggles_done, DIRECTED_EACH);
    $display("  resets as osc_lp stops, select back            %10d %10d", stop_resets_done, DIRECTED_EACH);
    $display("  toggles back just after the hand-over          %10d %10d", give_toggles_done, DIRECTED_EACH);
    $display("  toggled back with the output stopped           %10d          -", toggles_in_window);
    $display("  output pulses measured                         %10d          -", pulses);
    $display("  both second enables set (times)                %10d %10d", overlaps, 0);
    $display("  longest time both were set (ns)                %10.3f %10.3f", max_overlap, 0.0);
    $display("  minimum high pulse (ns)                        %10.3f %10.3f", min_high, MIN_PULSE);
    $display("  minimum low pulse (ns)                         %10.3f %10.3f", min_low, MIN_PULSE);
    $display("  maximum restart on osc_lp (ns)                 %10.1f %10.1f", max_restart_lp, RESTART_LIMIT);
    $display("  maximum restart on osc_fast (ns)               %10.1f %10.1f", max_restart_fast, RESTART_LIMIT);
    $display("  maximum restart after a toggle back (ns)       %10.1f %10.1f", max_restart_rapid, RESTART_LIMIT);
    $display("  maximum restart after reset, lp (ns)           %10.1f %10.1f", max_reset_restart_lp, RESTART_AFTER_RESET_LP);
    $display("  maximum restart after reset, fast (ns)         %10.3f %10.3f", max_reset_restart_fast, RESTART_AFTER_RESET_FAST);
    $display("  maximum rst_n to core reset, fast (ns)         %10.3f %10.3f", max_reset_fast, RESET_DELAY_FAST);
    $display("  the same in osc_fast periods                   %10.3f          -", max_reset_fast / PERIOD_FAST);
    $display("  the same short of four periods (ns)            %10.3f %10.3f", RESET_PERIODS_FAST * PERIOD_FAST - max_reset_fast, WORST_PHASE_MARGIN);
    $display("  maximum rst_n to core reset, lp (ns)           %10.3f %10.3f", max_reset_lp, RESET_DELAY_LP);
    $display("  worst phase: withdrawal after the osc_lp rise  %10.3f          -", lp_phase_gap);
    $display("  the same short of 2 T_lp + 3 T_fast (ns)       %10.3f %10.3f", RESET_LONGEST_LP - max_reset_lp,
             PHASE_STEP + WORST_PHASE_MARGIN);
    $display("  maximum rst_n to core reset in a switch, fast  %10.3f %10.3f", max_reset_switch_fast, RESET_DELAY_SWITCH_FAST);
    $display("  maximum rst_n to core reset in a switch, lp    %10.3f %10.3f", max_reset_switch_lp, RESET_DELAY_LP);
    $display("  the same to its last assertion, fast           %10.3f          -", max_lasting_switch_fast);
    $display("  minimum quiet before core reset (ns)           %10.2f %10.2f", min_quiet, QUIET_BEFORE_RESET);
    $display("  the same at the synchronizer output (ns)       %10.2f %10.2f", min_quiet_output, QUIET_BEFORE_RESET);
    $display("  shortest rst_n pulse judged (ns)               %10.1f %10.1f", min_width_judged, MIN_RESET_WIDTH);
    $display("  rst_n pulses that ended outside the core reset %10d %10d", wide_without_reset, 0);
    $display("  core reset released while rst_n is low         %10d %10d", core_releases_low, 0);
    $display("  core reset input released while rst_n is low   %10d          -", input_releases_low);
    $display("  core reset input pulses of no width            %10d %10d", core_glitches, 0);
    $display("  lp_quiet falls with lp_en clear                %10d %10d", quiet_faults, 0);
    $display("  core clock edges after the core reset, rst_n low %8d          -", edges_in_reset);
    $display("  Pulses under 240 ns, not judged");
    $display("  pulses of 1 to 239 ns                          %10d          -", short_done);
    $display("  pulses that asserted the core reset            %10d          -", short_reset);
    $display("  shortest pulse that asserted it (ns)           %10.1f          -", short_min_reset);
    $display("  longest pulse that did not (ns)                %10.1f          -", short_max_kept);
    $display("  shortest core reset input pulse (ns)           %10.3f          -", min_core_pulse_unjudged);
    $display("  minimum output pulse (ns)                      %10.3f          -", min_pulse_unjudged);
    $display("  notes                                          %10d          -", notes);
    if (to_lp_count < SWITCHES_EACH_WAY || to_fast_count < SWITCHES_EACH_WAY || resets_done < RESETS
        || switch_resets_done < SWITCH_RESETS || min_width_done < MIN_WIDTH_RESETS || short_done < SHORT_PULSES
        || window_toggles_done < WINDOW_TOGGLES || worst_phase_done < 2 * WORST_PHASE_RESETS
        || release_toggles_done < DIRECTED_EACH || stop_resets_done < DIRECTED_EACH || give_toggles_done < DIRECTED_EACH)
      fail("fewer switches, resets or pulses than planned");
    if (restarts_lp == 0 || restarts_fast == 0 || max_reset_fast == 0.0 || max_reset_lp == 0.0
        || resets_switch_fast == 0 || resets_switch_lp == 0 || toggles_in_window == 0)
      fail("a measurement never ran");
    if (RESET_PERIODS_FAST * PERIOD_FAST - max_reset_fast > WORST_PHASE_MARGIN + EPSILON)
      fail($sformatf("largest osc_fast reset delay %0.3f ns, more than %0.1f ns short of four periods",
                     max_reset_fast, WORST_PHASE_MARGIN));
    if (RESET_LONGEST_LP - max_reset_lp > PHASE_STEP + WORST_PHASE_MARGIN + EPSILON)
      fail($sformatf("largest osc_lp reset delay %0.3f ns, more than %0.3f ns short of %0.3f ns",
                     max_reset_lp, PHASE_STEP + WORST_PHASE_MARGIN, RESET_LONGEST_LP));
    if (errors == 0)
      $display("CLKMUX PASS");
    else
      $display("CLKMUX FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #(2.0e6);
    judged = 1'b1;
    fail("watchdog");
    $display("CLKMUX FAIL %0d errors", errors);
    $finish;
  end

endmodule

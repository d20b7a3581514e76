// ============================================================================
// clkmux_timed_tb.sv : timed clock switch bench of the routed mux cells
// ============================================================================

`timescale 1ns/1ps

module clkmux_timed_tb;

  localparam real PERIOD_FAST = 6.25;
  localparam real PERIOD_LP = 40.0;
  localparam real MIN_PULSE = PERIOD_FAST / 2.0;
  // Largest change of an oscillator's own phase by the cells' rise and fall
  // delays that is taken as a phase and not as a cut pulse
  localparam real PHASE_DISTORTION = 0.2;
  localparam real RESTART_LIMIT = 4.0 * PERIOD_LP;
  localparam real QUIET_BEFORE_RESET = 5.1;
  localparam real EPSILON = 0.001;
  localparam int  SWITCHES_EACH_WAY = 40;
  localparam int  RESETS = 24;
  localparam int  RAPID_TOGGLES = 6;
  localparam int  WINDOW_TOGGLES_EACH_WAY = 4;
  localparam int  WINDOW_TRIES_EACH_WAY = 24;
  localparam int  SWITCH_RESETS = 40;
  localparam int  MIN_WIDTH_RESETS = 16;
  localparam int  SHORT_PULSES = 32;
  localparam int  WORST_PHASE_RESETS = 4;
  localparam real WITHDRAW_AFTER_LP_RISE = 0.5;
  localparam real POWER_UP_LOW = 300.0;

  // Limits of the interface, gate paths to the core reset included
  localparam real RESET_DELAY_FAST = 27.0;
  localparam real RESET_DELAY_LP = 162.0;
  localparam real RESET_DELAY_SWITCH_FAST = 42.0;
  localparam real RESTART_AFTER_RESET_FAST = 23.0;
  localparam real RESTART_AFTER_RESET_LP = 181.0;
  localparam int  RELEASE_EDGES = 3;

  // An edge at the clock root belongs to the oscillator edge that came at
  // most this long before it at the port
  localparam real PATH_LIMIT = 2.0;

  logic osc_fast = 1'bx;
  logic osc_lp = 1'bx;
  logic sel_lp;
  logic rst_n = 1'b0;
  wire  core_clk;
  wire  core_rst_n;
  wire  core_arst_n;
  wire  fast_en;
  wire  lp_en;

  seq_clkmux_cells dut (
    .osc_fast    (osc_fast),
    .osc_lp      (osc_lp),
    .osc_sel_lp  (sel_lp),
    .rst_n       (rst_n),
    .test_mode   (1'b0),
    .scan_clk    (1'b0),
    .scan_en     (1'b0),
    .scan_data   (1'b0),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .core_arst_n (core_arst_n),
    .fast_en     (fast_en),
    .lp_en       (lp_en)
  );

  // ==========================================================================
  // Delays
  // ==========================================================================

  // The timer writes each delay as (min::max) with no typical value, which
  // would annotate as zero, so the bench takes MINIMUM or MAXIMUM only
  string sdf_file = "";
  string sdf_values = "";

  // The RTL wrapper's runs start the mux in two states, which the
  // simulator refuses beside SDF annotation, so they leave the call out
`ifdef CLKMUX_RTL_WRAPPER
  initial if ($test$plusargs("sdf")) $fatal(1, "+sdf given to a run of the RTL wrapper");
`else
  initial begin
    if (!$value$plusargs("sdf=%s", sdf_file))
      $fatal(1, "no +sdf=FILE given");
    if (!$value$plusargs("sdf_values=%s", sdf_values) || !(sdf_values inside {"MINIMUM", "MAXIMUM"}))
      $fatal(1, "+sdf needs +sdf_values=MINIMUM or MAXIMUM");
    $sdf_annotate(sdf_file, dut, , , sdf_values);
  end
`endif

  // ==========================================================================
  // Oscillators at random phase
  // ==========================================================================

  // Both oscillators stay undefined for the first 10 ns, so that the mux
  // flip-flops keep their power-up state until their inputs have settled.
  // The first defined level then loads them like one edge.
  real fast_offset;
  real lp_offset;
  bit  first_select;

  initial begin
    first_select = $urandom % 2;
    sel_lp = first_select;
    fast_offset = 10.0 + ($urandom % int'(PERIOD_FAST * 1000.0)) / 1000.0;
    lp_offset = 10.0 + ($urandom % 40000) / 1000.0;
    fork
      begin
        #(fast_offset);
        osc_fast = 1'b0;
        forever #(PERIOD_FAST / 2.0) osc_fast = ~osc_fast;
      end
      begin
        #(lp_offset);
        osc_lp = 1'b0;
        forever #(PERIOD_LP / 2.0) osc_lp = ~osc_lp;
      end
    join_none
  end

  real fast_rise = -1.0e9;
  real fast_fall = -1.0e9;
  real lp_rise = -1.0e9;
  real lp_fall = -1.0e9;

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
  string phase = "power-up";

  // The simulator's timing checks are judged outside these windows
  real unjudged_from = -1.0;

  always @(judged) begin
    if (!judged)
      unjudged_from = $realtime;
    else if (unjudged_from >= 0.0)
      $display("UNJUDGED %0d %0d", longint'(unjudged_from * 1000.0), longint'($realtime * 1000.0));
  end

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
  // Clock root monitor
  // ==========================================================================

  bit  armed = 1'b0;
  real last_edge = -1.0;
  real min_high = 1.0e9;
  real min_low = 1.0e9;
  real min_pulse_unjudged = 1.0e9;
  int  pulses = 0;

  real path_min[4] = '{1.0e9, 1.0e9, 1.0e9, 1.0e9};
  real path_max[4] = '{0.0, 0.0, 0.0, 0.0};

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
  int  reset_restarts = 0;

  function automatic bit within_path(input real edge_time, input real source_time);
    return edge_time - source_time >= 0.0 && edge_time - source_time <= PATH_LIMIT;
  endfunction

  // A pulse whose edges both follow one oscillator, one half period apart,
  // is that oscillator's own phase as the cells pass it on. Every other
  // pulse is shaped by a stop, a start or a change of source.
  real min_steady[2] = '{1.0e9, 1.0e9};
  real max_steady[2] = '{0.0, 0.0};
  real min_shaped[2] = '{1.0e9, 1.0e9};
  int  short_pulses = 0;
  int  steady_short = 0;
  int  short_unjudged = 0;
  int  last_edge_source = -1;

  always @(core_clk) begin
    if (armed && (core_clk === 1'bx || core_clk === 1'bz)) begin
      fail("core clock root unknown");
    end else if (armed) begin
      real now;
      real width;
      bit  on_fast;
      bit  on_lp;
      int  source;
      now = $realtime;
      if (core_clk == 1'b1) begin
        on_fast = within_path(now, fast_rise);
        on_lp = within_path(now, lp_rise);
      end else begin
        on_fast = within_path(now, fast_fall);
        on_lp = within_path(now, lp_fall);
      end
      // Every root edge follows one oscillator edge through the cells
      if (!on_fast && !on_lp)
        fail($sformatf("root edge to %0b follows no oscillator edge within %0.1f ns", core_clk, PATH_LIMIT));

      // An edge that follows both oscillators belongs to the one whose path
      // delay is nearer that oscillator's delay on edges that follow only
      // one of them. Before both delays are known, and for edges within
      // 10 ps of each other, it belongs to the side whose second enable
      // alone is set, or else to the last source. At 6.25 and 40 ns the
      // phases repeat every five osc_lp periods, so such edges can recur
      // throughout a seed and fall on the first edge after a reset.
      if (on_fast && on_lp) begin
        real fast_miss;
        real lp_miss;
        fast_miss = now - (core_clk ? fast_rise : fast_fall) - path_min[core_clk];
        lp_miss = now - (core_clk ? lp_rise : lp_fall) - path_min[2 + core_clk];
        if (fast_miss < 0.0) fast_miss = -fast_miss;
        if (lp_miss < 0.0) lp_miss = -lp_miss;
        if (path_min[core_clk] <= PATH_LIMIT && path_min[2 + core_clk] <= PATH_LIMIT
            && fast_miss < lp_miss - 0.01) begin
          on_lp = 1'b0;
        end else if (path_min[core_clk] <= PATH_LIMIT && path_min[2 + core_clk] <= PATH_LIMIT
                     && lp_miss < fast_miss - 0.01) begin
          on_fast = 1'b0;
        end else if (fast_en === 1'b1 && lp_en !== 1'b1) begin
          on_lp = 1'b0;
        end else if (lp_en === 1'b1 && fast_en !== 1'b1) begin
          on_fast = 1'b0;
        end else begin
          on_fast = !last_source_lp;
          on_lp = last_source_lp;
        end
      end else if (on_fast || on_lp) begin
        int  index;
        real delay;
        index = 2 * on_lp + core_clk;
        delay = now - (on_lp ? (core_clk ? lp_rise : lp_fall) : (core_clk ? fast_rise : fast_fall));
        if (delay < path_min[index]) path_min[index] = delay;
        if (delay > path_max[index]) path_max[index] = delay;
      end
      source = on_fast || on_lp ? int'(on_lp) : -1;

      if (last_edge >= 0.0) begin
        width = now - last_edge;
        if (!judged) begin
          if (width < min_pulse_unjudged) min_pulse_unjudged = width;
        end else begin
          bit steady;
          steady = source >= 0 && source == last_edge_source
                   && width > (source ? PERIOD_LP : PERIOD_FAST) / 2.0 - PHASE_DISTORTION
                   && width < (source ? PERIOD_LP : PERIOD_FAST) / 2.0 + PHASE_DISTORTION;
          if (core_clk == 1'b0) begin
            if (width < min_high) min_high = width;
          end else begin
            if (width < min_low) min_low = width;
          end
          if (steady && source == 0) begin
            if (width < min_steady[core_clk]) min_steady[core_clk] = width;
            if (width > max_steady[core_clk]) max_steady[core_clk] = width;
          end else if (!steady && width < min_shaped[core_clk]) begin
            min_shaped[core_clk] = width;
          end
        end
        // The oscillator's own phase passes the cells with their rise and
        // fall delays, which differ, so it is recorded against the half
        // period but not judged. A pulse that a stop, a start or a change
        // of source shapes is judged. Only the first ten short pulses of
        // each kind are printed.
        if (judged && width < MIN_PULSE - EPSILON && source >= 0 && source == last_edge_source
            && width > (source ? PERIOD_LP : PERIOD_FAST) / 2.0 - PHASE_DISTORTION) begin
          steady_short++;
        end else if (width < MIN_PULSE - EPSILON) begin
          if (judged) short_pulses++;
          else short_unjudged++;
          if ((judged ? short_pulses : short_unjudged) <= 10)
            fail($sformatf("%s pulse of %0.3f ns at the clock root", core_clk ? "low" : "high", width));
          else if (judged)
            errors++;
          else
            notes++;
        end
        pulses++;
      end
      last_edge = now;
      last_edge_source = source;

      if (core_clk == 1'b1) begin
        bit from_target;
        from_target = restart_to_lp ? on_lp : on_fast;
        // A run of one oscillator starts at a change of source or after a
        // missing pulse
        if (on_lp != last_source_lp || now - last_rise > (on_lp ? PERIOD_LP : PERIOD_FAST) + 0.5)
          run_start = now;
        last_rise = now;
        if (on_lp != last_source_lp) begin
          last_source_lp = on_lp;
          last_source_change = now;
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
          delay = now - restart_from;
          if (after_reset)
            limit = restart_to_lp ? RESTART_AFTER_RESET_LP : RESTART_AFTER_RESET_FAST;
          else
            limit = RESTART_LIMIT;
          if (delay > limit + EPSILON)
            fail($sformatf("restart on %s after %0.3f ns, limit %0.1f ns",
                           restart_to_lp ? "osc_lp" : "osc_fast", delay, limit));
          if (judged) begin
            if (after_reset) begin
              reset_restarts++;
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
  // Enables
  // ==========================================================================

  // The second enable flip-flops of the two sides are never set together
  int  overlaps = 0;
  real overlap_start = -1.0;
  real max_overlap = 0.0;

  always @(fast_en or lp_en) begin
    if (armed && fast_en === 1'b1 && lp_en === 1'b1) begin
      if (overlap_start < 0.0) begin
        overlap_start = $realtime;
        if (judged) overlaps++;
        fail("both second enable flip-flops set");
      end
    end else if (overlap_start >= 0.0) begin
      if (judged && $realtime - overlap_start > max_overlap) max_overlap = $realtime - overlap_start;
      overlap_start = -1.0;
    end
  end

  // An enable changes only while its oscillator is low at the port, after
  // the falling edge that clocks it
  real fast_enable_latest = 0.0;
  real lp_enable_latest = 0.0;
  int  enable_changes = 0;

  always @(fast_en) begin
    if (armed && fast_fall >= 0.0) begin
      enable_changes++;
      if (osc_fast !== 1'b0)
        fail($sformatf("fast_en changed %0.3f ns after the osc_fast falling edge, with osc_fast high",
                       $realtime - fast_fall));
      else if ($realtime - fast_fall > fast_enable_latest)
        fast_enable_latest = $realtime - fast_fall;
    end
  end

  always @(lp_en) begin
    if (armed && lp_fall >= 0.0) begin
      enable_changes++;
      if (osc_lp !== 1'b0)
        fail($sformatf("lp_en changed %0.3f ns after the osc_lp falling edge, with osc_lp high",
                       $realtime - lp_fall));
      else if ($realtime - lp_fall > lp_enable_latest)
        lp_enable_latest = $realtime - lp_fall;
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
  real max_input_fast = 0.0;
  real max_input_lp = 0.0;
  int  resets_fast = 0;
  int  resets_lp = 0;
  int  resets_switch_fast = 0;
  int  resets_switch_lp = 0;
  real min_quiet = 1.0e9;
  real min_quiet_input = 1.0e9;
  real last_assert = 0.0;
  real max_lasting_switch_fast = 0.0;
  int  core_releases_low = 0;
  int  input_releases_low = 0;
  int  edges_in_reset = 0;
  int  wide_without_reset = 0;

  // A switch is in progress while the select differs from the oscillator
  // that the root last ran on, and for two cycles of the new clock after
  // its restart, as CLKSTAT bit 2 shows it in the core
  always @(negedge rst_n) begin
    rst_fall = $realtime;
    fall_lp = lp_en;
    fall_switching = (sel_lp != last_source_lp)
                     || ($realtime - last_source_change < 2.0 * (last_source_lp ? PERIOD_LP : PERIOD_FAST));
    core_reset_seen = 1'b0;
    last_assert = 0.0;
  end

  always @(posedge rst_n) edges_since_rise = 0;

  always @(posedge core_clk) begin
    if (rst_n)
      edges_since_rise++;
    else if (armed && core_reset_seen && judged)
      edges_in_reset++;
  end

  // Recorded at the synchronizer input: delay, and quiet before it falls
  always @(negedge core_arst_n) begin
    core_input_fall = $realtime;
    if (armed) begin
      real quiet;
      quiet = $realtime - last_edge;
      if (judged && quiet < min_quiet_input) min_quiet_input = quiet;
      if (quiet < QUIET_BEFORE_RESET)
        fail($sformatf("core reset input falls %0.2f ns after a root edge", quiet));
      if (!rst_n) begin
        last_assert = $realtime - rst_fall;
        if (judged && !fall_switching && !fall_lp && last_assert > max_input_fast) max_input_fast = last_assert;
        if (judged && !fall_switching && fall_lp && last_assert > max_input_lp) max_input_lp = last_assert;
      end
    end
  end

  // The core reset behind the test mux, which the core registers use, is
  // judged against the interface's bounds and falls only with the root quiet
  always @(negedge core_rst_n) begin
    if (armed) begin
      real quiet;
      quiet = $realtime - last_edge;
      if (judged && quiet < min_quiet) min_quiet = quiet;
      if (quiet < QUIET_BEFORE_RESET)
        fail($sformatf("core reset falls %0.2f ns after a root edge", quiet));
      if (core_clk !== 1'b0)
        fail("core reset falls while the clock root is high");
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
            resets_lp++;
            if (delay > max_reset_lp) max_reset_lp = delay;
          end else begin
            resets_fast++;
            if (delay > max_reset_fast) max_reset_fast = delay;
          end
        end
      end
    end
  end

  // The core reset is released only after rst_n rises, at the third root
  // edge after the restart
  always @(posedge core_rst_n) begin
    if (armed && !rst_n) begin
      if (judged) core_releases_low++;
      fail($sformatf("core reset released %0.1f ns after rst_n fell, rst_n still low", $realtime - rst_fall));
    end else if (armed && edges_since_rise != RELEASE_EDGES) begin
      fail($sformatf("core reset released after root edge %0d since rst_n rose", edges_since_rise));
    end
  end

  // Recorded only: the synchronizer's input may rise while rst_n is low
  real min_core_pulse_unjudged = 1.0e9;

  always @(posedge core_arst_n) begin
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
  bit stopped_at_toggle = 1'b0;

  task automatic switch_to(input bit to_lp);
    bit stopped;
    phase = to_lp ? "switch to osc_lp" : "switch to osc_fast";
    stopped = rapid && fast_en === 1'b0 && lp_en === 1'b0;
    stopped_at_toggle = stopped;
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
        fail($sformatf("root left on osc_%s after toggling back", last_source_lp ? "lp" : "fast"));
      else if (delay > RESTART_LIMIT + EPSILON)
        fail($sformatf("final restart %0.3f ns after toggling back", delay));
      else if (stopped && delay == 0.0)
        fail("no restart seen after toggling back with the root stopped");
      if (judged && delay > max_restart_rapid) max_restart_rapid = delay;
      restart_pending = 1'b0;
    end else if (restart_pending) begin
      fail($sformatf("no restart on %s", to_lp ? "osc_lp" : "osc_fast"));
    end
    if (lp_en !== to_lp)
      fail($sformatf("lp_en %0b after the switch", lp_en));
  endtask

  // The old side stops the root when its second enable falls, and the new
  // side starts when its own second enable rises. The select goes back at
  // a random point up to two periods of the new oscillator after the stop,
  // which spans the window of either form of the mux. A toggle counts as
  // inside when both second enables are low at that instant. One that
  // comes after the new side has started is an ordinary late toggle, and
  // another is tried.
  int window_tries[2] = '{0, 0};
  int window_landed[2] = '{0, 0};

  task automatic window_toggle(input bit to_lp);
    int  offset_ps;
    int  landed;
    int  longest_ps;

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
    restart_from = $realtime;
    if (to_lp) @(negedge fast_en);
    else @(negedge lp_en);

    longest_ps = int'(2000.0 * (to_lp ? PERIOD_LP : PERIOD_FAST));
    offset_ps = 1 + int'($urandom % longest_ps);
    #(offset_ps / 1000.0);

    landed = toggles_in_window;
    rapid = 1'b1;
    switch_to(~to_lp);
    rapid = 1'b0;
    window_tries[to_lp]++;
    if (toggles_in_window != landed) window_landed[to_lp]++;
    $display("toggle back %0.3f ns after the osc_%s side stopped, %s", offset_ps / 1000.0,
             to_lp ? "fast" : "lp", toggles_in_window != landed ? "inside the window" : "after the window");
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
    #(2.0);
    if (core_arst_n !== 1'b1)
      fail("core reset input still low 2 ns after rst_n rose");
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

  // rst_n falls from 0.8 ns before to 0.5 ns after an osc_fast falling edge
  // at its port. The cells take rst_n to the first synchronizer stage later
  // than the oscillator to its clock pin, so the longest delay at osc_fast
  // lies inside that span. At osc_lp the delay is longest when fast_give is
  // withdrawn just after a rising osc_lp edge, so the edge is the one,
  // among the next 64, whose third successor follows an osc_lp rise at the
  // port most closely, by 0.5 ns at least.
  int  worst_phase_done = 0;
  real lp_phase_gap = -1.0;

  task automatic worst_phase_reset();
    real width;
    real offset;
    real start_edge;
    phase = lp_en ? "reset before a withdrawal just after an osc_lp rise" : "reset at an osc_fast falling edge";
    offset = random_width(0, 1300) - 0.8;
    if (lp_en) begin
      real best_gap;
      best_gap = PERIOD_LP;
      start_edge = -1.0;
      for (int k = 2; k <= 65; k++) begin
        real candidate;
        real gap;
        candidate = fast_fall + k * PERIOD_FAST;
        gap = candidate + 3.0 * PERIOD_FAST - lp_rise;
        gap = gap - PERIOD_LP * $floor(gap / PERIOD_LP);
        if (gap >= WITHDRAW_AFTER_LP_RISE && gap < best_gap) begin
          best_gap = gap;
          start_edge = candidate;
        end
      end
      if (start_edge < 0.0) begin
        fail("no osc_fast edge found for the worst phase at osc_lp");
        start_edge = $realtime + 1.0;
      end
      lp_phase_gap = best_gap;
    end else begin
      @(negedge osc_fast);
      start_edge = $realtime + PERIOD_FAST;
    end
    #(start_edge + offset - $realtime);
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
      fail($sformatf("root left on osc_%s, osc_sel_lp selects the other", last_source_lp ? "lp" : "fast"));
    restart_pending = 1'b0;
    mid_reset = 1'b0;
    short_done++;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  function automatic string figure(input real value);
    return value > 1.0e8 ? "      none" : $sformatf("%10.3f", value);
  endfunction

  int  to_lp_count = 0;
  int  to_fast_count = 0;
  int  min_width_done = 0;
  real power_up_reset = -1.0;

  // Last assertion of the synchronizer input before rst_n first rises,
  // which the mux makes once both sides have settled
  always @(negedge core_arst_n) if (!armed) power_up_reset = $realtime;

  initial begin
    // Power-up with rst_n low from a random or unknown state of the mux
    #(POWER_UP_LOW);
    phase = "power-up";
    if (core_rst_n !== 1'b0)
      fail($sformatf("core reset %b after %0.1f ns of rst_n low at power-up", core_rst_n, POWER_UP_LOW));
    if ($isunknown({fast_en, lp_en}))
      fail($sformatf("second enables %b%b after power-up", fast_en, lp_en));
    core_reset_seen = 1'b1;
    armed = 1'b1;
    running_lp = sel_lp;
    last_source_lp = sel_lp;
    release_reset(POWER_UP_LOW);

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
    rapid = 1'b0;

    // Toggled back while the root is stopped, until enough have landed in
    // each direction
    for (int i = 0; i < 2 * WINDOW_TRIES_EACH_WAY; i++) begin
      if (window_landed[0] >= WINDOW_TOGGLES_EACH_WAY && window_landed[1] >= WINDOW_TOGGLES_EACH_WAY)
        break;
      if (window_landed[!sel_lp] >= WINDOW_TOGGLES_EACH_WAY)
        switch_to(~sel_lp);
      window_toggle(~sel_lp);
      random_wait(1000, 100000);
    end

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

    $display("");
    $display("Timed clock switch bench: delays %s", sdf_file == "" ? "of the RTL wrapper, no SDF"
                                                    : {sdf_file, " (", sdf_values, ")"});
    $display("osc_fast offset %0.3f ns, osc_lp offset %0.3f ns, osc_sel_lp at power-up %0b",
             fast_offset, lp_offset, first_select);
    $display("  Quantity                                           Measured      Limit");
    $display("  switches to osc_lp                               %10d %10d", to_lp_count, SWITCHES_EACH_WAY);
    $display("  switches to osc_fast                             %10d %10d", to_fast_count, SWITCHES_EACH_WAY);
    $display("  toggled back inside the window to osc_fast       %10d %10d", window_landed[1], WINDOW_TOGGLES_EACH_WAY);
    $display("  toggled back inside the window to osc_lp         %10d %10d", window_landed[0], WINDOW_TOGGLES_EACH_WAY);
    $display("  toggles back tried, to osc_fast / osc_lp         %5d /%3d          -", window_tries[1], window_tries[0]);
    $display("  select toggled again within 60 ns                %10d          -", RAPID_TOGGLES);
    $display("  resets of 240 to 640 ns at random phase          %10d          -", resets_done);
    $display("  resets of 240 to 250 ns at random phase          %10d          -", min_width_done);
    $display("  resets around an oscillator falling edge         %10d          -", worst_phase_done);
    $display("  resets during a switch                           %10d          -", switch_resets_done);
    $display("  of which in progress, osc_fast / osc_lp          %5d /%3d          -", resets_switch_fast, resets_switch_lp);
    $display("  root pulses measured                             %10d          -", pulses);
    $display("  minimum pulse at a stop, start or change, high   %s %10.3f", figure(min_shaped[0]), MIN_PULSE);
    $display("  the same, low (ns)                               %s %10.3f", figure(min_shaped[1]), MIN_PULSE);
    $display("  such pulses under the limit                      %10d %10d", short_pulses, 0);
    $display("  osc_fast phase at the root, high (ns)            %5.3f-%5.3f          -", min_steady[0], max_steady[0]);
    $display("  osc_fast phase at the root, low (ns)             %5.3f-%5.3f          -", min_steady[1], max_steady[1]);
    $display("  phases under half the osc_fast period, recorded  %10d          -", steady_short);
    $display("  minimum high pulse at the root, any (ns)         %10.3f          -", min_high);
    $display("  minimum low pulse at the root, any (ns)          %10.3f          -", min_low);
    $display("  osc_fast port to root, rise (ns)                 %5.3f-%5.3f          -", path_min[1], path_max[1]);
    $display("  osc_fast port to root, fall (ns)                 %5.3f-%5.3f          -", path_min[0], path_max[0]);
    $display("  osc_lp port to root, rise (ns)                   %5.3f-%5.3f          -", path_min[3], path_max[3]);
    $display("  osc_lp port to root, fall (ns)                   %5.3f-%5.3f          -", path_min[2], path_max[2]);
    $display("  maximum restart on osc_lp (ns)                   %10.3f %10.3f", max_restart_lp, RESTART_LIMIT);
    $display("  maximum restart on osc_fast (ns)                 %10.3f %10.3f", max_restart_fast, RESTART_LIMIT);
    $display("  maximum restart after a toggle back (ns)         %10.3f %10.3f", max_restart_rapid, RESTART_LIMIT);
    $display("  both second enables set (times)                  %10d %10d", overlaps, 0);
    $display("  longest time both were set (ns)                  %10.3f %10.3f", max_overlap, 0.0);
    $display("  fast_en change after osc_fast falls, latest (ns) %10.3f %10.3f", fast_enable_latest, PERIOD_FAST / 2.0);
    $display("  lp_en change after osc_lp falls, latest (ns)     %10.3f %10.3f", lp_enable_latest, PERIOD_LP / 2.0);
    $display("  rst_n to core reset, osc_fast (ns)               %10.3f %10.3f", max_reset_fast, RESET_DELAY_FAST);
    $display("  the same in osc_fast periods                     %10.3f          -", max_reset_fast / PERIOD_FAST);
    $display("  rst_n to core reset, osc_lp (ns)                 %10.3f %10.3f", max_reset_lp, RESET_DELAY_LP);
    $display("  the same in osc_lp periods                       %10.3f          -", max_reset_lp / PERIOD_LP);
    $display("  worst phase: withdrawal after the osc_lp rise    %10.3f          -", lp_phase_gap);
    $display("  rst_n to core reset in a switch, osc_fast (ns)   %10.3f %10.3f", max_reset_switch_fast, RESET_DELAY_SWITCH_FAST);
    $display("  rst_n to core reset in a switch, osc_lp (ns)     %10.3f %10.3f", max_reset_switch_lp, RESET_DELAY_LP);
    $display("  the same to its last assertion, osc_fast (ns)    %10.3f          -", max_lasting_switch_fast);
    $display("  rst_n to synchronizer input, osc_fast (ns)       %10.3f          -", max_input_fast);
    $display("  rst_n to synchronizer input, osc_lp (ns)         %10.3f          -", max_input_lp);
    $display("  restart after rst_n rises, osc_fast (ns)         %10.3f %10.3f", max_reset_restart_fast, RESTART_AFTER_RESET_FAST);
    $display("  restart after rst_n rises, osc_lp (ns)           %10.3f %10.3f", max_reset_restart_lp, RESTART_AFTER_RESET_LP);
    $display("  minimum quiet before the core reset (ns)         %10.3f %10.3f", min_quiet, QUIET_BEFORE_RESET);
    $display("  the same at the synchronizer input (ns)          %10.3f %10.3f", min_quiet_input, QUIET_BEFORE_RESET);
    $display("  shortest rst_n pulse judged (ns)                 %10.1f %10.1f", min_width_judged, 240.0);
    $display("  rst_n pulses that ended outside the core reset   %10d %10d", wide_without_reset, 0);
    $display("  core reset released while rst_n is low           %10d %10d", core_releases_low, 0);
    $display("  synchronizer input released while rst_n is low   %10d          -", input_releases_low);
    $display("  root edges after the core reset, rst_n low       %10d          -", edges_in_reset);
    $display("  power-up: oscillators defined to reset input (ns)%10.3f          -",
             power_up_reset - (fast_offset > lp_offset ? fast_offset : lp_offset));
    $display("  Pulses under 240 ns, not judged");
    $display("  pulses of 1 to 239 ns                            %10d          -", short_done);
    $display("  pulses that asserted the core reset              %10d          -", short_reset);
    $display("  shortest pulse that asserted it (ns)             %10.1f          -", short_min_reset);
    $display("  longest pulse that did not (ns)                  %10.1f          -", short_max_kept);
    $display("  shortest synchronizer input pulse (ns)           %10.3f          -", min_core_pulse_unjudged);
    $display("  minimum root pulse (ns)                          %10.3f          -", min_pulse_unjudged);
    $display("  notes                                            %10d          -", notes);
    if (to_lp_count < SWITCHES_EACH_WAY || to_fast_count < SWITCHES_EACH_WAY || resets_done < RESETS
        || switch_resets_done < SWITCH_RESETS || min_width_done < MIN_WIDTH_RESETS || short_done < SHORT_PULSES
        || worst_phase_done < 2 * WORST_PHASE_RESETS)
      fail("fewer switches, resets or pulses than planned");
    if (window_landed[0] < WINDOW_TOGGLES_EACH_WAY || window_landed[1] < WINDOW_TOGGLES_EACH_WAY)
      fail($sformatf("%0d toggles back to osc_fast and %0d to osc_lp landed inside the window, %0d each planned",
                     window_landed[1], window_landed[0], WINDOW_TOGGLES_EACH_WAY));
    if (restarts_lp == 0 || restarts_fast == 0 || resets_fast == 0 || resets_lp == 0 || reset_restarts == 0
        || resets_switch_fast == 0 || resets_switch_lp == 0 || enable_changes == 0 || power_up_reset < 0.0)
      fail("a measurement never ran");
    if (errors == 0)
      $display("CLKMUX TIMED PASS");
    else
      $display("CLKMUX TIMED FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #(1.0e6);
    judged = 1'b1;
    fail("watchdog");
    $display("CLKMUX TIMED FAIL %0d errors", errors);
    $finish;
  end

endmodule

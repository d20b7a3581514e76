Clock mux: osc_fast hands the clock to osc_lp by a handshake

diff --git a/rtl/seq_ckbuf.sv b/rtl/seq_ckbuf.sv
new file mode 100644
index 0000000..4be29a0
--- /dev/null
+++ b/rtl/seq_ckbuf.sv
@@ -0,0 +1,15 @@
+// ============================================================================
+// seq_ckbuf.sv : clock buffer of the oscillator mux
+// ============================================================================
+
+module seq_ckbuf (
+  input  logic clk,
+  output logic bclk
+);
+
+  sg13g2_buf_2 u_buf (
+    .A(clk),
+    .X(bclk)
+  );
+
+endmodule
diff --git a/rtl/seq_clkmux.sv b/rtl/seq_clkmux.sv
index 194c149..cf62442 100644
--- a/rtl/seq_clkmux.sv
+++ b/rtl/seq_clkmux.sv
@@ -13,18 +13,41 @@ module seq_clkmux (
 );
 
   // These flops sit upstream of the test mux. They are neither scanned nor
-  // balanced, and have no reset because rst_n reaches them only through
-  // their own falling-edge synchronizers.
+  // balanced. Only fast_may_give has a reset, because rst_n otherwise
+  // reaches them through their own falling-edge synchronizers.
   logic fast_rst_meta;
   logic fast_rst_sync;
-  logic fast_en_meta;
+  logic fast_may_give;
+  logic fast_sel_meta;
+  logic fast_sel_seen;
+  logic fast_lp_meta;
+  logic fast_lp_seen;
+  logic fast_ready_meta;
+  logic fast_ready_seen;
+  logic fast_give;
   logic fast_en;
+  logic fast_en_next;
   logic fast_quiet;
   logic lp_rst_meta;
   logic lp_rst_sync;
-  logic lp_en_meta;
+  logic lp_give_meta;
   logic lp_en;
   logic lp_quiet;
+  logic fast_rise_clk;
+  logic lp_rise_clk;
+
+  // The rising-edge flip-flops take their oscillator through a buffer, as
+  // the falling-edge ones take it through their inverter, so that no clock
+  // port drives a register straight
+  seq_ckbuf u_buf_fast (
+    .clk (osc_fast),
+    .bclk(fast_rise_clk)
+  );
+
+  seq_ckbuf u_buf_lp (
+    .clk (osc_lp),
+    .bclk(lp_rise_clk)
+  );
 
   // ==========================================================================
   // osc_fast side
@@ -35,18 +58,54 @@ module seq_clkmux (
     fast_rst_sync <= fast_rst_meta;
   end
 
-  // The synchronized reset clears both enable flops at the same edge, so
-  // the output stops on the third falling edge after rst_n falls.
+  // Cleared at once by rst_n, so that no hand-over to osc_lp starts in the
+  // two edges that the synchronizer takes to see the reset
+  always_ff @(negedge osc_fast or negedge rst_n) begin
+    if (!rst_n)
+      fast_may_give <= 1'b0;
+    else
+      fast_may_give <= fast_rst_sync;
+  end
+
+  // The select, the osc_lp enable and the osc_lp side's reset are resolved
+  // on the falling edge and taken on the rising one, so that the osc_fast
+  // side answers the osc_lp side within half an osc_lp period
+  always_ff @(negedge osc_fast) begin
+    fast_sel_meta   <= sel_lp;
+    fast_lp_meta    <= lp_en;
+    fast_ready_meta <= lp_rst_sync;
+  end
+
+  always_ff @(posedge fast_rise_clk) begin
+    fast_sel_seen   <= fast_sel_meta;
+    fast_lp_seen    <= fast_lp_meta;
+    fast_ready_seen <= fast_ready_meta;
+  end
+
+  // The osc_fast side alone decides which side may run. fast_give hands the
+  // clock to osc_lp, only while osc_lp is out of reset, and outside reset
+  // it is withdrawn only after lp_en has been seen set, so that a
+  // withdrawal never races an lp_en that is still on its way. osc_fast
+  // starts only with fast_give low and lp_en seen low after it.
+  always_ff @(negedge osc_fast) begin
+    if (!fast_rst_sync)
+      fast_give <= 1'b0;
+    else if (fast_give)
+      fast_give <= fast_sel_seen | ~fast_lp_seen;
+    else
+      fast_give <= fast_sel_seen & ~fast_lp_seen & fast_ready_seen & fast_may_give;
+  end
+
+  assign fast_en_next = fast_rst_sync & ~fast_sel_seen & ~fast_give & ~fast_lp_seen;
+
   always_ff @(negedge osc_fast) begin
-    fast_en_meta <= fast_rst_sync & ~sel_lp & ~lp_en;
-    fast_en      <= fast_rst_sync & fast_en_meta;
+    fast_en <= fast_en_next;
   end
 
-  // Quiet once neither enable flop has been set for a full cycle. Taking
-  // the first flop in as well drops quiet at the edge that starts the
-  // clock, not one cycle later.
+  // Quiet from one full cycle after the enable fell, until the edge that
+  // sets it again
   always_ff @(negedge osc_fast) begin
-    fast_quiet <= ~fast_en_meta & ~fast_en;
+    fast_quiet <= ~fast_en & ~fast_en_next;
   end
 
   // ==========================================================================
@@ -58,13 +117,21 @@ module seq_clkmux (
     lp_rst_sync <= lp_rst_meta;
   end
 
-  always_ff @(negedge osc_lp) begin
-    lp_en_meta <= lp_rst_sync & sel_lp & ~fast_en;
-    lp_en      <= lp_rst_sync & lp_en_meta;
+  // fast_give is resolved for half an osc_lp period, from the rising edge
+  // to the falling edge that loads the enable
+  always_ff @(posedge lp_rise_clk) begin
+    lp_give_meta <= fast_give;
   end
 
   always_ff @(negedge osc_lp) begin
-    lp_quiet <= ~lp_en_meta & ~lp_en;
+    lp_en <= lp_rst_sync & lp_give_meta;
+  end
+
+  // Set on the rising edge half a cycle after the enable fell. The enable
+  // term in the core reset gate drops quiet at the edge that sets the
+  // enable, and the two never change on the same edge.
+  always_ff @(posedge lp_rise_clk) begin
+    lp_quiet <= ~lp_en;
   end
 
   assign lp_enabled = lp_en;
@@ -99,7 +166,7 @@ module seq_clkmux (
   // ==========================================================================
 
   // Asserted only while both sides are quiet, so the last output pulse has
-  // left the core tree before any register is reset.
-  assign core_arst_n = rst_n | ~(fast_quiet & lp_quiet);
+  // left the core tree before any register is reset
+  assign core_arst_n = rst_n | ~(fast_quiet & lp_quiet & ~lp_en);
 
 endmodule
diff --git a/tests/clkmux_ratio_tb.sv b/tests/clkmux_ratio_tb.sv
new file mode 100644
index 0000000..fc383ce
--- /dev/null
+++ b/tests/clkmux_ratio_tb.sv
@@ -0,0 +1,170 @@
+// ============================================================================
+// clkmux_ratio_tb.sv : oscillator mux exclusion at random period ratios
+// ============================================================================
+
+`timescale 1ns/1ps
+
+module clkmux_ratio_tb;
+
+  localparam int  EVENTS = 200;
+  localparam real EPSILON = 0.001;
+  localparam real MIN_RESET_WIDTH = 240.0;
+
+  // Periods drawn from the seed: osc_fast from 2 to 20 ns, and the ratio
+  // of osc_lp to it from 0.01 to 500 on a logarithmic scale
+  real period_fast;
+  real period_lp;
+  real reset_width;
+
+  logic osc_fast = 1'b0;
+  logic osc_lp = 1'b0;
+  logic sel_lp = 1'b0;
+  logic rst_n = 1'b0;
+  logic clk_out;
+  logic core_arst_n;
+  logic lp_enabled;
+
+  seq_clkmux dut (
+    .osc_fast    (osc_fast),
+    .osc_lp      (osc_lp),
+    .sel_lp      (sel_lp),
+    .rst_n       (rst_n),
+    .clk_out     (clk_out),
+    .core_arst_n (core_arst_n),
+    .lp_enabled  (lp_enabled)
+  );
+
+  function automatic real uniform(input real low, input real high);
+    return low + (high - low) * ($urandom % 1000000) / 1000000.0;
+  endfunction
+
+  initial begin
+    period_fast = uniform(2.0, 20.0);
+    period_lp = period_fast * (10.0 ** uniform(-2.0, 2.69897));
+    // The minimum width of rst_n scales with the periods
+    reset_width = MIN_RESET_WIDTH;
+    if (6.0 * period_lp > reset_width) reset_width = 6.0 * period_lp;
+    if (3.0 * period_fast > reset_width) reset_width = 3.0 * period_fast;
+    fork
+      begin
+        #(uniform(0.0, period_fast));
+        forever #(period_fast / 2.0) osc_fast = ~osc_fast;
+      end
+      begin
+        #(uniform(0.0, period_lp));
+        forever #(period_lp / 2.0) osc_lp = ~osc_lp;
+      end
+    join_none
+  end
+
+  // ==========================================================================
+  // Judgement
+  // ==========================================================================
+
+  bit  armed = 1'b0;
+  int  errors = 0;
+  int  overlaps = 0;
+  int  pulses = 0;
+  real last_edge = -1.0;
+  real min_pulse = 1.0e9;
+
+  task automatic fail(input string message);
+    errors++;
+    if (errors <= 10)
+      $display("FAIL at %0.3f ns: %s", $realtime, message);
+  endtask
+
+  always @(dut.fast_en or dut.lp_en) begin
+    if (armed && dut.fast_en === 1'b1 && dut.lp_en === 1'b1) begin
+      overlaps++;
+      fail("both second enable flip-flops set");
+    end
+  end
+
+  // Every pulse at the output is a whole phase of one oscillator
+  always @(clk_out) begin
+    if (armed && !$isunknown(clk_out)) begin
+      if (last_edge >= 0.0) begin
+        real width;
+        real shortest;
+        width = $realtime - last_edge;
+        shortest = (period_fast < period_lp ? period_fast : period_lp) / 2.0;
+        if (width < min_pulse) min_pulse = width;
+        if (width < shortest - EPSILON)
+          fail($sformatf("%s pulse of %0.3f ns", clk_out ? "low" : "high", width));
+        pulses++;
+      end
+      last_edge = $realtime;
+    end
+  end
+
+  // ==========================================================================
+  // Stimulus
+  // ==========================================================================
+
+  int resets = 0;
+  int toggles = 0;
+
+  initial begin
+    #(reset_width + 4.0 * (period_fast > period_lp ? period_fast : period_lp));
+    rst_n = 1'b1;
+    #(4.0 * (period_fast + period_lp));
+    armed = 1'b1;
+    for (int i = 0; i < EVENTS; i++) begin
+      int kind;
+      real span;
+      span = 6.0 * (period_fast + period_lp);
+      kind = $urandom % 10;
+      if (kind < 6) begin
+        // A change, or a burst of changes, at random spacing
+        int count;
+        count = 1 + $urandom % 4;
+        for (int j = 0; j < count; j++) begin
+          sel_lp = ~sel_lp;
+          toggles++;
+          #(uniform(0.0, span / 4.0));
+        end
+      end else if (kind < 9) begin
+        // A reset of at least the minimum width, with a change inside it,
+        // just lead or just after it at random
+        real lead;
+        real trail;
+        lead = uniform(0.0, span / 4.0);
+        trail = uniform(0.0, span / 4.0);
+        rst_n = 1'b0;
+        #(uniform(0.0, 2.0) * lead);
+        if ($urandom % 2) begin
+          sel_lp = ~sel_lp;
+          toggles++;
+        end
+        #(reset_width * uniform(1.0, 1.5));
+        rst_n = 1'b1;
+        #(trail);
+        if ($urandom % 2) begin
+          sel_lp = ~sel_lp;
+          toggles++;
+        end
+        resets++;
+      end
+      #(uniform(0.0, span));
+    end
+    #(4.0 * span_end());
+    $display("Mux at random periods: osc_fast %0.3f ns, osc_lp %0.3f ns, ratio %0.4f, rst_n at least %0.1f ns",
+             period_fast, period_lp, period_lp / period_fast, reset_width);
+    $display("  select changes %0d, resets %0d, output pulses %0d, shortest %0.3f ns against %0.3f ns",
+             toggles, resets, pulses, min_pulse, (period_fast < period_lp ? period_fast : period_lp) / 2.0);
+    $display("  both second enables set %0d times", overlaps);
+    if (pulses == 0)
+      fail("no output pulse");
+    if (errors == 0)
+      $display("CLKMUX RATIO PASS");
+    else
+      $display("CLKMUX RATIO FAIL %0d errors", errors);
+    $finish;
+  end
+
+  function automatic real span_end();
+    return period_fast + period_lp;
+  endfunction
+
+endmodule
diff --git a/tests/clkmux_tb.sv b/tests/clkmux_tb.sv
index 153692f..0455be6 100644
--- a/tests/clkmux_tb.sv
+++ b/tests/clkmux_tb.sv
@@ -15,12 +15,16 @@ module clkmux_tb;
   localparam int  SWITCHES_EACH_WAY = 40;
   localparam int  RESETS = 24;
   localparam int  RAPID_TOGGLES = 6;
+  localparam int  DIRECTED_EACH = 6;
   localparam int  WINDOW_TOGGLES = 8;
   localparam int  SWITCH_RESETS = 40;
   localparam int  MIN_WIDTH_RESETS = 16;
   localparam int  SHORT_PULSES = 32;
   localparam int  WORST_PHASE_RESETS = 4;
   localparam real WORST_PHASE_MARGIN = 1.0;
+  localparam real RESET_PERIODS_FAST = 4.0;
+  localparam real RESET_PERIODS_LP = 2.5;
+  localparam real WITHDRAW_AFTER_LP_FALL = 6.0;
 
   // Core reset timing of the clock tree document, slow-corner gate path to
   // the core reset included
@@ -253,6 +257,19 @@ module clkmux_tb;
     end
   end
 
+  // lp_quiet falls only while lp_en is set, which holds the core reset gate,
+  // so that its fall never releases the core reset. The ECO's constraints
+  // take its clear path to the core reset synchronizer out of the removal
+  // check in func_lp on this ground.
+  int quiet_faults = 0;
+
+  always @(negedge dut.lp_quiet) begin
+    if (armed && dut.lp_en !== 1'b1) begin
+      quiet_faults++;
+      fail("lp_quiet fell with lp_en clear");
+    end
+  end
+
   // ==========================================================================
   // Reset monitor
   // ==========================================================================
@@ -368,7 +385,15 @@ module clkmux_tb;
   // Recorded only: the synchronizer's input may rise while rst_n is low
   real min_core_pulse_unjudged = 1.0e9;
 
+  // Two inputs of the core reset gate that change on one edge would leave
+  // a pulse of no width here
+  int core_glitches = 0;
+
   always @(posedge core_arst_n) begin
+    if (armed && judged && $realtime - core_input_fall < EPSILON) begin
+      core_glitches++;
+      fail("core reset input pulse of no width");
+    end
     if (armed && !rst_n && judged) input_releases_low++;
     if (armed && !judged && $realtime - core_input_fall < min_core_pulse_unjudged)
       min_core_pulse_unjudged = $realtime - core_input_fall;
@@ -418,10 +443,12 @@ module clkmux_tb;
   endtask
 
   // The old side stops the output at its second falling edge after the
-  // select changes, and the new side starts at its own second falling edge
-  // after that. A new edge at the same instant as the stop edge still sees
-  // the old enable set and does not count. The select goes back at a random
-  // point in between.
+  // select changes. osc_fast then starts at its own second falling edge
+  // after that, and osc_lp at the falling edge that follows its first rising
+  // edge after the stop, one and a half periods after its last rising edge.
+  // A new edge at the same instant as the stop edge still sees the old
+  // enable set and does not count. The select goes back at a random point in
+  // between.
   int window_toggles_done = 0;
 
   task automatic window_toggle(input bit to_lp);
@@ -430,7 +457,8 @@ module clkmux_tb;
     int  window_ps;
     int  offset_ps;
     int  landed;
-    bit  new_first;
+    bit  given;
+    bit  taken;
 
     // Select change inside a high phase of the old oscillator, clear of the
     // edge that samples it
@@ -452,15 +480,16 @@ module clkmux_tb;
     stop_edge = $realtime;
 
     #(0.001);
-    start_edge = to_lp ? lp_fall + 2.0 * PERIOD_LP : fast_fall + 2.0 * PERIOD_FAST;
+    start_edge = to_lp ? lp_rise + 1.5 * PERIOD_LP : fast_fall + 2.0 * PERIOD_FAST;
     window_ps = int'((start_edge - stop_edge) * 1000.0);
     offset_ps = 2 + int'($urandom % (window_ps - 3));
     #((offset_ps - 1) / 1000.0);
 
-    new_first = to_lp ? dut.lp_en_meta : dut.fast_en_meta;
+    given = dut.fast_give;
+    taken = dut.lp_give_meta;
     landed = toggles_in_window;
-    $display("toggle back %0.3f ns into a window of %0.3f ns after the osc_%s side stopped, new side's first enable %0b",
-             offset_ps / 1000.0, window_ps / 1000.0, to_lp ? "fast" : "lp", new_first);
+    $display("toggle back %0.3f ns into a window of %0.3f ns after the osc_%s side stopped, fast_give %0b, lp_give_meta %0b",
+             offset_ps / 1000.0, window_ps / 1000.0, to_lp ? "fast" : "lp", given, taken);
     switch_to(~to_lp);
     if (toggles_in_window == landed)
       fail($sformatf("toggle back %0.3f ns after the stop edge missed the window", offset_ps / 1000.0));
@@ -532,8 +561,12 @@ module clkmux_tb;
   endtask
 
   // rst_n falls 1 to 500 ps after a falling edge of the running oscillator,
-  // so the delay comes within 0.5 ns of four periods. A fall at the edge
-  // itself would race the synchronizer's sample and is avoided.
+  // so the delay comes within 0.5 ns of its longest. A fall at the edge
+  // itself would race the synchronizer's sample and is avoided. At osc_lp
+  // the osc_fast side withdraws give_lp at its third falling edge after the
+  // fall, and the delay is three osc_lp periods only when that edge comes
+  // after the next osc_lp rising edge, so the bench waits for an osc_lp
+  // falling edge at least 6 ns before the next osc_fast one.
   int worst_phase_done = 0;
 
   task automatic worst_phase_reset();
@@ -541,8 +574,12 @@ module clkmux_tb;
     int  offset_ps;
     phase = lp_enabled ? "reset just after an osc_lp falling edge" : "reset just after an osc_fast falling edge";
     offset_ps = 1 + int'($urandom % 500);
-    if (lp_enabled) @(negedge osc_lp);
-    else @(negedge osc_fast);
+    if (lp_enabled) begin
+      do @(negedge osc_lp);
+      while (fast_fall + PERIOD_FAST - $realtime < WITHDRAW_AFTER_LP_FALL);
+    end else begin
+      @(negedge osc_fast);
+    end
     #(offset_ps / 1000.0);
     width = random_width(240000, 640000);
     rst_n = 1'b0;
@@ -581,6 +618,81 @@ module clkmux_tb;
     short_done++;
   endtask
 
+  // rst_n rises just after an osc_lp falling edge, so that the osc_lp side
+  // stays longest in its reset synchronizer, and the select goes back to
+  // osc_fast just after the second osc_fast falling edge that follows,
+  // when the osc_fast side has left reset and still sees osc_lp selected
+  int release_toggles_done = 0;
+
+  task automatic release_toggle();
+    real width;
+    if (!sel_lp)
+      switch_to(1'b1);
+    phase = "select back to osc_fast just after a reset at osc_lp";
+    width = random_width(240000, 400000);
+    rst_n = 1'b0;
+    #(width);
+    @(negedge osc_lp);
+    random_wait(100, 500);
+    rst_n = 1'b1;
+    repeat (2) @(negedge osc_fast);
+    random_wait(100, 3000);
+    sel_lp = 1'b0;
+    restart_pending = 1'b1;
+    restart_to_lp = 1'b0;
+    restart_from = $realtime;
+    random_wait(400000, 600000);
+    if (restart_pending)
+      fail("no restart on osc_fast after the select change");
+    release_toggles_done++;
+  endtask
+
+  // rst_n falls 0 to 5 ns after the osc_lp enable clears in a switch to
+  // osc_fast, and the select goes back to osc_lp 0 to 7 ns after the fall.
+  // The first assertion of the core reset is judged against the bound
+  // during a switch at the osc_fast rate.
+  int stop_resets_done = 0;
+
+  task automatic stop_edge_reset();
+    real width;
+    if (!sel_lp)
+      switch_to(1'b1);
+    phase = "reset as osc_lp stops, select back to osc_lp";
+    sel_lp = 1'b0;
+    restart_pending = 1'b1;
+    restart_to_lp = 1'b0;
+    restart_from = $realtime;
+    mid_reset = 1'b1;
+    @(negedge dut.lp_en);
+    random_wait(1, 5000);
+    rst_n = 1'b0;
+    random_wait(1, 7000);
+    sel_lp = 1'b1;
+    width = random_width(240000, 400000);
+    #(width);
+    release_reset(width);
+    stop_resets_done++;
+  endtask
+
+  // The select goes back 0 to 7 ns after the hand-over to osc_lp, so that
+  // osc_lp must start and stop before osc_fast can restart
+  int give_toggles_done = 0;
+
+  task automatic give_toggle();
+    if (sel_lp)
+      switch_to(1'b0);
+    phase = "toggle back just after the hand-over to osc_lp";
+    rapid = 1'b1;
+    sel_lp = 1'b1;
+    restart_pending = 1'b1;
+    restart_to_lp = 1'b1;
+    @(posedge dut.fast_give);
+    random_wait(1, 7000);
+    switch_to(1'b0);
+    rapid = 1'b0;
+    give_toggles_done++;
+  endtask
+
   int to_lp_count = 0;
   int to_fast_count = 0;
   int min_width_done = 0;
@@ -677,6 +789,16 @@ module clkmux_tb;
       random_wait(1000, 100000);
     end
 
+    // Directed sequences around the hand-over
+    for (int i = 0; i < DIRECTED_EACH; i++) begin
+      release_toggle();
+      random_wait(1000, 100000);
+      stop_edge_reset();
+      random_wait(1000, 100000);
+      give_toggle();
+      random_wait(1000, 100000);
+    end
+
     $display("");
     $display("Clock switch bench: osc_fast offset %0.3f ns, osc_lp offset %0.3f ns", fast_offset, lp_offset);
     $display("  Quantity                                         Measured      Limit");
@@ -688,6 +810,9 @@ module clkmux_tb;
     $display("  resets during a switch                         %10d          -", switch_resets_done);
     $display("  of which in progress, osc_fast / osc_lp        %5d /%3d          -", resets_switch_fast, resets_switch_lp);
     $display("  select toggled again within 60 ns              %10d          -", RAPID_TOGGLES);
+    $display("  select back to osc_fast just after a reset     %10d %10d", release_toggles_done, DIRECTED_EACH);
+    $display("  resets as osc_lp stops, select back            %10d %10d", stop_resets_done, DIRECTED_EACH);
+    $display("  toggles back just after the hand-over          %10d %10d", give_toggles_done, DIRECTED_EACH);
     $display("  toggled back with the output stopped           %10d          -", toggles_in_window);
     $display("  output pulses measured                         %10d          -", pulses);
     $display("  both second enables set (times)                %10d %10d", overlaps, 0);
@@ -701,9 +826,9 @@ module clkmux_tb;
     $display("  maximum restart after reset, fast (ns)         %10.3f %10.3f", max_reset_restart_fast, RESTART_AFTER_RESET_FAST);
     $display("  maximum rst_n to core reset, fast (ns)         %10.3f %10.3f", max_reset_fast, RESET_DELAY_FAST);
     $display("  the same in osc_fast periods                   %10.3f          -", max_reset_fast / PERIOD_FAST);
-    $display("  the same short of four periods (ns)            %10.3f %10.3f", 4.0 * PERIOD_FAST - max_reset_fast, WORST_PHASE_MARGIN);
+    $display("  the same short of four periods (ns)            %10.3f %10.3f", RESET_PERIODS_FAST * PERIOD_FAST - max_reset_fast, WORST_PHASE_MARGIN);
     $display("  maximum rst_n to core reset, lp (ns)           %10.3f %10.3f", max_reset_lp, RESET_DELAY_LP);
-    $display("  the same short of four periods (ns)            %10.3f %10.3f", 4.0 * PERIOD_LP - max_reset_lp, WORST_PHASE_MARGIN);
+    $display("  the same short of 2.5 periods (ns)             %10.3f %10.3f", RESET_PERIODS_LP * PERIOD_LP - max_reset_lp, WORST_PHASE_MARGIN);
     $display("  maximum rst_n to core reset in a switch, fast  %10.3f %10.3f", max_reset_switch_fast, RESET_DELAY_SWITCH_FAST);
     $display("  maximum rst_n to core reset in a switch, lp    %10.3f %10.3f", max_reset_switch_lp, RESET_DELAY_LP);
     $display("  the same to its last assertion, fast           %10.3f          -", max_lasting_switch_fast);
@@ -713,6 +838,8 @@ module clkmux_tb;
     $display("  rst_n pulses that ended outside the core reset %10d %10d", wide_without_reset, 0);
     $display("  core reset released while rst_n is low         %10d %10d", core_releases_low, 0);
     $display("  core reset input released while rst_n is low   %10d          -", input_releases_low);
+    $display("  core reset input pulses of no width            %10d %10d", core_glitches, 0);
+    $display("  lp_quiet falls with lp_en clear                %10d %10d", quiet_faults, 0);
     $display("  core clock edges after the core reset, rst_n low %8d          -", edges_in_reset);
     $display("  Pulses under 240 ns, not judged");
     $display("  pulses of 1 to 239 ns                          %10d          -", short_done);
@@ -724,16 +851,17 @@ module clkmux_tb;
     $display("  notes                                          %10d          -", notes);
     if (to_lp_count < SWITCHES_EACH_WAY || to_fast_count < SWITCHES_EACH_WAY || resets_done < RESETS
         || switch_resets_done < SWITCH_RESETS || min_width_done < MIN_WIDTH_RESETS || short_done < SHORT_PULSES
-        || window_toggles_done < WINDOW_TOGGLES || worst_phase_done < 2 * WORST_PHASE_RESETS)
+        || window_toggles_done < WINDOW_TOGGLES || worst_phase_done < 2 * WORST_PHASE_RESETS
+        || release_toggles_done < DIRECTED_EACH || stop_resets_done < DIRECTED_EACH || give_toggles_done < DIRECTED_EACH)
       fail("fewer switches, resets or pulses than planned");
     if (restarts_lp == 0 || restarts_fast == 0 || max_reset_fast == 0.0 || max_reset_lp == 0.0
         || resets_switch_fast == 0 || resets_switch_lp == 0 || toggles_in_window == 0)
       fail("a measurement never ran");
-    if (4.0 * PERIOD_FAST - max_reset_fast > WORST_PHASE_MARGIN + EPSILON)
+    if (RESET_PERIODS_FAST * PERIOD_FAST - max_reset_fast > WORST_PHASE_MARGIN + EPSILON)
       fail($sformatf("largest osc_fast reset delay %0.3f ns, more than %0.1f ns short of four periods",
                      max_reset_fast, WORST_PHASE_MARGIN));
-    if (4.0 * PERIOD_LP - max_reset_lp > WORST_PHASE_MARGIN + EPSILON)
-      fail($sformatf("largest osc_lp reset delay %0.3f ns, more than %0.1f ns short of four periods",
+    if (RESET_PERIODS_LP * PERIOD_LP - max_reset_lp > WORST_PHASE_MARGIN + EPSILON)
+      fail($sformatf("largest osc_lp reset delay %0.3f ns, more than %0.1f ns short of 2.5 periods",
                      max_reset_lp, WORST_PHASE_MARGIN));
     if (errors == 0)
       $display("CLKMUX PASS");
@@ -743,7 +871,7 @@ module clkmux_tb;
   end
 
   initial begin
-    #(1.0e6);
+    #(2.0e6);
     judged = 1'b1;
     fail("watchdog");
     $display("CLKMUX FAIL %0d errors", errors);

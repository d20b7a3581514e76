Clock switch bench: the two second enables are never set together

diff --git a/tests/clkmux_tb.sv b/tests/clkmux_tb.sv
index 27a8767..153692f 100644
--- a/tests/clkmux_tb.sv
+++ b/tests/clkmux_tb.sv
@@ -232,6 +232,27 @@ module clkmux_tb;
     end
   end
 
+  // ==========================================================================
+  // Enable exclusion
+  // ==========================================================================
+
+  // The second enable flip-flops of the two sides are never set together,
+  // whatever the output shows
+  int  overlaps = 0;
+  real overlap_start = -1.0;
+  real max_overlap = 0.0;
+
+  always @(dut.fast_en or dut.lp_en) begin
+    if (armed && dut.fast_en === 1'b1 && dut.lp_en === 1'b1) begin
+      overlap_start = $realtime;
+      if (judged) overlaps++;
+      fail("both second enable flip-flops set");
+    end else if (overlap_start >= 0.0) begin
+      if (judged && $realtime - overlap_start > max_overlap) max_overlap = $realtime - overlap_start;
+      overlap_start = -1.0;
+    end
+  end
+
   // ==========================================================================
   // Reset monitor
   // ==========================================================================
@@ -669,6 +690,8 @@ module clkmux_tb;
     $display("  select toggled again within 60 ns              %10d          -", RAPID_TOGGLES);
     $display("  toggled back with the output stopped           %10d          -", toggles_in_window);
     $display("  output pulses measured                         %10d          -", pulses);
+    $display("  both second enables set (times)                %10d %10d", overlaps, 0);
+    $display("  longest time both were set (ns)                %10.3f %10.3f", max_overlap, 0.0);
     $display("  minimum high pulse (ns)                        %10.3f %10.3f", min_high, MIN_PULSE);
     $display("  minimum low pulse (ns)                         %10.3f %10.3f", min_low, MIN_PULSE);
     $display("  maximum restart on osc_lp (ns)                 %10.1f %10.1f", max_restart_lp, RESTART_LIMIT);

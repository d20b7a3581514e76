Top testbench: WAIT holds after an instruction with a trim read

diff --git a/tb/seq_top_tb.sv b/tb/seq_top_tb.sv
index a85ed9e..8a30255 100644
--- a/tb/seq_top_tb.sv
+++ b/tb/seq_top_tb.sv
@@ -2492,6 +2492,127 @@ module seq_top_tb;
     finish_run();
   endtask
 
+  // ==========================================================================
+  // WAIT holds after an instruction with a trim read
+  // ==========================================================================
+
+  // A routine at 0xC0, reached through vector 3, writes group 2 four times:
+  // a DRVT value held by a WAIT, then a DRV value held by a JMP with a trim
+  // read and a WAIT. Each WAIT counts from the end of the instruction
+  // before it.
+  localparam logic [7:0]  HOLD_BASE        = 8'hC0;
+  localparam int          HOLD_WORDS       = 9;
+  localparam int          HOLD_TICKS       = 700;
+  localparam int          TRIM_READ_CYCLES = 7;
+  localparam logic [15:0] HOLD_FIRST       = 16'h00A1;
+  localparam logic [15:0] HOLD_LAST        = 16'h00A4;
+
+  function automatic logic [31:0] hold_word(input int index);
+    case (index)
+      0:       return 32'h1200_00A1;    // DRV   group 2
+      1:       return 32'h2200_00C0;    // DRVT  group 2, trim 0xC0
+      2:       return 32'h3000_02BC;    // WAIT  700 ticks
+      3:       return 32'h1200_00A3;    // DRV   group 2
+      4:       return 32'h8300_C1C5;    // JMP   0xC5 while loop < trim 0xC1
+      5:       return 32'h3000_02BC;    // WAIT  700 ticks
+      6:       return 32'h1200_00A4;    // DRV   group 2
+      7:       return 32'h1200_0000;    // DRV   group 2
+      default: return 32'h9000_0000;    // END   0
+    endcase
+  endfunction
+
+  real hold_mark [4][4];
+
+  // Read 0.1 ns after the change, as the drive monitor does, and dated back
+  task automatic hold_step(input int p);
+    logic [15:0] value;
+    value = drive[p][47:32];
+    if (!$isunknown(value) && value >= HOLD_FIRST && value <= HOLD_LAST)
+      hold_mark[p][int'(value - HOLD_FIRST)] = $realtime - 0.1;
+  endtask
+
+  always @(drive[0][47:32]) begin #(0.1); hold_step(0); end
+  always @(drive[1][47:32]) begin #(0.1); hold_step(1); end
+  always @(drive[2][47:32]) begin #(0.1); hold_step(2); end
+  always @(drive[3][47:32]) begin #(0.1); hold_step(3); end
+
+  task automatic load_hold_routine();
+    logic [31:0] word;
+
+    // DRVT value and loop limit
+    reg_write(A_LDCTL, {8'h00, 4'hF, 4'(TARGET_TRIM)});
+    reg_write(A_LDADDR, {8'h00, HOLD_BASE});
+    reg_write(A_LDD0, HOLD_FIRST + 16'd1);
+    reg_write(A_LDD0, 16'h0001);
+
+    // Routine, then vector 3 as a JMP to it
+    reg_write(A_LDCTL, {8'h00, 4'hF, 4'(TARGET_MICROCODE)});
+    reg_write(A_LDADDR, {8'h00, HOLD_BASE});
+    for (int i = 0; i < HOLD_WORDS; i++) begin
+      word = hold_word(i);
+      reg_write(A_LDD0, word[15:0]);
+      reg_write(A_LDD1, word[31:16]);
+    end
+    reg_write(A_LDADDR, 16'h0003);
+    reg_write(A_LDD0, {8'h00, HOLD_BASE});
+    reg_write(A_LDD1, 16'h8000);
+  endtask
+
+  // One kind 3 operation per plane, with tags that no case uses
+  task automatic check_wait_holds();
+    logic [15:0] status;
+    logic [15:0] data;
+    real start;
+    real expected_trim;
+    real expected_jump;
+    real tolerance;
+    real after_trim;
+    real after_jump;
+    string rate;
+
+    rate = array_lp ? "osc_lp" : "osc_fast";
+    for (int p = 0; p < 4; p++)
+      for (int i = 0; i < 4; i++)
+        hold_mark[p][i] = -1.0;
+    for (int p = 0; p < 4; p++)
+      push_op({2'(p), 2'd3, 8'hF0 + 8'(p), 20'h00000});
+
+    start = $realtime;
+    do begin
+      repeat (20) dclk_cycle();
+      reg_read(A_PLSTAT, status);
+      if ($realtime - start > 50000.0)
+        fail_now($sformatf("WAIT hold routine not complete, PLSTAT 0x%04h", status));
+    end while (status[7:0] != 8'hF0);
+
+    expected_trim = HOLD_TICKS * TICK_NS;
+    expected_jump = TRIM_READ_CYCLES * core_period() + HOLD_TICKS * TICK_NS;
+    tolerance = core_period() + 0.01;
+    for (int p = 0; p < 4; p++) begin
+      if (hold_mark[p][0] < 0.0 || hold_mark[p][1] < 0.0 || hold_mark[p][2] < 0.0 || hold_mark[p][3] < 0.0) begin
+        fail($sformatf("plane %0d group 2 missed a value of the WAIT hold routine", p));
+      end else begin
+        after_trim = hold_mark[p][2] - hold_mark[p][1];
+        after_jump = hold_mark[p][3] - hold_mark[p][2];
+        $display("spacing: plane %0d WAIT holds at %s, %0.1f ns after DRVT and %0.1f ns after JMP, expected %0.1f and %0.1f ns",
+                 p, rate, after_trim, after_jump, expected_trim, expected_jump);
+        if (after_trim < expected_trim - tolerance || after_trim > expected_trim + tolerance)
+          fail($sformatf("plane %0d held a DRVT value for %0.1f ns through a WAIT of %0.1f ns",
+                         p, after_trim, expected_trim));
+        if (after_jump < expected_jump - tolerance || after_jump > expected_jump + tolerance)
+          fail($sformatf("plane %0d held a value for %0.1f ns through a JMP with a trim read and a WAIT, expected %0.1f ns",
+                         p, after_jump, expected_jump));
+      end
+      reg_read(A_RESULT + 8'(32 * p), data);
+      if (data !== 16'h0030)
+        fail($sformatf("plane %0d WAIT hold routine result word 0 is 0x%04h", p, data));
+      reg_read(A_RESULT + 8'(32 * p + 1), data);
+      if (data !== {6'd0, 2'(p), 8'hF0 + 8'(p)})
+        fail($sformatf("plane %0d WAIT hold routine result word 1 is 0x%04h", p, data));
+      reg_read(A_RESULT + 8'(32 * p + 17), data);
+    end
+  endtask
+
   task automatic run_spacing();
     int taken;
     int pushed;
@@ -2517,6 +2638,13 @@ module seq_top_tb;
       drain(1'b0, 500.0);
     end
     check_idle("spacing end");
+
+    // WAIT holds at both rates
+    load_hold_routine();
+    check_wait_holds();
+    switch_clock(1'b1);
+    check_wait_holds();
+    check_idle("spacing end after the WAIT holds");
     finish_run();
   endtask
 

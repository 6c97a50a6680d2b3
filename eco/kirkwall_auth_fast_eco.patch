--- a/rtl/kw_regs.sv
+++ b/rtl/kw_regs.sv
@@ -78,7 +78,7 @@
   localparam logic [2:0] LANE_WEIL        = 3'd5;
   localparam logic [2:0] LANE_PRN         = 3'd6;
 
-  localparam logic [31:0] ID_VALUE = {16'h4B41, 8'h03, 8'(LANES)};
+  localparam logic [31:0] ID_VALUE = {16'h4B41, 8'h04, 8'(LANES)};
 
   // ===========================================================================
   // Decode, in the cycle of req_valid
--- a/rtl/kw_snapshot.sv
+++ b/rtl/kw_snapshot.sv
@@ -48,8 +48,8 @@
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      valid_in     <= 1'b0;
-      valid_before <= 1'b0;
+      valid_in     <= 1'b1;
+      valid_before <= 1'b1;
     end else begin
       valid_in     <= smp_valid;
       valid_before <= valid_in;
--- a/tb/kw_bench.svh
+++ b/tb/kw_bench.svh
@@ -48,7 +48,7 @@
 localparam logic [31:0] IRQ_CAPTURE_OVERRUN = 32'h4;
 localparam logic [31:0] IRQ_ALL             = 32'h7;
 
-localparam logic [31:0] ID_VALUE = 32'h4B41_0300 | 32'(LANES);
+localparam logic [31:0] ID_VALUE = 32'h4B41_0400 | 32'(LANES);
 
 localparam int OUTCOME_OK          = 1;
 localparam int OUTCOME_LENGTH      = 2;
--- a/tests/units/control/tb_regs.sv
+++ b/tests/units/control/tb_regs.sv
@@ -274,7 +274,7 @@
     legendre_access = 1'b0;
     if (byte_address <= 'h02C) begin
       case (byte_address)
-        'h000:   value = {16'h4B41, 8'h03, 8'(LANES)};
+        'h000:   value = {16'h4B41, 8'h04, 8'(LANES)};
         'h004:   value = '0;
         'h00C:   check_value = 1'b0;
         'h010:   value = {29'b0, model_irq_enable};
--- a/tests/units/snapshot/Makefile
+++ b/tests/units/snapshot/Makefile
@@ -15,7 +15,7 @@
 
 .PHONY: test bench negative release clean
 
-test: bench negative
+test: bench negative release
 
 $(BUILD)/tb_snapshot: $(SOURCES)
 	mkdir -p $(BUILD)
@@ -35,9 +35,7 @@
 
 # Sample pulses around the core reset's release, behind the core's reset
 # synchronizer, at the clock periods of both grades. Both periods run even
-# when the first one fails. This run is a listed miss, since a pulse that
-# is still high when the core leaves its reset is counted, so it stays out
-# of the default target.
+# when the first one fails.
 PERIODS := 9.775 8.145
 
 RELEASE_SOURCES := \
--- a/tests/units/snapshot/tb_snapshot.sv
+++ b/tests/units/snapshot/tb_snapshot.sv
@@ -291,6 +291,10 @@
     check(!capturing && !capture_done && s_en == 3'b000 && bus_valid == 3'b000 && !pass_done,
           "outputs active in reset");
     rst_n = 1'b1;
+
+    // A pulse that is high in the first cycle after the reset is not
+    // counted, so the first one starts a cycle later to keep its index
+    @(negedge clk);
     sampling = 1'b1;
     repeat (200) @(negedge clk);
 
--- a/tests/units/snapshot/tb_snapshot_release.sv
+++ b/tests/units/snapshot/tb_snapshot_release.sv
@@ -82,12 +82,56 @@
     end
   end
 
-  realtime core_release;
+  // -------------------------------------------------------------------------
+  // Cycles after the core's release
+  // -------------------------------------------------------------------------
+  // Sampled at the falling edge, where the registers hold their value for
+  // the cycle and smp_valid the level that the next rising edge takes.
+  // Cycle 1 is the first in which the core reset is high. The capture unit
+  // takes smp_valid as high in cycle 0, so a pulse is counted only if its
+  // first cycle is 2 or later, and from two cycles after that on.
+  bit          observing = 1'b0;
+  int          cycle     = 0;
+  bit          level_before;
+  int          firsts [$];
+  int          expected_count;
+  int          wrong_cycle;
+  logic [31:0] wrong_count;
+  int          wrong_expected;
+  bit          held_level;
+  realtime     held_rise;
+  realtime     last_rise;
+  realtime     core_release;
 
   always @(posedge core_rst_n) begin
     core_release = $realtime;
   end
 
+  always @(negedge clk) begin
+    if (observing && core_rst_n === 1'b1) begin
+      cycle++;
+      if (cycle == 1) begin
+        level_before = 1'b1;
+        held_level   = smp_valid;
+        held_rise    = last_rise;
+      end
+      if (smp_valid && !level_before) begin
+        firsts.push_back(cycle);
+      end
+      level_before = smp_valid;
+
+      expected_count = 0;
+      foreach (firsts[n]) begin
+        expected_count += int'(firsts[n] + 2 <= cycle);
+      end
+      if (sample_count !== 32'(expected_count) && wrong_cycle == 0) begin
+        wrong_cycle    = cycle;
+        wrong_count    = sample_count;
+        wrong_expected = expected_count;
+      end
+    end
+  end
+
   // -------------------------------------------------------------------------
   // Bookkeeping
   // -------------------------------------------------------------------------
@@ -108,14 +152,14 @@
     end
   endtask
 
-  // Trials and failures by where the pulse nearest the release starts
-  int before_trials  = 0;
-  int before_counted = 0;
-  int window_trials  = 0;
-  int window_counted = 0;
-  int after_trials   = 0;
-  int after_wrong    = 0;
-  int release_wrong  = 0;
+  // Trials and failures by the level of smp_valid in cycle 1
+  int held_trials   = 0;
+  int held_wrong    = 0;
+  int new_trials    = 0;
+  int new_wrong     = 0;
+  int low_trials    = 0;
+  int low_wrong     = 0;
+  int release_wrong = 0;
 
   // -------------------------------------------------------------------------
   // Trial
@@ -125,58 +169,44 @@
   // front end raises smp_valid 1 ns after a clk edge, and the pulse nearest
   // the release starts lead cycles after edge RESET_CYCLES.
   task automatic trial(input int lead, input int width, input int spacing);
-    realtime rises [$];
-    realtime release_time;
-    realtime nearest;
     realtime offset;
+    realtime release_time;
     int      base;
     int      last;
-    int      after;
-    int      window;
     bit      high;
     string   where;
-    string   expected;
 
     base   = RESET_CYCLES + lead;
     last   = base + PULSES_AFTER * spacing + width + 2;
     offset = 2.0 + real'($urandom_range(0, period_ps - 3000)) / 1000.0;
 
-    for (int cycle = 0; cycle <= last; cycle++) begin
+    firsts.delete();
+    cycle       = 0;
+    wrong_cycle = 0;
+
+    for (int step = 0; step <= last; step++) begin
       @(posedge clk);
       #1;
-      if (cycle == 0) begin
-        rst_n = 1'b0;
+      if (step == 0) begin
+        rst_n     = 1'b0;
+        observing = 1'b1;
       end
 
-      high = cycle >= base - spacing && ((cycle - base) % spacing + spacing) % spacing < width;
+      high = step >= base - spacing && ((step - base) % spacing + spacing) % spacing < width;
       if (high && !smp_valid) begin
-        rises.push_back($realtime);
-      end
-      if (cycle == base) begin
-        nearest = $realtime;
+        last_rise = $realtime;
       end
       smp_valid      = high;
       {smp_i, smp_q} = 4'($urandom);
 
-      if (cycle == RESET_CYCLES) begin
+      if (step == RESET_CYCLES) begin
         #(offset - 1.0);
         rst_n        = 1'b1;
         release_time = $realtime;
       end
     end
-    repeat (3) @(posedge clk);
-
-    // Pulses before rst_n rises are dropped, any within two cycles after it
-    // may be counted, and every later one must be
-    after  = 0;
-    window = 0;
-    foreach (rises[n]) begin
-      if (rises[n] > release_time + 2.0 * period_ns) begin
-        after++;
-      end else if (rises[n] >= release_time) begin
-        window++;
-      end
-    end
+    repeat (3) @(negedge clk);
+    observing = 1'b0;
 
     checks++;
     if (core_release < release_time + period_ns || core_release > release_time + 2.0 * period_ns) begin
@@ -188,23 +218,30 @@
       failures++;
     end
 
-    if (nearest < release_time) begin
-      where = $sformatf("%.3f ns before", release_time - nearest);
-      before_trials++;
-      before_counted += sample_count > 32'(after);
-    end else if (nearest <= release_time + 2.0 * period_ns) begin
-      where = $sformatf("%.3f ns after", nearest - release_time);
-      window_trials++;
-      window_counted += sample_count > 32'(after);
+    if (!held_level) begin
+      where = "low in cycle 1";
+      low_trials++;
+      low_wrong += int'(wrong_cycle != 0);
+    end else if (held_rise < core_release) begin
+      where = $sformatf("high in cycle 1, rising %.3f ns before the release", core_release - held_rise);
+      held_trials++;
+      held_wrong += int'(wrong_cycle != 0);
+    end else begin
+      where = "rising in cycle 1";
+      new_trials++;
+      new_wrong += int'(wrong_cycle != 0);
+    end
+    check(wrong_cycle == 0, lead,
+          $sformatf("%.3f ns: SAMPLE_COUNT %0d in cycle %0d after the core's release, expected %0d, pulse %s",
+                    period_ns, wrong_count, wrong_cycle, wrong_expected, where));
+  endtask
+
+  task automatic report(input string rule, input int wrong, input int trials);
+    if (wrong == 0) begin
+      $display("PASS %.3f ns: %s, %0d trials", period_ns, rule, trials);
     end else begin
-      where = $sformatf("%.3f ns after", nearest - release_time);
-      after_trials++;
-      after_wrong += sample_count != 32'(after);
-    end
-    expected = window == 0 ? $sformatf("%0d", after) : $sformatf("%0d or %0d", after, after + window);
-    check(sample_count >= 32'(after) && sample_count <= 32'(after + window), lead,
-          $sformatf("%.3f ns: SAMPLE_COUNT %0d with a pulse starting %s rst_n rises, expected %s",
-                    period_ns, sample_count, where, expected));
+      $display("FAIL %.3f ns: %s, wrong in %0d of %0d trials", period_ns, rule, wrong, trials);
+    end
   endtask
 
   // -------------------------------------------------------------------------
@@ -231,22 +268,15 @@
       $display("FAIL %.3f ns: core reset ends outside one to two cycles after rst_n rises, %0d trials",
                period_ns, release_wrong);
     end
-    if (before_counted == 0) begin
-      $display("PASS %.3f ns: pulse starting before rst_n rises not counted, %0d trials", period_ns,
-               before_trials);
-    end else begin
-      $display("FAIL %.3f ns: pulse starting before rst_n rises counted in %0d of %0d trials", period_ns,
-               before_counted, before_trials);
-    end
-    if (after_wrong == 0) begin
-      $display("PASS %.3f ns: pulses starting more than two cycles after rst_n rises counted once each, %0d trials",
-               period_ns, after_trials);
-    end else begin
-      $display("FAIL %.3f ns: pulses starting more than two cycles after rst_n rises miscounted in %0d of %0d trials",
-               period_ns, after_wrong, after_trials);
-    end
-    $display("FIGURE %.3f ns: pulse starting within two cycles after rst_n rises counted in %0d of %0d trials",
-             period_ns, window_counted, window_trials);
+    report("pulse high in cycle 1 after the release, risen before it, not counted", held_wrong, held_trials);
+    report("pulse rising in cycle 1 after the release not counted", new_wrong, new_trials);
+    report("smp_valid low in cycle 1, every later pulse counted two cycles after its first", low_wrong,
+           low_trials);
+
+    // The sweep must reach all three cases at either period
+    check(held_trials > 0 && new_trials > 0 && low_trials > 0, LAST_LEAD + 1,
+          $sformatf("%.3f ns: a case of the release not reached (%0d, %0d and %0d trials)", period_ns,
+                    held_trials, new_trials, low_trials));
 
     $display("snapshot release %.3f ns: %0d passed, %0d failed", period_ns, checks - failures, failures);
     if (failures != 0) begin

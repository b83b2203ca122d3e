--- a/tb/tgc_engine_tb.sv
+++ b/tb/tgc_engine_tb.sv
@@ -1,4 +1,4 @@
-// Self-checking testbench of tgc_engine, driven by the programs in tests/cases/eco1/
+// Self-checking testbench of tgc_engine, driven by the programs in tests/cases/a1/
 `timescale 1ns / 1ps
 
 module tgc_engine_tb;
@@ -38,6 +38,9 @@
   localparam int MUST_SET = 1;
   localparam int MUST_CLEAR = 2;
   localparam logic [15:0] STATUS_ADDRESS = 16'h8030;
+  localparam logic [15:0] ID_ADDRESS = 16'h8032;
+  localparam logic [31:0] ID_BASE = 32'h0000_5410;
+  localparam int NEVER = 1 << 30;
 
   localparam int LATENCY = 13;
   localparam int LATENCY_LIMIT = 20;
@@ -181,6 +184,21 @@
   int clip_judged_set = 0;
   int clip_judged_clear = 0;
 
+  // no_patch_line as the ports show it: marked line starts, clears and core resets
+  real core_edge_ns = 0.0;
+  real ring_edge_ns = 0.0;
+  int npl_clear_edge = -1000;
+  int npl_set_from_edge = NEVER;
+  real npl_zero_ns = 0.0;
+  int npl_zero_from_edge = NEVER;
+  int npl_first_edge = NEVER;
+  int npl_rule = 0;
+  int npl_starts = 0;
+  int npl_judged_set = 0;
+  int npl_judged_clear = 0;
+  bit id_rule = 1'b0;
+  int id_reads = 0;
+
   task automatic fail(input string message);
     errors++;
     if (errors <= MAX_ERRORS)
@@ -229,7 +247,10 @@
     end
   endtask
 
-  always @(posedge core_clk) core_edge++;
+  always @(posedge core_clk) begin
+    core_edge++;
+    core_edge_ns = $realtime;
+  end
 
   // a core reset drops every sum that is due more than two edges after it
   always @(negedge core_rst_n) begin
@@ -242,6 +263,12 @@
     clip_first_ns = -1.0;
     clip_zero_words_ns = $realtime + 3.0 * core_period_ns;
     clip_zero_from_edge = ring_edge + 5;
+
+    // and no_patch_line
+    npl_set_from_edge = NEVER;
+    npl_first_edge = NEVER;
+    npl_zero_ns = $realtime + 3.0 * core_period_ns;
+    npl_zero_from_edge = ring_edge + 5;
     for (int index = pending.size() - 1; index >= 0; index--)
       if (pending[index].taken + LATENCY > core_edge + 2)
         pending.delete(index);
@@ -252,6 +279,8 @@
     ring_fall_edge = ring_edge;
     if (ring_edge - clip_clear_edge < 4)
       clip_zero_from_edge = 1 << 30;
+    if (ring_edge - npl_clear_edge < 4)
+      npl_zero_from_edge = NEVER;
   end
 
   function automatic bit clipped_word(input logic [63:0] word);
@@ -283,6 +312,60 @@
     end
   endtask
 
+  // The program marks the starts that set no_patch_line (certain) or may
+  // set it. A start sets the flag at the core edge after the one that
+  // samples it, the synchronizer holds it from the second or third ring edge
+  // after that, and a read returns what stands when its beat 2 is sampled.
+  // With the first ring edge past the set counted as r1, a read shows the
+  // set from beat 2 at r1 + 3 on, and not with beat 2 at r1 + 1 or earlier.
+  // A ring edge at the very time of the set may count either way.
+  task automatic no_patch_start(input bit certain);
+    int falls;
+
+    falls = core_falls;
+    fork
+      begin
+        real set_ns;
+        int early;
+        int late;
+
+        @(negedge core_clk);
+        @(negedge core_clk);
+        if (core_falls == falls) begin
+          set_ns = core_edge_ns;
+          early = ring_edge_ns < set_ns - 0.0005 ? ring_edge + 1 : ring_edge;
+          late = ring_edge_ns > set_ns + 0.0005 ? ring_edge : ring_edge + 1;
+          npl_starts++;
+          if (set_ns > npl_zero_ns && early < npl_first_edge)
+            npl_first_edge = early;
+          if (certain && early >= npl_clear_edge + 5 && late + 3 < npl_set_from_edge)
+            npl_set_from_edge = late + 3;
+        end
+      end
+    join_none
+  endtask
+
+  // The flag reads set from npl_set_from_edge on. It reads clear once a
+  // clear or core reset has had time to show, until one edge after the
+  // first ring edge past the next set.
+  function automatic int no_patch_judgement();
+    if (ring_edge >= npl_set_from_edge)
+      return MUST_SET;
+    if (ring_edge >= npl_zero_from_edge && ring_edge <= npl_first_edge + 1)
+      return MUST_CLEAR;
+    return 0;
+  endfunction
+
+  task automatic no_patch_cleared();
+    npl_clear_edge = ring_edge;
+    npl_set_from_edge = NEVER;
+    if (ring_rst_n && core_rst_n && $realtime - core_rise_ns > 8.0 * ring_period_ns) begin
+      npl_zero_ns = $realtime - 1.0;
+      npl_zero_from_edge = ring_edge + 7;
+      npl_first_edge = NEVER;
+    end
+  endtask
+
   // sums
 
   task automatic check_word(input logic [63:0] seen);
@@ -379,6 +462,7 @@
     int after_fall;
 
     ring_edge++;
+    ring_edge_ns = $realtime;
     after_fall = ring_edge - ring_fall_edge;
     ring_expect_data = ring_in_data;
     ring_expect_valid = ring_in_valid;
@@ -407,12 +491,17 @@
         if (station_read && station_beat == 2) begin
           ring_expect = READ_HIGH;
           clip_rule = station_address == STATUS_ADDRESS ? clip_judgement() : 0;
+          npl_rule = station_address == STATUS_ADDRESS ? no_patch_judgement() : 0;
+          id_rule = station_address == ID_ADDRESS;
         end
         if (station_read && station_beat == 3)
           ring_expect = READ_LOW;
         if (station_write && station_beat == 3 && station_address == STATUS_ADDRESS
             && ring_in_data[13])
           clip_cleared();
+        if (station_write && station_beat == 3 && station_address == STATUS_ADDRESS
+            && ring_in_data[7])
+          no_patch_cleared();
       end else begin
         station_beat = -1;
         station_read = 1'b0;
@@ -443,6 +532,25 @@
     end
     clip_rule = 0;
 
+    if (npl_rule == MUST_SET) begin
+      npl_judged_set++;
+      if (!seen[7])
+        fail($sformatf("STATUS %08h: bit 7 clear, but a line started without a patch", seen));
+    end else if (npl_rule == MUST_CLEAR) begin
+      npl_judged_clear++;
+      if (seen[7])
+        fail($sformatf("STATUS %08h: bit 7 set, but no line started without a patch since a clear",
+                       seen));
+    end
+    npl_rule = 0;
+
+    if (id_rule) begin
+      id_reads++;
+      if (seen !== (ID_BASE | 32'(station)))
+        fail($sformatf("ID %08h, expected %08h", seen, ID_BASE | 32'(station)));
+    end
+    id_rule = 1'b0;
+
     if (reads.size() == 0) begin
       fail($sformatf("read data %08h with no read expected", seen));
       return;
@@ -551,6 +659,8 @@
       line_words[current_line] = 0;
       if (slot != NO_SLOT)
         slots[slot] = {30'd0, line_candidates[current_line]};
+      if (flags[2] || flags[3])
+        no_patch_start(flags[2]);
     end
 
     state = value;
@@ -892,6 +1002,9 @@
       fail($sformatf("%0d reads were never answered", reads.size()));
     $display("sum_clipped: %0d clipped words, STATUS bit 13 judged set in %0d reads, clear in %0d",
              clip_words, clip_judged_set, clip_judged_clear);
+    $display("no_patch_line: %0d marked line starts, STATUS bit 7 judged set in %0d reads, clear in %0d",
+             npl_starts, npl_judged_set, npl_judged_clear);
+    $display("ID: %0d reads judged", id_reads);
 
     if (errors == 0) begin
       $display("BENCH PASS");
@@ -911,11 +1024,11 @@
     end
     if (!$value$plusargs("period_ns=%f", core_period_ns))
       core_period_ns = 7.2727;
-    $readmemh({"tests/cases/eco1/", test_name, ".core.hex"}, core_program);
-    $readmemh({"tests/cases/eco1/", test_name, ".ring.hex"}, ring_program);
-    $readmemh({"tests/cases/eco1/", test_name, ".sums.hex"}, sums);
+    $readmemh({"tests/cases/a1/", test_name, ".core.hex"}, core_program);
+    $readmemh({"tests/cases/a1/", test_name, ".ring.hex"}, ring_program);
+    $readmemh({"tests/cases/a1/", test_name, ".sums.hex"}, sums);
     if (core_program[0] !== CONFIG || ring_program[0] === 32'bx) begin
-      $display("%s: the programs in tests/cases/eco1/ could not be read", test_name);
+      $display("%s: the programs in tests/cases/a1/ could not be read", test_name);
       $display("BENCH FAIL");
       return;
     end

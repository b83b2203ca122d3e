--- a/tb/tgc_engine_tb.sv
+++ b/tb/tgc_engine_tb.sv
@@ -1,4 +1,4 @@
-// Self-checking testbench of tgc_engine, driven by the programs in tests/cases/
+// Self-checking testbench of tgc_engine, driven by the programs in tests/cases/eco1/
 `timescale 1ns / 1ps
 
 module tgc_engine_tb;
@@ -34,6 +34,11 @@
   localparam int READ_HIGH = 3;
   localparam int READ_LOW = 4;
 
+  // judgements of STATUS bit 13 from the ports
+  localparam int MUST_SET = 1;
+  localparam int MUST_CLEAR = 2;
+  localparam logic [15:0] STATUS_ADDRESS = 16'h8030;
+
   localparam int LATENCY = 13;
   localparam int LATENCY_LIMIT = 20;
   localparam int NO_SLOT = 255;
@@ -157,8 +162,25 @@
   bit station_live = 1'b0;
   int station_beat = -1;
   bit station_read = 1'b0;
+  bit station_write = 1'b0;
+  logic [15:0] station_address = '0;
   logic [15:0] read_high = '0;
 
+  // sum_clipped as the ports show it: clipped words, clears and core resets
+  // Ring-side windows count ring edges, since the ring clock may be stretched.
+  real core_rise_ns = 0.0;
+  int clip_clear_edge = -1000;
+  real clip_reset_ns = -1.0e9;
+  real clip_first_ns = -1.0;
+  int clip_first_edge = 0;
+  real clip_last_ns = -1.0e9;
+  real clip_zero_words_ns = 0.0;
+  int clip_zero_from_edge = 1 << 30;
+  int clip_rule = 0;
+  int clip_words = 0;
+  int clip_judged_set = 0;
+  int clip_judged_clear = 0;
+
   task automatic fail(input string message);
     errors++;
     if (errors <= MAX_ERRORS)
@@ -214,12 +236,52 @@
     core_falls++;
     core_fall_edge = core_edge;
     core_fall_window = 1'b1;
+
+    // the reset holds within three core edges and clears sum_clipped
+    clip_reset_ns = $realtime;
+    clip_first_ns = -1.0;
+    clip_zero_words_ns = $realtime + 3.0 * core_period_ns;
+    clip_zero_from_edge = ring_edge + 5;
     for (int index = pending.size() - 1; index >= 0; index--)
       if (pending[index].taken + LATENCY > core_edge + 2)
         pending.delete(index);
   end
 
-  always @(negedge ring_rst_n) ring_fall_edge = ring_edge;
+  // A ring reset that falls while a clear crosses the bridge may lose it.
+  always @(negedge ring_rst_n) begin
+    ring_fall_edge = ring_edge;
+    if (ring_edge - clip_clear_edge < 4)
+      clip_zero_from_edge = 1 << 30;
+  end
+
+  function automatic bit clipped_word(input logic [63:0] word);
+    for (int tile = 0; tile < 4; tile++)
+      if (word[16 * tile +: 16] == 16'h7fff || word[16 * tile +: 16] == 16'h8000)
+        return 1'b1;
+    return 1'b0;
+  endfunction
+
+  // A word that leaves more than three ring cycles after a clear's beat 3 sets
+  // the flag for good, and a read from the fourth ring edge after the set
+  // shows it. Bit 13 must read clear when no word has clipped since a clear's
+  // beat 3 and the read comes seven ring cycles later, or since a core reset.
+  function automatic int clip_judgement();
+    if (clip_first_ns >= 0.0 && ring_edge >= clip_first_edge + 5)
+      return MUST_SET;
+    if (clip_last_ns < clip_zero_words_ns && ring_edge >= clip_zero_from_edge)
+      return MUST_CLEAR;
+    return 0;
+  endfunction
+
+  // a clear written while either side is in or near reset may be dropped
+  task automatic clip_cleared();
+    clip_clear_edge = ring_edge;
+    clip_first_ns = -1.0;
+    if (ring_rst_n && core_rst_n && $realtime - core_rise_ns > 8.0 * ring_period_ns) begin
+      clip_zero_words_ns = $realtime - 1.0;
+      clip_zero_from_edge = ring_edge + 7;
+    end
+  endtask
 
   // sums
 
@@ -274,6 +336,15 @@
       end
 
       if (sum_out_valid === 1'b1) begin
+        if (clipped_word(sum_out_data)) begin
+          clip_words++;
+          clip_last_ns = $realtime - core_period_ns / 2.0;
+          if (clip_first_ns < 0.0 && ring_edge >= clip_clear_edge + 4
+              && clip_last_ns > clip_reset_ns + 3.0 * core_period_ns) begin
+            clip_first_ns = clip_last_ns;
+            clip_first_edge = ring_edge;
+          end
+        end
         if (window)
           while (pending.size() > 0 && pending[0].taken + LATENCY < core_edge
                  && pending[0].taken + LATENCY > core_fall_edge)
@@ -319,6 +390,7 @@
       station_live = 1'b0;
       station_beat = -1;
       station_read = 1'b0;
+      station_write = 1'b0;
     end else begin
       if (!station_live && ring_in_valid && ring_in_start)
         station_live = 1'b1;
@@ -327,15 +399,24 @@
       end else if (ring_in_valid && ring_in_start) begin
         station_beat = 0;
         station_read = ring_in_data[15:14] == 2'd2 && ring_in_data[2:0] == station;
+        station_write = ring_in_data[15:14] == 2'd1 && ring_in_data[2:0] == station;
       end else if (ring_in_valid && station_beat >= 0 && station_beat < 3) begin
         station_beat++;
-        if (station_read && station_beat == 2)
+        if (station_beat == 1)
+          station_address = ring_in_data;
+        if (station_read && station_beat == 2) begin
           ring_expect = READ_HIGH;
+          clip_rule = station_address == STATUS_ADDRESS ? clip_judgement() : 0;
+        end
         if (station_read && station_beat == 3)
           ring_expect = READ_LOW;
+        if (station_write && station_beat == 3 && station_address == STATUS_ADDRESS
+            && ring_in_data[13])
+          clip_cleared();
       end else begin
         station_beat = -1;
         station_read = 1'b0;
+        station_write = 1'b0;
       end
       if (!ring_rst_n) begin
         if (ring_expect == READ_HIGH || ring_expect == READ_LOW)
@@ -349,6 +430,19 @@
     read_t entry;
     bit matched;
 
+    if (clip_rule == MUST_SET) begin
+      clip_judged_set++;
+      if (!seen[13])
+        fail($sformatf("STATUS %08h: bit 13 clear, but a word clipped at %0.1f ns after a clear",
+                       seen, clip_first_ns));
+    end else if (clip_rule == MUST_CLEAR) begin
+      clip_judged_clear++;
+      if (seen[13])
+        fail($sformatf("STATUS %08h: bit 13 set, but no word clipped since %0.1f ns", seen,
+                       clip_zero_words_ns));
+    end
+    clip_rule = 0;
+
     if (reads.size() == 0) begin
       fail($sformatf("read data %08h with no read expected", seen));
       return;
@@ -521,6 +615,7 @@
   int ring_rise_core_edge = 0;
 
   always @(posedge core_rst_n) begin
+    core_rise_ns = $realtime;
     core_rise_core_edge = core_edge;
     core_rise_ring_edge = ring_edge;
     core_rises++;
@@ -795,6 +890,8 @@
       $display("FIGURE element_samples_per_cycle %0.3f", 64.0 * words / cycles);
     if (reads.size() != 0)
       fail($sformatf("%0d reads were never answered", reads.size()));
+    $display("sum_clipped: %0d clipped words, STATUS bit 13 judged set in %0d reads, clear in %0d",
+             clip_words, clip_judged_set, clip_judged_clear);
 
     if (errors == 0) begin
       $display("BENCH PASS");
@@ -814,11 +911,11 @@
     end
     if (!$value$plusargs("period_ns=%f", core_period_ns))
       core_period_ns = 7.2727;
-    $readmemh({"tests/cases/", test_name, ".core.hex"}, core_program);
-    $readmemh({"tests/cases/", test_name, ".ring.hex"}, ring_program);
-    $readmemh({"tests/cases/", test_name, ".sums.hex"}, sums);
+    $readmemh({"tests/cases/eco1/", test_name, ".core.hex"}, core_program);
+    $readmemh({"tests/cases/eco1/", test_name, ".ring.hex"}, ring_program);
+    $readmemh({"tests/cases/eco1/", test_name, ".sums.hex"}, sums);
     if (core_program[0] !== CONFIG || ring_program[0] === 32'bx) begin
-      $display("%s: the programs in tests/cases/ could not be read", test_name);
+      $display("%s: the programs in tests/cases/eco1/ could not be read", test_name);
       $display("BENCH FAIL");
       return;
     end

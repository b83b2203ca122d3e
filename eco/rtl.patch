--- a/rtl/tgc_engine.v
+++ b/rtl/tgc_engine.v
@@ -52,8 +52,9 @@
     wire         burst_start;
     wire [3:0]   burst_zone;
     wire         slope_write;
-    wire [10:0]  core_status;
-    wire [10:0]  core_status_synced;
+    wire [11:0]  core_status;
+    wire [11:0]  core_status_synced;
+    wire         clear_sum_clipped;
     wire         core_write_valid;
     wire [1:0]   core_write_kind;
     wire [10:0]  core_write_address;
@@ -133,6 +134,7 @@
         .burst_start            (burst_start),
         .burst_zone             (burst_zone),
         .slope_write            (slope_write),
+        .clear_sum_clipped      (clear_sum_clipped),
         .has_patch              (core_status[0]),
         .active_bank            (core_status[1]),
         .commit_pending         (core_status[2]),
@@ -194,13 +196,15 @@
 
     // sum output
     tgc_sum_output u_sum_output (
-        .core_clk       (core_clk),
-        .core_reset_n   (core_reset_n),
-        .scan_enable    (scan_enable),
-        .tile_sum_data  (tile_sum_data),
-        .tile_sum_valid (tile_sum_valid),
-        .sum_out_data   (sum_out_data),
-        .sum_out_valid  (sum_out_valid)
+        .core_clk          (core_clk),
+        .core_reset_n      (core_reset_n),
+        .scan_enable       (scan_enable),
+        .tile_sum_data     (tile_sum_data),
+        .tile_sum_valid    (tile_sum_valid),
+        .clear_sum_clipped (clear_sum_clipped),
+        .sum_out_data      (sum_out_data),
+        .sum_out_valid     (sum_out_valid),
+        .sum_clipped       (core_status[11])
     );
 
     // register ring
--- a/rtl/tgc_line_control.v
+++ b/rtl/tgc_line_control.v
@@ -37,6 +37,9 @@
     output reg  [3:0]  burst_zone,
     output reg         slope_write,
 
+    // clear of the sum output's flag
+    output wire        clear_sum_clipped,
+
     // core state and sticky flags
     output reg         has_patch,
     output reg         active_bank,
@@ -320,6 +323,8 @@
     wire clear_commit_rejected = status_command & transfer_data[11];
     wire clear_frame_error = status_command & transfer_data[12];
 
+    assign clear_sum_clipped = status_command & transfer_data[13];
+
     always @(posedge core_clk or negedge core_reset_n) begin
         if (!core_reset_n) begin
             arm_overlap <= 1'b0;
--- a/rtl/tgc_ring_bridge.v
+++ b/rtl/tgc_ring_bridge.v
@@ -20,7 +20,7 @@
     output wire        bridge_busy,
     output wire        core_in_reset,
     output wire        transfer_lost_event,
-    output wire [10:0] core_status_synced,
+    output wire [11:0] core_status_synced,
 
     // core half
     input  wire        core_clk,
@@ -30,7 +30,7 @@
     output reg  [1:0]  transfer_kind,
     output reg  [10:0] transfer_address,
     output reg  [31:0] transfer_data,
-    input  wire [10:0] core_status
+    input  wire [11:0] core_status
 );
 
     wire ring_half_reset_n = ring_reset_n & core_reset_in_ring_n;
@@ -153,7 +153,7 @@
 
     // status synchronizers
     tgc_sync #(
-        .WIDTH (11)
+        .WIDTH (12)
     ) u_status_sync (
         .clock    (ring_clk),
         .reset_n  (ring_reset_n),
--- a/rtl/tgc_ring_station.v
+++ b/rtl/tgc_ring_station.v
@@ -28,7 +28,7 @@
     input  wire        bridge_busy,
     input  wire        transfer_lost_event,
     input  wire        core_in_reset,
-    input  wire [10:0] core_status
+    input  wire [11:0] core_status
 );
 
     localparam [1:0] KIND_SLOPE    = 2'd0;
@@ -81,7 +81,7 @@
     assign core_write_data = {frame_data_high, ring_in_data};
 
     // read data
-    wire [31:0] status_word = {19'd0, core_status[10:6], 1'b0, core_in_reset, core_status[5:0]};
+    wire [31:0] status_word = {18'd0, core_status[11:6], 1'b0, core_in_reset, core_status[5:0]};
     wire [31:0] ring_status_word = {28'd0, ring_reset_seen, frame_cut, transfer_lost, bridge_busy};
     wire [31:0] id_word = {16'h0000, 13'b0101_0100_0000_0, ring_station_id};
     wire [31:0] read_value = status_address ? status_word : ring_status_address ? ring_status_word : id_address ? id_word : 32'd0;
--- a/rtl/tgc_sum_output.v
+++ b/rtl/tgc_sum_output.v
@@ -10,9 +10,11 @@
 
     input  wire [63:0] tile_sum_data,
     input  wire [3:0]  tile_sum_valid,
+    input  wire        clear_sum_clipped,
 
     output reg  [63:0] sum_out_data,
-    output reg         sum_out_valid
+    output reg         sum_out_valid,
+    output reg         sum_clipped
 );
 
     reg         collector_valid;
@@ -75,4 +77,26 @@
         end
     end
 
+    // The clip flag reads the output register, so the sums' path to the pins
+    // and their latency are untouched. A saturated sum is 0x8000 or 0x7fff,
+    // and a sum of exactly full scale sets the flag as well.
+    wire [3:0] sum_at_limit;
+
+    generate
+        for (tile = 0; tile < 4; tile = tile + 1) begin : limit_check
+            wire [15:0] sum = sum_out_data[16*tile+15:16*tile];
+
+            assign sum_at_limit[tile] = (sum == 16'h8000) | (sum == 16'h7fff);
+        end
+    endgenerate
+
+    // sticky flag, where a set wins over a clear in the same cycle
+    always @(posedge core_clk or negedge core_reset_n) begin
+        if (!core_reset_n) begin
+            sum_clipped <= 1'b0;
+        end else begin
+            sum_clipped <= (sum_out_valid & (|sum_at_limit)) | (sum_clipped & ~clear_sum_clipped);
+        end
+    end
+
 endmodule

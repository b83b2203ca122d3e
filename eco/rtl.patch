--- a/rtl/tgc_engine.v
+++ b/rtl/tgc_engine.v
@@ -57,8 +57,8 @@
     wire         burst_start;
     wire [3:0]   burst_zone;
     wire         slope_write;
-    wire [11:0]  core_status;
-    wire [11:0]  core_status_synced;
+    wire [12:0]  core_status;
+    wire [12:0]  core_status_synced;
     wire         clear_sum_clipped;
     wire         core_write_valid;
     wire [1:0]   core_write_kind;
@@ -163,7 +163,8 @@
         .write_dropped          (core_status[7]),
         .commit_ignored         (core_status[8]),
         .commit_rejected        (core_status[9]),
-        .frame_error            (core_status[10])
+        .frame_error            (core_status[10]),
+        .no_patch_line          (core_status[12])
     );
 
     // tile columns
--- a/rtl/tgc_line_control.v
+++ b/rtl/tgc_line_control.v
@@ -59,7 +59,8 @@
     output reg         write_dropped,
     output reg         commit_ignored,
     output reg         commit_rejected,
-    output reg         frame_error
+    output reg         frame_error,
+    output reg         no_patch_line
 );
 
     localparam [1:0] KIND_SLOPE    = 2'd0;
@@ -369,6 +370,7 @@
     wire clear_commit_ignored = status_command & transfer_data[10];
     wire clear_commit_rejected = status_command & transfer_data[11];
     wire clear_frame_error = status_command & transfer_data[12];
+    wire clear_no_patch_line = status_command & transfer_data[7];
 
     assign clear_sum_clipped = status_command & transfer_data[13];
 
@@ -379,12 +381,14 @@
             commit_ignored <= 1'b0;
             commit_rejected <= 1'b0;
             frame_error <= 1'b0;
+            no_patch_line <= 1'b0;
         end else begin
             arm_overlap <= (start_word & arming) | (arm_overlap & ~clear_arm_overlap);
             write_dropped <= write_refused | (write_dropped & ~clear_write_dropped);
             commit_ignored <= commit_refused | (commit_ignored & ~clear_commit_ignored);
             commit_rejected <= commit_invalid | (commit_rejected & ~clear_commit_rejected);
             frame_error <= start_inside | cut_sample | (frame_error & ~clear_frame_error);
+            no_patch_line <= (start_word & ~has_patch) | (no_patch_line & ~clear_no_patch_line);
         end
     end
 
--- a/rtl/tgc_ring_bridge.v
+++ b/rtl/tgc_ring_bridge.v
@@ -20,7 +20,7 @@
     output wire        bridge_busy,
     output wire        core_in_reset,
     output wire        transfer_lost_event,
-    output wire [11:0] core_status_synced,
+    output wire [12:0] core_status_synced,
 
     // core half
     input  wire        core_clk,
@@ -31,7 +31,7 @@
     output reg  [1:0]  transfer_kind,
     output reg  [10:0] transfer_address,
     output reg  [31:0] transfer_data,
-    input  wire [11:0] core_status
+    input  wire [12:0] core_status
 );
 
     wire ring_half_reset_n = ring_reset_n & core_reset_in_ring_n;
@@ -155,7 +155,7 @@
 
     // status synchronizers
     tgc_sync #(
-        .WIDTH (12)
+        .WIDTH (13)
     ) u_status_sync (
         .clock    (ring_clk),
         .reset_n  (ring_reset_n),
--- a/rtl/tgc_ring_station.v
+++ b/rtl/tgc_ring_station.v
@@ -28,7 +28,7 @@
     input  wire        bridge_busy,
     input  wire        transfer_lost_event,
     input  wire        core_in_reset,
-    input  wire [11:0] core_status
+    input  wire [12:0] core_status
 );
 
     localparam [1:0] KIND_SLOPE    = 2'd0;
@@ -36,6 +36,8 @@
     localparam [1:0] KIND_COMMIT   = 2'd2;
     localparam [1:0] KIND_STATUS   = 2'd3;
 
+    localparam [3:0] METAL_REVISION = 4'd1;
+
     localparam [1:0] OPERATION_WRITE = 2'd1;
     localparam [1:0] OPERATION_READ  = 2'd2;
 
@@ -81,9 +83,9 @@
     assign core_write_data = {frame_data_high, ring_in_data};
 
     // read data
-    wire [31:0] status_word = {18'd0, core_status[11:6], 1'b0, core_in_reset, core_status[5:0]};
+    wire [31:0] status_word = {18'd0, core_status[11:6], core_status[12], core_in_reset, core_status[5:0]};
     wire [31:0] ring_status_word = {28'd0, ring_reset_seen, frame_cut, transfer_lost, bridge_busy};
-    wire [31:0] id_word = {16'h0000, 13'b0101_0100_0000_0, ring_station_id};
+    wire [31:0] id_word = {16'h0000, 8'h54, METAL_REVISION, 1'b0, ring_station_id};
     wire [31:0] read_value = status_address ? status_word : ring_status_address ? ring_status_word : id_address ? id_word : 32'd0;
     wire        read_high_beat = data_high_beat & frame_read;
     wire        read_low_beat = data_low_beat & frame_read;

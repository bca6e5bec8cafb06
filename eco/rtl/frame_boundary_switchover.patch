--- a/rtl/tsf_timebase.sv
+++ b/rtl/tsf_timebase.sv
@@ -3,7 +3,8 @@
 // on its own; later pulses are only checked. It drives tb_sync, tb_page and
 // tb_switch to the partitions from registers, so they are at the partition
 // pins in port cycle 3, and it runs the switchover from CONTROL.ARM to the end
-// of the pending window at port cycle 32 of period B + 1.
+// of the pending window at port cycle 32 of period B + 1. B is always a frame
+// boundary, so an arm waits in ARMED until the end of period 254 of a frame.
 module tsf_timebase
   import tsf_pkg::*;
 (
@@ -32,6 +33,7 @@
   // pulses from 512 cycles after the release at the pin.
   localparam logic [8:0] HOLD_OFF_CYCLES = 9'd510;
   localparam logic [15:0] TOP_ID = 16'h1000;
+  localparam logic [7:0] PERIOD_BEFORE_NOTICE = 8'd254;
 
   typedef enum logic [2:0] {
     SWITCH_IDLE,
@@ -51,6 +53,7 @@
   logic [8:0]    cycle_next;
   logic [7:0]    period;
   logic          boundary;
+  logic          notice_boundary;
   logic          page;
   logic          frame_error;
   logic          off_boundary;
@@ -130,8 +133,11 @@
   end
 
   // Switchover
-  // An arm in period j makes B = j + 2. An arm that executes in the last
-  // cycle of j goes straight to the notice state at that boundary.
+  // The notice period B - 1 is always the last period of a frame, so an arm
+  // in period j makes B the first frame boundary from j + 2 on. An arm that
+  // executes in the last cycle of period 254 goes straight to the notice state.
+  assign notice_boundary = boundary && (period == PERIOD_BEFORE_NOTICE);
+
   always_ff @(posedge clk) begin
     if (rst) begin
       switch_state <= SWITCH_IDLE;
@@ -140,11 +146,11 @@
       case (switch_state)
         SWITCH_IDLE: begin
           if (arm) begin
-            switch_state <= boundary ? SWITCH_NOTICE : SWITCH_ARMED;
+            switch_state <= notice_boundary ? SWITCH_NOTICE : SWITCH_ARMED;
           end
         end
         SWITCH_ARMED: begin
-          if (boundary) begin
+          if (notice_boundary) begin
             switch_state <= SWITCH_NOTICE;
           end
         end

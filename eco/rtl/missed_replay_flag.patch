--- a/rtl/files.f
+++ b/rtl/files.f
@@ -19,6 +19,7 @@
 rtl/tsf_egress_counters.sv
 rtl/tsf_egress.sv
 rtl/tsf_slice_timebase.sv
+rtl/tsf_replay_flag.sv
 rtl/tsf_slice_registers.sv
 rtl/tsf_slice.sv
 rtl/tsf_fabric_timebase.sv
--- /dev/null
+++ b/rtl/tsf_replay_flag.sv
@@ -0,0 +1,22 @@
+// Sticky missed-replay flag of a slice, in the flop that the base kept for STATUS bit 15
+module tsf_replay_flag (
+  input  logic clk,
+  input  logic rst,
+  input  logic set,
+  input  logic clear,
+  output logic q
+);
+
+  // The register keeps the name of the kept flop, which the layout change
+  // reuses in place. That flop has neither reset nor enable and stays on the
+  // ungated clock, so the reset and the hold are in its D logic. A set wins over
+  // a clear in the same cycle, so that no missed replay is lost.
+  logic spare_flop;
+
+  always_ff @(posedge clk) begin
+    spare_flop <= !rst && (set || (spare_flop && !clear));
+  end
+
+  assign q = spare_flop;
+
+endmodule
--- a/rtl/tsf_egress.sv
+++ b/rtl/tsf_egress.sv
@@ -43,7 +43,8 @@
   output logic [15:0]          cfg_rdata,
 
   output logic                 walk_busy,
-  output logic                 assigned
+  output logic                 assigned,
+  output logic                 empty_replay
 );
 
   localparam int PARITY_BITS = BEAT_BITS / 32;
@@ -336,6 +337,11 @@
     end
   end
 
+  // The slice's missed-replay flag takes this pulse on the ungated clock. The
+  // gate stays open for 1023 cycles after any slot tag was assigned, so the
+  // pulse always ends after one cycle.
+  assign empty_replay = empty_event;
+
   // Client egress pin registers
   // send_beat holds the decision through 2s + 17 and 2s + 18, while the
   // channel register holds beat 0 and then beat 1.
--- a/rtl/tsf_slice.sv
+++ b/rtl/tsf_slice.sv
@@ -87,6 +87,7 @@
   logic        egress_walk_busy;
   logic        ingress_assigned;
   logic        egress_assigned;
+  logic        empty_replay;
 
   // Reset and timebase pin registers
   always_ff @(posedge clk) begin
@@ -170,7 +171,8 @@
     .cfg_retry   (egress_cfg_retry),
     .cfg_rdata   (egress_cfg_rdata),
     .walk_busy   (egress_walk_busy),
-    .assigned    (egress_assigned)
+    .assigned    (egress_assigned),
+    .empty_replay (empty_replay)
   );
 
   // Registers and ring node
@@ -181,6 +183,7 @@
     .walk_busy         (ingress_walk_busy || egress_walk_busy),
     .port_active       (ingress_assigned || egress_assigned),
     .page              (page),
+    .empty_replay      (empty_replay),
     .req_valid         (req_valid),
     .req_write         (req_write),
     .req_addr          (req_addr),
--- a/rtl/tsf_slice_registers.sv
+++ b/rtl/tsf_slice_registers.sv
@@ -1,6 +1,7 @@
 // Register decode of a slice. A request taken from the ring node goes to the
 // unit that owns its address, and the unit's cfg_done becomes the response.
 // ID and STATUS are answered here, and any other address is done with data 0.
+// A write of STATUS with bit 15 set clears the sticky missed-replay flag.
 // A core reset drops the request in progress, which the node then answers with
 // retry because core_busy is high.
 module tsf_slice_registers
@@ -14,6 +15,7 @@
   input  logic        walk_busy,
   input  logic        port_active,
   input  logic        page,
+  input  logic        empty_replay,
 
   // Ring node, core side
   input  logic        req_valid,
@@ -64,7 +66,8 @@
   logic        unit_done;
   logic [15:0] status_word;
   logic [15:0] local_rdata;
-  logic        spare;
+  logic        status_clear;
+  logic        replay_missed;
 
   assign core_busy = rst || walk_busy;
   assign take = req_valid && !busy && !core_busy;
@@ -133,13 +136,19 @@
   end
 
   // Local registers
-  tsf_spare_bit u_spare_bit (
-    .clk (clk),
-    .q   (spare)
+  // A local target is ID or STATUS, so address bit 0 alone tells STATUS.
+  assign status_clear = local_pending && (target_q == TARGET_LOCAL) && cfg_write && cfg_addr[0] && cfg_wdata[15];
+
+  tsf_replay_flag u_spare_bit (
+    .clk   (clk),
+    .rst   (rst),
+    .set   (empty_replay),
+    .clear (status_clear),
+    .q     (replay_missed)
   );
 
   assign node_number = NODE_SLICE0 + {2'b00, slice_id};
-  assign status_word = {spare, 12'h000, page, port_active, walk_busy};
+  assign status_word = {replay_missed, 12'h000, page, port_active, walk_busy};
 
   always_comb begin
     local_rdata = 16'h0000;

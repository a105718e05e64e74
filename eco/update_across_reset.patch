Update kept across a pixel reset: the RTL of release 1.2 to the changed RTL, applied by make to a copy

--- a/rtl/dpr_config.sv
+++ b/rtl/dpr_config.sv
@@ -2,7 +2,8 @@
 //
 // The synchronised request is served while the input unit is idle. In that edge the holding registers
 // are copied, with the clamps applied, into the shadow registers, the status is copied into the snapshot
-// and the acknowledge rises. The acknowledge falls once the synchronised request has fallen.
+// and the acknowledge rises. The acknowledge falls once the synchronised request has fallen. A pixel
+// reset keeps the shadow registers while the ring domain may still count the update pending.
 module dpr_config
   import dpr_pkg::*;
 (
@@ -13,6 +14,7 @@
   input  logic [CHAIN_BITS-1:STATUS_BITS]   holding,
   input  logic                              request,
   output logic                              acknowledge,
+  input  logic                              acknowledge_sync,
 
   input  logic                              idle,
   input  logic                              frame_done,
@@ -30,6 +32,8 @@
   logic [12:0] height;
   logic [3:0]  rec_weight;
   logic        shadow_clk;
+  logic        acknowledge_echo;
+  logic        keep;
 
   logic        err_tlast;
   logic        err_tuser;
@@ -54,6 +58,19 @@
     end
   end
 
+  // update in progress
+  // The ring domain counts an update pending until its synchronised acknowledge has fallen, which
+  // the pixel domain sees only through this echo. From the acknowledge rising until the echo has
+  // fallen, a pixel reset keeps the configuration just applied instead of the defaults.
+  dpr_sync u_acknowledge_echo (
+    .clk (clk),
+    .rst (1'b0),
+    .d   (acknowledge_sync),
+    .q   (acknowledge_echo)
+  );
+
+  assign keep = acknowledge | acknowledge_echo;
+
   // clamps
   assign width_q    = holding[CHAIN_WIDTH_Q +: 9];
   assign height     = holding[CHAIN_HEIGHT +: 13];
@@ -85,7 +102,7 @@
   // shadow registers
   dpr_clock_gate u_shadow_gate (
     .clk         (clk),
-    .enable      (config_apply | rst),
+    .enable      (config_apply | (rst & ~keep)),
     .test_enable (scan_en),
     .gated_clk   (shadow_clk)
   );
--- a/rtl/dpr_ring.sv
+++ b/rtl/dpr_ring.sv
@@ -18,6 +18,7 @@
   output logic [CHAIN_BITS-1:STATUS_BITS]   holding,
   output logic                              request,
   input  logic                              acknowledge,
+  output logic                              acknowledge_sync,
   input  logic [STATUS_BITS-1:2]            snapshot
 );
 
@@ -28,7 +29,6 @@
 
   logic [CHAIN_BITS-1:0]        chain;
   logic [STATUS_BITS-1:2]       status;
-  logic                         acknowledge_sync;
   logic                         pending;
   logic                         accept;
   logic                         chain_clk;
--- a/rtl/ordos_dpr.sv
+++ b/rtl/ordos_dpr.sv
@@ -104,6 +104,7 @@
   logic [CHAIN_BITS-1:STATUS_BITS] holding;
   logic                     request;
   logic                     acknowledge;
+  logic                     acknowledge_sync;
   logic [STATUS_BITS-1:2]   snapshot;
 
   // The pixel reset is registered straight from the port into one flop for each unit, so every unit
@@ -275,6 +276,7 @@
     .holding     (holding),
     .request     (request),
     .acknowledge (acknowledge),
+    .acknowledge_sync (acknowledge_sync),
     .snapshot    (snapshot)
   );
 
@@ -285,6 +287,7 @@
     .holding       (holding),
     .request       (request),
     .acknowledge   (acknowledge),
+    .acknowledge_sync (acknowledge_sync),
     .idle          (idle),
     .frame_done    (frame_done),
     .err_tlast_set (err_tlast_set),

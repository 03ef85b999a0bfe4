diff -ru a/rtl/minmax_reducer.sv b/rtl/minmax_reducer.sv
--- a/rtl/minmax_reducer.sv
+++ b/rtl/minmax_reducer.sv
@@ -10,6 +10,7 @@
 
   output logic        fold_valid,
   output logic        fold_first,
+  output logic        first_stage2,
   output logic        brick_done,
   output logic [11:0] brick_num,
   output logic [7:0]  brick_min,
@@ -57,6 +58,8 @@
     max2   <= quad_max;
   end
 
+  assign first_stage2 = first2;
+
   // STAGE 3: FOLD INTO THE BRICK
   logic       sealed;  // the accumulator holds a finished brick
   logic       restart;
diff -ru a/rtl/pyramid_builder.sv b/rtl/pyramid_builder.sv
--- a/rtl/pyramid_builder.sv
+++ b/rtl/pyramid_builder.sv
@@ -7,6 +7,7 @@
 
   input  logic         fold_valid,
   input  logic         fold_first,
+  input  logic         first_ahead,       // a first beat in the ingress register or the reducer's second stage
   input  logic         brick_done,
   input  logic [11:0]  brick_num,
   input  logic [7:0]   brick_min,
@@ -115,7 +116,9 @@
   assign cut_short    = new_volume & (volume == VOLUME_BUILDING) & ~mbist_active;
 
   assign swap_ask     = swap_req & ~swap_done & ~mbist_active;
-  assign swap_wait    = building_any | (~complete_any & pending);
+  // A first beat counts as pending from the edge that samples it, while it is still in the ingress register or the
+  // reducer (first_ahead, fold_first), so that a swap taking effect after that edge waits for its volume.
+  assign swap_wait    = building_any | (~complete_any & (pending | fold_first | first_ahead));
   assign swap_go      = swap_ask & ~swap_wait;
 
   // A beat in this cycle restarts the idle count, so it cannot also abandon.
diff -ru a/rtl/reset_sync.sv b/rtl/reset_sync.sv
--- a/rtl/reset_sync.sv
+++ b/rtl/reset_sync.sv
@@ -1,4 +1,5 @@
-// Reset synchronizer with asynchronous assertion and release after two clock edges.
+// Reset synchronizer: rst_n reaches the clk domain through two flops, on its assertion as on its release, so the
+// domain's reset and the outputs that it gates change only at rising edges of clk.
 module reset_sync (
   input  logic clk,
   input  logic rst_n,
@@ -7,14 +8,9 @@
 
   logic meta;
 
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
-      meta <= 1'b1;
-      rst  <= 1'b1;
-    end else begin
-      meta <= 1'b0;
-      rst  <= meta;
-    end
+  always_ff @(posedge clk) begin
+    meta <= ~rst_n;
+    rst  <= meta;
   end
 
 endmodule
diff -ru a/rtl/rhea_ess.sv b/rtl/rhea_ess.sv
--- a/rtl/rhea_ess.sv
+++ b/rtl/rhea_ess.sv
@@ -126,6 +126,8 @@
 
   logic        fold_valid;
   logic        fold_first;
+  logic        first_stage2;
+  logic        first_ahead;
   logic        brick_done;
   logic [11:0] brick_num;
   logic [7:0]  brick_min;
@@ -140,6 +142,7 @@
     .beat_brick      (beat_brick),
     .fold_valid      (fold_valid),
     .fold_first      (fold_first),
+    .first_stage2    (first_stage2),
     .brick_done      (brick_done),
     .brick_num       (brick_num),
     .brick_min       (brick_min),
@@ -163,6 +166,8 @@
   );
 
   // PYRAMID BUILDER AND SLOT STATES
+  assign first_ahead = (beat_valid & beat_first) | first_stage2;
+
   logic         swap_req;
   logic         swap_done;
   logic         swap_made;
@@ -187,6 +192,7 @@
     .rst               (rst),
     .fold_valid        (fold_valid),
     .fold_first        (fold_first),
+    .first_ahead       (first_ahead),
     .brick_done        (brick_done),
     .brick_num         (brick_num),
     .brick_min         (brick_min),

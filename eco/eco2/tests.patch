--- a/tests/cases/proof_complete_slot.sed
+++ b/tests/cases/proof_complete_slot.sed
@@ -1,2 +1,2 @@
 2s/^module pyramid_builder$/module pyramid_builder_mutant/
-169s/else if (complete \&\& build_slot == slot)/else if (1'b1 \&\& build_slot == slot)/
+s/else if (complete \&\& build_slot == slot)/else if (1'b1 \&\& build_slot == slot)/
--- /dev/null
+++ b/tests/cases/proof_swap_without_first_ahead.sed
@@ -0,0 +1,2 @@
+2s/^module pyramid_builder$/module pyramid_builder_mutant/
+s/(pending | fold_first | first_ahead)/(pending | fold_first)/
--- a/tests/cases/proofs/builder_miter.sv
+++ b/tests/cases/proofs/builder_miter.sv
@@ -25,6 +25,8 @@
   logic [11:0] beat_brick;
   logic        fold_valid;
   logic        fold_first;
+  logic        first_stage2;
+  logic        first_ahead;
   logic        brick_done;
   logic [11:0] brick_num;
   logic [7:0]  brick_min;
@@ -37,9 +39,12 @@
 
   minmax_reducer u_reducer (
     .clk, .beat_valid, .beat_first, .beat_data, .beat_brick_last, .beat_brick, .fold_valid, .fold_first,
-    .brick_done, .brick_num, .brick_min, .brick_max
+    .first_stage2, .brick_done, .brick_num, .brick_min, .brick_max
   );
 
+  // first_ahead as the top level forms it
+  assign first_ahead = (beat_valid & beat_first) | first_stage2;
+
   // BOTH COPIES
   typedef struct packed {
     logic         swap_done;
@@ -65,8 +70,8 @@
   builder_out_t gate;
 
   pyramid_builder u_gold (
-    .clk, .rst, .fold_valid, .fold_first, .brick_done, .brick_num, .brick_min, .brick_max, .mbist_active,
-    .swap_req,
+    .clk, .rst, .fold_valid, .fold_first, .first_ahead, .brick_done, .brick_num, .brick_min, .brick_max,
+    .mbist_active, .swap_req,
     .swap_done (gold.swap_done), .swap_made (gold.swap_made), .swap_slot (gold.swap_slot),
     .render_valid (gold.render_valid), .render_slot (gold.render_slot),
     .bw_valid (gold.bw_valid), .bw_pair (gold.bw_pair), .bw_bank (gold.bw_bank), .bw_addr (gold.bw_addr),
@@ -77,8 +82,8 @@
   );
 
   pyramid_builder_mutant u_gate (
-    .clk, .rst, .fold_valid, .fold_first, .brick_done, .brick_num, .brick_min, .brick_max, .mbist_active,
-    .swap_req,
+    .clk, .rst, .fold_valid, .fold_first, .first_ahead, .brick_done, .brick_num, .brick_min, .brick_max,
+    .mbist_active, .swap_req,
     .swap_done (gate.swap_done), .swap_made (gate.swap_made), .swap_slot (gate.swap_slot),
     .render_valid (gate.render_valid), .render_slot (gate.render_slot),
     .bw_valid (gate.bw_valid), .bw_pair (gate.bw_pair), .bw_bank (gate.bw_bank), .bw_addr (gate.bw_addr),

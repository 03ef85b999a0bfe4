diff --git a/rtl/seg_merge.sv b/rtl/seg_merge.sv
index 88d9c63..2cba526 100644
--- a/rtl/seg_merge.sv
+++ b/rtl/seg_merge.sv
@@ -93,8 +93,10 @@ module seg_merge
   // BUILDER EVENTS
   logic        complete_valid;
   logic [16:0] complete_data;
+  logic        complete_lost;   // an earlier event of the kind was replaced
   logic        skipped_valid;
   logic [1:0]  skipped_reason;
+  logic        skipped_lost;
 
   always_ff @(posedge clk) begin
     if (evt_complete)
@@ -103,6 +105,15 @@ module seg_merge
       skipped_reason <= evt_skip_reason;
   end
 
+  // An event that finds its holder full, and not taken in the same cycle, replaces the held record.
+  // The lost bit is read only while the holder is full, so it needs no reset.
+  always_ff @(posedge clk) begin
+    if (evt_complete)
+      complete_lost <= complete_valid & ~pop[SRC_COMPLETE];
+    if (evt_skipped)
+      skipped_lost <= skipped_valid & ~pop[SRC_SKIPPED];
+  end
+
   always_ff @(posedge clk) begin
     if (rst) begin
       complete_valid <= 1'b0;
@@ -155,9 +166,9 @@ module seg_merge
     if (grant[SRC_EVENT])
       pick_data = pick_data | fe_evt_data;
     if (grant[SRC_COMPLETE])
-      pick_data = pick_data | {1'b0, REC_COMPLETE, 43'd0, complete_data};
+      pick_data = pick_data | {1'b0, REC_COMPLETE, 28'd0, complete_lost, 14'd0, complete_data};
     if (grant[SRC_SKIPPED])
-      pick_data = pick_data | {1'b0, REC_SKIPPED, 58'd0, skipped_reason};
+      pick_data = pick_data | {1'b0, REC_SKIPPED, 28'd0, skipped_lost, 29'd0, skipped_reason};
   end
 
   // PORT REGISTER
diff --git a/rtl/tap_ctrl.sv b/rtl/tap_ctrl.sv
index 1c09df7..a160069 100644
--- a/rtl/tap_ctrl.sv
+++ b/rtl/tap_ctrl.sv
@@ -20,7 +20,7 @@ module tap_ctrl
   localparam logic [3:0]  IR_SCAN_MODE    = 4'b0010;
   localparam logic [3:0]  IR_MBIST_CTRL   = 4'b0011;
   localparam logic [3:0]  IR_MBIST_STATUS = 4'b0100;
-  localparam logic [31:0] IDCODE_VALUE    = 32'h1E55_0C3B;
+  localparam logic [31:0] IDCODE_VALUE    = 32'h2E55_0C3B;
   localparam int          STATUS_W        = NUM_MACROS + 3;
   localparam int          DR_W            = (STATUS_W > 32) ? STATUS_W : 32;
 

--- a/model/rhea_model_pkg.sv
+++ b/model/rhea_model_pkg.sv
@@ -342,6 +342,10 @@
 
   // VOLUME SLOTS
 
+  // A swap takes effect at the edge that ends the second cycle after its release, which is the cycle in which the
+  // swap, or the ray-end record of the last earlier ray, was accepted. A first beat in an earlier cycle makes it wait.
+  localparam int SWAP_EFFECT_CYCLES = 2;
+
   typedef enum logic [1:0] {
     SLOT_FREE,
     SLOT_BUILDING,
@@ -359,6 +363,8 @@
   // Slot states follow the beats that the bench sends. The bench calls first_beat, claim and
   // last_beat at the beats where they happen and keeps swaps away from those moments, so the
   // few cycles that the builder takes do not change any outcome.
+  // A swap against a first beat is the exception. The bench decides it one cycle before it takes
+  // effect, after that cycle's first beat, so its outcome is exact.
   class slot_model;
     slot_state_t   state [2];
     volume_model   volume [2];

diff -ru a/constraints/clocks.sdc b/constraints/clocks.sdc
--- a/constraints/clocks.sdc
+++ b/constraints/clocks.sdc
@@ -13,8 +13,9 @@
 
 # MACRO DERATES
 # The SRAM and register-file views are typical only (0.7 V, 25 C), so their arcs are scaled to the corner being timed.
-# The kit's own flops are 1.46 to 1.51 times slower at SS than at TT, which gives the 1.5 late.
-# Their FF clock-to-QN is 0.71 to 0.72 of TT (DFFHQNx1, RVT, clock slew 10 to 40 ps, load 1.4 to 5.8 fF), which gives the 0.72 early.
+# Over the clock-to-QN tables of the kit's DFFHQNx1 (LVT, RVT and SLVT), SS runs 1.342 to 1.585 times TT and FF 0.673 to
+# 0.790 times TT. These derates replace the 5% OCV on the macros, so the late SS bound is 1.585 x 1.05 and the early FF
+# bound 0.673 x 0.95.
 # Every other bound keeps at least the 10% required on a typical-only view.
 if {[info exists ::env(SIGNOFF_ROLE)]} {
   set corner_role $::env(SIGNOFF_ROLE)
@@ -26,10 +27,10 @@
 switch $corner_role {
   slow {
     set macro_early 0.90
-    set macro_late 1.50
+    set macro_late 1.665
   }
   fast {
-    set macro_early 0.72
+    set macro_early 0.639
     set macro_late 1.10
   }
   default {

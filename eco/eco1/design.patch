--- a/design.json
+++ b/design.json
@@ -36,7 +36,7 @@
     "data": [],
     "seconds": 40,
     "timescale": "1ns/1ps",
-    "plusargs": ["+test=workload", "+test=throughput", "+test=mbist", "+test=mbist_fault", "+test=mbist_close", "+test=resets", "+test=tap", "+test=swap_pending"]
+    "plusargs": ["+test=workload", "+test=throughput", "+test=mbist", "+test=mbist_fault", "+test=mbist_close", "+test=resets", "+test=tap", "+test=swap_pending", "+test=lost_skip", "+test=lost_accept", "+test=lost_reset"]
   },
   "spec": "doc/interface.rst",
   "model": "model/rhea_model_pkg.sv",

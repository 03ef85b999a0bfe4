--- a/constraints/unconstrained.txt
+++ b/constraints/unconstrained.txt
@@ -1 +1,5 @@
 mbist from u_store.l3_group[*]* The level-3 groups hold still in MBIST, because mbist_active blocks their write (bw_l3_we) and case analysis then holds both of their clock gates shut. Their scan path (each SI, the lockup latches behind them and the first scan cell after them) launches nothing while scan_en is low. The func, shift and capture SDCs time the same paths.
+func to u_test.u_reset_sync.meta*/D rst_n enters the clk domain at the first flop of the reset synchronizer. The pin has no clock, so check_setup counts this endpoint unconstrained, although the set_max_delay from rst_n in ports.sdc bounds its path to one clk period, which sign-off's constrained check and the ECO's slack report time.
+shift to u_test.u_reset_sync.meta*/D rst_n enters the clk domain at the first flop of the reset synchronizer. The pin has no clock, so check_setup counts this endpoint unconstrained, although the set_max_delay from rst_n in ports.sdc bounds its path to one clk period, which sign-off's constrained check and the ECO's slack report time.
+capture to u_test.u_reset_sync.meta*/D rst_n enters the clk domain at the first flop of the reset synchronizer. The pin has no clock, so check_setup counts this endpoint unconstrained, although the set_max_delay from rst_n in ports.sdc bounds its path to one clk period, which sign-off's constrained check and the ECO's slack report time.
+mbist to u_test.u_reset_sync.meta*/D rst_n enters the clk domain at the first flop of the reset synchronizer. The pin has no clock, so check_setup counts this endpoint unconstrained, although the set_max_delay from rst_n in ports.sdc bounds its path to one clk period, which sign-off's constrained check and the ECO's slack report time.

source [file join [file dirname [info script]] corners.tcl]

read_db $build/4_cts.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set reports $build/reports

# GLOBAL ROUTE
set_global_routing_layer_adjustment [lindex $signal_layers 0]-[lindex $signal_layers 1] 0.25
global_route -congestion_iterations 30 -congestion_report_file $reports/5_congestion.rpt -verbose

estimate_parasitics -global_routing
puts [format "Global route: setup %.1f ps" [worst_slack -max]]

# SKEW ON ROUTED ESTIMATES
# The tree is built on M5's resistance, while the router lays leaf nets on M2 and M3. In run 12 the extracted
# arrivals left the tree's estimate by -36 to +37 ps a flop, and the global route's by +17 to +54 ps, so skew is
# reported here on the wires that the leaves get. Trimming again here made it worse in run 13: three rounds of
# buffers on the leaves more than 55 ps early took the skew from 77.2 to 81.3 ps and the mean 49 ps later.
source [file join [file dirname [info script]] clock_trim.tcl]
report_skew "Global route"

# REPAIR ON ROUTED ESTIMATES
# Hold is repaired with the FF sign-off's early macro derate and the delay cells freed, as after the tree.
# Setup is repaired with 20 ps of margin: in run 11 the worst path lost 48 ps from here to the detailed route, most of
# it on clock leaves that the router lays on M2 and M3. The leaf split after the tree shortens those leaves, and the
# margin covers what remains of the difference between the estimate and the routed wires.
repair_design
repair_timing -setup -setup_margin 20 -repair_tns 100
set_timing_derate -early 0.72 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64}]
unset_dont_use [get_lib_cells */HB*_ASAP7_75t_L]
repair_timing -hold -hold_margin 10
set_dont_use [get_lib_cells */HB*_ASAP7_75t_L]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_congestion_repair.rpt
estimate_parasitics -global_routing
report_skew "Global route, repaired"
report_worst_slack -max > $reports/5_grt_slack.rpt
report_tns >> $reports/5_grt_slack.rpt
report_worst_slack -min >> $reports/5_grt_slack.rpt
write_db $build/5_1_grt.odb

# The global router stops on overflow. Detailed routing takes most of the run, so it also waits for setup to be
# within 100 ps after the repair at global route. Before the repair, long nets are not yet buffered for their
# routed length, and setup has read up to 152 ps short there.
set setup [worst_slack -max]
puts [format "Global route, repaired: setup %.1f ps" $setup]
if {$setup < -100} {
  error [format "setup misses by %.1f ps after the repair at global route" [expr {-$setup}]]
}

# DETAILED ROUTE
# The router's own antenna repair is not used, since the technology LEF states no antenna rules.
set_thread_count $::env(NUM_CORES)
detailed_route -output_drc $reports/5_route_drc.rpt -output_maze $build/logs/5_maze.log -verbose 1
check_antennas -report_file $reports/5_antennas.rpt
write_db $build/5_2_route.odb

# FILL
# Rows carry the implant of their threshold, so every threshold needs its own fillers.
filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
check_placement -verbose
global_connect
write_db $build/5_route.odb

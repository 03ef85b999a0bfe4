# TT is loaded beside SS and FF, since sign-off judges skew at each (run 24: 79.2, 84.3 and 88.2 ps).
set ::with_typical 1
source [file join [file dirname [info script]] corners.tcl]

read_db $build/6_eco.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set reports $build/reports
set final $build/final
file mkdir $final

# SKEW TRIM ON EXTRACTED PARASITICS
# The tree's estimate and the global route's are off by up to 37 ps a flop against extraction (run 12), and run 13's
# routed tree read 81.4 ps at SS against 80 ps. The leaves are trimmed here by threshold swaps on the ECO's own
# extraction, which change no footprint and no wire, towards 72 ps at every corner, with hold kept at or above the
# lower of the ECO's and 6 ps, and setup at or above the lower of the ECO's and 25 ps.
foreach corner $corner_names {
  read_spef -corner $corner $build/eco/6_eco.spef
}
# Hold is read with the FF sign-off's early macro derate on every corner.
set_timing_derate -early 0.72 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64}]
source [file join [file dirname [info script]] skew_trim.tcl]
set_floors 6.0 25.0
trim_thresholds 72.0 10
trim_macros 8.0 2

# DATABASE AND NETLIST
# Both are written before extraction, which drops the router's patches.
global_connect
write_db $final/6_final.odb
write_def $final/6_final.def
write_verilog $final/6_final.v -remove_cells [concat [get_lib_cells */FILLER*] [get_lib_cells */TAPCELL*]]

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final/6_final.spef
foreach corner $corner_names {
  read_spef -corner $corner $final/6_final.spef
}

# REPORTS
report_worst_slack -max > $reports/6_final_slack.rpt
report_tns >> $reports/6_final_slack.rpt
report_worst_slack -min >> $reports/6_final_slack.rpt
report_design_area >> $reports/6_final_slack.rpt
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded > $reports/6_final_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded > $reports/6_final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_electrical.rpt

source [file join [file dirname [info script]] scan_report.tcl]
write_scan_report $final/scan_chains.tsv

# The tree, routing and ECO stages move cells by a few sites, so the spare map of record is this one.
source [file join [file dirname [info script]] spare_map.tcl]
write_spare_map $final/spares.tsv

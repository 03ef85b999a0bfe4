# ECO VIEWS
# Run by make after the ECO script and the router marker check and repair of its database. Writes the DEF, netlist,
# scan chain report, spare map and SPEF of the ECO in build/name/final, and its slack before and after.
set eco_scripts [file dirname [file normalize [info script]]]
source [file join $eco_scripts .. flow corners.tcl]
source [file join $eco_scripts eco_slack.tcl]
set eco $::env(ECO_BUILD)
set final $eco/final
set reports $eco/reports
source $final/eco_state.tcl
set eco_stem [string map {" " ""} [string tolower $eco_label]]

read_db $final/6_final.odb
set ::clock_tree_built 1
read_sdc $eco/constraints/rhea_ess.sdc
set_propagated_clock [all_clocks]

# DATABASE, NETLIST, SCAN REPORT AND SPARE MAP
# All are written before extraction, which drops the router's patches.
write_def $final/6_final.def
write_verilog $final/6_final.v -remove_cells [concat [get_lib_cells */FILLER*] [get_lib_cells */TAPCELL*]]
source [file join $eco_scripts .. flow scan_report.tcl]
write_scan_report $final/scan_chains.tsv
file copy -force $build/final/spares.tsv $final/spares.tsv

# SLACK AFTER THE ECO
# Both corners read the ECO's extraction. The macros take the FF sign-off's early derate, which only hold checks see.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $final/6_final.spef
}
set_timing_derate -early $macro_early_fast -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64}]
set after [slack_line "After $eco_label"]
puts $before
puts $after
set new_pins [get_pins -of_objects [get_nets ${eco_stem}_*]]
report_checks -path_delay max -corner slow -through $new_pins -format full_clock_expanded > $reports/${eco_stem}_setup.rpt
report_checks -path_delay min -corner fast -through $new_pins -format full_clock_expanded > $reports/${eco_stem}_hold.rpt
report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded \
  > $reports/${eco_stem}_worst_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -format full_clock_expanded \
  > $reports/${eco_stem}_worst_hold.rpt
set out [open $reports/${eco_stem}.rpt w]
puts $out $before
puts $out $after
puts $out "Nets rerouted by the ECO's route: $nets_rerouted"
puts $out $marker_line
close $out

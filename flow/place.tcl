source [file join [file dirname [info script]] setup.tcl]

read_db $build/3_pdn.odb
read_sdc constraints/rhea_ess.sdc
source $platform/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set db [ord::get_db]

# TIE CELLS
set primary [string range [lindex $::env(ASAP7_USE_VT) 0] 0 end-2]
foreach {cell pin} [list TIELOx1_ASAP7_75t_$primary L TIEHIx1_ASAP7_75t_$primary H] {
  set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  repair_tie_fanout -separation 0 $library/$cell/$pin
}

# SCAN FLOPS
# Every clk flop becomes the SDFH of the same drive and threshold. The TAP's tck flops hold the test setup and
# stay plain, as does the test_mode synchronizer, which must not change while patterns shift. The reset
# synchronizer's flops have an asynchronous set that no scan flop offers.
# SDFH has the same QN function as DFFHQN with SE low, so the swap keeps the logic. It has two more pins, so each flop
# is built again under its own name. SI stays open until the chains are stitched after global placement.
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} continue
  if {[regexp {^(u_tap\.|u_test\.u_test_mode_sync\.)} [$inst getName]]} continue
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    error "no scan twin for [[$inst getMaster] getName]"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "Scan flops swapped in: $swapped"

# BUFFER TREES
# Synthesis buffers go, since they were sized without wires. The fanout limit makes repair build trees for scan_en,
# which reaches every scan flop and clock gate, where slew repair alone strings a chain of buffers across the die.
set_max_fanout 24 [current_design]
remove_buffers
buffer_ports

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density

# SPARE CELLS
# The groups take their places among the globally placed cells, and their flops are legalized and stitched with
# the rest.
source [file join [file dirname [info script]] spares.tcl]

# SCAN CHAINS
# Global placement leaves some cells over the macros, which legalization moves by up to the width of a macro. The
# chains are stitched on legal locations, so that their links stay as short as the stitch planned them.
detailed_placement
source [file join [file dirname [info script]] scan.tcl]
write_db $build/4_1_global_place.odb

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design
write_db $build/4_2_repair_design.odb

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_power_grid -net VDD
check_power_grid -net VSS
write_db $build/4_place.odb

# REPORTS
estimate_parasitics -placement
set reports $build/reports
file mkdir $reports
report_worst_slack -max > $reports/4_place_slack.rpt
report_tns >> $reports/4_place_slack.rpt
report_worst_slack -min >> $reports/4_place_slack.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} \
  -format full_clock_expanded > $reports/4_place_setup.rpt
report_design_area > $reports/4_place_area.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_place_electrical.rpt

# SCAN REPORT AND SPARE MAP
source [file join [file dirname [info script]] scan_report.tcl]
write_scan_report $reports/scan_chains.tsv
source [file join [file dirname [info script]] spare_map.tcl]
write_spare_map $reports/spares.tsv

# UNCONSTRAINED ENDPOINTS
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set endpoints [lsearch -all -inline -not -regexp [lrange [split [sta::redirect_string_end] "\n"] 1 end] {^\s*$}]
if {[llength $endpoints]} {
  error "[llength $endpoints] unconstrained endpoints: [lrange $endpoints 0 9]"
}

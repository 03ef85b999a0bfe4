source [file join [file dirname [info script]] corners.tcl]

read_db $build/5_3_clean.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set reports $build/reports

# EXTRACTED PARASITICS
# The kit has one set of extraction rules, so both corners read the same SPEF, which flow/extract.tcl writes.
foreach corner {slow fast} {
  read_spef -corner $corner $build/eco/5_clean.spef
}

# Both corners take the FF sign-off's early macro derate, which only hold checks see.
set_timing_derate -early 0.72 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64}]

proc slack_line {label} {
  return [format "%s: setup %.1f ps (TNS %.1f), hold %.1f ps" $label [worst_slack -max] [total_negative_slack -max] \
    [worst_slack -min]]
}
set before [slack_line "Before ECO"]
puts $before

# SKEW TRIM AHEAD OF THE REPAIRS
# Threshold swaps on the leaves and the macro buffers (flow/skew_trim.tcl) move the clock at every register behind
# them, so they are made here, on the clean route's extraction and ahead of the repairs that price them: in run 24 the
# final stage's trim after the ECO took hold from +5.9 to +0.9 ps at a macro data pin. Hold is left to the repair
# below. Setup is kept at or above the lower of its start and 25 ps, since the setup repair here only sizes. The swaps
# keep every footprint and wire, and they are made before the cells' places and masters are taken below, so the
# trimmed cells count as unchanged and their nets keep their wires.
source [file join [file dirname [info script]] skew_trim.tcl]
set_floors -1e9 25.0
trim_thresholds 72.0 10
trim_macros 8.0 2
set trimmed [slack_line "After the skew trim"]
puts $trimmed

# REPAIR
# Hold is repaired with the delay cells freed, as after the tree.
# Only new and resized cells may move, so every other cell is locked while the new ones are legalized.
remove_fillers
global_route -start_incremental
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
}

# LOCKUP LATCHES
source [file join [file dirname [info script]] scan_report.tcl]
source [file join [file dirname [info script]] lockup.tcl]
lappend touched {*}[early_lockups]

# Nets that the repair adds or changes have no parasitics here (EST-0027), and a placement estimate beside the SPEF
# stops repair_design (EST-0104, run 12). In run 11 the setup repair put two buffers on the worst path that the
# extraction after the ECO priced 31 ps slower, so setup is repaired by sizing, pin swaps and threshold swaps alone,
# which keep every net and its extracted parasitics. In run 13, 9 pins ended 2 to 22 ps over the 0.32 ns slew limit
# at SS on the extraction after the ECO's route, so slew is repaired with 10% of margin.
repair_design -slew_margin 10

# SLEW ON THE EXTRACTION
# repair_design prices each net on its own wire estimate. In run 15 it left net7434, whose far loads, 114 um from
# its BUFx5, read 340 ps at SS on the extraction. Loads that still read over the limit less 10% get a buffer of their
# own at their centre, one for each net.
set_max_transition 288 [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators -no_line_splits
set slew_report [sta::redirect_string_end]
set_max_transition 320 [current_design]
set slow_loads {}
foreach line [split $slew_report \n] {
  if {![regexp {^\s*(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} continue
  set pin [get_pins $name]
  if {[get_property $pin direction] ne "input"} continue
  dict lappend slow_loads [get_full_name [get_nets -of_objects $pin]] $pin
}
set dbu [$block getDbUnitsPerMicron]
dict for {net pins} $slow_loads {
  set x 0.0
  set y 0.0
  foreach pin $pins {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok pin_x pin_y
    set x [expr {$x + $pin_x / double($dbu)}]
    set y [expr {$y + $pin_y / double($dbu)}]
  }
  set count [llength $pins]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets $net] -load_pins $pins \
    -location [list [expr {$x / $count}] [expr {$y / $count}]] -buffer_name slew_eco_ -net_name slew_eco_net_
  puts "Slew on the extraction: $count loads of $net behind a buffer of their own"
}

repair_timing -setup -repair_tns 100 -skip_buffering -skip_gate_cloning -skip_buffer_removal
# In run 15 a margin of 5 ps on the ECO's own extraction left +4.8 ps at sign-off, whose extraction follows the
# ECO's reroute; 6 ps covers that difference.
unset_dont_use [get_lib_cells */HB*_ASAP7_75t_L]
repair_timing -hold -hold_margin 6
set_dont_use [get_lib_cells */HB*_ASAP7_75t_L]

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] && [lindex [dict get $placed $name] 1] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# CHANGED NETS
set changed {}
foreach net $touched {
  dict set changed [$net getName] $net
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] && [dict get $placed $name] eq [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed [$net getName] $net
    }
  }
}
foreach name [dict keys $placed] {
  if {[$block findInst $name] eq "NULL"} {
    puts "Removed by the ECO: $name"
  }
}

# WIRES OVER NEW CELLS
# A held wire on M1 or M2 that crosses a new or moved cell meets the cell's own shapes, and the router cannot move a
# held wire: in run 24 the ECO's route ended at 65 markers, among them 6 shorts between held wires and new lockup latches
# on M2 (scan_lockup_0_eco_0 and others). Every net with a wire or a via on M1 or M2 within 50 nm of such a cell is
# routed again with the changed nets.
# A threshold swap keeps the cell's shapes, so a cell whose place and size stay is left out.
proc cell_size {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master {} size
  return $size
}
set grid 1000
set cell_boxes {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name]} {
    lassign [dict get $placed $name] location master orient
    if {$location eq [$inst getLocation] && $orient eq [$inst getOrient] &&
        [cell_size $master] eq [cell_size [[$inst getMaster] getName]]} continue
  }
  if {[[$inst getMaster] isFiller]} continue
  set box [$inst getBBox]
  set cell [list [expr {[$box xMin] - 50}] [expr {[$box yMin] - 50}] [expr {[$box xMax] + 50}] [expr {[$box yMax] + 50}]]
  for {set gx [expr {[lindex $cell 0] / $grid}]} {$gx <= [lindex $cell 2] / $grid} {incr gx} {
    for {set gy [expr {[lindex $cell 1] / $grid}]} {$gy <= [lindex $cell 3] / $grid} {incr gy} {
      dict lappend cell_boxes $gx,$gy $cell
    }
  }
}
set low_layers {M1 M2 VIA12 VIA23}
set itr [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
set over 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]] || [$net getWire] eq "NULL"} continue
  $itr begin [$net getWire]
  set hit 0
  while {!$hit && [$itr getNextPath $path]} {
    while {!$hit && [$itr getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set layer [expr {[$shape isVia] ? [[$shape getTechVia] getName] : [[$shape getTechLayer] getName]}]
      if {$layer ni $low_layers} continue
      set box [$shape getBox]
      for {set gx [expr {[$box xMin] / $grid}]} {!$hit && $gx <= [$box xMax] / $grid} {incr gx} {
        for {set gy [expr {[$box yMin] / $grid}]} {!$hit && $gy <= [$box yMax] / $grid} {incr gy} {
          if {![dict exists $cell_boxes $gx,$gy]} continue
          foreach cell [dict get $cell_boxes $gx,$gy] {
            lassign $cell x1 y1 x2 y2
            if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
              set hit 1
              break
            }
          }
        }
      }
    }
  }
  if {$hit} {
    dict set changed [$net getName] $net
    incr over
  }
}
puts "Held wires over new or moved cells: $over nets, routed again"
puts "Nets to reroute: [dict size $changed]"
global_route -end_incremental

# INCREMENTAL ROUTE
# Only the changed nets are routed, with every other wire held (flow/reroute.tcl). The route ends at the router's own
# count, or with its eleventh pass: in run 24 the count stood at 31 from pass 5 to pass 11 and then rose to 65 in the
# passes that take the stubborn windows, each 1.5 minutes. The full check after the stage (flow/route_check.tcl) judges
# the whole block and stops the flow on any marker between nets.
source [file join [file dirname [info script]] reroute.tcl]
set markers 0
if {[dict size $changed]} {
  set_thread_count $::env(NUM_CORES)
  reroute changed $build/logs/6_eco_route $reports/6_eco_drc.rpt 10
  set markers [marker_count $reports/6_eco_drc.rpt]
}
set marker_line "Router count after the ECO's route: $markers markers"
puts $marker_line

# Rows carry the implant of their threshold, so every threshold needs its own fillers.
filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
restore_all_guides
check_placement -verbose
global_connect
write_db $build/6_eco.odb

# AFTER THE ECO
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco/6_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/eco/6_eco.spef
}
set after [slack_line "After ECO"]
puts $after
set out [open $reports/6_eco.rpt w]
puts $out $before
puts $out $trimmed
puts $out $after
puts $out "Nets rerouted: [dict size $changed]"
puts $out $marker_line
close $out

source [file join [file dirname [info script]] corners.tcl]

read_db $build/4_place.odb
read_constraints
set block [ord::get_db_block]

# CLOCK WIRES
# The platform estimates clock wires at the average of all layers. The tree is routed on M5 and above, and M5 has
# less than half that resistance, so the tree is sized with M5's.
set_wire_rc -clock -layer M5

# MACRO CLOCK PINS
# The tree builder would put the macros on a tree of their own and clock them far ahead of the flops. Their clock
# pins are taken off before the tree is built and hung on the register tree afterwards.
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
    dict lappend macro_pins $inst $iterm
    $iterm disconnect
  }
}

# TREES
# The tree builder puts the clock gates on its macro tree and by default groups them four to a leaf within 168 um,
# so gates whose branches differ share one arrival. A 10 um limit lets it balance each gate's branch on its own.
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L -buf_list {BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40 \
  -macro_clustering_max_diameter 10 -repair_clock_nets
set_propagated_clock [all_clocks]

# The builder moves clock gates into their clusters, some of them over macros. Legalized only after timing repair,
# they moved up to 13 um after the tree had been balanced, so they are legalized first.
detailed_placement
estimate_parasitics -placement

# LEAF SPLIT
# The global router keeps only clock nets without register clock pins on the clock layers, so leaf nets are routed on
# M2 and M3 like signals. In run 11 the builder left gated leaves whose sinks and driver spanned 60 to 108 um; routed,
# one carried 86 ps of wire delay and 298 ps of slew at TT to its far sinks, where the M5 estimate that built the tree
# gave 21 ps. Every leaf net that spans more than 40 um with its driver is therefore split: its sinks are halved
# across the longer side of their box until each group spans at most 30 um, and each group gets a buffer of its own at
# its centre. The net that fed them then drives only buffers and is routed on the clock layers.
set split_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set dbu [$block getDbUnitsPerMicron]

proc pin_span {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] ok x y
    lappend xs $x
    lappend ys $y
  }
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [list [expr {($dx + $dy) / double($::dbu)}] [expr {$dx >= $dy ? 0 : 1}]]
}

proc split_groups {iterms limit} {
  lassign [pin_span $iterms] span axis
  if {$span <= $limit || [llength $iterms] < 2} {
    return [list $iterms]
  }
  set keyed {}
  foreach iterm $iterms {
    lappend keyed [list [lindex [$iterm getAvgXY] [expr {$axis + 1}]] $iterm]
  }
  set sorted {}
  foreach pair [lsort -real -index 0 $keyed] {
    lappend sorted [lindex $pair 1]
  }
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_groups [lrange $sorted $half end] $limit]]
}

proc is_leaf {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || ![string match {BUF*} [$master getName]] && ![string match {INV*} [$master getName]]} {
      return 1
    }
  }
  return 0
}

set split_nets 0
set split_buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]] > 0 || ![is_leaf $net]} continue
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend sinks $iterm
    }
  }
  if {$driver eq "" || [lindex [pin_span [concat $driver $sinks]] 0] <= 40.0} continue
  foreach group [split_groups $sinks 30.0] {
    set sx 0
    set sy 0
    foreach iterm $group {
      lassign [$iterm getAvgXY] ok x y
      incr sx $x
      incr sy $y
    }
    set n [llength $group]
    set buffer [odb::dbInst_create $block $split_master leaf_split_buffer_$split_buffers]
    $buffer setLocation [expr {$sx / $n - [$split_master getWidth] / 2}] [expr {$sy / $n - [$split_master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    set group_net [odb::dbNet_create $block leaf_split_$split_buffers]
    $group_net setSigType CLOCK
    foreach iterm $group {
      $iterm connect $group_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $group_net
    incr split_buffers
  }
  incr split_nets
}
puts "Leaf split: $split_nets nets, $split_buffers buffers"
detailed_placement
estimate_parasitics -placement

# MACROS ON THE REGISTER TREE
# Each macro gets a buffer of its own, placed at the driver of the tree net that should clock it closest to 60 ps
# ahead of the flops' mean at SS. That meets the macros' 50 ps hold without delay chains and gives the read path the
# same time. Only nets that no clock gate stops and that drive no register are candidates, within 80 um of the
# macro's clock pin, so the long wire lies on the clock layers. The buffer, a BUFx16f, stands at the macro's clock
# pins, whose 25 fF each gave 290 ps of slew at TT behind run 11's BUFx4f 48 um away. The buffer and its wire are
# taken as 45 ps and 0.1 ps per um, and the clock report gives the offsets reached.
proc ungated {inst} {
  while 1 {
    set net [[$inst findITerm A] getNet]
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "clk"} {
        return 1
      }
    }
    set inst ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
      }
    }
    if {$inst eq "" || ![string match BUF* [[$inst getMaster] getName]]} {
      return 0
    }
  }
}

set dbu [$block getDbUnitsPerMicron]
set target [expr {[mean_clock_arrival clk slow] - 60.0}]
set drivers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} || ![ungated $inst]} continue
  set output [$inst findITerm Y]
  if {[is_leaf [$output getNet]]} continue
  set arrival [::clock_arrival::at_vertex [lindex [[sta::find_pin [$inst getName]/Y] vertices] 0] rise 1]
  if {![dict exists $arrival clk slow]} continue
  lassign [$output getAvgXY] ok x y
  lappend drivers [list [$output getNet] $x $y [sta::time_sta_ui [dict get $arrival clk slow]]]
}

set buffer_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set index 0
dict for {inst iterms} $macro_pins {
  set pin_x 0
  set pin_y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] ok x y
    incr pin_x $x
    incr pin_y $y
  }
  set pin_x [expr {$pin_x / [llength $iterms]}]
  set pin_y [expr {$pin_y / [llength $iterms]}]
  set best ""
  foreach driver $drivers {
    lassign $driver net x y arrival
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    if {$distance > 80.0} continue
    set error [expr {abs($arrival + 45.0 + 0.1 * $distance - $target)}]
    if {$best eq "" || $error < [lindex $best 0]} {
      set best [list $error $net $x $y]
    }
  }
  if {$best eq ""} {
    error "no ungated tree net within 80 um of [$inst getName]"
  }
  lassign $best error net x y
  set buffer [odb::dbInst_create $block $buffer_master macro_clock_buffer_$index]
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set macro_net [odb::dbNet_create $block macro_clock_$index]
  $macro_net setSigType CLOCK
  [$buffer findITerm Y] connect $macro_net
  foreach iterm $iterms {
    $iterm connect $macro_net
  }
  incr index
}
estimate_parasitics -placement

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean arrival at the registers, so the SDC is read again with the tree in place.
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc clock_report {path} {
  set out [open $path w]
  foreach corner {slow fast} {
    lassign [::clock_arrival::measure clk] name pins means
    set times {}
    dict for {pin corners} $pins {
      lappend times [dict get $corners $corner]
    }
    set mean [dict get $means $corner]
    set skew [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
    puts $out [format "%s clk registers %d mean latency %.1f ps skew %.1f ps" $corner [llength $times] \
      [sta::time_sta_ui $mean] [sta::time_sta_ui $skew]]
    dict for {inst iterms} $::macro_pins {
      foreach iterm $iterms {
        set name [$inst getName]/[[$iterm getMTerm] getName]
        set arrival [::clock_arrival::at_vertex [lindex [[sta::find_pin $name] vertices] 0] rise 1]
        puts $out [format "%s %s %.1f ps from the register mean" $corner $name \
          [sta::time_sta_ui [expr {[dict get $arrival clk $corner] - $mean}]]]
      }
    }
  }
  close $out
}

# SKEW TRIM
# The builder balances each gate's branch and the register tree coarsely, and lockup latches count on the falling
# edge, which comes up to 15 ps after the rising one at the far leaves. A leaf whose sinks come more than 40 ps after
# the registers' mean at SS takes its buffer's input one level further up the tree, or, where that level is a clock
# gate's output, which a second load would slow down, the gate is upsized. Then, in up to two rounds, every leaf that
# starts more than 75 ps before the latest sink gets one more buffer ahead of its sinks.
proc leaf_arrivals {} {
  lassign [::clock_arrival::measure clk] name pins means
  set leaves {}
  dict for {pin corners} $pins {
    set net [[sta::sta_to_db_pin $pin] getNet]
    dict lappend leaves [$net getName] [sta::time_sta_ui [dict get $corners slow]]
  }
  return [list $leaves [sta::time_sta_ui [dict get $means slow]]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

set gate_master [[ord::get_db] findMaster ICGx3_ASAP7_75t_R]
lassign [leaf_arrivals] leaves mean
dict for {name times} $leaves {
  set latest [tcl::mathfunc::max {*}$times]
  if {$latest <= $mean + 40.0} continue
  set leaf_buffer [[driver_of [$block findNet $name]] getInst]
  set parent [driver_of [[$leaf_buffer findITerm A] getNet]]
  if {$parent eq "" || ![string match BUF* [[[$parent getInst] getMaster] getName]]} {
    puts [format "Skew trim: %s at %.1f ps has no buffer above it" $name $latest]
    continue
  }
  set above [driver_of [[[$parent getInst] findITerm A] getNet]]
  if {$above ne "" && [string match ICGx1_* [[[$above getInst] getMaster] getName]]} {
    [$above getInst] swapMaster $gate_master
    puts [format "Skew trim: %s at %.1f ps, %s upsized" $name $latest [[$above getInst] getName]]
  } elseif {$above ne "" && [string match BUF* [[[$above getInst] getMaster] getName]]} {
    [$leaf_buffer findITerm A] connect [[[$parent getInst] findITerm A] getNet]
    puts [format "Skew trim: %s at %.1f ps, input moved above %s" $name $latest [[$parent getInst] getName]]
  }
}
detailed_placement
estimate_parasitics -placement

set trim_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set trimmed 0
for {set round 0} {$round < 2} {incr round} {
  lassign [leaf_arrivals] leaves mean
  set latest [tcl::mathfunc::max {*}[concat {*}[dict values $leaves]]]
  dict for {name times} $leaves {
    set earliest [tcl::mathfunc::min {*}$times]
    if {$earliest >= $latest - 75.0} continue
    set net [$block findNet $name]
    set driver [driver_of $net]
    lassign [$driver getAvgXY] ok x y
    set buffer [odb::dbInst_create $block $trim_master skew_trim_buffer_$trimmed]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set sink_net [odb::dbNet_create $block skew_trim_$trimmed]
    $sink_net setSigType CLOCK
    foreach iterm [$net getITerms] {
      if {$iterm ne $driver} {
        $iterm connect $sink_net
      }
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $sink_net
    puts [format "Skew trim: %s at %.1f ps, %.1f ps before the latest, buffer added" $name $earliest \
      [expr {$latest - $earliest}]]
    incr trimmed
  }
  detailed_placement
  estimate_parasitics -placement
}

# TIMING REPAIR
# Setup at SS and hold at FF. One session can't give the macros a derate for each corner, so hold is repaired
# with the FF sign-off's early derate of 0.72 on both. Early macro arcs take part in no setup check.
# The kit's delay cells (HB*) are freed for hold, which takes a fraction of the buffers that BUFx2 would.
repair_design
repair_timing -setup -repair_tns 100 -verbose
set_timing_derate -early 0.72 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64}]
unset_dont_use [get_lib_cells */HB*_ASAP7_75t_L]
repair_timing -hold -hold_margin 10 -verbose
set_dont_use [get_lib_cells */HB*_ASAP7_75t_L]
detailed_placement
check_placement -verbose
global_connect
write_db $build/4_cts.odb

# REPORTS
set reports $build/reports
estimate_parasitics -placement
clock_report $reports/4_cts_clock.rpt
report_worst_slack -max > $reports/4_cts_slack.rpt
report_tns >> $reports/4_cts_slack.rpt
report_worst_slack -min >> $reports/4_cts_slack.rpt
report_design_area >> $reports/4_cts_slack.rpt
set hold_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
  }
}
puts [format "Hold buffers %.1f um2, %.2f%% of %.1f um2 of cells" $hold_area [expr {100 * $hold_area / $cell_area}] $cell_area]

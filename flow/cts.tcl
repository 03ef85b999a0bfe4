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

# SPARE FLOP CLOCK PINS
# The spare flops are few and spread over the whole core. As sinks of the builder they gave the register tree a third
# level, which the trims below left at 179 ps of skew. Their clock pins are taken off before the tree is built, and
# each joins the leaf of the nearest flop that no clock gate drives afterwards, so they stay on the free-running tree.
set spare_pins [lmap inst [$block getInsts] {
  expr {[regexp {^spare_\d+_flop_\d+$} [$inst getName]] ? [$inst findITerm CLK] : [continue]}
}]
foreach iterm $spare_pins {
  $iterm disconnect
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

source [file join [file dirname [info script]] clock_trim.tcl]

proc gated_leaf {net} {
  set inst [[driver_of $net] getInst]
  while {[string match BUF* [[$inst getMaster] getName]]} {
    set input [[$inst findITerm A] getNet]
    if {[llength [$input getBTerms]] > 0} {
      return 0
    }
    set inst [[driver_of $input] getInst]
  }
  return 1
}

set free_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net ne "NULL" && ![gated_leaf $net]} {
    lappend free_flops [list {*}[$inst getLocation] $net]
  }
}
foreach iterm $spare_pins {
  lassign [[$iterm getInst] getLocation] x y
  set nearest [lindex [lsort -integer -index 0 [lmap flop $free_flops {
    list [expr {abs([lindex $flop 0] - $x) + abs([lindex $flop 1] - $y)}] [lindex $flop 2]
  }]] 0 1]
  $iterm connect $nearest
}
puts "Spare flops: [llength $spare_pins] on the leaves of their nearest ungated flops"

# LEAF SPLIT
# The global router keeps only clock nets without register clock pins on the clock layers, so leaf nets are routed on
# M2 and M3 like signals. In run 11 the builder left gated leaves whose sinks and driver spanned 60 to 108 um; routed,
# one carried 86 ps of wire delay and 298 ps of slew at TT to its far sinks, where the M5 estimate that built the tree
# gave 21 ps. Every leaf net that spans more than 40 um with its driver is therefore split: its sinks are halved
# across the longer side of their box until each group spans at most 30 um. Where the driver is a buffer, each group
# gets a copy of it on the same input, so the split adds no level to the balanced tree. In run 12 a buffer added
# behind each driver put one more level on 44 nets, among them the trunk ahead of the builder's gates, and those
# sinks ended 52 ps after the mean. Only a clock gate's own leaf still gets a buffer behind the gate.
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

# SPLIT_NET gives each group of NET's loads that spans at most GROUP_LIMIT um a driver of its own at the group's
# centre: a copy of NET's driver on the same input where that is a buffer, else a buffer behind it. It returns the
# number of buffers added.
proc split_net {net group_limit} {
  set block [ord::get_db_block]
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend sinks $iterm
    }
  }
  set driver_inst [$driver getInst]
  set clone [string match BUF* [[$driver_inst getMaster] getName]]
  set first 1
  set added 0
  foreach group [split_groups $sinks $group_limit] {
    set sx 0
    set sy 0
    foreach iterm $group {
      lassign [$iterm getAvgXY] ok x y
      incr sx $x
      incr sy $y
    }
    set n [llength $group]
    set master $::split_master
    if {$clone} {
      set master [$driver_inst getMaster]
    }
    set x [expr {$sx / $n - [$master getWidth] / 2}]
    set y [expr {$sy / $n - [$master getHeight] / 2}]
    if {$clone && $first} {
      $driver_inst setLocation $x $y
      set first 0
      continue
    }
    set buffer [odb::dbInst_create $block $master leaf_split_buffer_$::split_buffers]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set group_net [odb::dbNet_create $block leaf_split_$::split_buffers]
    $group_net setSigType CLOCK
    foreach iterm $group {
      $iterm connect $group_net
    }
    if {$clone} {
      [$buffer findITerm A] connect [[$driver_inst findITerm A] getNet]
    } else {
      [$buffer findITerm A] connect $net
    }
    [$buffer findITerm Y] connect $group_net
    incr ::split_buffers
    incr added
  }
  return $added
}

set split_buffers 0
set split_nets 0
set cloned_nets 0
set parents {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]] > 0 || ![is_leaf $net]} continue
  set driver [driver_of $net]
  if {$driver eq ""} continue
  set sinks [lsearch -all -inline -not -exact [$net getITerms] $driver]
  if {[lindex [pin_span [concat $driver $sinks]] 0] <= 40.0} continue
  set cloned [string match BUF* [[[$driver getInst] getMaster] getName]]
  split_net $net 30.0
  if {$cloned} {
    dict set parents [[[$driver getInst] findITerm A] getNet] 1
    incr cloned_nets
  }
  incr split_nets
}
puts "Leaf split: $split_nets nets, $cloned_nets of them by copies of their driver, $split_buffers buffers"

# PARENT SPLIT
# The copies join their driver's input net, which the router lays on the clock layers. In run 21 that gave the nets
# above the leaves up to 32 loads over 163 um, where the builder had made 18 over 107 um in run 20, and the global
# route's wires added 55 ps to the estimate on the worst of them. A parent net that the copies leave spanning more
# than 100 um with its driver is split in the same way into groups of at most 60 um, once, where a buffer drives its
# driver's input: a clock gate there would take the copies' load, and in a first trial put its branch 220 ps late.
set parent_nets 0
set parent_buffers $split_buffers
dict for {net flag} $parents {
  set driver [driver_of $net]
  if {$driver eq "" || [llength [$net getBTerms]] > 0 || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set above [driver_of [[[$driver getInst] findITerm A] getNet]]
  if {$above eq "" || ![string match BUF* [[[$above getInst] getMaster] getName]]} continue
  set loads [lsearch -all -inline -not -exact [$net getITerms] $driver]
  if {[lindex [pin_span [concat $driver $loads]] 0] <= 100.0} continue
  split_net $net 60.0
  incr parent_nets
}
puts "Parent split: $parent_nets nets, [expr {$split_buffers - $parent_buffers}] buffers"

# DRIVERS AT THEIR LOADS
# The copies leave a parent net's driver where the builder put it, beside the leaves that it had before the split. In
# run 24 clkbuf_2_1_0__39076_ stood at x = 118 um with 9 of its 11 loads at x = 61 to 79 um; the routed wire to them
# read 52.7 ps and a slew of 159 ps at the far load at FF, and that branch held the latest sinks at FF (skew 88.2 ps,
# against 79.2 at SS, since a wire's delay does not shrink at FF). A buffer that drives only leaf buffers, and is
# itself driven by a buffer, moves to the centre of its loads' bounding box where it stands more than 10 um from it:
# the long wire then lies on its input net, with one load of its own. Buffers higher up stay, since the macro buffers
# tap their nets (moving them too put two banks 35 and 39 ps ahead on the estimate in a first trial), and so do a
# clock gate's or the port's first buffer, since a clock gate drives a long wire slowly, and the root chain.
proc leaf_driver_loads {net driver} {
  set loads [lsearch -all -inline -not -exact [$net getITerms] $driver]
  foreach iterm $loads {
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return {}
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || ![is_leaf $output]} {
      return {}
    }
  }
  return $loads
}

proc centre_drivers {} {
  set moved 0
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]] > 0} continue
    set driver [driver_of $net]
    if {$driver eq ""} continue
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]] || [string match delaybuf_* [$inst getName]] ||
        [string match macro_clock_buffer_* [$inst getName]]} continue
    set above [driver_of [[$inst findITerm A] getNet]]
    if {$above eq "" || ![string match BUF* [[[$above getInst] getMaster] getName]]} continue
    set loads [leaf_driver_loads $net $driver]
    if {[llength $loads] < 2} continue
    set xs {}
    set ys {}
    foreach iterm $loads {
      lassign [$iterm getAvgXY] ok x y
      lappend xs $x
      lappend ys $y
    }
    set cx [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set cy [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    lassign [$driver getAvgXY] ok dx dy
    if {(abs($cx - $dx) + abs($cy - $dy)) / double($::dbu) <= 10.0} continue
    lassign [$inst getLocation] lx ly
    $inst setLocation [expr {$lx + $cx - $dx}] [expr {$ly + $cy - $dy}]
    incr moved
  }
  return $moved
}

puts "Drivers at their loads: [centre_drivers] buffers moved"
detailed_placement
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

# REGISTER TREE DELAY
# The builder delays the register tree by a chain of buffers at its root, to match its macro tree, which carries the
# clock gates. On run 12's placement, with the long leaves split, the flops behind the gates then came out about 80 ps
# ahead of the others at SS, more than two rounds of trim buffers make up. The chain therefore loses one buffer for
# every 21 ps by which the median arrival of the ungated flops exceeds that of the gated ones, beyond 10 ps.
proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

lassign [leaf_arrivals] leaves mean
set gated {}
set ungated {}
dict for {name times} $leaves {
  if {[gated_leaf [$block findNet $name]]} {
    lappend gated {*}$times
  } else {
    lappend ungated {*}$times
  }
}
set excess [expr {[median $ungated] - [median $gated]}]
set remove [expr {max(0, int(($excess - 10.0) / 21.0))}]
set removed 0
set input [[[$block findInst clkbuf_regs_0_clk] findITerm A] getNet]
while {$removed < $remove} {
  set driver [driver_of $input]
  if {$driver eq "" || ![string match delaybuf_* [[$driver getInst] getName]] || [llength [$input getITerms]] != 2} {
    break
  }
  set chain_buffer [$driver getInst]
  set upstream [[$chain_buffer findITerm A] getNet]
  foreach iterm [$input getITerms] {
    if {$iterm ne $driver} {
      $iterm connect $upstream
    }
  }
  odb::dbInst_destroy $chain_buffer
  odb::dbNet_destroy $input
  set input $upstream
  incr removed
}
puts [format "Register tree delay: ungated flops %.1f ps after the gated ones at the median, %d of the root chain's buffers removed" \
  $excess $removed]
estimate_parasitics -placement

# SKEW TRIM
# The builder balances each gate's branch and the register tree coarsely, and lockup latches count on the falling
# edge, which comes up to 15 ps after the rising one at the far leaves. Leaves more than 40 ps after the registers'
# mean at SS move up a level, and leaves that start more than 75 ps before the latest sink get a buffer, in up to two
# rounds. The final stage trims again by threshold swaps on the extracted parasitics.
trim_late 40.0
remove_idle_buffers
detailed_placement
estimate_parasitics -placement
for {set round 0} {$round < 2} {incr round} {
  trim_early 75.0 skew_trim
  detailed_placement
  estimate_parasitics -placement
}

# MACROS ON THE REGISTER TREE
# Each macro gets a buffer of its own, fed from the driver of the tree net that should clock it closest to 60 ps ahead
# of the flops' mean at SS. That meets the macros' 50 ps hold without delay chains and gives the read path the same
# time. Only nets that no clock gate stops and that drive no register are candidates, so the long wire lies on the
# clock layers. The buffer, a BUFx16f, stands at the macro's clock pins, whose 25 fF each gave 290 ps of slew at TT
# behind run 11's BUFx4f 48 um away. In run 12 a reach of 80 um left banks 2 and 3 on late nets (-19 and +26 ps).
# A tap's wire delay grows with the square of its length, and the estimate misses more of it the longer the wire: in
# run 19 lane 1's upper context macro took a tap 141 um away whose wire extracted 26 ps slower than its estimate and
# left the pin 36 ps ahead, while taps of up to 110 um extracted at or under their estimates. The reach is 110 um.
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

proc arrival_at {pin} {
  set arrival [::clock_arrival::at_vertex [lindex [[sta::find_pin $pin] vertices] 0] rise 1]
  if {![dict exists $arrival clk slow]} {
    return ""
  }
  return [sta::time_sta_ui [dict get $arrival clk slow]]
}

set macro_target 60.0
set macro_tolerance 15.0
set macro_reach 110.0
set buffer_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set macro_buffers {}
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
  set buffer [odb::dbInst_create $block $buffer_master macro_clock_buffer_$index]
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  set macro_net [odb::dbNet_create $block macro_clock_$index]
  $macro_net setSigType CLOCK
  [$buffer findITerm Y] connect $macro_net
  foreach iterm $iterms {
    $iterm connect $macro_net
  }
  dict set macro_buffers $inst $buffer
  incr index
}

# The buffer and its wire are taken as 40 ps and 0.39 ps per um, as fitted on run 12's placement. The estimate then
# decides: the macro furthest from its target tries the three nets that its own error predicts best, and keeps one only
# if the worst offset of all macros improves, or if the sum of their squares improves with the worst no more than
# 0.5 ps later, since a net's extra load moves every macro and register behind it. On run 12's placement ten steps
# took the worst miss from 21.3 to 14.3 ps. Resizing the macro buffers moved the pins the wrong way (run 13).
proc macro_offsets {} {
  set mean [mean_clock_arrival clk slow]
  set offsets {}
  dict for {inst iterms} $::macro_pins {
    set name [$inst getName]/[[[lindex $iterms 0] getMTerm] getName]
    dict set offsets $inst [expr {[arrival_at $name] - $mean}]
  }
  return $offsets
}

proc worst_miss {offsets} {
  set worst 0.0
  dict for {inst offset} $offsets {
    set worst [expr {max($worst, abs($offset + $::macro_target))}]
  }
  return $worst
}

proc square_sum {offsets} {
  set sum 0.0
  dict for {inst offset} $offsets {
    set sum [expr {$sum + ($offset + $::macro_target) ** 2}]
  }
  return $sum
}

# A clock arrival at a buffer pin is read only from timing that a register query has brought up to date.
proc tree_drivers {} {
  mean_clock_arrival clk slow
  set drivers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match macro_clock_buffer_* [$inst getName]]} continue
    if {[[$inst getMaster] getName] ni {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} || ![ungated $inst]} continue
    set output [$inst findITerm Y]
    if {[is_leaf [$output getNet]]} continue
    set arrival [arrival_at [$inst getName]/Y]
    if {$arrival eq ""} continue
    lassign [$output getAvgXY] ok x y
    dict set drivers [$output getNet] [list $x $y $arrival]
  }
  return $drivers
}

# A tap whose wire would have to cross a macro both ways round (horizontal then vertical, or vertical then horizontal)
# is no candidate. In run 24 u_pair_lo's buffer, west of banks 0 and 1, tapped a net whose driver stands in the channel
# east of them, 64 um away: global route laid that net over 201 um of guides for a 133 um tree, and the pin stood
# 18.5 ps ahead at global route against 68.2 on the estimate; banks 1 and 2 on the same net, which it does not cross,
# lost 22 ps with it. The macros are shrunk by 3 um, since a buffer at a macro's corner stands within its edge.
proc macro_boxes {} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set shrink [expr {3 * $::dbu}]
    lappend boxes [list [expr {[$box xMin] + $shrink}] [expr {[$box yMin] + $shrink}] [expr {[$box xMax] - $shrink}] \
      [expr {[$box yMax] - $shrink}]]
  }
  return $boxes
}

proc segment_crosses {x1 y1 x2 y2 box} {
  lassign $box bx1 by1 bx2 by2
  return [expr {max($x1, $x2) > $bx1 && min($x1, $x2) < $bx2 && max($y1, $y2) > $by1 && min($y1, $y2) < $by2}]
}

proc tap_crosses_macro {x y pin_x pin_y} {
  set blocked_first 0
  set blocked_second 0
  foreach box $::macro_box_list {
    if {[segment_crosses $x $y $pin_x $y $box] || [segment_crosses $pin_x $y $pin_x $pin_y $box]} {
      set blocked_first 1
    }
    if {[segment_crosses $x $y $x $pin_y $box] || [segment_crosses $x $pin_y $pin_x $pin_y $box]} {
      set blocked_second 1
    }
  }
  return [expr {$blocked_first && $blocked_second}]
}
set macro_box_list [macro_boxes]

proc ranked_nets {buffer drivers goal bias} {
  lassign [[$buffer findITerm Y] getAvgXY] ok pin_x pin_y
  set ranked {}
  dict for {net place} $drivers {
    lassign $place x y arrival
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($::dbu)}]
    if {$distance > $::macro_reach || [tap_crosses_macro $x $y $pin_x $pin_y]} continue
    lappend ranked [list [expr {abs($arrival + 40.0 + 0.39 * $distance + $bias - $goal)}] $net $distance $arrival]
  }
  return [lsort -real -index 0 $ranked]
}

set drivers [tree_drivers]
set goal [expr {[mean_clock_arrival clk slow] - $macro_target}]
dict for {inst buffer} $macro_buffers {
  set best [lindex [ranked_nets $buffer $drivers $goal 0.0] 0]
  if {$best eq ""} {
    error "no ungated tree net within $macro_reach um of [$inst getName] that reaches it without crossing a macro"
  }
  [$buffer findITerm A] connect [lindex $best 1]
}
estimate_parasitics -placement

proc steer_macros {steps} {
  set stuck {}
  for {set step 0} {$step < $steps} {incr step} {
    set offsets [macro_offsets]
    set worst [worst_miss $offsets]
    set inst ""
    set error 0.0
    dict for {candidate offset} $offsets {
      if {$candidate in $stuck} continue
      if {abs($offset + $::macro_target) > abs($error)} {
        set inst $candidate
        set error [expr {$offset + $::macro_target}]
      }
    }
    if {$worst <= 8.0 || $inst eq ""} break
    set buffer [dict get $::macro_buffers $inst]
    set current [[$buffer findITerm A] getNet]
    set drivers [tree_drivers]
    set goal [expr {[mean_clock_arrival clk slow] - $::macro_target}]
    # The current net's error, measured less modelled, is carried over to the other nets.
    lassign [dict get $drivers $current] x y arrival
    lassign [[$buffer findITerm Y] getAvgXY] ok pin_x pin_y
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($::dbu)}]
    set bias [expr {$goal + $error - ($arrival + 40.0 + 0.39 * $distance)}]
    set kept 0
    set spread [square_sum $offsets]
    foreach choice [lrange [lsearch -all -inline -not -index 1 [ranked_nets $buffer $drivers $goal $bias] $current] 0 2] {
      [$buffer findITerm A] connect [lindex $choice 1]
      estimate_parasitics -placement
      set trial_offsets [macro_offsets]
      set trial [worst_miss $trial_offsets]
      if {$trial < $worst || ($trial <= $worst + 0.5 && [square_sum $trial_offsets] < $spread)} {
        puts [format "Macro clock: %s moved to %s, worst miss %.1f to %.1f ps" [$inst getName] \
          [[lindex $choice 1] getName] $worst $trial]
        set kept 1
        break
      }
      [$buffer findITerm A] connect $current
      estimate_parasitics -placement
    }
    if {!$kept} {
      lappend stuck $inst
    }
  }
  dict for {inst offset} [macro_offsets] {
    puts [format "Macro clock: %s at %.1f ps from the register mean" [$inst getName] $offset]
  }
}
steer_macros 10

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

# The repair moved bank 1 and 2's pins by 3 ps in run 13, past 15 ps, so a miss over 12 ps is steered again, and hold
# is repaired once more for the macro inputs whose clock moved.
estimate_parasitics -placement
if {[worst_miss [macro_offsets]] > 12.0} {
  steer_macros 6
  unset_dont_use [get_lib_cells */HB*_ASAP7_75t_L]
  repair_timing -hold -hold_margin 10 -verbose
  set_dont_use [get_lib_cells */HB*_ASAP7_75t_L]
  detailed_placement
}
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

# MACRO CLOCK TARGET
# Every macro clock pin must stand 60 +/- 15 ps ahead of the registers' mean at SS.
set mean [mean_clock_arrival clk slow]
set misses {}
dict for {inst iterms} $macro_pins {
  foreach iterm $iterms {
    set name [$inst getName]/[[$iterm getMTerm] getName]
    set offset [expr {[arrival_at $name] - $mean}]
    if {abs($offset + $macro_target) > $macro_tolerance} {
      lappend misses [format "%s %.1f ps" $name $offset]
    }
  }
}
if {$misses ne {}} {
  error "macro clock pins outside 60 +/- 15 ps ahead of the register mean at SS: [join $misses {, }]"
}

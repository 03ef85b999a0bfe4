set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# SCAN CELLS AND THEIR CLOCKS
# A cell's clock group is the clock gate that drives its CLK pin, or the root, together with the core quadrant
# that it sits in. The tree is built from the south centre, so its top branches split the core into these quadrants.
set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set cells {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock_net [[$inst findITerm CLK] getNet]
  set gate root
  foreach iterm [$clock_net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set gate [[$iterm getInst] getName]
    }
  }
  lassign [$inst getLocation] x y
  set quadrant [expr {($x >= $middle_x) + 2 * ($y >= $middle_y)}]
  lappend cells [list $inst $x $y "$gate/$quadrant"]
}
set chains [llength [get_ports {scan_in[*]}]]
puts "Scan cells: [llength $cells] in $chains chains"

# SYNCHRONIZERS
# The first stage of a synchronizer may feed only its second stage, so the second stage is taken off the list
# and stitched right behind the first, with no lockup latch between them.
set followers {}
set names {}
foreach cell $cells {
  dict set names [[lindex $cell 0] getName] $cell
}
foreach cell $cells {
  if {![regexp {^(.*)\.meta(\$.*)?$} [[lindex $cell 0] getName] -> stem]} continue
  foreach name [dict keys $names "$stem.q*"] {
    dict set followers [[lindex $cell 0] getName] [dict get $names $name]
    dict unset names $name
  }
}
set cells [dict values $names]

# STRIPES
# Cells are split west to east into stripes of equal count, one a chain in the order of the scan pins, so the chains
# differ by one cell at most. A synchronizer counts twice and moves to the next stripe when it would overfill this one.
set cells [lsort -integer -index 1 $cells]
set total [expr {[llength $cells] + [dict size $followers]}]
set stripes {}
set stripe {}
set count 0
set held {}
set chain 0
foreach cell $cells {
  set size [expr {[dict exists $followers [[lindex $cell 0] getName]] ? 2 : 1}]
  set limit [expr {($chain + 1) * $total / $chains - $chain * $total / $chains}]
  if {$size == 2 && $count + $size > $limit} {
    lappend held $cell
    continue
  }
  lappend stripe $cell
  incr count $size
  if {$count == $limit} {
    lappend stripes $stripe
    set stripe {}
    set count 0
    incr chain
    foreach pending $held {
      lappend stripe $pending
      incr count 2
    }
    set held {}
  }
}
if {[llength $stripes] != $chains || [llength $stripe] || [llength $held]} {
  error "scan cells do not split into $chains stripes"
}

# Rows of cells are read in bands of two rows (4.32 um).
set band [expr {round(4.32 * $dbu)}]

# TRADES BETWEEN STRIPES
# A cut between stripes can leave a stripe a few cells at the top of a channel between macros, which the band order
# reaches only by a jump of 40 um or more from the south band. Such cells go to the neighbour that holds most of the
# channel, and it gives back as many of its south-band cells nearest the border, so the chains keep their counts.
set south [$core yMax]
set columns {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box yMin] - [$core yMin] < 10 * $dbu} continue
  set south [expr {min($south, [$box yMin])}]
  lappend columns [list [$box xMin] [$box xMax]]
}
set columns [lsort -integer -index 0 $columns]

proc trade {from to moved} {
  set candidates {}
  foreach cell [lindex $::stripes $to] {
    if {[lindex $cell 2] < $::south && ![dict exists $::followers [[lindex $cell 0] getName]]} {
      lappend candidates $cell
    }
  }
  set back [lrange [lsort -integer -index 1 [expr {$to < $from ? "-decreasing" : "-increasing"}] $candidates] \
    0 [llength $moved]-1]
  lset ::stripes $from [concat [lmap cell [lindex $::stripes $from] {expr {$cell in $moved ? [continue] : $cell}}] $back]
  lset ::stripes $to [concat [lmap cell [lindex $::stripes $to] {expr {$cell in $back ? [continue] : $cell}}] $moved]
}

foreach left [lrange $columns 0 end-1] right [lrange $columns 1 end] {
  set west [lindex $left 1]
  set east [lindex $right 0]
  if {$east <= $west} continue
  set members {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    foreach cell [lindex $stripes $chain] {
      lassign $cell inst x y
      if {$x >= $west && $x < $east && $y >= $south} {
        dict lappend members $chain $cell
      }
    }
  }
  if {[dict size $members] < 2} continue
  set owner [lindex [lsort -integer -decreasing -stride 2 -index 1 [dict map {chain cells} $members {llength $cells}]] 0]
  dict for {chain cells} $members {
    if {abs($chain - $owner) != 1 || 4 * [llength $cells] > [llength [dict get $members $owner]]} continue
    if {[llength [lmap cell $cells {expr {[dict exists $followers [[lindex $cell 0] getName]] ? $cell : [continue]}}]]} continue
    trade $chain $owner $cells
  }
}

# A stripe over a macro on the south edge has no cell within reach of its pins. It takes the two cells of a
# neighbour that lie a band below its cells, within reach of its scan_in pin and nearest it, and gives back two of
# its own. The band order then starts and ends the chain on them. The reach is 36 um, which leaves room for the
# moves of repair and legalization after the stitch.
set reach_limit [expr {36 * $dbu}]

proc reach {cell pin_x} {
  expr {abs([lindex $cell 1] - $pin_x) + [lindex $cell 2] - [$::core yMin]}
}

for {set chain 0} {$chain < $chains} {incr chain} {
  set pin_x [[[$block findBTerm "scan_in\[$chain\]"] getBBox] xMin]
  set anchor [lindex [lsort -integer -index 0 [lmap cell [lindex $stripes $chain] {list [reach $cell $pin_x] $cell}]] 0]
  if {[lindex $anchor 0] <= $reach_limit} continue
  lassign [lindex $anchor 1] inst anchor_x anchor_y
  set low [tcl::mathfunc::min {*}[lmap cell [lindex $stripes $chain] {lindex $cell 2}]]
  set nearest {}
  foreach neighbour [list [expr {$chain - 1}] [expr {$chain + 1}]] {
    if {$neighbour < 0 || $neighbour >= $chains} continue
    foreach cell [lindex $stripes $neighbour] {
      lassign $cell inst x y
      if {$y >= $low - $band || [reach $cell $pin_x] > $reach_limit || [dict exists $followers [$inst getName]]} continue
      lappend nearest [list [expr {abs($x - $anchor_x) + abs($y - $anchor_y)}] $neighbour $cell]
    }
  }
  if {![llength $nearest]} {
    puts "Scan chain $chain: no neighbour cell within reach of its scan_in pin"
    continue
  }
  set nearest [lsort -integer -index 0 $nearest]
  set neighbour [lindex $nearest 0 1]
  set ends [lrange [lmap item $nearest {expr {[lindex $item 1] == $neighbour ? [lindex $item 2] : [continue]}}] 0 1]
  trade $neighbour $chain $ends
}

# ORDER IN A STRIPE
# A chain starts and ends at its pins on the south edge. It climbs band by band on every other cell of each band
# and comes back down on the cells between. Within a band each leg takes the clock group that it arrived on first,
# which saves lockup latches.
proc order_leg {members group} {
  set ranks [dict create $group 0]
  foreach cell $members {
    if {![dict exists $ranks [lindex $cell 3]]} {
      dict set ranks [lindex $cell 3] [dict size $ranks]
    }
  }
  set ranked {}
  set index 0
  foreach cell $members {
    lappend ranked [list [dict get $ranks [lindex $cell 3]] $index $cell]
    incr index
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $ranked]] {lindex $item 2}]
}

# Each leg enters a band at the end nearer the cell before it, so a band without cells below costs one jump only.
proc nearer_end_first {members previous} {
  if {$previous eq "" || [llength $members] < 2} {
    return $members
  }
  set x [lindex $previous 1]
  if {abs([lindex $members end 1] - $x) < abs([lindex $members 0 1] - $x)} {
    return [lreverse $members]
  }
  return $members
}

# In a window of several bands each leg takes whole clock groups, arriving group first, and each group is entered
# at its end nearer the cell before it.
proc order_groups {members previous} {
  set order {}
  set run {}
  foreach cell [order_leg [nearer_end_first $members $previous] [lindex $previous 3]] {
    if {[llength $run] && [lindex $cell 3] ne [lindex $run 0 3]} {
      lappend order {*}[nearer_end_first $run [expr {[llength $order] ? [lindex $order end] : $previous}]]
      set run {}
    }
    lappend run $cell
  }
  lappend order {*}[nearer_end_first $run [expr {[llength $order] ? [lindex $order end] : $previous}]]
  return $order
}

# The lowest band stays a window of its own, so that both legs keep their ends near the scan pins.
proc order_stripe {stripe band window} {
  set rows {}
  set lowest [tcl::mathfunc::min {*}[lmap cell $stripe {expr {[lindex $cell 2] / $band}}]]
  foreach cell $stripe {
    set row [expr {[lindex $cell 2] / $band}]
    if {$row > $lowest} {
      set row [expr {$lowest + 1 + ($row - $lowest - 1) / $window}]
    }
    dict lappend rows $row $cell
  }
  set up {}
  set down {}
  set odd 0
  foreach row [lsort -integer [dict keys $rows]] {
    set members [lsort -integer -index 1 [dict get $rows $row]]
    set grouped [expr {$window > 1 && $row > $lowest}]
    set climbing {}
    set falling {}
    if {$grouped} {
      set ranked [order_leg $members [lindex $up end 3]]
      set half [expr {([llength $ranked] + 1) / 2}]
      set climbing [lrange $ranked 0 $half-1]
      set falling [lrange $ranked $half end]
      lappend up {*}[order_groups $climbing [lindex $up end]]
      lappend down [list $grouped $falling]
      continue
    }
    if {[llength $members] % 2} {
      set odd [expr {!$odd}]
    }
    foreach cell $members {
      if {[llength $climbing] <= [llength $falling] - $odd} {
        lappend climbing $cell
      } else {
        lappend falling $cell
      }
    }
    lappend up {*}[order_leg [nearer_end_first $climbing [lindex $up end]] [lindex $up end 3]]
    lappend down [list $grouped $falling]
  }
  set back {}
  set previous [lindex $up end]
  foreach leg [lreverse $down] {
    lassign $leg grouped falling
    if {$grouped} {
      lappend back {*}[order_groups $falling $previous]
    } else {
      lappend back {*}[order_leg [nearer_end_first $falling $previous] [lindex $previous 3]]
    }
    if {[llength $back]} {
      set previous [lindex $back end]
    }
  }
  set order {}
  foreach cell [concat $up $back] {
    lappend order $cell
    set name [[lindex $cell 0] getName]
    if {[dict exists $::followers $name]} {
      lappend order [lreplace [dict get $::followers $name] 3 3 [lindex $cell 3]]
    }
  }
  return $order
}

# STITCHING
# SI of each cell takes the previous cell's QN, and a lockup latch, transparent while its clock is low and clocked
# like the cell before it, sits between two cells of different clock groups. Each port gets its own buffer.
set latch_master [$db findMaster DLLx1_ASAP7_75t_L]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set scan_enable [$block findNet scan_en]
set latches 0

proc new_cell {master name x y} {
  set inst [odb::dbInst_create $::block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# WINDOW OF EACH CHAIN
# Synthesis gates groups of as few as eight flops, so a leg that changes group band by band needs a latch every
# five cells. Each chain therefore takes the window of bands that needs the fewest latches, if its longest link
# stays within 36 um or within that of the order band by band, whichever is longer.
set link_limit [expr {36 * $dbu}]

proc order_cost {order chain} {
  set in_x [[[$::block findBTerm "scan_in\[$chain\]"] getBBox] xMin]
  set out_x [[[$::block findBTerm "scan_out\[$chain\]"] getBBox] xMin]
  set points [concat [list [list $in_x [$::core yMin]]] [lmap cell $order {lrange $cell 1 2}] \
    [list [list $out_x [$::core yMin]]]]
  set longest 0
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    set longest [expr {max($longest, abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1]))}]
  }
  set latches 0
  foreach from [lrange $order 0 end-1] to [lrange $order 1 end] {
    incr latches [expr {[lindex $from 3] ne [lindex $to 3]}]
  }
  return [list $latches $longest]
}

for {set chain 0} {$chain < $chains} {incr chain} {
  set best {}
  foreach window {1 2 3 4 6 8} {
    set order [order_stripe [lindex $stripes $chain] $band $window]
    lassign [order_cost $order $chain] planned longest
    if {$window == 1} {
      set allowed [expr {max($link_limit, $longest)}]
    }
    if {$longest <= $allowed && (![llength $best] || $planned < [lindex $best 1])} {
      set best [list $window $planned $longest $order]
    }
  }
  lassign $best window planned longest order
  puts [format "Scan chain %d: windows of %d bands, %d lockup latches, longest link %.1f um" $chain $window $planned \
    [expr {$longest / double($dbu)}]]

  set port_net [$block findNet "scan_in\[$chain\]"]
  set pin_x [[[$block findBTerm "scan_in\[$chain\]"] getBBox] xMin]
  set buffer [new_cell $buffer_master "scan_in_buffer_$chain" $pin_x [$core yMin]]
  [$buffer findITerm A] connect $port_net
  set net [odb::dbNet_create $block "scan_in_$chain"]
  [$buffer findITerm Y] connect $net
  set group ""
  set previous ""

  set link 0
  foreach cell $order {
    lassign $cell inst x y next_group
    if {$previous ne "" && $next_group ne $group} {
      lassign [$previous getLocation] previous_x previous_y
      set latch [new_cell $latch_master "scan_lockup_${chain}_$link" \
        [expr {($x + $previous_x) / 2}] [expr {($y + $previous_y) / 2}]]
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      set net [odb::dbNet_create $block "scan_link_${chain}_$link"]
      [$latch findITerm Q] connect $net
      incr latches
    }
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_link_${chain}_${link}_qn"]
      [$inst findITerm QN] connect $net
    }
    set group $next_group
    set previous $inst
    incr link
  }

  # The port was tied low until the chain was stitched.
  set port_net [$block findNet "scan_out\[$chain\]"]
  foreach iterm [$port_net getITerms] {
    if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  set pin_x [[[$block findBTerm "scan_out\[$chain\]"] getBBox] xMin]
  set buffer [new_cell $buffer_master "scan_out_buffer_$chain" $pin_x [$core yMin]]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
}
puts "Lockup latches: $latches"

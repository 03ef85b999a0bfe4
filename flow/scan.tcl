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

# ORDER IN A STRIPE
# A chain starts and ends at its pins on the south edge. It climbs band by band on every other cell of each band
# and comes back down on the cells between. Within a band each leg takes the clock group that it arrived on first,
# which saves lockup latches.
set band [expr {round(4.32 * $dbu)}]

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

proc order_stripe {stripe band} {
  set rows {}
  foreach cell $stripe {
    dict lappend rows [expr {[lindex $cell 2] / $band}] $cell
  }
  set up {}
  set down {}
  set odd 0
  foreach row [lsort -integer [dict keys $rows]] {
    set members [lsort -integer -index 1 [dict get $rows $row]]
    if {[llength $members] % 2} {
      set odd [expr {!$odd}]
    }
    set climbing {}
    set falling {}
    foreach cell $members {
      if {[llength $climbing] <= [llength $falling] - $odd} {
        lappend climbing $cell
      } else {
        lappend falling $cell
      }
    }
    if {[llength $up] % 2} {
      set climbing [lreverse $climbing]
    }
    lappend up {*}[order_leg $climbing [lindex $up end 3]]
    lappend down $falling
  }
  set back {}
  foreach falling [lreverse $down] {
    lappend back {*}[order_leg [lreverse $falling] [lindex $back end 3]]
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

for {set chain 0} {$chain < $chains} {incr chain} {
  set order [order_stripe [lindex $stripes $chain] $band]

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

set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# GROUP CONTENTS
# Gates and tie cells take the primary threshold. The flops are the scan flop that most registers became.
set primary [string range [lindex $::env(ASAP7_USE_VT) 0] 0 end-2]
set contents {inv_0 INVx2 inv_1 INVx2 nand_0 NAND2x1 nand_1 NAND2x1 nor_0 NOR2x1 nor_1 NOR2x1 aoi AOI22x1 oai OAI22x1
  buf BUFx4 tielo TIELOx1 tiehi TIEHIx1}
set flop_counts {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match SDFH* $name]} {
    dict incr flop_counts $name
  }
}
set flop_master [$db findMaster [lindex [lsort -integer -decreasing -stride 2 -index 1 $flop_counts] 0]]

set group_width 0
foreach {name cell} $contents {
  set master [$db findMaster ${cell}_ASAP7_75t_$primary]
  if {$master eq "NULL"} {
    error "no master ${cell}_ASAP7_75t_$primary for the spare groups"
  }
  dict set masters $name $master
  incr group_width [$master getWidth]
}
set group_width [expr {max($group_width, 2 * [$flop_master getWidth])}]
set row_height [$flop_master getHeight]

# KEEP-OUTS
# Groups stay off the macros and their halos, off any placement blockage, and off the pin channels between facing
# macros, where hold repair puts the buffers for the macro pins.
set halo [expr {round($macro_halo * $dbu)}]
set keepouts {}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros $box
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set channel_limit [expr {round($pin_channel * $dbu)}]
foreach west $macros {
  foreach east $macros {
    set gap [expr {[$east xMin] - [$west xMax]}]
    set bottom [expr {max([$west yMin], [$east yMin])}]
    set top [expr {min([$west yMax], [$east yMax])}]
    if {$gap > 0 && $gap <= $channel_limit && $top > $bottom} {
      lappend keepouts [list [$west xMax] [expr {$bottom - $halo}] [$east xMin] [expr {$top + $halo}]]
    }
  }
}

# A group centre must lie half a group inside the free area, so that the whole group does.
proc is_free {x y {margin_x 0} {margin_y 0}} {
  foreach box $::keepouts {
    lassign $box x_min y_min x_max y_max
    if {$x > $x_min - $margin_x && $x < $x_max + $margin_x && $y > $y_min - $margin_y && $y < $y_max + $margin_y} {
      return 0
    }
  }
  set core $::core
  return [expr {$x >= [$core xMin] + $margin_x && $x <= [$core xMax] - $margin_x &&
    $y >= [$core yMin] + $margin_y && $y <= [$core yMax] - $margin_y}]
}

proc fits {x y} {
  return [is_free $x $y [expr {$::group_width / 2}] $::row_height]
}

# FREE AREA
# The standard-cell area is sampled at the centres of a 1 um grid.
set step $dbu
set samples {}
for {set y [expr {[$core yMin] + $step / 2}]} {$y < [$core yMax]} {incr y $step} {
  for {set x [expr {[$core xMin] + $step / 2}]} {$x < [$core xMax]} {incr x $step} {
    if {[is_free $x $y]} {
      lappend samples [list $x $y]
    }
  }
}

# GROUP COUNT
# One group serves the area of a hexagon whose neighbours are spare_pitch apart, so the groups end about that far
# apart once they are spread.
set free_area [expr {[llength $samples] * [microns $step] ** 2}]
set group_count [expr {max(1, round($free_area / (sqrt(3) / 2 * $spare_pitch ** 2)))}]

# SPREAD
# The groups start at equal shares of the samples, taken in bands one pitch high that run west and east in turn.
# Lloyd's iterations then move each group to the centroid of the samples nearest to it, or to the free sample
# nearest that centroid, which spreads them evenly over the free area whatever its shape.
set band [expr {round($spare_pitch * $dbu)}]
set ordered {}
foreach sample $samples {
  lassign $sample x y
  set row [expr {($y - [$core yMin]) / $band}]
  lappend ordered [list $row [expr {$row % 2 ? -$x : $x}] $x $y]
}
set ordered [lsort -integer -index 0 [lsort -integer -index 1 $ordered]]
set sites {}
for {set group 0} {$group < $group_count} {incr group} {
  lappend sites [lrange [lindex $ordered [expr {(2 * $group + 1) * [llength $ordered] / (2 * $group_count)}]] 2 3]
}

proc nearest_site {x y} {
  set best 0
  set best_distance inf
  set index 0
  foreach site $::sites {
    set distance [expr {([lindex $site 0] - $x) ** 2 + ([lindex $site 1] - $y) ** 2}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return [list $best $best_distance]
}

proc nearest_sample {point candidates} {
  lassign $point x y
  set ranked [lmap sample $candidates {list [expr {abs([lindex $sample 0] - $x) + abs([lindex $sample 1] - $y)}] $sample}]
  return [lindex [lsort -integer -index 0 $ranked] 0 1]
}

set fitting [lmap sample $samples {expr {[fits {*}$sample] ? $sample : [continue]}}]
for {set iteration 0} {$iteration < 30} {incr iteration} {
  set members {}
  foreach sample $samples {
    dict lappend members [lindex [nearest_site {*}$sample] 0] $sample
  }
  set moved 0
  set next {}
  set group 0
  foreach site $sites {
    set group_members [expr {[dict exists $members $group] ? [dict get $members $group] : [list $site]}]
    incr group
    set sum_x 0
    set sum_y 0
    foreach sample $group_members {
      incr sum_x [lindex $sample 0]
      incr sum_y [lindex $sample 1]
    }
    set centre [list [expr {$sum_x / [llength $group_members]}] [expr {$sum_y / [llength $group_members]}]]
    if {![fits {*}$centre]} {
      set candidates [lmap sample $group_members {expr {[fits {*}$sample] ? $sample : [continue]}}]
      set centre [nearest_sample $centre [expr {[llength $candidates] ? $candidates : $fitting}]]
    }
    set moved [expr {max($moved, abs([lindex $centre 0] - [lindex $site 0]) + abs([lindex $centre 1] - [lindex $site 1]))}]
    lappend next $centre
  }
  set sites $next
  if {$moved < $dbu / 4} break
}

# Groups are numbered from the south-west, band by band.
set sites [lmap site [lsort -integer -index 2 [lsort -integer -index 0 [lmap site $sites {
  list {*}$site [expr {([lindex $site 1] - [$core yMin]) / $band}]
}]]] {lrange $site 0 1}]

# SPREAD FIGURES
set farthest 0.0
foreach sample $samples {
  set farthest [expr {max($farthest, sqrt([lindex [nearest_site {*}$sample] 1]))}]
}
set neighbours {}
foreach site $sites {
  set closest inf
  foreach other $sites {
    if {$other eq $site} continue
    set closest [expr {min($closest, hypot([lindex $other 0] - [lindex $site 0], [lindex $other 1] - [lindex $site 1]))}]
  }
  lappend neighbours [microns $closest]
}

# SPARE CELLS
# Gate inputs are tied so that the series transistors of each gate are off (NAND2 and AOI22 low, NOR2 and OAI22
# high), which keeps their leakage low. The gates, tie cells and tie nets are dont_touch, so no repair removes,
# resizes or buffers them. The flops are not, since the tree builder stops (ODB-0370) on a dont_touch flop whose clock
# pin it must connect. Their D is tied low and SE joins the scan enable net of the nearest scan flop. SI and QN are
# left to the chain stitch.
set clock_net [[$block findBTerm clk] getNet]
set scan_flops [lmap inst [$block getInsts] {expr {[string match SDFH* [[$inst getMaster] getName]] ? $inst : [continue]}}]
set high_inputs {nor_0 nor_1 oai}

proc new_spare {master name x y} {
  set inst [odb::dbInst_create $::block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

set spare_cells 0
set spare_area 0
set fixed {}
set group 0
foreach site $sites {
  lassign $site centre_x centre_y
  set prefix spare_$group
  set low [odb::dbNet_create $block ${prefix}_low]
  set high [odb::dbNet_create $block ${prefix}_high]

  # Gates and tie cells share one row and the flops take the row above.
  set x [expr {$centre_x - $group_width / 2}]
  set y [expr {$centre_y - $row_height}]
  set placed {}
  foreach {name cell} $contents {
    set master [dict get $masters $name]
    set inst [new_spare $master ${prefix}_$name $x $y]
    incr x [$master getWidth]
    lappend placed $inst
    if {$name eq "tielo"} {
      [$inst findITerm L] connect $low
      continue
    }
    if {$name eq "tiehi"} {
      [$inst findITerm H] connect $high
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect [expr {$name in $high_inputs ? $high : $low}]
      }
    }
  }

  set nearest ""
  set nearest_distance inf
  foreach inst $scan_flops {
    lassign [$inst getLocation] flop_x flop_y
    set distance [expr {abs($flop_x - $centre_x) + abs($flop_y - $centre_y)}]
    if {$distance < $nearest_distance} {
      set nearest $inst
      set nearest_distance $distance
    }
  }
  set scan_enable [[$nearest findITerm SE] getNet]
  set x [expr {$centre_x - [$flop_master getWidth]}]
  foreach index {0 1} {
    set flop [new_spare $flop_master ${prefix}_flop_$index $x $centre_y]
    incr x [$flop_master getWidth]
    [$flop findITerm D] connect $low
    [$flop findITerm CLK] connect $clock_net
    [$flop findITerm SE] connect $scan_enable
    lappend placed $flop
  }

  foreach inst $placed {
    if {![string match *_flop_* [$inst getName]]} {
      lappend fixed $inst
    }
    incr spare_cells
    set spare_area [expr {$spare_area + [microns [[$inst getMaster] getWidth]] * [microns [[$inst getMaster] getHeight]]}]
  }
  lappend fixed $low $high
  incr group
}

# global_connect passes over dont_touch cells, so the supplies are connected first.
global_connect
foreach object $fixed {
  $object setDoNotTouch 1
}

set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  incr cells
}
puts [format "Spare groups: %d on %.0f um2 of standard-cell area, %d cells (%.2f%% of cells), %.1f um2 (%.2f%% of cell area)" \
  $group_count $free_area $spare_cells [expr {100.0 * $spare_cells / $cells}] $spare_area \
  [expr {100.0 * $spare_area / $cell_area}]]
puts [format "Spare groups: nearest neighbours %.1f to %.1f um apart, no free point over %.1f um from a group" \
  [tcl::mathfunc::min {*}$neighbours] [tcl::mathfunc::max {*}$neighbours] [microns $farthest]]

set build $::env(FLOW_BUILD)
set settings [expr {[info exists ::env(CHECK_SETTINGS)] ? $::env(CHECK_SETTINGS) : "flow/settings.tcl"}]
set floorplan_db [expr {[info exists ::env(CHECK_FLOORPLAN)] ? $::env(CHECK_FLOORPLAN) : "$build/2_floorplan.odb"}]
set placed_db [expr {[info exists ::env(CHECK_PLACED)] ? $::env(CHECK_PLACED) : "$build/4_place.odb"}]
set failures 0

proc expect {name ok detail} {
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc near {value target tolerance} {
  return [expr {abs($value - $target) <= $tolerance}]
}

# FLOW SETTINGS
source $settings
expect settings/utilization [near $core_utilization 0.54 0.001] "core_utilization $core_utilization"
expect settings/aspect [near $core_aspect 1.5 0.001] "core_aspect $core_aspect"
expect settings/signal_layers [expr {[lindex $signal_layers 1] eq "M7"}] "signal_layers $signal_layers"
expect settings/supply_layers [expr {$supply_layers eq {M8 M9}}] "supply_layers $supply_layers"
expect settings/halo [expr {$macro_halo > 0}] "macro_halo $macro_halo um"
expect settings/scan_pitch [near $scan_pitch 12.5 0.001] "scan_pitch $scan_pitch um"

# FLOORPLAN UTILIZATION
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $floorplan_db
set block [[$floorplan getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match TAPCELL* [$master getName]]} continue
  set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set utilization [expr {100 * $area / ($core_width * $core_height)}]
expect floorplan/utilization [near $utilization 54.0 1.0] [format "%.1f%% of %.1f x %.1f um" $utilization $core_width $core_height]
expect floorplan/aspect [near [expr {$core_width / $core_height}] 1.5 0.03] [format "%.3f, long side west-east" [expr {$core_width / $core_height}]]

# PLACED DESIGN
read_db $placed_db
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]

# MACRO ORIENTATION AND POSITION
set expected {
  {^u_store\.u_pair_hi\.} MY north
  {^u_store\.u_pair_lo\.} MY stacked
  {^u_store\.u_bank[02]\.} R0 north
  {^u_store\.u_bank[13]\.} MY north
  {\.u_ctx_lo\.} R0 south
  {\.u_ctx_hi\.} MY south
}
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  lappend macros $inst
  set matched 0
  foreach {pattern orient edge} $expected {
    if {![regexp $pattern $name]} continue
    set matched 1
    expect macro/$name/orient [expr {[$inst getOrient] eq $orient}] "[$inst getOrient], planned $orient"
    switch $edge {
      north {
        set flush [expr {[$box yMax] == [$core yMax]}]
        set where "flush with the north edge of the core"
      }
      south {
        set flush [expr {[$box yMin] == [$core yMin]}]
        set where "flush with the south edge of the core"
      }
      stacked {
        set gap [expr {[[[$block findInst u_store.u_pair_hi.u_macro] getBBox] yMin] - [$box yMax]}]
        set flush [expr {$gap == round($pair_gap * [$block getDbUnitsPerMicron])}]
        set where [format "stacked %.3f um under the high half" $pair_gap]
      }
    }
    expect macro/$name/place $flush $where
    expect macro/$name/fixed [expr {[$inst getPlacementStatus] eq "FIRM"}] [$inst getPlacementStatus]
  }
  expect macro/$name/role $matched "a planned place"
}
expect macro/count [expr {[llength $macros] == 10}] "[llength $macros] macros"

# NORTH ROW ORDER AND CHANNELS
proc left_of {name} {
  return [microns [[[$::block findInst $name] getBBox] xMin]]
}
proc right_of {name} {
  return [microns [[[$::block findInst $name] getBBox] xMax]]
}
set pair u_store.u_pair_lo.u_macro
set bank0 u_store.u_bank0.u_macro
set bank1 u_store.u_bank1.u_macro
set bank2 u_store.u_bank2.u_macro
set bank3 u_store.u_bank3.u_macro
expect row/pair_b0 [expr {[left_of $bank0] - [right_of $pair] >= 10.0}] \
  [format "channel %.2f um" [expr {[left_of $bank0] - [right_of $pair]}]]
expect row/b0_b1 [near [left_of $bank1] [right_of $bank0] 0.001] "backs abut"
expect row/b1_b2 [expr {[left_of $bank2] - [right_of $bank1] >= 10.0}] \
  [format "channel %.2f um" [expr {[left_of $bank2] - [right_of $bank1]}]]
expect row/b2_b3 [near [left_of $bank3] [right_of $bank2] 0.001] "backs abut"
expect row/east [expr {[microns [$core xMax]] - [right_of $bank3] >= 10.0}] "room for B3's pins toward the east column"

# KEEP-OUTS
set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    set halo [expr {round($macro_halo * $dbu) - 1}]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
        [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      lappend intruders [$inst getName]
    }
  }
}
expect keepout/cells [expr {![llength $intruders]}] "[llength $intruders] cells within $macro_halo um of a macro [lrange $intruders 0 4]"

# SPARE GROUPS
# Every group holds the planned cells. Gates and tie cells are dont_touch and take their inputs from their own
# group's ties, the flops are not dont_touch and have D tied low, every spare cell is on both supplies, and none
# sits in a pin channel.
set planned_group {AOI22x1 BUFx4 INVx2 INVx2 NAND2x1 NAND2x1 NOR2x1 NOR2x1 OAI22x1 SDFH SDFH TIEHIx1 TIELOx1}
set groups {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_} [$inst getName] -> group]} {
    dict lappend groups $group $inst
  }
}
set channels [list [list [right_of $pair] [left_of $bank0]] [list [right_of $bank1] [left_of $bank2]]]
set row_bottom [[[$block findInst $pair] getBBox] yMin]
set incomplete {}
set touchable {}
set wrong_ties {}
set unsupplied {}
set in_channels {}
set spare_cells 0
set spare_area 0.0
dict for {group members} $groups {
  set kinds [lsort [lmap inst $members {regsub {^(SDFH)x\d.*|_ASAP7_75t_\w+$} [[$inst getMaster] getName] {\1}}]]
  if {$kinds ne $planned_group} {
    lappend incomplete "$group ($kinds)"
  }
  foreach inst $members {
    set name [$inst getName]
    set master [$inst getMaster]
    set flop [string match SDFH* [$master getName]]
    incr spare_cells
    set spare_area [expr {$spare_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$inst isDoNotTouch] == $flop} {
      lappend touchable $name
    }
    foreach iterm [$inst getITerms] {
      set supply [[$iterm getMTerm] getSigType]
      if {$supply in {POWER GROUND} && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne $supply)} {
        lappend unsupplied "$name/[[$iterm getMTerm] getName]"
      }
      if {![$iterm isInputSignal] || ($flop && [[$iterm getMTerm] getName] ne "D")} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || ![regexp "^spare_${group}_(low|high)\$" [$net getName] -> level] ||
          ($flop && $level ne "low")} {
        lappend wrong_ties "$name/[[$iterm getMTerm] getName]"
      }
    }
    set box [$inst getBBox]
    foreach channel $channels {
      lassign $channel west east
      if {[microns [$box xMax]] > $west && [microns [$box xMin]] < $east && [$box yMax] > $row_bottom} {
        lappend in_channels $name
      }
    }
  }
}
expect spares/groups [expr {[dict size $groups] && ![llength $incomplete]}] \
  "[dict size $groups] groups, [llength $incomplete] not as planned [lrange $incomplete 0 1]"
expect spares/dont_touch [expr {![llength $touchable]}] \
  "[llength $touchable] spare gates not dont_touch or flops dont_touch [lrange $touchable 0 4]"
expect spares/ties [expr {![llength $wrong_ties]}] \
  "[llength $wrong_ties] spare inputs off their group's ties [lrange $wrong_ties 0 4]"
expect spares/supplies [expr {![llength $unsupplied]}] \
  "[llength $unsupplied] spare supply pins off VDD and VSS [lrange $unsupplied 0 4]"
expect spares/channels [expr {![llength $in_channels]}] \
  "[llength $in_channels] spare cells in a pin channel [lrange $in_channels 0 4]"

set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
  incr cells
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
puts [format "spares: %d of %d cells (%.2f%%), %.1f of %.1f um2 of cell area (%.2f%%)" $spare_cells $cells \
  [expr {100.0 * $spare_cells / $cells}] $spare_area $cell_area [expr {100.0 * $spare_area / $cell_area}]]

# PIN SIDES AND LAYERS
proc side_of {bterm} {
  set box [$bterm getBBox]
  if {[$box xMin] <= [$::die xMin]} { return west }
  if {[$box xMax] >= [$::die xMax]} { return east }
  if {[$box yMin] <= [$::die yMin]} { return south }
  if {[$box yMax] >= [$::die yMax]} { return north }
  return inside
}
set sides {
  {^(vox_in_|ray_in_)} west
  {^(vox_out_|seg_out_)} east
  {^(clk|rst_n|tck|tms|tdi|trst_n|tdo|tdo_en|scan_)} south
}
set top_layer [[[ord::get_db_tech] findLayer [lindex $signal_layers 1]] getRoutingLevel]
set misplaced {}
set high {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach {pattern side} $sides {
    if {[regexp $pattern $name] && [side_of $bterm] ne $side} {
      lappend misplaced "$name ([side_of $bterm], planned $side)"
    }
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_layer} {
        lappend high $name
      }
    }
  }
}
expect pins/sides [expr {![llength $misplaced]}] "[llength $misplaced] pins off their side [lrange $misplaced 0 4]"
expect pins/layers [expr {![llength $high]}] "[llength $high] signal pins above [lindex $signal_layers 1]"

set middle [expr {([$die xMin] + [$die xMax]) / 2.0}]
foreach name {clk rst_n} {
  set box [[$block findBTerm $name] getBBox]
  set offset [microns [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - $middle)}]]
  expect pins/$name [expr {$offset <= 10.0}] [format "%.1f um from the middle of the south edge" $offset]
}
set positions {}
foreach bterm [$block getBTerms] {
  if {[string match scan_in* [$bterm getName]]} {
    lappend positions [microns [[$bterm getBBox] xMin]]
  }
}
set positions [lsort -real $positions]
set steps {}
set uneven 0
foreach left [lrange $positions 0 end-1] right [lrange $positions 1 end] {
  lappend steps [format %.2f [expr {$right - $left}]]
  if {abs($right - $left - $scan_pitch) > 0.1} {
    incr uneven
  }
}
expect pins/scan_pitch [expr {[llength $positions] == 16 && !$uneven}] "scan_in steps [lsort -unique $steps] um"

# SUPPLY LAYERS
set straps {}
set long {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      set length [microns [expr {max([$box getDX], [$box getDY])}]]
      dict incr straps $layer
      if {$layer in {M3 M4 M6 M7} && $length > 2.0} {
        lappend long "$layer [format %.1f $length] um"
      }
    }
  }
}
expect supply/mesh [expr {[dict exists $straps M8] && [dict exists $straps M9]}] "shapes by layer: $straps"
expect supply/no_straps [expr {![llength $long]}] "[llength $long] supply straps on M3, M4, M6 or M7 [lrange $long 0 2]"

if {$failures} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"

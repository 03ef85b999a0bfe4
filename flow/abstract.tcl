source [file join [file dirname [info script]] settings.tcl]
if {[info exists ::env(VIEW_BUMPS)]} {
  source $::env(VIEW_BUMPS)
} else {
  source [file join [file dirname [info script]] bumps.tcl]
}

read_db $::env(FLOW_BUILD)/final/6_final.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set bump_layer [lindex $supply_layers end]

proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

proc rect {box} {
  return "RECT [join [lmap value $box {um $value}]] ;"
}

# Returns the parts of box that lie outside cut, as up to four boxes.
proc subtract {box cut} {
  lassign $box xl yl xh yh
  lassign $cut cxl cyl cxh cyh
  if {$cxl >= $xh || $cxh <= $xl || $cyl >= $yh || $cyh <= $yl} {
    return [list $box]
  }
  set pieces {}
  if {$cyl > $yl} { lappend pieces [list $xl $yl $xh $cyl] }
  if {$cyh < $yh} { lappend pieces [list $xl $cyh $xh $yh] }
  set bottom [expr {max($yl, $cyl)}]
  set top [expr {min($yh, $cyh)}]
  if {$cxl > $xl} { lappend pieces [list $xl $bottom $cxl $top] }
  if {$cxh < $xh} { lappend pieces [list $cxh $bottom $xh $top] }
  return $pieces
}

# SUPPLY STRAPS ON THE BUMP LAYER
# Taken from the special wires, so that a pin is only drawn where the grid really has metal of its rail.
set supply_nets [lsort -unique [lmap bump $bumps {lindex $bump 2}]]
set straps {}
foreach name $supply_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts "abstract: the bump map names $name, which the database does not have"
    exit 1
  }
  dict set straps $name {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne $bump_layer} continue
      dict lappend straps $name [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
    }
  }
}

# SUPPLY PINS UNDER THE PADS
# A pad is connected to the straps of its own rail only, so a pad with none of them under it cannot feed the block.
set half [expr {round($bump_pad * $dbu / 2.0)}]
set pads {}
set pins [dict create]
set missing 0
foreach bump $bumps {
  lassign $bump x y name
  set cx [expr {round($x * $dbu)}]
  set cy [expr {round($y * $dbu)}]
  set pad [list [expr {$cx - $half}] [expr {$cy - $half}] [expr {$cx + $half}] [expr {$cy + $half}]]
  lappend pads $pad
  set found 0
  foreach strap [dict get $straps $name] {
    lassign $strap xl yl xh yh
    lassign $pad pxl pyl pxh pyh
    set ixl [expr {max($xl, $pxl)}]
    set iyl [expr {max($yl, $pyl)}]
    set ixh [expr {min($xh, $pxh)}]
    set iyh [expr {min($yh, $pyh)}]
    if {$ixl < $ixh && $iyl < $iyh} {
      dict lappend pins $name [list $ixl $iyl $ixh $iyh]
      incr found
    }
  }
  if {$found == 0} {
    puts "abstract: the $name pad at ($x, $y) um has no $name strap on $bump_layer under it"
    incr missing
  } else {
    puts "abstract: the $name pad at ($x, $y) um lands on $found $name strap(s)"
  }
}
if {$missing > 0} {
  puts "abstract: FAIL, $missing of [llength $bumps] pads have no strap of their rail"
  exit 1
}

# Strap metal outside the pads stays in the block, so it is an obstruction.
set strap_obstructions {}
foreach name $supply_nets {
  foreach strap [dict get $straps $name] {
    set pieces [list $strap]
    foreach pad $pads {
      set pieces [concat {*}[lmap piece $pieces {subtract $piece $pad}]]
    }
    lappend strap_obstructions {*}$pieces
  }
}

# LEF
set lef_file $::env(FLOW_BUILD)/final/rhea_ess.lef
if {[info exists ::env(VIEW_LEF)]} {
  set lef_file $::env(VIEW_LEF)
}
set lef [open $lef_file w]
set design [$block getName]
set outline [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
puts $lef "# Written by flow/abstract.tcl from 6_final.odb"
puts $lef "VERSION 5.8 ;"
puts $lef "BUSBITCHARS \"\[\]\" ;"
puts $lef "DIVIDERCHAR \"/\" ;"
puts $lef ""
puts $lef "MACRO $design"
puts $lef "  CLASS BLOCK ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  FOREIGN $design 0 0 ;"
puts $lef "  SIZE [um [$die dx]] BY [um [$die dy]] ;"
puts $lef "  SYMMETRY X Y ;"

foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  set name [$bterm getName]
  if {[lsearch -exact $supply_nets $name] >= 0} continue
  puts $lef "  PIN $name"
  puts $lef "    DIRECTION [$bterm getIoType] ;"
  puts $lef "    USE [$bterm getSigType] ;"
  foreach bpin [$bterm getBPins] {
    puts $lef "    PORT"
    foreach box [$bpin getBoxes] {
      puts $lef "      LAYER [[$box getTechLayer] getName] ;"
      puts $lef "        [rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]"
    }
    puts $lef "    END"
  }
  puts $lef "  END $name"
}

foreach name $supply_nets {
  set bterm [$block findBTerm $name]
  puts $lef "  PIN $name"
  puts $lef "    DIRECTION INOUT ;"
  puts $lef "    USE [$bterm getSigType] ;"
  puts $lef "    PORT"
  puts $lef "      LAYER $bump_layer ;"
  foreach box [dict get $pins $name] {
    puts $lef "        [rect $box]"
  }
  puts $lef "    END"
  puts $lef "  END $name"
}

# OBSTRUCTIONS
# Every routing layer below the bump layer is covered, since the signals use M1 to M7 and the grid fills M8.
puts $lef "  OBS"
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  set name [$layer getName]
  if {$name eq $bump_layer} break
  puts $lef "    LAYER $name ;"
  puts $lef "      [rect $outline]"
}
puts $lef "    LAYER $bump_layer ;"
foreach box $strap_obstructions {
  puts $lef "      [rect $box]"
}
puts $lef "  END"
puts $lef "END $design"
puts $lef ""
puts $lef "END LIBRARY"
close $lef
puts "abstract: wrote $lef_file, [expr {[llength [$block getBTerms]] - [llength $supply_nets]}] signal pins,\
  [llength [concat {*}[dict values $pins]]] supply pin shapes on $bump_layer"

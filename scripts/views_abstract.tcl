source [file join [file dirname [info script]] .. flow settings.tcl]
set views $::env(CHECK_VIEWS)
set failures 0

proc fail {message} {
  puts "views_abstract: $message"
  incr ::failures
}

proc boxes {shapes} {
  lsort [lmap box $shapes {list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
}

# The database gives the technology, and the abstract is read into a library of its own beside it.
read_db $::env(CHECK_ODB)
read_lef -library $views/rhea_ess.lef
set block [ord::get_db_block]
set master [[ord::get_db] findMaster [$block getName]]
if {$master eq "NULL"} {
  puts "views_abstract: FAIL, $views/rhea_ess.lef has no macro [$block getName]"
  exit 1
}

# OUTLINE
set die [$block getDieArea]
if {[$master getType] ne "BLOCK" || [$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
  fail "macro is [$master getType] [$master getWidth] x [$master getHeight], the die is [$die dx] x [$die dy]"
}

# SIGNAL PINS
# Each port of the database is a pin of the abstract, with its direction and the same shapes.
set supply_nets {}
set signals 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    fail "port $name has no pin in the abstract"
    continue
  }
  if {[$bterm getSigType] in {POWER GROUND}} {
    lappend supply_nets $name
    continue
  }
  incr signals
  if {[$mterm getIoType] ne [$bterm getIoType]} {
    fail "pin $name is [$mterm getIoType], the port is [$bterm getIoType]"
  }
  set port_boxes [boxes [concat {*}[lmap bpin [$bterm getBPins] {$bpin getBoxes}]]]
  set pin_boxes [boxes [concat {*}[lmap mpin [$mterm getMPins] {$mpin getGeometry}]]]
  if {$port_boxes ne $pin_boxes} {
    fail "pin $name has shapes $pin_boxes, the port has $port_boxes"
  }
}
if {[llength [$master getMTerms]] != [llength [$block getBTerms]]} {
  fail "the abstract has [llength [$master getMTerms]] pins, the database [llength [$block getBTerms]] ports"
}

# SUPPLY PINS
# Every shape lies on the bump layer, inside a strap of its own rail.
set bump_layer [lindex $supply_layers end]
foreach name $supply_nets {
  set straps [lmap sbox [concat {*}[lmap swire [[$block findNet $name] getSWires] {$swire getWires}]] {
    if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne $bump_layer} continue
    list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]
  }]
  set shapes [boxes [concat {*}[lmap mpin [[$master findMTerm $name] getMPins] {$mpin getGeometry}]]]
  if {[llength $shapes] == 0} {
    fail "supply pin $name has no shape"
  }
  foreach shape $shapes {
    lassign $shape layer xl yl xh yh
    set inside 0
    foreach strap $straps {
      lassign $strap sxl syl sxh syh
      if {$xl >= $sxl && $yl >= $syl && $xh <= $sxh && $yh <= $syh} {
        set inside 1
      }
    }
    if {$layer ne $bump_layer || !$inside} {
      fail "supply pin $name has a shape $shape off its $bump_layer straps"
    }
  }
  puts "views_abstract: $name has [llength $shapes] shapes on $bump_layer"
}

# OBSTRUCTIONS
# Every signal layer is covered over the whole die.
set covered {}
foreach box [$master getObstructions] {
  if {[$box xMin] <= [$die xMin] && [$box yMin] <= [$die yMin] && [$box xMax] >= [$die xMax] \
      && [$box yMax] >= [$die yMax]} {
    lappend covered [[$box getTechLayer] getName]
  }
}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  set name [$layer getName]
  if {$name ni $covered} {
    fail "$name is not obstructed over the whole die"
  }
  if {$name eq [lindex $signal_layers end]} break
}

if {$failures > 0} {
  puts "views_abstract: FAIL, $failures faults"
  exit 1
}
puts "views_abstract: PASS, $signals signal pins and [join $supply_nets { and }] read back, routing layers up to\
  [lindex $signal_layers end] obstructed"

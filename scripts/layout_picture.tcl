# Writes the outline of every placed instance by kind, for scripts/layout_picture.py.
read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set out [open $::env(PICTURE_SHAPES) w]
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

# INSTANCES BY KIND
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  } elseif {[regexp {^(clkbuf|clkload|delaybuf|macro_clock|skew_trim)} $name] || [string match ICG* [$master getName]]} {
    set kind clock
  } elseif {[string match hold* $name]} {
    set kind hold
  } elseif {[string match scan_lockup* $name]} {
    set kind lockup
  } elseif {[string match gen_lane* $name]} {
    set kind lane
  } else {
    set kind cell
  }
  set box [$inst getBBox]
  puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# PINS
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    puts $out "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
close $out

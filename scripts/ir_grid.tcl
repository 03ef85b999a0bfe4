# Static IR drop of a database's grid, fed at the sign-off configuration's sources with each instance's power from a
# sign-off power table (instance, cell, internal, switching, leakage, total in W).
set db $::env(IR_DB)
set out $::env(IR_OUT)
set nets [expr {[info exists ::env(IR_NETS)] ? $::env(IR_NETS) : {VDD VSS}}]
set shorted [expr {[info exists ::env(IR_SHORTED)] ? $::env(IR_SHORTED) : {}}]
file mkdir $out
read_db $db

# GRID
# A finished layout can be given this flow's grid in place of its own, to judge the grid at the layout's power.
if {[info exists ::env(IR_REGRID)]} {
  set macro_masters {fakeram_256x128 fakeram_256x64 fakeregfile_128x64}
  source [file join [file dirname [info script]] .. flow settings.tcl]
  pdngen -ripup
  source [file join [file dirname [info script]] .. flow pdn_grid.tcl]
}

# RESISTANCE
# The kit's sheet resistance in ohm a square and cut resistance in ohm, as the sign-off ir check applies them. A layer
# listed in IR_SHORTED is given next to none, so that the drop left over shows the share of the other layers.
set ohms {M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463 V5 11.8 M6 0.38 V6 8.2
  M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401 V9 6.3 Pad 0.401}
set tech [ord::get_db_tech]
set block [ord::get_db_block]
dict for {layer value} $ohms {
  if {$layer in $shorted} { set value 1e-6 }
  [$tech findLayer $layer] setResistance $value
}

# POWER
set table [open $::env(IR_POWER)]
gets $table
set watts [dict create]
while {[gets $table line] >= 0} {
  set fields [split $line \t]
  dict set watts [lindex $fields 0] [lindex $fields 5]
}
close $table
# The table leaves out the macros' array power, which the plan puts at 1.5 mW a 256x128 bank and 1.0 mW a smaller macro.
set array_mw {fakeram_256x128 1.5 fakeram_256x64 1.0 fakeregfile_128x64 1.0}
set matched 0
set total 0.0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![dict exists $watts $name]} { continue }
  set power [dict get $watts $name]
  set master [[$inst getMaster] getName]
  if {[dict exists $array_mw $master]} { set power [expr {$power + 1e-3 * [dict get $array_mw $master]}] }
  psm::set_inst_power $inst [sta::cmd_scene] $power
  incr matched
  set total [expr {$total + $power}]
}
puts [format "ir_grid: %d of %d instances given power, %.2f mW" $matched [llength [$block getInsts]] [expr {$total * 1e3}]]

# SOURCES
# Each bump feeds the straps of its own rail under its pad, at points 2 um apart along each strap, unless IR_SOURCES
# lists the points (NET LAYER X Y, as scripts/ir_sources.py writes them from a sign-off configuration).
set dbu [$block getDbUnitsPerMicron]
set sources [dict create]
if {[info exists ::env(IR_SOURCES)]} {
  set listing [open $::env(IR_SOURCES)]
  while {[gets $listing line] >= 0} {
    lassign $line net layer x y
    dict lappend sources $net [list $layer $x $y]
  }
  close $listing
} else {
  source [file join [file dirname [info script]] .. flow bumps.tcl]
  set half_pad [expr {$bump_pad / 2}]
  foreach bump $bumps {
    lassign $bump bump_x bump_y net_name
    set straps {}
    foreach wire [[$block findNet $net_name] getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
        set center [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        if {abs($center - $bump_x) <= $half_pad} { lappend straps $center }
      }
    }
    if {$straps eq {}} {
      puts "ir_grid: FAIL, no M9 strap of $net_name under the bump at ($bump_x, $bump_y)"
      exit 1
    }
    foreach center [lsort -real -unique $straps] {
      for {set y [expr {$bump_y - $half_pad}]} {$y <= $bump_y + $half_pad} {set y [expr {$y + 2.0}]} {
        dict lappend sources $net_name [list M9 [format %.4f $center] [format %.1f $y]]
      }
    }
  }
}
if {[info exists ::env(IR_TOML)]} {
  set toml [open $::env(IR_TOML) w]
  foreach net_name {VDD VSS} {
    puts $toml "sources.$net_name = \["
    foreach point [dict get $sources $net_name] {
      lassign $point layer x y
      puts $toml "  \[\"$layer\", $x, $y\],"
    }
    puts $toml "\]"
  }
  close $toml
}
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net_name $nets {
  set net [$block findNet $net_name]
  set wire [odb::dbSWire_create $net ROUTED]
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $pin
    }
  }
  set port [lindex [$net getBTerms] 0]
  if {$port eq ""} { set port [odb::dbBTerm_create $net ir_source] }
  set pin [odb::dbBPin_create $port]
  set half [expr {round(0.8 * $dbu)}]
  foreach source [dict get $sources $net_name] {
    lassign $source layer x y
    set cx [expr {round($x * $dbu)}]
    set cy [expr {round($y * $dbu)}]
    odb::dbBox_create $pin [$tech findLayer $layer] [expr {$cx - $half}] [expr {$cy - $half}] \
      [expr {$cx + $half}] [expr {$cy + $half}]
  }
  $pin setPlacementStatus FIRM
}

# ANALYSIS
foreach net_name $nets {
  analyze_power_grid -net $net_name -voltage_file $out/$net_name.voltage.csv -enable_em -em_outfile $out/$net_name.current.csv
}

set eco_scripts [file dirname [file normalize [info script]]]
source [file join $eco_scripts .. flow corners.tcl]
source [file join $eco_scripts .. flow clock_trim.tcl]

# The sourcing script sets the ECO's label and the early macro derate of its FF sign-off. The constraints are the
# ECO's patched copy.
read_db $build/final/6_final.odb
set ::clock_tree_built 1
set eco $::env(ECO_BUILD)
read_sdc $eco/constraints/rhea_ess.sdc
source $platform/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set final $eco/final
set reports $eco/reports
set eco_stem [string map {" " ""} [string tolower $eco_label]]
file mkdir $final $reports $eco/logs

# SLACK OF THE BASE
# Both corners read the base's extraction. The macros take the FF sign-off's early derate, which only hold checks see.
foreach corner {slow fast} {
  read_spef -corner $corner $build/final/6_final.spef
}
set_timing_derate -early $macro_early_fast -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64}]

source [file join $eco_scripts eco_slack.tcl]
set before [slack_line "Before $eco_label"]
puts $before

set cells {}
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

# LOGIC SIGNATURES
# A net is known by its values on 2048 random patterns of the registers and inputs that its cone starts from, so the
# nets of the change are found by their function, whatever buffers, sizes and pin swaps repair gave them.
set width 2048
set mask [expr {(1 << $width) - 1}]
expr {srand(12)}
set leaves {}
set signatures {}
set forced {}
set functions {}

proc random_pattern {} {
  set value 0
  for {set word 0} {$word < $::width / 32} {incr word} {
    set value [expr {($value << 32) | int(rand() * 4294967296.0)}]
  }
  return $value
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

# The Liberty function of an output pin, or "" where the pin is a register's state, a clock gate or a macro pin.
proc cell_function {iterm} {
  set master [[$iterm getInst] getMaster]
  set key [$master getName]/[[$iterm getMTerm] getName]
  if {![dict exists $::functions $key]} {
    set port [lindex [get_lib_pins -quiet */$key] 0]
    set function [expr {$port eq "" ? "" : [$port function]}]
    set inputs [lmap mterm [$master getMTerms] {expr {[$mterm getIoType] eq "INPUT" ? [$mterm getName] : [continue]}}]
    foreach name [regexp -all -inline {[A-Za-z_]\w*} $function] {
      if {$name ni $inputs} {
        set function ""
      }
    }
    dict set ::functions $key $function
  }
  return [dict get $::functions $key]
}

proc is_leaf {net} {
  set driver [driver_of $net]
  return [expr {$driver eq "" || [cell_function $driver] eq ""}]
}

proc signature {net} {
  set name [$net getName]
  if {[dict exists $::forced $name]} {
    return [dict get $::forced $name]
  }
  if {[dict exists $::signatures $name]} {
    return [dict get $::signatures $name]
  }
  if {[is_leaf $net]} {
    if {![dict exists $::leaves $name]} {
      dict set ::leaves $name [random_pattern]
    }
    return [dict get $::leaves $name]
  }
  set driver [driver_of $net]
  set inst [$driver getInst]
  set expression ""
  foreach token [regexp -all -inline {[A-Za-z_]\w*|\S} [cell_function $driver]] {
    switch -regexp -- $token {
      {^[A-Za-z_]} {
        set input [[$inst findITerm $token] getNet]
        if {$input eq "NULL"} {
          error "$::eco_label: pin $token of [$inst getName] has no net"
        }
        append expression [signature $input]
      }
      {^1$} { append expression $::mask }
      {^!$} { append expression ~ }
      {^\*$} { append expression & }
      {^\+$} { append expression | }
      default { append expression $token }
    }
  }
  set value [expr "($expression) & $::mask"]
  dict set ::signatures $name $value
  return $value
}

# The signature with some nets held at given values.
proc forced_signature {net held} {
  set saved $::signatures
  set ::signatures {}
  set ::forced $held
  set value [signature $net]
  set ::forced {}
  set ::signatures $saved
  return $value
}

proc cone {root} {
  set seen [dict create [$root getName] $root]
  set queue [list $root]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[is_leaf $net]} continue
    foreach iterm [[[driver_of $net] getInst] getITerms] {
      set input [$iterm getNet]
      if {![$iterm isInputSignal] || $input eq "NULL" || [dict exists $seen [$input getName]]} continue
      dict set seen [$input getName] $input
      lappend queue $input
    }
  }
  return [dict values $seen]
}

proc fanout {root levels} {
  set nets [list $root]
  set frontier [list $root]
  for {set level 0} {$level < $levels} {incr level} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    lappend nets {*}$next
    set frontier $next
  }
  return $nets
}

# PLACES
proc inst_place {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_place {net} {
  set driver [driver_of $net]
  if {$driver ne ""} {
    return [inst_place [$driver getInst]]
  }
  set box [[lindex [$net getBTerms] 0] getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

proc centre {args} {
  set x 0
  set y 0
  foreach point $args {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  return [list [expr {$x / [llength $args]}] [expr {$y / [llength $args]}]]
}

proc distance {from to} {
  return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

proc um {point} {
  return [format "(%.2f, %.2f) um" [expr {[lindex $point 0] / double($::dbu)}] [expr {[lindex $point 1] / double($::dbu)}]]
}

proc nearest {objects place point} {
  set best ""
  set best_distance inf
  foreach object $objects {
    set length [distance [$place $object] $point]
    if {$length < $best_distance} {
      set best $object
      set best_distance $length
    }
  }
  return [list $best $best_distance]
}

# Of the nets with the wanted function, the one whose driver is nearest the point.
proc pick_net {what candidates value point} {
  set matching [lmap net $candidates {expr {[signature $net] == $value ? $net : [continue]}}]
  set best [lindex [nearest $matching net_place $point] 0]
  if {$best eq ""} {
    error "$::eco_label: no net is $what"
  }
  puts "$::eco_label net: $what is [$best getName]"
  return $best
}

# REGISTERS
# Registers keep their RTL names (stem, then the Yosys cell kind after a dollar sign).
proc state_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [cell_function $iterm] eq "" && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

set registers {}
foreach inst [$block getInsts] {
  if {[regexp {^(.*?)\$_} [plain [$inst getName]] -> stem] && [state_pin $inst] ne ""} {
    dict lappend registers $stem $inst
  }
}

proc register {stem} {
  if {![dict exists $::registers $stem] || [llength [dict get $::registers $stem]] != 1} {
    error "$::eco_label: the database does not have exactly one register $stem"
  }
  return [dict get $::registers $stem]
}

proc state_net {inst} {
  return [[state_pin $inst] getNet]
}

# Every register of the kit has QN alone, which is the inverted state.
proc state_of {inst} {
  return [expr {~[signature [state_net $inst]] & $::mask}]
}

proc d_net {inst} {
  return [[$inst findITerm D] getNet]
}

# Buffers in front of a register's D, such as hold delay cells, stay on the path, so new logic enters ahead of them.
proc data_input {inst} {
  set iterm [$inst findITerm D]
  while {1} {
    set net [$iterm getNet]
    set driver [driver_of $net]
    if {$driver eq "" || [cell_function $driver] ne "A" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} {
      return $iterm
    }
    set iterm [[$driver getInst] findITerm A]
  }
}

# Where the function of net depends on the register's state.
proc depends {net inst} {
  set leaf [[state_net $inst] getName]
  return [expr {[forced_signature $net [dict create $leaf $::mask]] ^ [forced_signature $net [dict create $leaf 0]]}]
}

# SPARE MAP
set map [open $build/final/spares.tsv]
if {[gets $map] ne [join {group group_x group_y instance cell x y dont_touch} "\t"]} {
  error "$::eco_label: $build/final/spares.tsv is not a spare map"
}
set spares {}
while {[gets $map line] >= 0} {
  lassign [split $line \t] group group_x group_y name cell
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $cell} {
    error "$::eco_label: the spare map names $name ($cell), which the database does not hold"
  }
  dict set spares $name $group
}
close $map
puts "$eco_label: [dict size $spares] spare cells in the map"

proc tied {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set driver [driver_of $net]
  return [expr {$driver ne "" && [string match TIE* [[[$driver getInst] getMaster] getName]]}]
}

# A spare gate is free while its inputs are tied and its output drives nothing, a spare flop while its D is tied.
proc is_free {inst} {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    return [tied [$inst findITerm D]]
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ![tied $iterm]} {
      return 0
    }
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
      return 0
    }
  }
  return 1
}

set used {}
set held {}
proc take_spare {role kind point} {
  set free {}
  foreach name [dict keys $::spares] {
    set inst [$::block findInst $name]
    if {[string match ${kind}* [[$inst getMaster] getName]] && ![dict exists $::used $name] && [is_free $inst]} {
      lappend free $inst
    }
  }
  lassign [nearest $free inst_place $point] best best_distance
  if {$best eq ""} {
    error "$::eco_label: no free $kind spare is left for $role"
  }
  dict set ::used [$best getName] [list $role $best_distance]
  if {[$best isDoNotTouch]} {
    $best setDoNotTouch 0
    lappend ::held $best
  }
  return $best
}

proc tie_high {inst} {
  set group [dict get $::spares [$inst getName]]
  dict for {name other} $::spares {
    set tie [$::block findInst $name]
    if {$other == $group && [string match TIEHI* [[$tie getMaster] getName]]} {
      return [[$tie findITerm H] getNet]
    }
  }
  error "$::eco_label: spare group $group has no tie-high cell"
}

# EDITS
# Tie nets and the spares are dont_touch, so each is released for the one connection and held again.
set changed {}
proc attach {inst pin net} {
  attach_iterm [$inst findITerm $pin] $net
}

proc attach_iterm {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::changed [$old getName] $old
    set kept [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $kept
  }
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $kept
  dict set ::changed [$net getName] $net
}

proc output_of {inst pin name} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    return [$iterm getNet]
  }
  set net [odb::dbNet_create $::block $name]
  $iterm connect $net
  dict set ::changed $name $net
  return $net
}

# SPARES USED, ROUTE AND RESULTS
# Fillers stay where they are, since no cell moves. Only the changed nets are routed, with every other wire held
# (flow/reroute.tcl), and a net that DRT-1231 names is routed with them. The route ends at the router's own count, or
# with its twenty-first pass, and the full check after the ECO judges the whole block.
proc finish_eco {} {
  global block dbu spares used held changed cells eco final reports build before eco_label eco_stem
  foreach inst $held {
    $inst setDoNotTouch 1
  }
  dict for {name item} $used {
    lassign $item role length
    set inst [$block findInst $name]
    puts [format "Spare used: %-26s %-22s %-20s group %3d at %s, %.1f um from its target" $role $name \
      [[$inst getMaster] getName] [dict get $spares $name] [um [inst_place $inst]] [expr {$length / double($dbu)}]]
  }

  # The changed nets are routed three spacings from other wires on M4 to M7, where their long runs lie. At the
  # default spacing, ECO 2's first_ahead net ran 38 um on the M6 track beside bank 3's read net on the S4 path and
  # added 4.5 fF to it, which took that path's setup from +28.2 to +1.3 ps at SS.
  if {[$block findNonDefaultRule eco_space] eq "NULL"} {
    create_ndr -name eco_space -width {M1:M9 *1} -spacing {M1:M3 *1 M4:M7 *3 M8:M9 *1}
  }
  set rule [$block findNonDefaultRule eco_space]
  dict for {name net} $changed {
    $net setNonDefaultRule $rule
  }
  global_route -end_incremental
  source [file join $::eco_scripts .. flow reroute.tcl]
  set_thread_count $::env(NUM_CORES)
  reroute changed $eco/logs/${eco_stem}_route $reports/${eco_stem}_drc.rpt 20
  set markers [marker_count $reports/${eco_stem}_drc.rpt]
  set marker_line "Router count after ${eco_label}'s route: $markers markers"
  puts $marker_line

  # CELLS UNCHANGED
  set differing 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name]} {
      puts "$eco_label added $name"
      incr differing
    } elseif {[dict get $cells $name] ne [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]} {
      puts "$eco_label moved or resized $name"
      incr differing
    }
  }
  foreach name [dict keys $cells] {
    if {[$block findInst $name] eq "NULL"} {
      puts "$eco_label removed $name"
      incr differing
    }
  }
  if {$differing} {
    error "$eco_label changed $differing cells"
  }

  puts "Nets rerouted: [dict size $changed]"
  foreach name [lsort [dict keys $changed]] {
    puts "  $name"
  }

  # ROUTED DATABASE
  # The make rule checks the whole block for router markers and repairs those between nets (route_clean in the
  # Makefile), and eco/eco_final.tcl then writes the ECO's views from the repaired database. The state file carries
  # what it reports from this session.
  restore_all_guides
  write_db $final/6_final.odb
  set out [open $final/eco_state.tcl w]
  puts $out [list set eco_label $eco_label]
  puts $out [list set macro_early_fast $::macro_early_fast]
  puts $out [list set before $before]
  puts $out [list set nets_rerouted [dict size $changed]]
  puts $out [list set marker_line $marker_line]
  close $out
}

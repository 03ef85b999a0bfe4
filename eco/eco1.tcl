source [file join [file dirname [info script]] .. flow corners.tcl]

read_db $build/final/6_final.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set eco $::env(ECO1_BUILD)
set final $eco/final
set reports $eco/reports
file mkdir $final $reports $eco/logs

# SLACK OF RELEASE 1.2
# Both corners read the final stage's extraction, with the FF sign-off's early macro derate, as flow/eco.tcl does.
foreach corner {slow fast} {
  read_spef -corner $corner $build/final/6_final.spef
}
set_timing_derate -early 0.72 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64}]

proc slack_line {label} {
  return [format "%s: setup %.1f ps (TNS %.1f), hold %.1f ps" $label [worst_slack -max] [total_negative_slack -max] \
    [worst_slack -min]]
}
set before [slack_line "Before ECO 1"]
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

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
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
          error "ECO 1: pin $token of [$inst getName] has no net"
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
    error "ECO 1: no net is $what"
  }
  puts "ECO 1 net: $what is [$best getName]"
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
    error "ECO 1: the database does not have exactly one register $stem"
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
  error "ECO 1: $build/final/spares.tsv is not a spare map"
}
set spares {}
while {[gets $map line] >= 0} {
  lassign [split $line \t] group group_x group_y name cell
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $cell} {
    error "ECO 1: the spare map names $name ($cell), which the database does not hold"
  }
  dict set spares $name $group
}
close $map
puts "ECO 1: [dict size $spares] spare cells in the map"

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
    error "ECO 1: no free $kind spare is left for $role"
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
  error "ECO 1: spare group $group has no tie-high cell"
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

# REGISTERS OF THE CHANGE
set complete_valid [register u_merge.complete_valid]
set skipped_valid [register u_merge.skipped_valid]
set port_valid [register u_merge.port_valid]
set complete_event [register u_builder.evt_complete]
set skipped_event [register u_builder.evt_skipped]
set complete_data_0 [register {u_merge.complete_data[0]}]
set skipped_reason_0 [register {u_merge.skipped_reason[0]}]
set record_0 [register {u_merge.seg_out_data[0]}]
set record_31 [register {u_merge.seg_out_data[31]}]
set idcode_28 [register {u_tap.dr_shift[28]}]
set idcode_29 [register {u_tap.dr_shift[29]}]
set ready [[$block findBTerm seg_out_ready] getNet]

# FUNCTIONS OF RELEASE 1.2
# Record bit 0 carries complete_data[0] and skipped_reason[0] under their own grants alone, so each grant is where
# that bit depends on the register.
set pick_0 [d_net $record_0]
set grant_complete [depends $pick_0 $complete_data_0]
set grant_skipped [depends $pick_0 $skipped_reason_0]
if {$grant_complete == 0 || $grant_skipped == 0} {
  error "ECO 1: record bit 0 does not depend on the holders"
}
set take [expr {(~[state_of $port_valid] | [signature $ready]) & $mask}]
set complete_keep [expr {[state_of $complete_valid] & ~($grant_complete & $take) & $mask}]
set skipped_keep [expr {[state_of $skipped_valid] & ~($grant_skipped & $take) & $mask}]
set complete_event_state [state_of $complete_event]
set skipped_event_state [state_of $skipped_event]
set record_31_input [data_input $record_31]
set pick_31 [$record_31_input getNet]
set record_31_old [signature $pick_31]

# Capture-DR is the one register that, when set, loads 0 into dr_shift[29], an IDCODE 0 bit.
set idcode_28_input [data_input $idcode_28]
set idcode_29_input [data_input $idcode_29]
set idcode_28_old [$idcode_28_input getNet]
set idcode_29_old [$idcode_29_input getNet]
set captures {}
foreach net [cone $idcode_29_old] {
  if {![is_leaf $net]} continue
  foreach value [list 0 $mask] {
    if {[forced_signature $idcode_29_old [dict create [$net getName] $value]] == 0} {
      lappend captures [list $net $value]
    }
  }
}
if {[llength $captures] != 1} {
  error "ECO 1: [llength $captures] registers clear dr_shift\[29\], where one (Capture-DR) is expected"
}
lassign [lindex $captures 0] capture_leaf capture_value
set capture [expr {$capture_value ? [signature $capture_leaf] : ~[signature $capture_leaf] & $mask}]
set idcode_select [expr {$capture & [forced_signature $idcode_28_old [dict create [$capture_leaf getName] $capture_value]]}]
if {$idcode_select == 0} {
  error "ECO 1: dr_shift\[28\] never captures a 1"
}
set idcode_28_function [signature $idcode_28_old]
set idcode_29_function [signature $idcode_29_old]

# Every later global route is incremental, from the routes of release 1.2.
global_route -start_incremental

# COMPLETE_LOST
# The RTL register sits behind evt_complete's clock gate, and a spare flop runs on the free clock, so an AOI22 holds
# it: D = ~(evt_complete & keep_n | ~evt_complete & QN) takes complete_valid & ~pop[complete] on an event and keeps
# the flag otherwise. keep_n (pop[complete] | ~complete_valid) is a net of complete_valid's next state.
set complete_flop [take_spare complete_lost SDFH [inst_place $complete_valid]]
set here [inst_place $complete_flop]
set complete_event_high [pick_net evt_complete [fanout [state_net $complete_event] 2] $complete_event_state $here]
set complete_event_low [pick_net ~evt_complete [fanout [state_net $complete_event] 2] \
  [expr {~$complete_event_state & $mask}] $here]
set complete_keep_n [pick_net "pop\[complete\] | ~complete_valid" [cone [d_net $complete_valid]] \
  [expr {~$complete_keep & $mask}] $here]
set complete_hold [take_spare "complete_lost hold" AOI22 [centre $here [net_place $complete_event_high] \
  [net_place $complete_keep_n]]]
attach $complete_hold A1 $complete_event_high
attach $complete_hold A2 $complete_keep_n
attach $complete_hold B1 $complete_event_low
attach $complete_hold B2 [state_net $complete_flop]
attach $complete_flop D [output_of $complete_hold Y eco1_complete_lost_next]

# SKIPPED_LOST
# The same hold as an OAI22: D = ~((~evt_skipped | keep_n) & (evt_skipped | QN)). No net carries evt_skipped
# itself, so a spare inverter gives it.
set skipped_flop [take_spare skipped_lost SDFH [inst_place $skipped_valid]]
set here [inst_place $skipped_flop]
set skipped_event_low [pick_net ~evt_skipped [fanout [state_net $skipped_event] 2] \
  [expr {~$skipped_event_state & $mask}] $here]
set skipped_keep_n [pick_net "pop\[skipped\] | ~skipped_valid" [cone [d_net $skipped_valid]] \
  [expr {~$skipped_keep & $mask}] $here]
set skipped_hold [take_spare "skipped_lost hold" OAI22 [centre $here [net_place $skipped_event_low] \
  [net_place $skipped_keep_n]]]
set skipped_event_inverter [take_spare evt_skipped INV [centre [inst_place $skipped_hold] [net_place $skipped_event_low]]]
attach $skipped_event_inverter A $skipped_event_low
attach $skipped_hold A1 $skipped_event_low
attach $skipped_hold A2 $skipped_keep_n
attach $skipped_hold B1 [output_of $skipped_event_inverter Y eco1_evt_skipped]
attach $skipped_hold B2 [state_net $skipped_flop]
attach $skipped_flop D [output_of $skipped_hold Y eco1_skipped_lost_next]

# RECORD BIT 31
# D = pick_data[31] | grant[complete] & complete_lost | grant[skipped] & skipped_lost, as
# NAND2(AOI22(grant[complete], complete_lost, pick_data[31], 1), NAND2(grant[skipped], skipped_lost)). The flags
# come from the flops' QN through spare inverters.
set record_or [take_spare "record bit 31" NAND2 [inst_place $record_31]]
set here [inst_place $record_or]
set grant_complete_net [pick_net "grant\[complete\]" [cone $pick_0] $grant_complete $here]
set grant_skipped_net [pick_net "grant\[skipped\]" [cone $pick_0] $grant_skipped $here]
set complete_term [take_spare "record bit 31, complete" AOI22 [centre $here [net_place $grant_complete_net] \
  [net_place $pick_31]]]
set skipped_term [take_spare "record bit 31, skipped" NAND2 [centre $here [net_place $grant_skipped_net]]]
set complete_flag [take_spare complete_lost INV [centre [inst_place $complete_flop] [inst_place $complete_term]]]
set skipped_flag [take_spare skipped_lost INV [centre [inst_place $skipped_flop] [inst_place $skipped_term]]]
attach $complete_flag A [state_net $complete_flop]
attach $skipped_flag A [state_net $skipped_flop]
attach $complete_term A1 $grant_complete_net
attach $complete_term A2 [output_of $complete_flag Y eco1_complete_lost]
attach $complete_term B1 $pick_31
attach $complete_term B2 [tie_high $complete_term]
attach $skipped_term A $grant_skipped_net
attach $skipped_term B [output_of $skipped_flag Y eco1_skipped_lost]
attach $record_or A [output_of $complete_term Y eco1_record_31_complete_n]
attach $record_or B [output_of $skipped_term Y eco1_record_31_skipped_n]
attach_iterm $record_31_input [output_of $record_or Y eco1_record_31]

# IDCODE BIT 28
# The capture value moves from bit 28 to bit 29. Bit 28 now captures 0: D = old D & ~Capture-DR.
set bit_28_inverter [take_spare "IDCODE bit 28" INV [inst_place $idcode_28]]
set bit_28_gate [take_spare "IDCODE bit 28" NAND2 [centre [inst_place $bit_28_inverter] [net_place $idcode_28_old]]]
set capture_low [pick_net ~Capture-DR [cone $idcode_28_old] [expr {~$capture & $mask}] [inst_place $bit_28_gate]]
attach $bit_28_gate A $idcode_28_old
attach $bit_28_gate B $capture_low
attach $bit_28_inverter A [output_of $bit_28_gate Y eco1_idcode_28_n]
attach_iterm $idcode_28_input [output_of $bit_28_inverter Y eco1_idcode_28]

# IDCODE BIT 29
# Bit 29 captures what bit 28 did: D = old D | Capture-DR & IDCODE, where the second term is the net that bit 28 and
# the other IDCODE 1 bits already capture from.
set bit_29_inverter [take_spare "IDCODE bit 29" INV [inst_place $idcode_29]]
set bit_29_gate [take_spare "IDCODE bit 29" NOR2 [centre [inst_place $bit_29_inverter] [net_place $idcode_29_old]]]
set idcode_capture [pick_net "Capture-DR & IDCODE" [cone $idcode_28_old] $idcode_select [inst_place $bit_29_gate]]
attach $bit_29_gate A $idcode_29_old
attach $bit_29_gate B $idcode_capture
attach $bit_29_inverter A [output_of $bit_29_gate Y eco1_idcode_29_n]
attach_iterm $idcode_29_input [output_of $bit_29_inverter Y eco1_idcode_29]

foreach inst $held {
  $inst setDoNotTouch 1
}

# PATCHED FUNCTIONS
# Each changed register's next state is compared, pattern by pattern, with the patched RTL's.
set signatures {}
set complete_lost [state_of $complete_flop]
set skipped_lost [state_of $skipped_flop]
set expected [dict create \
  complete_lost [list $complete_flop [expr {($complete_event_state & $complete_keep) | (~$complete_event_state & $complete_lost & $mask)}]] \
  skipped_lost [list $skipped_flop [expr {($skipped_event_state & $skipped_keep) | (~$skipped_event_state & $skipped_lost & $mask)}]] \
  "seg_out_data\[31\]" [list $record_31 [expr {$record_31_old | ($grant_complete & $complete_lost) | ($grant_skipped & $skipped_lost)}]] \
  "dr_shift\[28\]" [list $idcode_28 [expr {$idcode_28_function & ~$capture & $mask}]] \
  "dr_shift\[29\]" [list $idcode_29 [expr {$idcode_29_function | $idcode_select}]]]
dict for {name item} $expected {
  lassign $item inst value
  if {[signature [d_net $inst]] != $value} {
    error "ECO 1: the next state of $name differs from the patched RTL's"
  }
  puts "ECO 1: the next state of $name equals the patched RTL's on $width patterns"
}

dict for {name item} $used {
  lassign $item role length
  set inst [$block findInst $name]
  puts [format "Spare used: %-26s %-22s %-20s group %3d at %s, %.1f um from its target" $role $name \
    [[$inst getMaster] getName] [dict get $spares $name] [um [inst_place $inst]] [expr {$length / double($dbu)}]]
}

# INCREMENTAL ROUTE
# Fillers stay where they are, since no cell moves. Only the changed nets are routed, with every other wire held
# (flow/reroute.tcl), and a net that DRT-1231 names is routed with them. The route ends at the router's own count, or
# with its twenty-first pass, and the full check after the ECO (make eco1) judges the whole block.
global_route -end_incremental
source [file join [file dirname [info script]] .. flow reroute.tcl]
set_thread_count $::env(NUM_CORES)
reroute changed $eco/logs/eco1_route $reports/eco1_drc.rpt 20
set markers [marker_count $reports/eco1_drc.rpt]
set marker_line "Router count after ECO 1's route: $markers markers"
puts $marker_line

# CELLS UNCHANGED
set differing 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells $name]} {
    puts "ECO 1 added $name"
    incr differing
  } elseif {[dict get $cells $name] ne [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]} {
    puts "ECO 1 moved or resized $name"
    incr differing
  }
}
foreach name [dict keys $cells] {
  if {[$block findInst $name] eq "NULL"} {
    puts "ECO 1 removed $name"
    incr differing
  }
}
if {$differing} {
  error "ECO 1 changed $differing cells"
}

puts "Nets rerouted: [dict size $changed]"
foreach name [lsort [dict keys $changed]] {
  puts "  $name"
}

# DATABASE, NETLIST AND SCAN REPORT
# All are written before extraction, which drops the router's patches.
restore_all_guides
write_db $final/6_final.odb
write_def $final/6_final.def
write_verilog $final/6_final.v -remove_cells [concat [get_lib_cells */FILLER*] [get_lib_cells */TAPCELL*]]
source [file join [file dirname [info script]] .. flow scan_report.tcl]
write_scan_report $final/scan_chains.tsv

# SLACK AFTER ECO 1
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $final/6_final.spef
}
set after [slack_line "After ECO 1"]
puts $before
puts $after
report_checks -path_delay max -corner slow -through [get_pins -of_objects [get_nets eco1_*]] -format full_clock_expanded \
  > $reports/eco1_setup.rpt
report_checks -path_delay min -corner fast -through [get_pins -of_objects [get_nets eco1_*]] -format full_clock_expanded \
  > $reports/eco1_hold.rpt
set out [open $reports/eco1.rpt w]
puts $out $before
puts $out $after
puts $out "Nets rerouted: [dict size $changed]"
puts $out $marker_line
close $out

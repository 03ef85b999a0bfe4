set eco_label "ECO 2"
set macro_early_fast 0.639
source [file join [file dirname [info script]] eco_lib.tcl]

# REGISTERS OF THE CHANGE
set swap_done [register u_builder.swap_done]
set fold_first [register u_reducer.fold_first]
set first_stage2 [register u_reducer.first2]
set beat_valid [register u_ingress.beat_valid]
set beat_first [register u_ingress.beat_first]
set reset_meta [register u_test.u_reset_sync.meta]
set reset_out [register u_test.u_reset_sync.rst]

# FUNCTIONS OF RELEASE 1.2
# Slot states are 0 free, 1 building, 2 complete and 3 rendering.
proc slot_is {slot value} {
  set low [state_of [register "u_builder.slot_state\[$slot\]\[0\]"]]
  set high [state_of [register "u_builder.slot_state\[$slot\]\[1\]"]]
  set low [expr {$value & 1 ? $low : ~$low & $::mask}]
  set high [expr {$value & 2 ? $high : ~$high & $::mask}]
  return [expr {$low & $high}]
}
set building_any [expr {[slot_is 0 1] | [slot_is 1 1]}]
set complete_any [expr {[slot_is 0 2] | [slot_is 1 2]}]
set in_flight [expr {[state_of $fold_first] | [state_of $first_stage2] | ([state_of $beat_valid] & [state_of $beat_first])}]

# Synthesis recoded the volume state, so pending is found as the volume register that makes some net of swap_done's
# cone equal to ~swap_wait = ~(building_any | ~complete_any & pending).
set swap_cone [cone [d_net $swap_done]]
set volume_registers [lmap name [dict keys $registers] {expr {[string match u_builder.volume* $name] ? $name : [continue]}}]
set found {}
foreach volume_stem $volume_registers {
  foreach polarity {1 0} {
    set pending [state_of [register $volume_stem]]
    if {!$polarity} {
      set pending [expr {~$pending & $mask}]
    }
    set ready_n [expr {~($building_any | (~$complete_any & $pending)) & $mask}]
    foreach net $swap_cone {
      if {[signature $net] == $ready_n} {
        lappend found [list $net $pending $ready_n]
      }
    }
  }
}
if {[llength [lsort -unique -index 0 $found]] != 1} {
  error "ECO 2: [llength $found] nets of swap_done's cone carry ~swap_wait, where one is expected"
}
lassign [lindex $found 0] ready_old pending ready_old_function
puts "ECO 2 net: ~swap_wait is [$ready_old getName]"
set pending_n [expr {~$pending & $mask}]
set swap_done_old [signature [d_net $swap_done]]

# ~pending enters ~swap_wait at one or more pins of its cone, each on a gate whose output reaches ~swap_wait alone.
# Those pins take ~(pending | in_flight) instead.
set pending_pins {}
foreach net [cone $ready_old] {
  if {[is_leaf $net]} continue
  foreach iterm [[[driver_of $net] getInst] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [signature [$iterm getNet]] == $pending_n} {
      lappend pending_pins $iterm
    }
  }
}
# Where ~pending reaches a gate through buffers, the first buffer's input is the one rewired.
set pin_insts [lmap iterm $pending_pins {$iterm getInst}]
set pending_pins [lmap iterm $pending_pins {
  set driver [driver_of [$iterm getNet]]
  expr {$driver ne "" && [$driver getInst] in $pin_insts ? [continue] : $iterm}
}]
foreach iterm $pending_pins {
  set output [driver_of $ready_old]
  set inst [$iterm getInst]
  while {$inst ne [$output getInst]} {
    set out [lindex [lmap pin [$inst getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}] 0]
    set loads [lmap pin [[$out getNet] getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
    if {[llength $loads] != 1 || [llength [[$out getNet] getBTerms]]} {
      error "ECO 2: [$inst getName] drives other logic than ~swap_wait"
    }
    set inst [[lindex $loads 0] getInst]
  }
}
if {![llength $pending_pins]} {
  error "ECO 2: ~pending enters ~swap_wait at no pin"
}

# RESET INPUT
# The synchronizer's flops are set asynchronously by the pin, which also drives the test-mode bypass.
set reset_pin_net [[$reset_meta findITerm SETN] getNet]
if {$reset_pin_net eq "NULL" || [[$reset_out findITerm SETN] getNet] ne $reset_pin_net} {
  error "ECO 2: the reset synchronizer's flops are not set by one net"
}

global_route -start_incremental

# SWAP SEES THE FIRST BEAT IN FLIGHT
# ~(pending | in_flight) = ~pending & ~fold_first & ~first2 & (~beat_valid | ~beat_first), from the registers' QN:
# NOR2(NAND2(~pending, ~fold_first), OAI22(~beat_valid, ~beat_first, ~first2, ~first2)).
set here [inst_place [[lindex $pending_pins 0] getInst]]
proc low_net {role inst point} {
  return [pick_net $role [fanout [state_net $inst] 2] [expr {~[state_of $inst] & $::mask}] $point]
}
set pending_low [[lindex $pending_pins 0] getNet]
set none_gate [take_spare "~(pending | in flight)" NOR2 $here]
set point [inst_place $none_gate]
set fold_first_low [low_net ~fold_first $fold_first $point]
set first_stage2_low [low_net ~first2 $first_stage2 $point]
set beat_valid_low [low_net ~beat_valid $beat_valid $point]
set beat_first_low [low_net ~beat_first $beat_first $point]
set held_gate [take_spare "pending | fold_first" NAND2 [centre $point [net_place $pending_low] [net_place $fold_first_low]]]
set ahead_gate [take_spare "first beat ahead" OAI22 [centre $point [net_place $beat_valid_low] [net_place $beat_first_low] \
  [net_place $first_stage2_low]]]
attach $held_gate A $pending_low
attach $held_gate B $fold_first_low
attach $ahead_gate A1 $beat_valid_low
attach $ahead_gate A2 $beat_first_low
attach $ahead_gate B1 $first_stage2_low
attach $ahead_gate B2 $first_stage2_low
attach $none_gate A [output_of $held_gate Y eco2_pending_held]
attach $none_gate B [output_of $ahead_gate Y eco2_first_ahead_n]
set none_net [output_of $none_gate Y eco2_pending_none]
foreach iterm $pending_pins {
  attach_iterm $iterm $none_net
}

# RESET SYNCHRONIZED ON ASSERTION
# Both flops lose their asynchronous set, and the first samples ~rst_n: meta <= ~rst_n, rst <= meta.
set reset_inverter [take_spare "~rst_n" INV [inst_place $reset_meta]]
attach $reset_inverter A $reset_pin_net
attach $reset_meta D [output_of $reset_inverter Y eco2_reset_request]
attach $reset_meta SETN [tie_high $reset_inverter]
attach $reset_out SETN [tie_high $reset_inverter]

# PATCHED FUNCTIONS
# Each changed register's next state is compared, pattern by pattern, with the patched RTL's.
set signatures {}
set ready_new [expr {~($building_any | (~$complete_any & ($pending | $in_flight))) & $mask}]
if {[signature $ready_old] != $ready_new} {
  error "ECO 2: ~swap_wait differs from the patched RTL's"
}
set expected [dict create \
  swap_done [list $swap_done [expr {$swap_done_old & ($complete_any | ~$in_flight) & $mask}]] \
  u_reset_sync.meta [list $reset_meta [expr {~[signature $reset_pin_net] & $mask}]]]
dict for {name item} $expected {
  lassign $item inst value
  if {[signature [d_net $inst]] != $value} {
    error "ECO 2: the next state of $name differs from the patched RTL's"
  }
  puts "ECO 2: the next state of $name equals the patched RTL's on $width patterns"
}
foreach inst [list $reset_meta $reset_out] {
  if {[signature [[$inst findITerm SETN] getNet]] != $mask} {
    error "ECO 2: [$inst getName] can still be set asynchronously"
  }
}

finish_eco

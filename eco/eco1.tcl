set eco_label "ECO 1"
set macro_early_fast 0.639
source [file join [file dirname [info script]] eco_lib.tcl]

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

finish_eco

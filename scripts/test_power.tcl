set state $::env(POWER_STATE)
set platform $::env(FLOW_HOME)/platforms/asap7
set netlist $::env(POWER_NETLIST)
set spef $::env(POWER_SPEF)
set sdc $::env(POWER_SDC)
set vcd $::env(POWER_VCD)
set scope $::env(POWER_SCOPE)
set least_annotated 0.90   ;# share of the netlist's pins that the VCD must annotate

proc fail {message} {
  puts "test_power: FAIL, $::state: $message"
  exit 1
}

foreach file [list $netlist $spef $sdc $vcd] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

# LIBRARIES AT TT
# The macros have one typical view, which is read as it is.
suppress_msg 1212
foreach vt $::env(ASAP7_USE_VT) {
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_TT_nldm_2*.lib*] {
    if {[string match *_250407.* $lib]} continue
    read_liberty $lib
  }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# DESIGN
# Fillers and tap cells have no Liberty and are linked as empty black boxes.
suppress_msg 198
read_verilog $netlist
link_design rhea_ess
read_spef $spef
set ::env(SIGNOFF_ROLE) typical
read_sdc $sdc
set_propagated_clock [all_clocks]

# ACTIVITY
read_vcd -scope $scope $vcd
sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
puts $annotation
set annotated 0
set pins 0
foreach line [split $annotation \n] {
  if {[string trim $line] eq ""} continue
  if {![regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> origin count]} {
    fail "cannot read the annotation line '$line'"
  }
  incr pins $count
  if {$origin eq "vcd"} {
    set annotated $count
  }
}
if {$pins == 0 || $annotated < $least_annotated * $pins} {
  fail [format "%s under scope %s annotates %d of %d pins, under %.0f%%" $vcd $scope $annotated $pins \
    [expr {100 * $least_annotated}]]
}
puts [format "test_power: %s annotates %d of %d pins (%.1f%%)" $vcd $annotated $pins [expr {100.0 * $annotated / $pins}]]

# POWER BY GROUP
proc report_state {name} {
  sta::redirect_string_begin
  report_power -digits 4
  set report [sta::redirect_string_end]
  puts $report
  foreach group {Macro Total} {
    if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $report -> internal switching leakage total]} {
      fail "report_power has no $group line"
    }
    set power($group) [list $internal $switching $leakage $total]
  }
  lassign $power(Total) internal switching leakage total
  set macros [lindex $power(Macro) 3]
  if {!([string is double -strict $total] && $total > 0)} {
    fail "report_power gives a total of $total W"
  }
  puts [format "test_power: %-8s total %7.3f mW, internal %7.3f mW, switching %6.3f mW, leakage %6.3f mW (%4.1f%%),\
    macros %7.3f mW (%4.1f%%)" $name [expr {1e3 * $total}] [expr {1e3 * $internal}] [expr {1e3 * $switching}] \
    [expr {1e3 * $leakage}] [expr {100 * $leakage / $total}] [expr {1e3 * $macros}] [expr {100 * $macros / $total}]]
}

report_state $state

# SCAN FLOP TOGGLE RATE
# In shift, the toggle rate of the scan flops' outputs is read per clk period. ATPG patterns toggle about half the
# flops in every shift cycle, so a window that toggles less is reported again with those outputs raised to 0.5.
if {$state ne "shift"} {
  exit 0
}
set period [sta::time_ui_sta [get_property [get_clocks clk] period]]
set outputs [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*"] -filter "direction == output"]
if {[llength $outputs] == 0} {
  fail "the netlist has no scan flop"
}
set sum 0.0
foreach pin $outputs {
  lassign [get_property $pin activity] density duty origin
  if {$origin ne "vcd"} {
    fail "[get_full_name $pin] has activity from $origin, not from the VCD"
  }
  set sum [expr {$sum + $density * $period}]
}
set rate [expr {$sum / [llength $outputs]}]
puts [format "test_power: %d scan flop outputs toggle %.3f times per shift cycle" [llength $outputs] $rate]
if {$rate < 0.5} {
  set_power_activity -pins $outputs -activity 0.5 -duty 0.5 -clock [get_clocks clk]
  report_state shift_50
} else {
  puts "test_power: shift_50 is the shift figure, since the window already toggles the scan flops at 0.5 or more"
}

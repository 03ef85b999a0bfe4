source flow/corners.tcl

read_db $::env(OFFSETS_DB)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(OFFSETS_SPEF)
}

# MACRO CLOCK OFFSETS
# Arrivals are the undelayed clock arrivals that sign-off's port skew and skew goal read, against the same register
# mean, so that the figures match sign-off's. A pin without an arrival stops the report.
set target 60.0
set tolerance 15.0
lassign [::clock_arrival::measure clk] name registers means
set out [open $::env(OFFSETS_OUT) w]
foreach corner {slow fast} label {SS FF} {
  set times {}
  dict for {pin arrivals} $registers {
    lappend times [dict get $arrivals $corner]
  }
  puts $out [format "registers at %s: %d, mean %.1f ps, skew %.1f ps" $label [llength $times] \
    [sta::time_sta_ui [dict get $means $corner]] \
    [sta::time_sta_ui [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]]
}
set pins 0
set misses 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [[ord::get_db_block] getInsts]] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![string match *clk $pin]} continue
    set name [$inst getName]/$pin
    set arrival [::clock_arrival::at_vertex [lindex [[sta::find_pin $name] vertices] 0] rise 1]
    foreach corner {slow fast} {
      if {![dict exists $arrival clk $corner]} {
        error "$name has no clock arrival at corner $corner"
      }
      set offset($corner) [sta::time_sta_ui [expr {[dict get $arrival clk $corner] - [dict get $means $corner]}]]
    }
    set miss [expr {abs($offset(slow) + $target) > $tolerance}]
    puts $out [format "%-45s SS %+6.1f ps  FF %+6.1f ps%s" $name $offset(slow) $offset(fast) \
      [expr {$miss ? "  outside 60 +/- 15 ps at SS" : ""}]]
    incr pins
    incr misses $miss
  }
}
puts $out "$pins macro clock pins, $misses outside 60 +/- 15 ps ahead of the mean at SS"
close $out
if {$pins == 0} {
  puts "macro_clock: FAIL, no macro clock pin found"
  exit 1
}
if {$misses > 0} {
  puts "macro_clock: FAIL, $misses of $pins macro clock pins outside 60 +/- 15 ps ahead of the register mean at SS"
  exit 1
}
puts "macro_clock: PASS, $pins macro clock pins within 60 +/- 15 ps ahead of the register mean at SS"

source [file join [file dirname [info script]] clock_trim.tcl]

# THRESHOLD TRIM
# On a routed database the leaves are trimmed by threshold swaps, which keep every cell's footprint and wire. Each
# round swaps the leaf buffers whose latest sink lies within 3 ps of the latest to the next faster threshold (or their
# parent buffer, once the leaf buffer is SLVT), and those whose earliest sink lies within 3 ps of the earliest to the
# next slower one, until the skew is at most TARGET.
proc vt_swap {inst step} {
  set name [[$inst getMaster] getName]
  set order {SL L R}
  regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $name -> stem vt
  set index [expr {[lsearch $order $vt] + $step}]
  if {$index < 0 || $index >= [llength $order]} {
    return 0
  }
  set master [[ord::get_db] findMaster $stem[lindex $order $index]]
  if {$master eq "NULL"} {
    return 0
  }
  $inst swapMaster $master
  return 1
}

proc trim_thresholds {target rounds} {
  set block [ord::get_db_block]
  for {set round 0} {$round < $rounds} {incr round} {
    lassign [leaf_arrivals] leaves mean
    set times [concat {*}[dict values $leaves]]
    set latest [tcl::mathfunc::max {*}$times]
    set earliest [tcl::mathfunc::min {*}$times]
    puts [format "Threshold trim: round %d, skew %.1f ps (%.1f to %.1f ps)" $round [expr {$latest - $earliest}] \
      $earliest $latest]
    if {$latest - $earliest <= $target} break
    set faster 0
    set slower 0
    dict for {name sinks} $leaves {
      set inst [[driver_of [$block findNet $name]] getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      if {[tcl::mathfunc::max {*}$sinks] >= $latest - 3.0} {
        set swapped [vt_swap $inst -1]
        set parent [driver_of [[$inst findITerm A] getNet]]
        if {!$swapped && $parent ne "" && [string match BUF* [[[$parent getInst] getMaster] getName]]} {
          set swapped [vt_swap [$parent getInst] -1]
        }
        incr faster $swapped
      } elseif {[tcl::mathfunc::min {*}$sinks] <= $earliest + 3.0} {
        incr slower [vt_swap $inst 1]
      }
    }
    puts "Threshold trim: round $round, $faster leaf buffers made faster, $slower slower"
    if {$faster + $slower == 0} break
  }
}

# MACRO CLOCK TRIM
# The tree steers each macro's own buffer to 60 ps ahead of the registers' mean on its estimate, which misjudges long
# taps (run 13: lane 1's upper context macro stood 21 ps ahead on the extraction). Each macro buffer whose pins miss
# the target by more than SLACK is swapped one threshold towards it, in up to ROUNDS rounds, and the result printed.
proc macro_offsets_now {} {
  set means [lindex [::clock_arrival::measure clk] 2]
  set offsets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match macro_clock_buffer_* [$inst getName]]} continue
    set worst ""
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {![[[$iterm getInst] getMaster] isBlock]} continue
      set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      set arrival [::clock_arrival::at_vertex [lindex [[sta::find_pin $name] vertices] 0] rise 1]
      set offset [sta::time_sta_ui [expr {[dict get $arrival clk slow] - [dict get $means slow]}]]
      if {$worst eq "" || abs($offset + 60.0) > abs($worst + 60.0)} {
        set worst $offset
      }
    }
    if {$worst eq ""} {
      error "[$inst getName] drives no macro clock pin"
    }
    dict set offsets $inst $worst
  }
  return $offsets
}

proc trim_macros {slack rounds} {
  for {set round 0} {$round < $rounds} {incr round} {
    set swapped 0
    dict for {inst offset} [macro_offsets_now] {
      set error [expr {$offset + 60.0}]
      if {$error > $slack} {
        incr swapped [vt_swap $inst -1]
      } elseif {$error < -$slack} {
        incr swapped [vt_swap $inst 1]
      }
    }
    puts "Macro trim: round $round, $swapped macro buffers swapped"
    if {!$swapped} break
  }
  set misses 0
  dict for {inst offset} [macro_offsets_now] {
    set miss [expr {abs($offset + 60.0) > 15.0}]
    incr misses $miss
    puts [format "Macro trim: %s (%s) at %.1f ps from the register mean%s" [$inst getName] \
      [[$inst getMaster] getName] $offset [expr {$miss ? ", outside 60 +/- 15 ps" : ""}]]
  }
  puts "Macro trim: $misses macro buffers outside 60 +/- 15 ps at SS"
}

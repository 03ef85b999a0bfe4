source [file join [file dirname [info script]] clock_trim.tcl]

# THRESHOLD TRIM
# On a routed database the leaves are trimmed by threshold swaps, which keep every cell's footprint and wire. The skew
# is read at every corner that the session has loaded, as sign-off reads it at each: run 24 was trimmed at SS alone to
# 79.4 ps and sign-off read 88.2 ps at FF, where the latest sinks (lockup latches and the store's l3 registers) hang on
# leaves with more wire and the earliest on leaves with more cell delay. Each round swaps, at every corner whose skew is
# over TARGET, the leaf buffers whose latest sink lies within 3 ps of that corner's latest to the next faster threshold
# (or the nearest buffer above that is not yet SLVT), and those whose earliest sink lies within 3 ps of the earliest
# to the next slower one (or their parent, once the leaf buffer is RVT). A swap is kept only where worst hold stays at or above the lower of its value at the
# start and HOLD_FLOOR, and worst setup at or above the lower of its start and SETUP_FLOOR (run 24's trim took hold
# from +5.9 to +0.9 ps at a macro data pin); a round that leaves the worst corner's skew higher is taken back.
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

# {leaf net {corner {ps ...}}} over every register clock pin, at each loaded corner.
proc corner_leaf_arrivals {} {
  lassign [::clock_arrival::measure clk] name pins means
  set leaves {}
  dict for {pin corners} $pins {
    set net [[[sta::sta_to_db_pin $pin] getNet] getName]
    dict for {corner time} $corners {
      dict update leaves $net leaf {
        dict lappend leaf $corner [sta::time_sta_ui $time]
      }
    }
  }
  return $leaves
}

# {corner {earliest latest}}
proc corner_extremes {leaves} {
  set extremes {}
  dict for {net corners} $leaves {
    dict for {corner times} $corners {
      set low [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      if {[dict exists $extremes $corner]} {
        lassign [dict get $extremes $corner] earliest latest
        set low [expr {min($low, $earliest)}]
        set high [expr {max($high, $latest)}]
      }
      dict set extremes $corner [list $low $high]
    }
  }
  return $extremes
}

proc worst_skew {extremes} {
  set worst 0.0
  dict for {corner pair} $extremes {
    lassign $pair earliest latest
    set worst [expr {max($worst, $latest - $earliest)}]
  }
  return $worst
}

proc slack_now {side} {
  return [sta::worst_slack -$side]
}

# Swaps INST by STEP and keeps it if the floors hold; returns 1 if kept.
proc guarded_swap {inst step} {
  if {![vt_swap $inst $step]} {
    return 0
  }
  if {[slack_now min] < $::hold_floor || [slack_now max] < $::setup_floor} {
    vt_swap $inst [expr {-$step}]
    return 0
  }
  return 1
}

# The leaf buffer, or the nearest buffer above it below the tree's clock gate or root, whose threshold is not yet the
# END one (SL for faster, R for slower), within LEVELS levels. A leaf whose wire dominates keeps most of its delay at
# FF (run 24: clkbuf_4_6_0__39076_, 81.7 ps of a fall at FF, whose parent was already SLVT after two rounds), so a
# faster swap looks up to three levels, and a slower one up to two.
proc swap_target {inst end levels} {
  for {set level 0} {$level < $levels} {incr level} {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return ""
    }
    if {![string match *_$end [[$inst getMaster] getName]]} {
      return $inst
    }
    set parent [driver_of [[$inst findITerm A] getNet]]
    if {$parent eq ""} {
      return ""
    }
    set inst [$parent getInst]
  }
  return ""
}

proc set_floors {hold_floor setup_floor} {
  set hold [slack_now min]
  set setup [slack_now max]
  set ::hold_floor [expr {min($hold, $hold_floor)}]
  set ::setup_floor [expr {min($setup, $setup_floor)}]
  puts [format "Trim floors: hold %.1f ps (start %.1f), setup %.1f ps (start %.1f)" $::hold_floor $hold \
    $::setup_floor $setup]
}

proc trim_thresholds {target rounds} {
  set block [ord::get_db_block]
  set leaves [corner_leaf_arrivals]
  set extremes [corner_extremes $leaves]
  for {set round 0} {$round < $rounds} {incr round} {
    set worst [worst_skew $extremes]
    set line [format "Threshold trim: round %d, skew %.1f ps" $round $worst]
    dict for {corner pair} $extremes {
      lassign $pair earliest latest
      append line [format ", %s %.1f (%.1f to %.1f)" $corner [expr {$latest - $earliest}] $earliest $latest]
    }
    puts $line
    if {$worst <= $target} break
    set kept {}
    set faster 0
    set slower 0
    dict for {name corners} $leaves {
      set late 0
      set early 0
      dict for {corner times} $corners {
        lassign [dict get $extremes $corner] earliest latest
        if {$latest - $earliest <= $target} continue
        if {[tcl::mathfunc::max {*}$times] >= $latest - 3.0} {
          set late 1
        }
        if {[tcl::mathfunc::min {*}$times] <= $earliest + 3.0} {
          set early 1
        }
      }
      if {$late == $early} continue
      set inst [[driver_of [$block findNet $name]] getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      if {$late} {
        set target_inst [swap_target $inst SL 3]
        if {$target_inst eq ""} continue
        if {[guarded_swap $target_inst -1]} {
          lappend kept [list $target_inst -1]
          incr faster
        }
      } else {
        set target_inst [swap_target $inst R 2]
        if {$target_inst ne "" && [guarded_swap $target_inst 1]} {
          lappend kept [list $target_inst 1]
          incr slower
        }
      }
    }
    set leaves [corner_leaf_arrivals]
    set after [corner_extremes $leaves]
    if {[worst_skew $after] > $worst} {
      foreach swap [lreverse $kept] {
        lassign $swap inst step
        vt_swap $inst [expr {-$step}]
      }
      puts [format "Threshold trim: round %d raised the skew to %.1f ps and is taken back" $round [worst_skew $after]]
      set leaves [corner_leaf_arrivals]
      set extremes [corner_extremes $leaves]
      break
    }
    set extremes $after
    puts "Threshold trim: round $round, $faster leaf buffers made faster, $slower slower"
    if {$faster + $slower == 0} break
  }
  puts [format "Threshold trim: skew %.1f ps, hold %.1f ps, setup %.1f ps" [worst_skew $extremes] [slack_now min] \
    [slack_now max]]
}

# MACRO CLOCK TRIM
# The tree steers each macro's own buffer to 60 ps ahead of the registers' mean on its estimate, which misjudges long
# taps (run 13: lane 1's upper context macro stood 21 ps ahead on the extraction). Each macro buffer whose pins miss
# the target by more than SLACK is swapped one threshold towards it, in up to ROUNDS rounds, and the result printed.
# A swap is kept only above the trim's floors (THRESHOLD TRIM): a later macro clock is later hold at its data pins.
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
        incr swapped [guarded_swap $inst -1]
      } elseif {$error < -$slack} {
        incr swapped [guarded_swap $inst 1]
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

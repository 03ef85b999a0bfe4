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

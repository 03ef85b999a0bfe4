# CLOCK LEAF TRIM
# A leaf is a clock net that drives registers. Arrivals are taken at SS from the parasitics loaded.
proc leaf_arrivals {} {
  lassign [::clock_arrival::measure clk] name pins means
  set leaves {}
  dict for {pin corners} $pins {
    set net [[sta::sta_to_db_pin $pin] getNet]
    dict lappend leaves [$net getName] [sta::time_sta_ui [dict get $corners slow]]
  }
  return [list $leaves [sta::time_sta_ui [dict get $means slow]]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# A leaf whose latest sink comes more than MARGIN after the registers' mean takes its buffer's input one level up, or,
# where that level is a clock gate's output, which a second load would slow down, the gate is upsized.
proc trim_late {margin} {
  set block [ord::get_db_block]
  set gate_master [[ord::get_db] findMaster ICGx3_ASAP7_75t_R]
  lassign [leaf_arrivals] leaves mean
  set moved 0
  dict for {name times} $leaves {
    set latest [tcl::mathfunc::max {*}$times]
    if {$latest <= $mean + $margin} continue
    set leaf_buffer [[driver_of [$block findNet $name]] getInst]
    set parent [driver_of [[$leaf_buffer findITerm A] getNet]]
    if {$parent eq "" || ![string match BUF* [[[$parent getInst] getMaster] getName]]} {
      puts [format "Skew trim: %s at %.1f ps has no buffer above it" $name $latest]
      continue
    }
    set above [driver_of [[[$parent getInst] findITerm A] getNet]]
    if {$above ne "" && [string match ICGx1_* [[[$above getInst] getMaster] getName]]} {
      [$above getInst] swapMaster $gate_master
      puts [format "Skew trim: %s at %.1f ps, %s upsized" $name $latest [[$above getInst] getName]]
      incr moved
    } elseif {$above ne "" && [string match BUF* [[[$above getInst] getMaster] getName]]} {
      [$leaf_buffer findITerm A] connect [[[$parent getInst] findITerm A] getNet]
      puts [format "Skew trim: %s at %.1f ps, input moved above %s" $name $latest [[$parent getInst] getName]]
      incr moved
    }
  }
  return $moved
}

# A leaf that starts more than WINDOW before the latest sink gets one more buffer ahead of its sinks, named PREFIX.
proc trim_early {window prefix} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
  lassign [leaf_arrivals] leaves mean
  set latest [tcl::mathfunc::max {*}[concat {*}[dict values $leaves]]]
  set added 0
  dict for {name times} $leaves {
    set earliest [tcl::mathfunc::min {*}$times]
    if {$earliest >= $latest - $window} continue
    set net [$block findNet $name]
    set driver [driver_of $net]
    lassign [$driver getAvgXY] ok x y
    set index 0
    while {[$block findInst ${prefix}_buffer_$index] ne "NULL"} {
      incr index
    }
    set buffer [odb::dbInst_create $block $master ${prefix}_buffer_$index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set sink_net [odb::dbNet_create $block ${prefix}_$index]
    $sink_net setSigType CLOCK
    foreach iterm [$net getITerms] {
      if {$iterm ne $driver} {
        $iterm connect $sink_net
      }
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $sink_net
    puts [format "Skew trim: %s at %.1f ps, %.1f ps before the latest, buffer added" $name $earliest \
      [expr {$latest - $earliest}]]
    incr added
  }
  return $added
}

proc report_skew {label} {
  lassign [leaf_arrivals] leaves mean
  set times [concat {*}[dict values $leaves]]
  puts [format "%s: clock skew %.1f ps over %d registers at SS, mean %.1f ps" $label \
    [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}] [llength $times] $mean]
}

# A leaf moved up a level can leave the buffer that fed it with no load, which is removed with its net.
proc remove_idle_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set net [[$inst findITerm Y] getNet]
      if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} continue
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      set again 1
    }
  }
  puts "Skew trim: $removed buffers without load removed"
}

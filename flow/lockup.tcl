# CLOCK GROUPS ON THE BUILT TREE
# A scan cell's clock group is its nearest clock gate or, for an ungated cell, the branch of the ungated tree that it
# hangs from below the first net where the ungated cells divide.
proc clock_path {inst} {
  set net [[$inst findITerm CLK] getNet]
  set path {}
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} break
    set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set net [[$driver findITerm $input] getNet]
    set path [linsert $path 0 [list $driver $net]]
  }
  return $path
}

proc clock_group {inst} {
  set path [clock_path $inst]
  foreach step [lreverse $path] {
    if {[string match ICG* [[[lindex $step 0] getMaster] getName]]} {
      return [[lindex $step 0] getName]
    }
  }
  foreach step $path {
    lassign $step driver net
    set ways 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [dict exists $::ungated [[$iterm getInst] getName]]} {
        incr ways
      }
    }
    if {$ways > 1} {
      return [$driver getName]
    }
  }
  return root
}

set ungated {}
foreach inst [$block getInsts] {
  if {![regexp {^(SDFH|DLL)} [[$inst getMaster] getName]]} continue
  set path [clock_path $inst]
  if {[lsearch -glob [lmap step $path {[[lindex $step 0] getMaster] getName}] ICG*] >= 0} continue
  dict set ungated [$inst getName] 1
  foreach step $path {
    dict set ungated [[lindex $step 0] getName] 1
  }
}

# LOCKUP LATCHES ON THE BUILT TREE
# The chains were stitched before the tree existed. Each lockup latch now takes the clock net of the flop that
# launches into it, and a latch is added wherever two ungated neighbours ended up on different branches.
set latch_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_L]
set moved 0
set touched {}
set added 0
set chain 0
while {[set port [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {
  set net [$port getNet]
  set previous ""
  set latch ""
  while 1 {
    set found [scan_next $net]
    lassign [lindex $found 0] kind object
    if {[llength $found] != 1 || $kind eq "port"} break
    set inst [$object getInst]
    if {$kind eq "latch"} {
      set latch $inst
      set net [[$inst findITerm Q] getNet]
      continue
    }
    if {$previous ne ""} {
      set launch_net [[$previous findITerm CLK] getNet]
      if {$latch ne ""} {
        if {[[$latch findITerm CLK] getNet] ne $launch_net && [clock_group $latch] ne [clock_group $previous]} {
          lappend touched [[$latch findITerm CLK] getNet] $launch_net
          [$latch findITerm CLK] disconnect
          [$latch findITerm CLK] connect $launch_net
          incr moved
        }
      } elseif {[clock_group $previous] ne [clock_group $inst]} {
        set input_net [$object getNet]
        set new [odb::dbInst_create $block $latch_master scan_lockup_${chain}_eco_$added]
        lassign [$inst getLocation] x y
        $new setLocation $x $y
        $new setPlacementStatus PLACED
        $object disconnect
        [$new findITerm D] connect $input_net
        [$new findITerm CLK] connect $launch_net
        set link [odb::dbNet_create $block scan_link_${chain}_eco_$added]
        [$new findITerm Q] connect $link
        $object connect $link
        lappend touched $input_net $launch_net $link
        incr added
      }
    }
    set previous $inst
    set latch ""
    set net [[$inst findITerm QN] getNet]
  }
  incr chain
}
puts "Lockup latches moved to their launching flop's clock: $moved, added: $added"

# LATE LOCKUP LATCHES
# A lockup latch counts in the skew at its falling edge, which at FF comes up to 15 ps after the rising edge on the
# same leaf. In run 24, 8 of the 581 latches stood after the latest flop at FF and set the 88.2 ps of skew that
# sign-off read there, against 72.4 ps over the flops alone. Such a latch, at or after the latest flop at a corner,
# moves to the leaf of its own clock group whose flops come earliest, among the leaves with a sink within 15 um of it,
# where that leaf's flops come at least 5 ps before those of its present leaf at every corner. An earlier clock only
# widens the latch's margin, since it then closes sooner before its launching flop's output changes, and opens sooner
# for the next flop.
proc leaf_times {pins} {
  set flops {}
  set latches {}
  dict for {pin corners} $pins {
    set iterm [sta::sta_to_db_pin $pin]
    set net [[$iterm getNet] getName]
    set times [dict map {corner time} $corners {sta::time_sta_ui $time}]
    if {[string match DLL* [[[$iterm getInst] getMaster] getName]]} {
      dict set latches [$iterm getInst] $times
      continue
    }
    dict for {corner time} $times {
      if {![dict exists $flops $net $corner] || $time > [dict get $flops $net $corner]} {
        dict set flops $net $corner $time
      }
    }
  }
  return [list $flops $latches]
}

proc early_lockups {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [::clock_arrival::measure clk] name pins means
  lassign [leaf_times $pins] flops latches
  set latest {}
  dict for {net corners} $flops {
    dict for {corner time} $corners {
      if {![dict exists $latest $corner] || $time > [dict get $latest $corner]} {
        dict set latest $corner $time
      }
    }
  }
  set moved {}
  dict for {latch times} $latches {
    set late 0
    dict for {corner time} $times {
      if {$time >= [dict get $latest $corner] - 1.0} {
        set late 1
      }
    }
    if {!$late} continue
    set current [[$latch findITerm CLK] getNet]
    if {![dict exists $flops [$current getName]]} continue
    set group [clock_group $latch]
    lassign [$latch getLocation] lx ly
    set best ""
    set best_margin 0.0
    dict for {name corners} $flops {
      if {$name eq [$current getName]} continue
      set net [$block findNet $name]
      set near 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
        lassign [$iterm getAvgXY] ok x y
        if {(abs($x - $lx) + abs($y - $ly)) / double($dbu) <= 30.0} {
          set near 1
          set sink [$iterm getInst]
        }
      }
      if {!$near || [clock_group $sink] ne $group} continue
      set margin ""
      dict for {corner time} $corners {
        set gain [expr {[dict get $flops [$current getName] $corner] - $time}]
        set margin [expr {$margin eq "" ? $gain : min($margin, $gain)}]
      }
      if {$margin >= 5.0 && $margin > $best_margin} {
        set best $net
        set best_margin $margin
      }
    }
    if {$best eq ""} {
      puts "Late lockup latch [$latch getName] on [$current getName]: no earlier leaf of its group nearby"
      continue
    }
    [$latch findITerm CLK] disconnect
    [$latch findITerm CLK] connect $best
    lappend moved $current $best
    puts [format "Late lockup latch %s moved from %s to %s, %.1f ps earlier" [$latch getName] [$current getName] \
      [$best getName] $best_margin]
  }
  return $moved
}

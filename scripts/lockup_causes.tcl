source [file join [file dirname [info script]] .. flow scan_report.tcl]

read_db $::env(CAUSES_ODB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]

# CLOCK PATHS
# The drivers from the clock port down to a cell's clock pin, through buffers, inverters and clock gates.
proc clock_path {inst} {
  set net [[$inst findITerm CLK] getNet]
  set path {}
  while 1 {
    if {$net eq "NULL"} {
      error "[$inst getName] has an open clock path"
    }
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [list [[lindex $ports 0] getName] $path]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "clock net [$net getName] of [$inst getName] has no driver"
    }
    set master [[$driver getMaster] getName]
    if {![regexp {^(BUF|HB|INV|ICG)} $master]} {
      error "[$inst getName] is clocked through a $master"
    }
    set net [[$driver findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]] getNet]
    set path [linsert $path 0 [list $driver $net]]
  }
}

proc gate_on {path} {
  foreach step [lreverse $path] {
    if {[string match ICG* [[[lindex $step 0] getMaster] getName]]} {
      return [[lindex $step 0] getName]
    }
  }
  return ""
}

# TREE BRANCHES
# Without a built tree the branch is the core quadrant, as the stitch plans it. On a built tree the ungated cells
# and the clock gates each have their own tree, and a cell's branch is the tree cell below the first net where the
# members of its tree divide. Gated and ungated cells are always on different branches.
set clocks {}
set members {ungated {} gated {}}
set built 0
foreach inst [$block getInsts] {
  if {![regexp {^(SDFH|DLL)} [[$inst getMaster] getName]]} continue
  lassign [clock_path $inst] port path
  set gate [gate_on $path]
  set tree [expr {$gate eq "" ? "ungated" : "gated"}]
  if {$gate ne ""} {
    lassign [clock_path [$block findInst $gate]] port path
  }
  foreach step $path {
    if {[regexp {^(BUF|INV)} [[[lindex $step 0] getMaster] getName]]} {
      set built 1
    }
  }
  dict set clocks [$inst getName] [list $port $gate $tree $path]
  set key [expr {$gate eq "" ? [$inst getName] : $gate}]
  dict set members $tree $key 1
  foreach step $path {
    dict set members $tree [[lindex $step 0] getName] 1
  }
}

proc branch {name} {
  lassign [dict get $::clocks $name] port gate tree path
  if {!$::built} {
    lassign [[$::block findInst $name] getLocation] x y
    return "$tree/[expr {($x >= $::middle_x) + 2 * ($y >= $::middle_y)}]"
  }
  foreach step $path {
    lassign $step driver input_net
    set ways 0
    foreach iterm [$input_net getITerms] {
      if {[$iterm isInputSignal] && [dict exists $::members $tree [[$iterm getInst] getName]]} {
        incr ways
      }
    }
    if {$ways > 1} {
      return "$tree/[$driver getName]"
    }
  }
  return "$tree/root"
}

# CAUSES ALONG EVERY CHAIN
set counts {domain 0 branch 0 gate 0 other 0}
set latches 0
set flops 0
set chain 0
while {[set port [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {
  set net [$port getNet]
  set previous ""
  set latch 0
  while 1 {
    set found [scan_next $net]
    if {[llength $found] != 1} {
      error "chain $chain: [llength $found] scan inputs after [expr {$previous eq "" ? "its port" : $previous}]"
    }
    lassign [lindex $found 0] kind object
    if {$kind eq "port"} break
    set inst [$object getInst]
    if {$kind eq "latch"} {
      incr latch
      incr latches
      set net [[$inst findITerm Q] getNet]
      continue
    }
    incr flops
    set name [$inst getName]
    if {$latch && $previous eq ""} {
      dict incr counts other $latch
    } elseif {$latch} {
      lassign [dict get $clocks $previous] launch_port launch_gate
      lassign [dict get $clocks $name] capture_port capture_gate
      if {$launch_port ne $capture_port} {
        set cause domain
      } elseif {[branch $previous] ne [branch $name]} {
        set cause branch
      } elseif {$launch_gate ne $capture_gate} {
        set cause gate
      } else {
        set cause other
      }
      dict incr counts $cause $latch
    }
    set previous $name
    set latch 0
    set net [[$inst findITerm QN] getNet]
  }
  incr chain
}

# TABLE
puts "Lockup latches by cause in $::env(CAUSES_ODB) ([expr {$built ? "built tree" : "quadrants, no tree"}])"
puts [format "%-8s %6s" cause latches]
dict for {cause count} $counts {
  puts [format "%-8s %6d" $cause $count]
}
puts [format "%-8s %6d" total $latches]
puts "Scan flops $flops in $chain chains, one latch per [format %.1f [expr {double($flops) / max($latches, 1)}]] flops"
if {[tcl::mathop::+ {*}[dict values $counts]] != $latches} {
  error "latches counted by cause do not add up to $latches"
}

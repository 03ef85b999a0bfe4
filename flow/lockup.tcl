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

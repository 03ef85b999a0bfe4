set odb $::env(CHECK_ODB)
set report $::env(CHECK_SCAN_REPORT)
set chains_planned 16
set link_limit 40.0
set failures 0

proc fail {message} {
  puts "scan_chains: FAIL, $message"
  incr ::failures
}

# CHAIN REPORT
# Columns: chain, position, instance, cell, kind (port_in, flop, latch, port_out), inversions on the path into
# the element, inversion of the element itself, link length.
set reported {}
set file [open $report]
set lines [split [string trimright [read $file] "\n"] "\n"]
close $file
if {[lindex $lines 0] ne [join {chain position instance cell kind path_inverts cell_inverts link_um} "\t"]} {
  puts "scan_chains: FAIL, $report does not start with the expected header"
  exit 1
}
set number 1
foreach line [lrange $lines 1 end] {
  incr number
  set fields [split $line "\t"]
  if {[llength $fields] != 8 || ![string is integer -strict [lindex $fields 0]] ||
      [lindex $fields 4] ni {port_in flop latch port_out}} {
    puts "scan_chains: FAIL, line $number of $report cannot be read: $line"
    exit 1
  }
  lassign $fields chain position name cell kind
  if {$kind in {flop latch}} {
    dict lappend reported $chain $name
  }
}

read_db $odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc centre {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Manhattan distance, as the link will be wired
proc distance {from to} {
  return [expr {(abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])) / $::dbu}]
}

# CLOCK GROUP OF A CELL
# The nearest clock gate above the cell's clock pin, or for a cell on no gate, the top branch of the tree that
# carries the ungated cells. That is the tree cell on the way down from the port that hangs from the first net
# where the ungated cells divide. The walk goes through buffers and inverters.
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
    set master [[$driver getMaster] getName]
    if {![regexp {^(BUF|HB|INV|ICG)} $master]} {
      error "[$inst getName] is clocked through a $master"
    }
    set net [[$driver findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]] getNet]
    set path [linsert $path 0 [list $driver $net]]
  }
  return $path
}

proc gate_on {path} {
  foreach step [lreverse $path] {
    set driver [lindex $step 0]
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
  }
  return ""
}

set ungated_tree {}
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DLL)} [[$inst getMaster] getName]]} continue
  set path [clock_path $inst]
  if {[gate_on $path] ne ""} continue
  dict set ungated_tree [$inst getName] 1
  foreach step $path {
    dict set ungated_tree [[lindex $step 0] getName] 1
  }
}

proc clock_group {inst} {
  set path [clock_path $inst]
  set gate [gate_on $path]
  if {$gate ne ""} {
    return $gate
  }
  foreach step $path {
    lassign $step driver input_net
    set ways 0
    foreach iterm [$input_net getITerms] {
      if {[$iterm isInputSignal] && [dict exists $::ungated_tree [[$iterm getInst] getName]]} {
        incr ways
      }
    }
    if {$ways > 1} {
      return "branch:[$driver getName]"
    }
  }
  return root
}

# NEXT ELEMENT OF A CHAIN
# Everything reached from a net through buffers and inverters that is a scan input, a lockup latch or a scan port.
proc next_elements {net} {
  set found {}
  set queue [list [list $net 0]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net parity
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port $bterm $parity]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDF* $master] && $pin eq "SI"} {
        lappend found [list flop $inst $parity]
      } elseif {[string match DLL* $master] && $pin eq "D"} {
        lappend found [list latch $inst $parity]
      } elseif {[regexp {^(BUF|HB)} $master]} {
        lappend queue [list [[$inst findITerm Y] getNet] $parity]
      } elseif {[string match INV* $master]} {
        lappend queue [list [[$inst findITerm Y] getNet] [expr {!$parity}]]
      }
    }
  }
  return $found
}

# TRACE EVERY CHAIN
set lengths {}
set on_chain {}
set longest {0.0 ""}
set latches 0
set spare_latches 0
set missing_latches 0
for {set chain 0} {[set port [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {incr chain} {
  set net [$port getNet]
  set from [centre $port]
  set from_name [$port getName]
  set traced {}
  set flops 0
  set previous_flop ""
  set latch ""
  while 1 {
    set found [next_elements $net]
    if {[llength $found] != 1} {
      fail "chain $chain reaches [llength $found] scan inputs after $from_name"
      break
    }
    lassign [lindex $found 0] kind object parity
    set to [centre $object]
    set link [distance $from $to]
    if {$link > [lindex $longest 0]} {
      set longest [list $link "$from_name to [$object getName]"]
    }
    if {$link > $link_limit} {
      fail [format "chain %d link of %.1f um from %s to %s" $chain $link $from_name [$object getName]]
    }
    if {$kind eq "port"} {
      if {[$object getName] ne "scan_out\[$chain\]"} {
        fail "chain $chain ends at [$object getName]"
      }
      break
    }
    if {[dict exists $on_chain [$object getName]]} {
      fail "[$object getName] is on chains [dict get $on_chain [$object getName]] and $chain"
      break
    }
    dict set on_chain [$object getName] $chain
    lappend traced [$object getName]

    # Lockup latches
    if {$kind eq "latch"} {
      incr latches
      set latch $object
    } else {
      incr flops
      if {$previous_flop ne ""} {
        set launch [clock_group $previous_flop]
        set capture [clock_group $object]
        if {$launch ne $capture && $latch eq ""} {
          incr missing_latches
          fail "chain $chain has no lockup latch from [$previous_flop getName] ($launch) to [$object getName] ($capture)"
        } elseif {$latch ne "" && $launch eq $capture} {
          incr spare_latches
        } elseif {$latch ne "" && [clock_group $latch] ne $launch} {
          fail "lockup latch [$latch getName] is clocked from [clock_group $latch], not like [$previous_flop getName] ($launch)"
        }
      }
      set previous_flop $object
      set latch ""
    }
    set from $to
    set from_name [$object getName]
    set output [$object findITerm [expr {$kind eq "flop" ? "QN" : "Q"}]]
    set net [$output getNet]
  }
  lappend lengths $flops

  # Report against the database
  set listed [expr {[dict exists $reported $chain] ? [dict get $reported $chain] : {}}]
  if {$listed ne $traced} {
    set index 0
    while {[lindex $listed $index] eq [lindex $traced $index]} {
      incr index
    }
    fail "chain $chain differs from the report at element [expr {$index + 1}]:\
database [lindex $traced $index], report [lindex $listed $index]"
  }
}

# COUNT AND BALANCE
if {$chain != $chains_planned} {
  fail "$chain chains, planned $chains_planned"
}
if {[dict size $reported] != $chain} {
  fail "the report lists [dict size $reported] chains, the database has $chain"
}
if {$chain} {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set tallest [tcl::mathfunc::max {*}$lengths]
  if {$tallest - $shortest > 1} {
    fail "chains hold $shortest to $tallest flops"
  }
}

# SCAN FLOPS OFF THE CHAINS
set off {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $on_chain [$inst getName]]} {
    lappend off [$inst getName]
  }
}
if {[llength $off]} {
  fail "[llength $off] scan flops are on no chain, e.g. [lrange $off 0 2]"
}

puts [format "scan_chains: %d chains of %s flops, %d lockup latches (%d between cells of one clock group)" \
  $chain [lsort -unique -integer $lengths] $latches $spare_latches]
puts [format "scan_chains: longest link %.1f um, %s" {*}$longest]
if {$failures} {
  puts "scan_chains: FAIL, $failures faults in $odb against $report"
  exit 1
}
puts "scan_chains: PASS"

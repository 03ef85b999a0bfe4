# Traces every chain from its scan_in port through buffers and inverters to the next SI or lockup D pin.
proc scan_next {net} {
  set found {}
  set inverted 0
  set queue [list [list $net 0]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net parity
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]] && [$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port $bterm $parity]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend found [list flop $iterm $parity]
      } elseif {[string match DLL* $master] && $pin eq "D"} {
        lappend found [list latch $iterm $parity]
      } elseif {[regexp {^(BUF|HB)} $master]} {
        lappend queue [list [[$inst findITerm Y] getNet] $parity]
      } elseif {[string match INV* $master]} {
        lappend queue [list [[$inst findITerm Y] getNet] [expr {!$parity}]]
      }
    }
  }
  return $found
}

proc write_scan_report {path} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set out [open $path w]
  puts $out [join {chain position instance cell kind path_inverts cell_inverts link_um} "\t"]
  set longest 0.0
  set lengths {}
  set failures 0
  set chain 0
  while {[set port [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {
    set box [$port getBBox]
    set from [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin]]
    puts $out [join [list $chain 0 [$port getName] port port_in 0 0 0.0] "\t"]
    set net [$port getNet]
    set position 1
    set flops 0
    while 1 {
      set found [scan_next $net]
      if {[llength $found] != 1} {
        puts "Chain $chain: [llength $found] scan inputs after position [expr {$position - 1}]"
        incr failures
        break
      }
      lassign [lindex $found 0] kind object parity
      if {$kind eq "port"} {
        set box [$object getBBox]
        set to [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMax]]
      } else {
        lassign [$object getAvgXY] ok to_x to_y
        set to [list $to_x $to_y]
      }
      set length [expr {(abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])) / double($dbu)}]
      if {$kind eq "port"} {
        puts $out [join [list $chain $position [$object getName] port port_out $parity 0 [format %.1f $length]] "\t"]
        break
      }
      if {$length > $longest} {
        set longest $length
      }
      set inst [$object getInst]
      set output [$inst findITerm [expr {$kind eq "flop" ? "QN" : "Q"}]]
      puts $out [join [list $chain $position [$inst getName] [[$inst getMaster] getName] $kind $parity \
        [expr {$kind eq "flop"}] [format %.1f $length]] "\t"]
      if {$kind eq "flop"} {
        incr flops
      }
      lassign [$output getAvgXY] ok from_x from_y
      set from [list $from_x $from_y]
      set net [$output getNet]
      incr position
    }
    lappend lengths $flops
    incr chain
  }
  close $out
  puts [format "Scan chains: %d, flops per chain %d to %d, longest link between cells %.1f um" \
    $chain [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] $longest]
  if {$failures} {
    error "$failures scan chains could not be traced"
  }
  return $longest
}

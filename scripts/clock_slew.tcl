set odb $::env(CHECK_ODB)
set corners {slow SS fast FF}

# MODES
# Each mode's SDC as the sign-off configuration lists it, with its $constraints read as CONSTRAINTS (by default
# constraints/, an ECO's patched copy for an ECO), unless CHECK_SDCS gives mode=file pairs.
set constraints [expr {[info exists ::env(CONSTRAINTS)] ? $::env(CONSTRAINTS) : "constraints"}]
if {[info exists ::env(CHECK_SDCS)]} {
  set modes [string map {= " "} $::env(CHECK_SDCS)]
} else {
  set file [open signoff/rhea_ess.common.toml]
  set modes [regexp -all -inline {name = "(\w+)"\s*\nsdc = \["([^"]+)"\]} [read $file]]
  close $file
  set modes [string map [list {$constraints} $constraints] [lsearch -all -inline -not -regexp $modes {^name}]]
}
if {![llength $modes]} {
  puts "clock_slew: FAIL, no mode SDC found"
  exit 1
}

if {![info exists ::env(CHECK_MODE)]} {

  # CLOCK SLEW LIMITS IN THE CONSTRAINTS
  set limits {}
  foreach sdc [lsort -unique [concat [glob $constraints/*.sdc] [dict values $modes]]] {
    set file [open $sdc]
    foreach line [split [read $file] "\n"] {
      if {[regexp {^\s*set_max_transition\s.*-clock_path} $line]} {
        lappend limits "$sdc: [string trim $line]"
      }
    }
    close $file
  }
  if {![llength $limits]} {
    puts "clock_slew: N/A, no SDC sets set_max_transition -clock_path, so the constraints give no clock slew limit\
of their own to measure. The general slew limits of Liberty and the SDC are sign-off's electrical check."
    exit 0
  }
  foreach limit $limits {
    puts "clock_slew: limit $limit"
  }

  # EVERY MODE AT EVERY CORNER
  # Each run is a fresh session, since an SDC cannot be unloaded.
  set failed {}
  dict for {mode sdc} $modes {
    foreach {corner tag} $corners {
      set ::env(CHECK_MODE) $mode
      set ::env(CHECK_SDC) $sdc
      set ::env(CHECK_CORNER) $corner
      set status [catch {exec openroad -no_splash -exit -threads 4 [info script] 2>@1} output]
      foreach line [split $output "\n"] {
        if {[string match clock_slew:* $line]} {
          puts $line
        }
      }
      if {$status || ![regexp -line "^clock_slew: PASS $mode $corner" $output]} {
        lappend failed "$mode/$corner"
      }
    }
  }
  if {[llength $failed]} {
    puts "clock_slew: FAIL in $failed"
    exit 1
  }
  puts "clock_slew: PASS in every mode at both corners"
  exit 0
}

# ONE MODE AT ONE CORNER
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set tag [dict get $corners $corner]
set platform $::env(FLOW_HOME)/platforms/asap7
set ::env(SIGNOFF_ROLE) $corner

source $platform/liberty_suppressions.tcl
foreach vt $::env(ASAP7_USE_VT) {
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${tag}_nldm_2*.lib*] {
    read_liberty $lib
  }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $odb

# The limits are recorded as the SDC sets them, so that variables and units are resolved by the SDC itself.
set clock_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  if {"-clock_path" in $args} {
    set words [lsearch -all -inline -not -regexp $args {^-}]
    set value [lindex $words 0]
    set clocks {}
    foreach object [lrange $words 1 end] {
      foreach clock [get_clocks -quiet $object] {
        lappend clocks [get_full_name $clock]
      }
    }
    lappend ::clock_limits $value $clocks
  }
  sdc_set_max_transition {*}$args
}
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# PARASITICS
source $platform/setRC.tcl
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {[info exists ::env(CHECK_SPEF)]} {
  read_spef $::env(CHECK_SPEF)
  set parasitics "SPEF $::env(CHECK_SPEF)"
} elseif {$routed} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set parasitics "extracted from the routing"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# SLEW AT EVERY PIN OF THE CLOCK NETWORK
# A limit with no clock named applies to every clock.
set pins 0
set over {}
set worst 0.0
set worst_pin ""
foreach net [sta::find_all_clk_nets] {
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set pin [get_pins $name]
    set clocks {}
    foreach clock [get_property $pin clocks] {
      lappend clocks [get_full_name $clock]
    }
    set limit ""
    foreach {value limited} $clock_limits {
      set applies [expr {![llength $limited]}]
      foreach clock $clocks {
        if {$clock in $limited} {
          set applies 1
        }
      }
      if {$applies && ($limit eq "" || $value < $limit)} {
        set limit $value
      }
    }
    if {$limit eq ""} continue
    incr pins
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin $name
    }
    if {$slew > $limit} {
      lappend over [list $slew $limit $name]
    }
  }
}
if {!$pins} {
  puts "clock_slew: FAIL $mode $corner, no clock network pin under a limit"
  exit 1
}
puts [format "clock_slew: %s %s, %d clock pins, parasitics %s, worst %.1f ps at %s" \
  $mode $corner $pins $parasitics $worst $worst_pin]
if {[llength $over]} {
  foreach item [lrange [lsort -real -decreasing -index 0 $over] 0 9] {
    puts [format "clock_slew: %s %s, slew %.1f ps against a limit of %s ps at %s" $mode $corner {*}$item]
  }
  puts "clock_slew: FAIL $mode $corner, [llength $over] pins over their limit"
  exit 1
}
puts "clock_slew: PASS $mode $corner"

source [file join [file dirname [info script]] .. flow setup.tcl]
set views $::env(CHECK_VIEWS)
set mode $::env(CHECK_MODE)
set sdc_file $views/rhea_ess_$mode.sdc

read_verilog $views/rhea_ess.v
link_design rhea_ess

# Every object that the SDC names must be found in the netlist, so any warning or error while reading fails.
utl::teeStringBegin
set status [catch {read_sdc $sdc_file} message]
set report [utl::teeStringEnd]
if {$status} {
  puts "views_sdc: FAIL, $mode: read_sdc stopped: $message"
  exit 1
}
set faults [regexp -all -line {^.*(WARNING|ERROR).*$} $report]
if {$faults > 0} {
  puts "views_sdc: FAIL, $mode: $faults warnings or errors while reading $sdc_file"
  exit 1
}

# Every register must have exactly one clock, and the SDC must leave no loop and no generated clock unresolved.
utl::teeStringBegin
check_setup -verbose -multiple_clock -no_clock -loops -generated_clocks
set report [utl::teeStringEnd]
set lines [llength [lsearch -all -regexp [split $report \n] {\S}]]
if {$lines > 0} {
  puts "views_sdc: FAIL, $mode: check_setup reports $lines lines on $sdc_file"
  exit 1
}

# WRITTEN REASONS
# Each line of the reasons file is MODE, then "to" and a pattern of endpoint names, or "from" and a pattern of the
# register that drives the endpoint through buffers and lockup latches, then the reason. Only * and ? are wild.
set reasons_file $::env(CHECK_REASONS)
if {[catch {open $reasons_file} file]} {
  puts "views_sdc: FAIL, $mode: cannot read $reasons_file"
  exit 1
}
set rules {}
set number 0
foreach line [split [read $file] \n] {
  incr number
  if {[regexp {^\s*(#|$)} $line]} continue
  if {![regexp {^(\S+)\s+(to|from)\s+(\S+)\s+\S} $line -> rule_mode kind pattern]} {
    puts "views_sdc: FAIL, $mode: line $number of $reasons_file is not MODE to|from PATTERN REASON"
    exit 1
  }
  if {$rule_mode ni $::env(VIEW_MODES)} {
    puts "views_sdc: FAIL, $mode: line $number of $reasons_file names $rule_mode, which is no mode"
    exit 1
  }
  if {$rule_mode eq $mode} {
    lappend rules [list $number $kind [string map {\\ \\\\ [ \\[ ] \\]} $pattern] $pattern]
  }
}
close $file

# The register behind an endpoint, or nothing where logic other than buffers and lockup latches comes first.
set registers {}
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}
proc scan_source {pin} {
  for {set step 0} {$step < 50} {incr step} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
      return ""
    }
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {[regexp {^(BUF|HB|INV)} $master]} {
      set pin [get_pins [get_full_name $cell]/A]
    } elseif {[regexp {^DLL} $master]} {
      set pin [get_pins [get_full_name $cell]/D]
    } elseif {[dict exists $::registers [get_full_name $cell]]} {
      return [get_full_name $cell]
    } else {
      return ""
    }
  }
  return ""
}

# UNCONSTRAINED ENDPOINTS
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints
set report [utl::redirectStringEnd]
set unconstrained 0
# check_setup writes "There is 1 unconstrained endpoint." for one and "There are N unconstrained endpoints." for more.
regexp {There (?:is|are) (\d+) unconstrained endpoints?\.} $report -> unconstrained
set endpoints [lmap line [lrange [split [string trim $report] \n] 1 end] {string trim $line}]
if {[llength $endpoints] != $unconstrained} {
  puts "views_sdc: FAIL, $mode: check_setup counts $unconstrained unconstrained endpoints and lists [llength $endpoints]"
  exit 1
}

set covered [dict create]
set missing {}
foreach endpoint $endpoints {
  set object [get_pins -quiet $endpoint]
  if {$object eq ""} {
    set object [sta::get_port_pin [get_ports $endpoint]]
  }
  set source ""
  set found 0
  foreach rule $rules {
    lassign $rule number kind glob
    if {$kind eq "from" && $source eq ""} {
      set source [scan_source $object]
    }
    if {[string match $glob [expr {$kind eq "to" ? $endpoint : $source}]]} {
      dict incr covered $number
      set found 1
      break
    }
  }
  if {!$found} {
    lappend missing $endpoint
  }
}

set faults 0
if {[llength $missing] > 0} {
  puts "views_sdc: FAIL, $mode: [llength $missing] unconstrained endpoints without a written reason in $reasons_file,\
    such as [join [lrange $missing 0 4] {, }]"
  incr faults
}
foreach rule $rules {
  lassign $rule number kind glob pattern
  if {![dict exists $covered $number]} {
    puts "views_sdc: FAIL, $mode: line $number of $reasons_file ($kind $pattern) matches no unconstrained endpoint"
    incr faults
  }
}
if {$faults > 0} {
  exit 1
}
set counts [lmap rule $rules {format "%d %s %s" [dict get $covered [lindex $rule 0]] [lindex $rule 1] [lindex $rule 3]}]
puts "views_sdc: PASS, $mode: [llength [all_clocks]] clocks, [llength [all_inputs]] inputs and\
  [llength [all_outputs]] outputs read from $sdc_file, $unconstrained endpoints unconstrained[join [lmap count $counts {
  string cat ", " $count
}] {}]"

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
# Unconstrained endpoints are counted but not judged here, because case analysis holds some of them constant
# (in shift OpenSTA also disables each clock gate's CLK to GCLK arc while SE is held at 1).
utl::teeStringBegin
check_setup -verbose -multiple_clock -no_clock -loops -generated_clocks
set report [utl::teeStringEnd]
set lines [llength [lsearch -all -regexp [split $report \n] {\S}]]
if {$lines > 0} {
  puts "views_sdc: FAIL, $mode: check_setup reports $lines lines on $sdc_file"
  exit 1
}
utl::redirectStringBegin
check_setup -unconstrained_endpoints
set report [utl::redirectStringEnd]
set unconstrained 0
regexp {There are (\d+) unconstrained endpoints} $report -> unconstrained
puts "views_sdc: PASS, $mode: [llength [all_clocks]] clocks, [llength [all_inputs]] inputs and\
  [llength [all_outputs]] outputs read from $sdc_file, $unconstrained endpoints unconstrained"

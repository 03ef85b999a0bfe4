set build $::env(FLOW_BUILD)
set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/liberty_suppressions.tcl
foreach vt $::env(ASAP7_USE_VT) {
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*] {
    read_liberty $lib
  }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

read_db $build/final/6_final.odb
read_spef $build/final/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS)/$::env(VIEW_MODE).sdc
set_propagated_clock [all_clocks]
set sdc_file $build/final/rhea_ess_$::env(VIEW_MODE).sdc
write_sdc $sdc_file

# SCAN ENABLE IN SHIFT
# Holding scan_en at its port shuts every clock gate in OpenSTA with the kit's ICG model, so the shift SDC is written
# with the scan flops' SE pins held instead. The comment written with it gives the reason.
set port_case {set_case_analysis 1 [get_ports {scan_en}]}
set file [open $sdc_file]
set text [read $file]
close $file
if {[string first $port_case $text] >= 0} {
  set port_reference "-reference_pin \[get_pins {[get_full_name [lindex [at_mean_arrival clk] end]]}\]"
  set references [expr {([string length $text] - [string length [string map [list $port_reference {}] $text]]) \
    / [string length $port_reference]}]
  if {$references == 0} {
    error "mode_sdc: no port delay counts from $port_reference"
  }

  set scan_enables {[get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH*"] -filter "lib_pin_name == SE"]}
  set pins [subst $scan_enables]
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 $pins

  # The port delays were placed while the gates were shut, so the register nearest the mean is picked again.
  set gate_reference "-reference_pin \[get_pins {[get_full_name [lindex [at_mean_arrival clk] end]]}\]"
  set comment {# scan_en is held at 1 on the scan flops' SE pins rather than at its port. In the kit's ICG model
# the CLK to GCLK arc that carries the rising edge has no condition, and a falling-only arc has the condition
# ENA + !ENA * SE. OpenSTA disables the unconditional arc while that condition is held true, so with scan_en held at
# its port every register behind a clock gate would be left unclocked. The gates stay open here and their SE pins
# are timed from the port. The port delays count from the register nearest the mean clk arrival with the gates open.}
  set text [string map [list $port_case "$comment\nset_case_analysis 1 $scan_enables" $port_reference $gate_reference] $text]
  set file [open $sdc_file w]
  puts -nonewline $file $text
  close $file
  puts "mode_sdc: scan_en held on [llength $pins] SE pins, $references port delays moved to $gate_reference"
}

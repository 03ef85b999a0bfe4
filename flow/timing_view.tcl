set build $::env(FLOW_BUILD)
set platform $::env(FLOW_HOME)/platforms/asap7
set final $build/final
set corner $::env(VIEW_CORNER)
set ::env(SIGNOFF_ROLE) $corner

# LIBRARIES OF ONE CORNER
source $platform/liberty_suppressions.tcl
set tag [dict get {slow SS typical TT fast FF} $corner]
foreach vt $::env(ASAP7_USE_VT) {
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${tag}_nldm_2*.lib*] {
    if {[string match *_250407.* $lib]} continue
    read_liberty $lib
  }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

read_db $final/6_final.odb
read_spef $final/rhea_ess_$corner.spef
set ::clock_tree_built 1

# The SDC's driving cells are skipped, since write_timing_model adds the clock port's driver to every arc
# and set_drive does not remove a driving cell. The chip times its own drivers into the model's pins.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(CONSTRAINTS)/func.sdc
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

set lib_file $final/rhea_ess_$corner.lib
write_timing_model -library_name rhea_ess_$corner $lib_file

# SUPPLY PINS AND CELL AREA
# write_timing_model gives the supply ports as signal inputs and leaves the semicolon off the area. The supplies
# become pg_pins, as in the kit's libraries, so that the model's signal pins are the netlist's ports.
set file [open $lib_file]
set text [read $file]
close $file
if {![regexp {\n  nom_voltage\s*:\s*([0-9.]+);} $text -> voltage]} {
  puts "timing_view: $lib_file has no nom_voltage"
  exit 1
}
set voltage_maps {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set name [$bterm getName]
  switch [$bterm getSigType] {
    POWER { set level $voltage; set type primary_power }
    GROUND { set level 0; set type primary_ground }
    default continue
  }
  append voltage_maps "\n  voltage_map ($name, $level);"
  set pg_pin "pg_pin(\"$name\") {\n      pg_type : $type;\n      voltage_name : \"$name\";\n    }"
  if {[regsub "pin\\(\"$name\"\\) \{\[^\}\]*\}" $text $pg_pin text] != 1} {
    puts "timing_view: $lib_file does not have exactly one pin $name"
    exit 1
  }
}
regsub {\n  nom_voltage[^\n]*} $text "&$voltage_maps" text
regsub {(\n\s*area\s*:\s*[0-9.]+)[ \t]*\n} $text "\\1;\n" text
set file [open $lib_file w]
puts -nonewline $file $text
close $file

# CLOCK INSERTION
# The integration notes quote the mean arrival at the registers and each macro clock pin's offset from it.
foreach clock {clk tck} {
  puts [format "timing_view: %s %s mean insertion %.1f ps" $corner $clock [mean_clock_arrival $clock]]
}
report_clock_latency -clock clk
set clk_mean [mean_clock_arrival clk]
set macros [get_cells -hierarchical -filter "ref_name =~ fake*"]
# The pins' arrivals are read without the SDC's derates, as the mean is, and as sign-off's skew reads them.
foreach pin [get_pins -of_objects $macros -filter "name =~ *clk"] {
  set arrival [::clock_arrival::at_vertex [lindex [[sta::find_pin [get_full_name $pin]] vertices] 0] rise 1]
  set arrival [sta::time_sta_ui [lindex [dict values [dict get $arrival clk]] 0]]
  puts [format "timing_view: %s %s at %.1f ps, %+.1f ps from the mean" $corner [get_full_name $pin] $arrival \
    [expr {$arrival - $clk_mean}]]
}

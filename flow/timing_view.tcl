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
read_spef $final/6_final.spef
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# write_timing_model adds the clock port's driving cell to every arc, so the inputs are driven ideally here.
set_drive 0 [all_inputs]
write_timing_model -library_name rhea_ess_$corner $final/rhea_ess_$corner.lib

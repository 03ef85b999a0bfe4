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
read_sdc constraints/$::env(VIEW_MODE).sdc
set_propagated_clock [all_clocks]
write_sdc $build/final/rhea_ess_$::env(VIEW_MODE).sdc

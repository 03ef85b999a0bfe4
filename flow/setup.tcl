set build $::env(FLOW_BUILD)
set platform $::env(FLOW_HOME)/platforms/asap7
set macro_masters {fakeram_256x128 fakeram_256x64 fakeregfile_128x64}
source [file join [file dirname [info script]] settings.tcl]

# LIBRARIES
source $platform/liberty_suppressions.tcl
# The spare gates are dont_touch and get their supplies when they are placed, so global_connect's note on each is
# left out.
suppress_message ODB 383
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(ASAP7_USE_VT) {
  set tag [string range $vt 0 end-2]
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*] {
    read_liberty $lib
  }
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
  read_liberty $platform/lib/NLDM/$macro.lib
}

set build $::env(FLOW_BUILD)
source [file join [file dirname [info script]] settings.tcl]
set platform $::env(FLOW_HOME)/platforms/asap7
set macro_masters {fakeram_256x128 fakeram_256x64 fakeregfile_128x64}

# CORNERS
# Setup is repaired at SS and hold at FF in one session. The macros have one typical view, read at both.
source $platform/liberty_suppressions.tcl
# The spare gates are dont_touch and get their supplies when they are placed, so global_connect's note on each is
# left out.
suppress_message ODB 383
# A stage that sets ::with_typical before sourcing this file loads TT as a third corner, as sign-off reads it.
set corner_names {slow fast}
set corner_tags {SS FF}
if {[info exists ::with_typical] && $::with_typical} {
  lappend corner_names typical
  lappend corner_tags TT
}
define_corners {*}$corner_names
foreach corner $corner_names tag $corner_tags {
  foreach vt $::env(ASAP7_USE_VT) {
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${tag}_nldm_2*.lib*] {
      if {[string match *_250407.* $lib]} continue
      read_liberty -corner $corner $lib
    }
  }
  foreach macro $macro_masters {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
}

proc read_constraints {} {
  read_sdc constraints/rhea_ess.sdc
  source $::platform/setRC.tcl
  set_routing_layers -signal [join $::signal_layers -] -clock [join $::clock_layers -]
  set_dont_use $::env(DONT_USE_CELLS)
}

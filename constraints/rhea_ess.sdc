set clk_period 1176
set constraints [file dirname [info script]]

source /opt/signoff/sdc.tcl
source [file join $constraints clocks.sdc]

# No case analysis holds test_mode or scan_en here, so shift paths are timed and repaired together with the functional ones.
source [file join $constraints ports.sdc]

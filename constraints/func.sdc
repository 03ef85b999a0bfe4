set clk_period 1176
set constraints [file dirname [info script]]

source /opt/signoff/sdc.tcl
source [file join $constraints clocks.sdc]

# CASE ANALYSIS
# Function holds scan_en and test_mode low.
# test_mode comes from the last stage of its synchronizer, whose only output is QN, so the pin holds the inverse.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_pins {u_test.u_test_mode_sync.q*/QN}]

source [file join $constraints ports.sdc]

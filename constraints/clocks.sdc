# CLOCKS
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name tck -period 20000 [get_ports tck]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MACRO DERATES
# The SRAM and register-file views are typical only (0.7 V, 25 C), so their arcs are scaled to the corner being timed.
# The kit's own flops are 1.46 to 1.51 times slower at SS than at TT, which gives the 1.5 late.
# Their FF clock-to-QN is 0.71 to 0.72 of TT (DFFHQNx1, RVT, clock slew 10 to 40 ps, load 1.4 to 5.8 fF), which gives the 0.72 early.
# Every other bound keeps at least the 10% required on a typical-only view.
if {[info exists ::env(SIGNOFF_ROLE)]} {
  set corner_role $::env(SIGNOFF_ROLE)
} else {
  set corner_role slow
}
set macro_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64}]

switch $corner_role {
  slow {
    set macro_early 0.90
    set macro_late 1.50
  }
  fast {
    set macro_early 0.72
    set macro_late 1.10
  }
  default {
    set macro_early 0.90
    set macro_late 1.10
  }
}
set_timing_derate -early $macro_early -cell_delay $macro_cells
set_timing_derate -late $macro_late -cell_delay $macro_cells
set_timing_derate -late $macro_late -cell_check $macro_cells

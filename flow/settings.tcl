# FLOORPLAN
set core_utilization 0.54                 ;# standard cells and macros over the core
set core_aspect 1.5                       ;# width over height
set core_margin 2.16                      ;# die edge to core, a multiple of rows and M4 tracks
set macro_halo 2.0                        ;# rows cut around every macro
set pin_channel 12.0                      ;# between two macros whose pins face each other
set pair_gap 0.48                         ;# between the stacked pair halves, ten M4 tracks
set west_share 0.6                        ;# of the width beside the macro row, to the west column
set scan_pitch 12.5                       ;# one scan_in/scan_out pair per stripe

# LAYERS
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set supply_layers {M8 M9}
set pin_layer_horizontal M4
set pin_layer_vertical M5

# PLACEMENT
set place_density 0.62
set spare_pitch 24.0                      ;# between neighbouring spare groups

source flow/settings.tcl

# SQUARE CORE, SIGNALS ON M8, NO HALO
set core_aspect 1.0
set signal_layers {M2 M8}
set macro_halo 0.0

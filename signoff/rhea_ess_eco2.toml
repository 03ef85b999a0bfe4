include = ["signoff/rhea_ess.limits.toml", "signoff/rhea_ess.common.toml"]
name = "rhea_ess"
design = "$eco/design.json"

# Release 1.2's build folder and the ECO's, which make passes as -D build=FOLDER -D eco=FOLDER.
[vars]
build = "build/flow"
eco = "build/eco2"
constraints = "$eco/constraints"

# The patched RTL's synthesis is the reference for equivalence.
[files]
synth = "$eco/synth/1_synth.v"
odb = "$eco/final/6_final.odb"
gds = "$eco/final/6_final.gds"

# METAL-ONLY CHANGE
[frozen]
start = "$build/final/6_final.odb"
keep = ["ports", "pins", "outline", "base_layers", "clock_tree"]
layers = ["M8", "M9", "V7", "V8"]
reason = """ECO 2 rewires spare cells of release 1.2 in M1 to M7 and changes nothing else, so the ports, pins, outline, \
cells, fill and clock tree stay as they were. M8, M9, V7 and V8 carry only the grid. V5 and V6 also carry the signal \
vias of any net rerouted above M4, so their supply shapes are held by the grid and IR checks instead."""

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist"]
reason = "rst_n reaches the clk domain through the two flops of reset_sync, on its assertion as on its release"

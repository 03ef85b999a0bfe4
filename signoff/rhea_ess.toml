include = "signoff/rhea_ess.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth/1_synth.v"
odb = "build/flow/final/6_final.odb"
gds = "build/flow/final/6_final.gds"

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

# PORTS THAT THE LIMITS LEAVE OPEN
# Clocks and resets have no budget, only the driver of every input.
[[timing.port]]
name = ["clk", "tck", "rst_n", "trst_n"]
modes = ["func", "shift", "capture", "mbist"]
driver = "BUFx2_ASAP7_75t_R"

# Functional ports keep their functional budgets in shift, where they reach scan flops.
[[timing.port]]
name = "vox_in_*"
modes = ["shift"]
input_ns = [0.0, 0.59]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "vox_out_*"
modes = ["shift"]
output_ns = [0.0, 0.53]
load_ff = 10

[[timing.port]]
name = ["ray_in_*", "seg_out_*"]
modes = ["shift"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

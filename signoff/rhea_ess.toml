include = ["signoff/rhea_ess.limits.toml", "signoff/rhea_ess.common.toml"]
design = "design.json"

# The flow's build folder, which make passes as -D build=FOLDER.
[vars]
build = "build/flow"
constraints = "constraints"

[files]
synth = "$build/synth/1_synth.v"
odb = "$build/final/6_final.odb"
gds = "$build/final/6_final.gds"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist"]
reason = "rst_n asserts asynchronously and is released through reset_sync"

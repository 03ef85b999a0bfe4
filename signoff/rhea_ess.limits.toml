kind = "block"
kit = "asap7"
cells = 96000                  # ceiling, twice the planned 48,000

[limits]
ir_drop_pct = 2.4              # 3% at 1.25 times the workload's peak

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 1.5
macro_mw.fakeram_256x64 = 1.0
macro_mw.fakeregfile_128x64 = 1.0

[timing]
max_delay_ns = 1.176           # crossings and asynchronous inputs, one clk period

# CLOCKS BY MODE

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk"
modes = ["capture"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk"
modes = ["mbist"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "tck"
modes = ["func", "shift", "capture", "mbist"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.035]

# PORT BUDGETS

[[timing.port]]
name = "vox_in_*"
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.59]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "vox_out_*"
modes = ["func", "capture", "mbist"]
output_ns = [0.0, 0.53]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ray_in_*"
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "seg_out_*"
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["tms", "tdi", "tdo", "tdo_en"]
modes = ["func", "shift", "capture", "mbist"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# THROUGHPUT AND FIXED LATENCIES

[[goal]]
figure = "bench_build_cycles"
max = 2100000

[[goal]]
figure = "bench_lane_visits_per_kcycle"
min = 950

[[goal]]
figure = "bench_passthrough_cycles"
max = 4

[[goal]]
figure = "bench_step_cycles"
max = 6

# Outline at RTL freeze: the frozen netlist at 54% starting utilization, 3:2, with the core margins.
[[goal]]
figure = "die_area_um2"
max = 26787

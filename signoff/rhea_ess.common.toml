patience = 4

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
sdc = ["$constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["$constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["$constraints/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["$constraints/mbist.sdc"]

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

# Scan ports reach the stitched chains in every mode. Outside shift they keep the shift budget's share,
# 40% of the period, which is 4 ns of the 10 ns shift clock.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.4704]
output_ns = [0.0, 0.4704]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# POWER
# Activity comes from the second phase of the workload, in which both lanes traverse under a full voxel stream.
# The supplies are fed from the chip's bump array at 50 um pitch, with VDD and VSS alternating as a checkerboard
# (flow/bumps.tcl), six bumps a rail.
[power]
workload = "test=workload"
from_ns = "phase2_start_ns"
to_ns = "phase2_end_ns"
# Written by scripts/ir_grid.tcl (IR_TOML) from the bump map in flow/bumps.tcl and the grid of flow/pdn_grid.tcl:
# each bump feeds the M9 straps of its own rail under its 16 um pad, at points 2 um apart.
sources.VDD = [
  ["M9", 20.313, 9], ["M9", 20.313, 11], ["M9", 20.313, 13], ["M9", 20.313, 15], ["M9", 20.313, 17], ["M9", 20.313, 19], ["M9", 20.313, 21], ["M9", 20.313, 23], ["M9", 20.313, 25],
  ["M9", 26.563, 9], ["M9", 26.563, 11], ["M9", 26.563, 13], ["M9", 26.563, 15], ["M9", 26.563, 17], ["M9", 26.563, 19], ["M9", 26.563, 21], ["M9", 26.563, 23], ["M9", 26.563, 25],
  ["M9", 32.813, 9], ["M9", 32.813, 11], ["M9", 32.813, 13], ["M9", 32.813, 15], ["M9", 32.813, 17], ["M9", 32.813, 19], ["M9", 32.813, 21], ["M9", 32.813, 23], ["M9", 32.813, 25],
  ["M9", 120.313, 9], ["M9", 120.313, 11], ["M9", 120.313, 13], ["M9", 120.313, 15], ["M9", 120.313, 17], ["M9", 120.313, 19], ["M9", 120.313, 21], ["M9", 120.313, 23], ["M9", 120.313, 25],
  ["M9", 126.563, 9], ["M9", 126.563, 11], ["M9", 126.563, 13], ["M9", 126.563, 15], ["M9", 126.563, 17], ["M9", 126.563, 19], ["M9", 126.563, 21], ["M9", 126.563, 23], ["M9", 126.563, 25],
  ["M9", 132.813, 9], ["M9", 132.813, 11], ["M9", 132.813, 13], ["M9", 132.813, 15], ["M9", 132.813, 17], ["M9", 132.813, 19], ["M9", 132.813, 21], ["M9", 132.813, 23], ["M9", 132.813, 25],
  ["M9", 70.313, 59], ["M9", 70.313, 61], ["M9", 70.313, 63], ["M9", 70.313, 65], ["M9", 70.313, 67], ["M9", 70.313, 69], ["M9", 70.313, 71], ["M9", 70.313, 73], ["M9", 70.313, 75],
  ["M9", 76.563, 59], ["M9", 76.563, 61], ["M9", 76.563, 63], ["M9", 76.563, 65], ["M9", 76.563, 67], ["M9", 76.563, 69], ["M9", 76.563, 71], ["M9", 76.563, 73], ["M9", 76.563, 75],
  ["M9", 82.813, 59], ["M9", 82.813, 61], ["M9", 82.813, 63], ["M9", 82.813, 65], ["M9", 82.813, 67], ["M9", 82.813, 69], ["M9", 82.813, 71], ["M9", 82.813, 73], ["M9", 82.813, 75],
  ["M9", 170.313, 59], ["M9", 170.313, 61], ["M9", 170.313, 63], ["M9", 170.313, 65], ["M9", 170.313, 67], ["M9", 170.313, 69], ["M9", 170.313, 71], ["M9", 170.313, 73], ["M9", 170.313, 75],
  ["M9", 176.563, 59], ["M9", 176.563, 61], ["M9", 176.563, 63], ["M9", 176.563, 65], ["M9", 176.563, 67], ["M9", 176.563, 69], ["M9", 176.563, 71], ["M9", 176.563, 73], ["M9", 176.563, 75],
  ["M9", 182.813, 59], ["M9", 182.813, 61], ["M9", 182.813, 63], ["M9", 182.813, 65], ["M9", 182.813, 67], ["M9", 182.813, 69], ["M9", 182.813, 71], ["M9", 182.813, 73], ["M9", 182.813, 75],
  ["M9", 20.313, 109], ["M9", 20.313, 111], ["M9", 20.313, 113], ["M9", 20.313, 115], ["M9", 20.313, 117], ["M9", 20.313, 119], ["M9", 20.313, 121], ["M9", 20.313, 123], ["M9", 20.313, 125],
  ["M9", 26.563, 109], ["M9", 26.563, 111], ["M9", 26.563, 113], ["M9", 26.563, 115], ["M9", 26.563, 117], ["M9", 26.563, 119], ["M9", 26.563, 121], ["M9", 26.563, 123], ["M9", 26.563, 125],
  ["M9", 32.813, 109], ["M9", 32.813, 111], ["M9", 32.813, 113], ["M9", 32.813, 115], ["M9", 32.813, 117], ["M9", 32.813, 119], ["M9", 32.813, 121], ["M9", 32.813, 123], ["M9", 32.813, 125],
  ["M9", 120.313, 109], ["M9", 120.313, 111], ["M9", 120.313, 113], ["M9", 120.313, 115], ["M9", 120.313, 117], ["M9", 120.313, 119], ["M9", 120.313, 121], ["M9", 120.313, 123], ["M9", 120.313, 125],
  ["M9", 126.563, 109], ["M9", 126.563, 111], ["M9", 126.563, 113], ["M9", 126.563, 115], ["M9", 126.563, 117], ["M9", 126.563, 119], ["M9", 126.563, 121], ["M9", 126.563, 123], ["M9", 126.563, 125],
  ["M9", 132.813, 109], ["M9", 132.813, 111], ["M9", 132.813, 113], ["M9", 132.813, 115], ["M9", 132.813, 117], ["M9", 132.813, 119], ["M9", 132.813, 121], ["M9", 132.813, 123], ["M9", 132.813, 125],
]
sources.VSS = [
  ["M9", 67.188, 9], ["M9", 67.188, 11], ["M9", 67.188, 13], ["M9", 67.188, 15], ["M9", 67.188, 17], ["M9", 67.188, 19], ["M9", 67.188, 21], ["M9", 67.188, 23], ["M9", 67.188, 25],
  ["M9", 73.438, 9], ["M9", 73.438, 11], ["M9", 73.438, 13], ["M9", 73.438, 15], ["M9", 73.438, 17], ["M9", 73.438, 19], ["M9", 73.438, 21], ["M9", 73.438, 23], ["M9", 73.438, 25],
  ["M9", 79.688, 9], ["M9", 79.688, 11], ["M9", 79.688, 13], ["M9", 79.688, 15], ["M9", 79.688, 17], ["M9", 79.688, 19], ["M9", 79.688, 21], ["M9", 79.688, 23], ["M9", 79.688, 25],
  ["M9", 167.188, 9], ["M9", 167.188, 11], ["M9", 167.188, 13], ["M9", 167.188, 15], ["M9", 167.188, 17], ["M9", 167.188, 19], ["M9", 167.188, 21], ["M9", 167.188, 23], ["M9", 167.188, 25],
  ["M9", 173.438, 9], ["M9", 173.438, 11], ["M9", 173.438, 13], ["M9", 173.438, 15], ["M9", 173.438, 17], ["M9", 173.438, 19], ["M9", 173.438, 21], ["M9", 173.438, 23], ["M9", 173.438, 25],
  ["M9", 179.688, 9], ["M9", 179.688, 11], ["M9", 179.688, 13], ["M9", 179.688, 15], ["M9", 179.688, 17], ["M9", 179.688, 19], ["M9", 179.688, 21], ["M9", 179.688, 23], ["M9", 179.688, 25],
  ["M9", 17.188, 59], ["M9", 17.188, 61], ["M9", 17.188, 63], ["M9", 17.188, 65], ["M9", 17.188, 67], ["M9", 17.188, 69], ["M9", 17.188, 71], ["M9", 17.188, 73], ["M9", 17.188, 75],
  ["M9", 23.438, 59], ["M9", 23.438, 61], ["M9", 23.438, 63], ["M9", 23.438, 65], ["M9", 23.438, 67], ["M9", 23.438, 69], ["M9", 23.438, 71], ["M9", 23.438, 73], ["M9", 23.438, 75],
  ["M9", 29.688, 59], ["M9", 29.688, 61], ["M9", 29.688, 63], ["M9", 29.688, 65], ["M9", 29.688, 67], ["M9", 29.688, 69], ["M9", 29.688, 71], ["M9", 29.688, 73], ["M9", 29.688, 75],
  ["M9", 117.188, 59], ["M9", 117.188, 61], ["M9", 117.188, 63], ["M9", 117.188, 65], ["M9", 117.188, 67], ["M9", 117.188, 69], ["M9", 117.188, 71], ["M9", 117.188, 73], ["M9", 117.188, 75],
  ["M9", 123.438, 59], ["M9", 123.438, 61], ["M9", 123.438, 63], ["M9", 123.438, 65], ["M9", 123.438, 67], ["M9", 123.438, 69], ["M9", 123.438, 71], ["M9", 123.438, 73], ["M9", 123.438, 75],
  ["M9", 129.688, 59], ["M9", 129.688, 61], ["M9", 129.688, 63], ["M9", 129.688, 65], ["M9", 129.688, 67], ["M9", 129.688, 69], ["M9", 129.688, 71], ["M9", 129.688, 73], ["M9", 129.688, 75],
  ["M9", 67.188, 109], ["M9", 67.188, 111], ["M9", 67.188, 113], ["M9", 67.188, 115], ["M9", 67.188, 117], ["M9", 67.188, 119], ["M9", 67.188, 121], ["M9", 67.188, 123], ["M9", 67.188, 125],
  ["M9", 73.438, 109], ["M9", 73.438, 111], ["M9", 73.438, 113], ["M9", 73.438, 115], ["M9", 73.438, 117], ["M9", 73.438, 119], ["M9", 73.438, 121], ["M9", 73.438, 123], ["M9", 73.438, 125],
  ["M9", 79.688, 109], ["M9", 79.688, 111], ["M9", 79.688, 113], ["M9", 79.688, 115], ["M9", 79.688, 117], ["M9", 79.688, 119], ["M9", 79.688, 121], ["M9", 79.688, 123], ["M9", 79.688, 125],
  ["M9", 167.188, 109], ["M9", 167.188, 111], ["M9", 167.188, 113], ["M9", 167.188, 115], ["M9", 167.188, 117], ["M9", 167.188, 119], ["M9", 167.188, 121], ["M9", 167.188, 123], ["M9", 167.188, 125],
  ["M9", 173.438, 109], ["M9", 173.438, 111], ["M9", 173.438, 113], ["M9", 173.438, 115], ["M9", 173.438, 117], ["M9", 173.438, 119], ["M9", 173.438, 121], ["M9", 173.438, 123], ["M9", 173.438, 125],
  ["M9", 179.688, 109], ["M9", 179.688, 111], ["M9", 179.688, 113], ["M9", 179.688, 115], ["M9", 179.688, 117], ["M9", 179.688, 119], ["M9", 179.688, 121], ["M9", 179.688, 123], ["M9", 179.688, 125],
]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after global placement, and scan_out is tied low until then"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches between scan cells of different clock gates or tree branches, transparent while the clock is low"

# RESERVED INPUTS
[[allow]]
what = "unread_input"
names = ["ray_in_data[96]", "ray_in_data[97]", "ray_in_data[98]", "ray_in_data[99]", "ray_in_data[100]", "ray_in_data[101]", "ray_in_data[102]"]
reason = "bits 102 to 96 of a ray descriptor are reserved and ignored, so synthesis leaves them unread"

# GOALS OF THE IMPLEMENTATION
[[goal]]
figure = "clock_skew_ns"
max = 0.080

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.test_mode_tck", "u_tap.mbist_run_tck", "u_mbist.mbist_done"]
reason = "levels that change once per test setup or MBIST run, each passed into the other clock through sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.mbist_fail"]
to = ["u_tap.status_fail"]
reason = "the fail bits hold still while MBIST done is high, and the TAP copies them when its synchronized done rises"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["capture"]
reason = "in test_mode the rst_n pin drives the reset of every scanned flop directly, as a tester input that stays still during capture unless a pattern tests the reset"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "the 1149.1 TAP reset, asynchronous to tck by definition; tms is held high while it is released, so the controller stays in Test-Logic-Reset and no TAP register loads on the release"

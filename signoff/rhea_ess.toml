include = "signoff/rhea_ess.limits.toml"
design = "design.json"
patience = 4

# The flow's build folder, which make passes as -D build=FOLDER.
[vars]
build = "build/flow"

[files]
synth = "$build/synth/1_synth.v"
odb = "$build/final/6_final.odb"
gds = "$build/final/6_final.gds"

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
# The supplies are fed from the chip's bumps, 50 um apart for each rail, with the VSS array offset by 25 um in x
# and y from the VDD array. Each bump sits over an M9 strap and feeds it over a 16 um pad, given as points 2 um apart.
[power]
workload = "test=workload"
from_ns = "phase2_start_ns"
to_ns = "phase2_end_ns"
sources.VDD = [
  ["M9", 39.66, 9.0], ["M9", 39.66, 11.0], ["M9", 39.66, 13.0], ["M9", 39.66, 15.0], ["M9", 39.66, 17.0], ["M9", 39.66, 19.0], ["M9", 39.66, 21.0], ["M9", 39.66, 23.0], ["M9", 39.66, 25.0],
  ["M9", 39.66, 59.0], ["M9", 39.66, 61.0], ["M9", 39.66, 63.0], ["M9", 39.66, 65.0], ["M9", 39.66, 67.0], ["M9", 39.66, 69.0], ["M9", 39.66, 71.0], ["M9", 39.66, 73.0], ["M9", 39.66, 75.0],
  ["M9", 39.66, 109.0], ["M9", 39.66, 111.0], ["M9", 39.66, 113.0], ["M9", 39.66, 115.0], ["M9", 39.66, 117.0], ["M9", 39.66, 119.0], ["M9", 39.66, 121.0], ["M9", 39.66, 123.0], ["M9", 39.66, 125.0],
  ["M9", 89.66, 9.0], ["M9", 89.66, 11.0], ["M9", 89.66, 13.0], ["M9", 89.66, 15.0], ["M9", 89.66, 17.0], ["M9", 89.66, 19.0], ["M9", 89.66, 21.0], ["M9", 89.66, 23.0], ["M9", 89.66, 25.0],
  ["M9", 89.66, 59.0], ["M9", 89.66, 61.0], ["M9", 89.66, 63.0], ["M9", 89.66, 65.0], ["M9", 89.66, 67.0], ["M9", 89.66, 69.0], ["M9", 89.66, 71.0], ["M9", 89.66, 73.0], ["M9", 89.66, 75.0],
  ["M9", 89.66, 109.0], ["M9", 89.66, 111.0], ["M9", 89.66, 113.0], ["M9", 89.66, 115.0], ["M9", 89.66, 117.0], ["M9", 89.66, 119.0], ["M9", 89.66, 121.0], ["M9", 89.66, 123.0], ["M9", 89.66, 125.0],
  ["M9", 139.66, 9.0], ["M9", 139.66, 11.0], ["M9", 139.66, 13.0], ["M9", 139.66, 15.0], ["M9", 139.66, 17.0], ["M9", 139.66, 19.0], ["M9", 139.66, 21.0], ["M9", 139.66, 23.0], ["M9", 139.66, 25.0],
  ["M9", 139.66, 59.0], ["M9", 139.66, 61.0], ["M9", 139.66, 63.0], ["M9", 139.66, 65.0], ["M9", 139.66, 67.0], ["M9", 139.66, 69.0], ["M9", 139.66, 71.0], ["M9", 139.66, 73.0], ["M9", 139.66, 75.0],
  ["M9", 139.66, 109.0], ["M9", 139.66, 111.0], ["M9", 139.66, 113.0], ["M9", 139.66, 115.0], ["M9", 139.66, 117.0], ["M9", 139.66, 119.0], ["M9", 139.66, 121.0], ["M9", 139.66, 123.0], ["M9", 139.66, 125.0],
  ["M9", 189.66, 9.0], ["M9", 189.66, 11.0], ["M9", 189.66, 13.0], ["M9", 189.66, 15.0], ["M9", 189.66, 17.0], ["M9", 189.66, 19.0], ["M9", 189.66, 21.0], ["M9", 189.66, 23.0], ["M9", 189.66, 25.0],
  ["M9", 189.66, 59.0], ["M9", 189.66, 61.0], ["M9", 189.66, 63.0], ["M9", 189.66, 65.0], ["M9", 189.66, 67.0], ["M9", 189.66, 69.0], ["M9", 189.66, 71.0], ["M9", 189.66, 73.0], ["M9", 189.66, 75.0],
  ["M9", 189.66, 109.0], ["M9", 189.66, 111.0], ["M9", 189.66, 113.0], ["M9", 189.66, 115.0], ["M9", 189.66, 117.0], ["M9", 189.66, 119.0], ["M9", 189.66, 121.0], ["M9", 189.66, 123.0], ["M9", 189.66, 125.0],
]
sources.VSS = [
  ["M9", 14.66, 34.0], ["M9", 14.66, 36.0], ["M9", 14.66, 38.0], ["M9", 14.66, 40.0], ["M9", 14.66, 42.0], ["M9", 14.66, 44.0], ["M9", 14.66, 46.0], ["M9", 14.66, 48.0], ["M9", 14.66, 50.0],
  ["M9", 14.66, 84.0], ["M9", 14.66, 86.0], ["M9", 14.66, 88.0], ["M9", 14.66, 90.0], ["M9", 14.66, 92.0], ["M9", 14.66, 94.0], ["M9", 14.66, 96.0], ["M9", 14.66, 98.0], ["M9", 14.66, 100.0],
  ["M9", 64.66, 34.0], ["M9", 64.66, 36.0], ["M9", 64.66, 38.0], ["M9", 64.66, 40.0], ["M9", 64.66, 42.0], ["M9", 64.66, 44.0], ["M9", 64.66, 46.0], ["M9", 64.66, 48.0], ["M9", 64.66, 50.0],
  ["M9", 64.66, 84.0], ["M9", 64.66, 86.0], ["M9", 64.66, 88.0], ["M9", 64.66, 90.0], ["M9", 64.66, 92.0], ["M9", 64.66, 94.0], ["M9", 64.66, 96.0], ["M9", 64.66, 98.0], ["M9", 64.66, 100.0],
  ["M9", 114.66, 34.0], ["M9", 114.66, 36.0], ["M9", 114.66, 38.0], ["M9", 114.66, 40.0], ["M9", 114.66, 42.0], ["M9", 114.66, 44.0], ["M9", 114.66, 46.0], ["M9", 114.66, 48.0], ["M9", 114.66, 50.0],
  ["M9", 114.66, 84.0], ["M9", 114.66, 86.0], ["M9", 114.66, 88.0], ["M9", 114.66, 90.0], ["M9", 114.66, 92.0], ["M9", 114.66, 94.0], ["M9", 114.66, 96.0], ["M9", 114.66, 98.0], ["M9", 114.66, 100.0],
  ["M9", 164.66, 34.0], ["M9", 164.66, 36.0], ["M9", 164.66, 38.0], ["M9", 164.66, 40.0], ["M9", 164.66, 42.0], ["M9", 164.66, 44.0], ["M9", 164.66, 46.0], ["M9", 164.66, 48.0], ["M9", 164.66, 50.0],
  ["M9", 164.66, 84.0], ["M9", 164.66, 86.0], ["M9", 164.66, 88.0], ["M9", 164.66, 90.0], ["M9", 164.66, 92.0], ["M9", 164.66, 94.0], ["M9", 164.66, 96.0], ["M9", 164.66, 98.0], ["M9", 164.66, 100.0],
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
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist"]
reason = "rst_n asserts asynchronously and is released through reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["capture"]
reason = "in test_mode the rst_n pin drives the reset of every scanned flop directly, as a tester input that stays still during capture unless a pattern tests the reset"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "the 1149.1 TAP reset, asynchronous to tck by definition; tms is held high while it is released, so the controller stays in Test-Logic-Reset and no TAP register loads on the release"

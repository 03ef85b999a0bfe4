{
  "top": "rhea_ess",
  "files": [
    "rtl/rhea_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/rf_128x64.sv",
    "rtl/test_ctrl.sv",
    "rtl/tap_ctrl.sv",
    "rtl/mbist_ctrl.sv",
    "rtl/vox_ingress.sv",
    "rtl/minmax_reducer.sv",
    "rtl/vox_pipe.sv",
    "rtl/pyramid_builder.sv",
    "rtl/node_store.sv",
    "rtl/ray_frontend.sv",
    "rtl/child_test.sv",
    "rtl/trav_lane.sv",
    "rtl/seg_merge.sv",
    "rtl/rhea_ess.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.176, "target_ns": 1.176},
    {"port": "tck", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "trst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "rhea_tb",
    "files": ["tb/macros/macro_fault_pkg.sv", "model/rhea_model_pkg.sv", "tb/rhea_stim_pkg.sv", "tb/rhea_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=throughput", "+test=mbist", "+test=mbist_fault", "+test=mbist_close", "+test=resets", "+test=tap"]
  },
  "spec": "doc/interface.rst",
  "model": "model/rhea_model_pkg.sv",
  "macros": ["fakeram_256x128", "fakeram_256x64", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}

{
  "top": "cpe_top",
  "files": [
    "rtl/cpe_pkg.sv",
    "rtl/cpe_trig_pkg.sv",
    "rtl/cpe_sync.sv",
    "rtl/cpe_clock_gate.sv",
    "rtl/cpe_sram_64x64.sv",
    "rtl/cpe_estimator.sv",
    "rtl/cpe_arctan.sv",
    "rtl/cpe_phase_extract.sv",
    "rtl/cpe_delay_line.sv",
    "rtl/cpe_derotator.sv",
    "rtl/cpe_slicer.sv",
    "rtl/cpe_lane.sv",
    "rtl/cpe_clocks.sv",
    "rtl/cpe_tracker.sv",
    "rtl/cpe_slip_detect.sv",
    "rtl/cpe_slip_correct.sv",
    "rtl/cpe_regfile.sv",
    "rtl/cpe_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_root", "period_ns": 0.888889, "target_ns": 0.888889},
    {"port": "clk_fabric", "period_ns": 4.0, "target_ns": 4.0}
  ],
  "reset": {"port": "rst_root_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_fabric_n", "active": "low", "sync": true}],
  "bench": {
    "top": "cpe_tb",
    "files": ["tb/fakeregfile_64x64.sv", "tb/cpe_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=reset_root",
      "+test=reset_fabric",
      "+test=lane_change",
      "+test=slips",
      "+test=pilots",
      "+test=acquire",
      "+test=tracker",
      "+test=noisy_pilot",
      "+test=seeding",
      "+test=config_resets",
      "+test=ahb"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/cpe_model.py",
  "macros": ["fakeregfile_64x64", "cpe_lane"],
  "platform": "asap7",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/cpe_top.func.sdc"]},
  "goal": {"figure": "bench_symbols_per_cycle", "claimed": 64},
  "lineage": {"kind": "own", "documents": ["Carrier Phase Estimation in Multi-Subcarrier Coherent Optical Systems"]}
}

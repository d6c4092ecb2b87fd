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
    {"port": "clk_root", "period_ns": 0.833333, "target_ns": 0.833333},
    {"port": "clk_fabric", "period_ns": 4.0, "target_ns": 4.0}
  ],
  "reset": {"port": "rst_root_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_fabric_n", "active": "low", "sync": true}],
  "bench": {
    "top": "cpe_tb",
    "files": ["tb/fakeregfile_64x64.sv", "tb/cpe_tb.sv"],
    "inc": [],
    "data": ["tests/cases-1200"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +cases=tests/cases-1200",
      "+test=reset_root +cases=tests/cases-1200",
      "+test=reset_fabric +cases=tests/cases-1200",
      "+test=lane_change +cases=tests/cases-1200",
      "+test=slips +cases=tests/cases-1200",
      "+test=pilots +cases=tests/cases-1200",
      "+test=acquire +cases=tests/cases-1200",
      "+test=tracker +cases=tests/cases-1200",
      "+test=noisy_pilot +cases=tests/cases-1200",
      "+test=seeding +cases=tests/cases-1200",
      "+test=config_resets +cases=tests/cases-1200",
      "+test=ahb +cases=tests/cases-1200"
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

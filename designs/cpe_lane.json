{
  "top": "cpe_lane",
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
    "rtl/cpe_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_root",
      "period_ns": 0.888889,
      "target_ns": 0.888889
    },
    {
      "port": "clk_half",
      "period_ns": 1.777778,
      "target_ns": 1.777778
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "cpe_tb",
    "files": [
      "rtl/cpe_clocks.sv",
      "rtl/cpe_tracker.sv",
      "rtl/cpe_slip_detect.sv",
      "rtl/cpe_slip_correct.sv",
      "rtl/cpe_regfile.sv",
      "rtl/cpe_top.sv",
      "tb/fakeregfile_64x64.sv",
      "tb/cpe_tb.sv"
    ],
    "instance": "dut.u_lane[0]",
    "inc": [],
    "data": [
      "tests/cases"
    ],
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
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/cpe_lane.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Carrier Phase Estimation in Multi-Subcarrier Coherent Optical Systems"
    ]
  }
}

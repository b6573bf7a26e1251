{
  "top": "pimd",
  "files": [
    "rtl/pimd_clock_gate.sv",
    "rtl/pimd_reset_sync.sv",
    "rtl/pimd_sram_64x64.sv",
    "rtl/pimd_sram_256x64.sv",
    "rtl/pimd_sincos.sv",
    "rtl/pimd_lane.sv",
    "rtl/pimd_dwell.sv",
    "rtl/pimd_parser.sv",
    "rtl/pimd_generator.sv",
    "rtl/pimd_averager.sv",
    "rtl/pimd_reporter.sv",
    "rtl/pimd_stall.sv",
    "rtl/pimd.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 7.14, "target_ns": 7.14}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "pimd_tb",
    "files": ["tb/pimd_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=malformed",
      "+test=reset",
      "+test=bin_spacing",
      "+test=carrier_updates",
      "+test=list_counts",
      "+test=swap_positions",
      "+test=error_backlog"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pimd_model.py",
  "macros": ["RM_IHPSG13_1P_64x64_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/settings.tcl", "sdc": ["flow/constraints/func.sdc"]},
  "goal": {"figure": "bench_sweep_cycles", "claimed": 32768},
  "lineage": {"kind": "own", "documents": ["Automatic Datapath Optimization using E-Graphs"]}
}

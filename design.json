{
  "top": "acq",
  "files": [
    "rtl/acq_pkg.sv",
    "rtl/acq_clock_gate.sv",
    "rtl/acq_sync.sv",
    "rtl/acq_reset_sync.sv",
    "rtl/acq_input.sv",
    "rtl/acq_config.sv",
    "rtl/acq_code_store.sv",
    "rtl/acq_window.sv",
    "rtl/acq_lane.sv",
    "rtl/acq_dft8.sv",
    "rtl/acq_energy.sv",
    "rtl/acq_bank.sv",
    "rtl/acq_street.sv",
    "rtl/acq_sequencer.sv",
    "rtl/acq_detect.sv",
    "rtl/acq_report.sv",
    "rtl/acq_timebase.sv",
    "rtl/acq.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.6806, "target_ns": 8.6806},
    {"port": "tb_clk", "period_ns": 100.0, "target_ns": 100.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "tb_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "acq_tb",
    "files": ["tb/acq_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=stalls",
      "+test=config",
      "+test=core_reset",
      "+test=tb_reset",
      "+test=min_resets +verilator+rand+reset+2",
      "+test=live_rate",
      "+test=tag_change",
      "+test=saturate",
      "+test=edges",
      "+test=seam",
      "+test=seam_runs"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/acq_model.py",
  "macros": ["RM_IHPSG13_2P_512x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/acq_func.sdc"]},
  "goal": {"figure": "bench_sample_cycles", "claimed": 16},
  "lineage": {"kind": "own", "documents": []}
}

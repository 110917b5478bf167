{
  "top": "hai",
  "files": [
    "rtl/hai_sync.sv",
    "rtl/hai_clock_gate.sv",
    "rtl/hai_sram_64x256.sv",
    "rtl/hai_rf_64x64.sv",
    "rtl/hai_ingress.sv",
    "rtl/hai_hash.sv",
    "rtl/hai_credit.sv",
    "rtl/hai_tracker.sv",
    "rtl/hai_issue.sv",
    "rtl/hai_egress.sv",
    "rtl/hai_cfg.sv",
    "rtl/hai_cpl.sv",
    "rtl/hai_rdbuf.sv",
    "rtl/hai_rsp.sv",
    "rtl/hai.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.25, "target_ns": 1.25}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "hai_tb",
    "files": ["tb/hai_tb_pkg.sv", "tb/hai_ref.sv", "tb/hai_mesh.sv", "tb/hai_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 2,
    "plusargs": [
      "+test=workload +round_trip=160",
      "+test=workload +round_trip=160 +spread=40",
      "+test=short,writes",
      "+test=bank",
      "+test=mix,backpressure +seed=1",
      "+test=hazards,free_entries",
      "+test=credits",
      "+test=hash_change,load_timing",
      "+test=reset",
      "+test=reset_hash",
      "+test=reset_packets",
      "+test=errors,config,entry_reads,arrival"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/hai_ref.sv",
  "macros": ["fakeram7_64x256", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/hai_func.sdc"]},
  "goal": {"figure": "bench_rsp_lines_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}

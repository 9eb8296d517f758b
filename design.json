{
  "top": "icicle_hrr",
  "files": [
    "rtl/hrr_pkg.sv",
    "rtl/hrr_sync.sv",
    "rtl/hrr_reset_sync.sv",
    "rtl/hrr_reset_local.sv",
    "rtl/hrr_clock_gate.sv",
    "rtl/hrr_sram_64x256.sv",
    "rtl/hrr_ingress.sv",
    "rtl/hrr_alloc.sv",
    "rtl/hrr_xbar.sv",
    "rtl/hrr_bin.sv",
    "rtl/hrr_egress.sv",
    "rtl/hrr_spill_wr.sv",
    "rtl/hrr_spill_rd.sv",
    "rtl/hrr_ring_node.sv",
    "rtl/hrr_cfg_cdc.sv",
    "rtl/icicle_hrr.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.943, "target_ns": 0.943},
    {"port": "clk_ring", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_ring_n", "active": "low", "sync": false}],
  "bench": {
    "top": "hrr_tb",
    "files": ["sim/fakeram7_64x256.sv", "tb/hrr_ref_pkg.sv", "tb/hrr_axi_mem.sv", "tb/hrr_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=hotkey",
      "+test=latency",
      "+test=random,stray_write +seed=1",
      "+test=random,stray_read +seed=2",
      "+test=ring",
      "+test=fill",
      "+test=multispill",
      "+test=model_cases",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_both"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/hrr_ref_pkg.sv",
  "macros": ["fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_records_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}

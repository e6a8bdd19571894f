{
  "top": "larkana_uoc",
  "files": [
    "rtl/uoc_clamp_cell.sv",
    "rtl/uoc_clamp.sv",
    "rtl/uoc_clock_gate.sv",
    "rtl/uoc_sram_64x256.sv",
    "rtl/uoc_way_group.sv",
    "rtl/uoc_lookup.sv",
    "rtl/uoc_fill_buffer.sv",
    "rtl/uoc_allocator.sv",
    "rtl/uoc_invalidate.sv",
    "rtl/uoc_power_ctrl.sv",
    "rtl/uoc_op_queue.sv",
    "rtl/uoc_axi_regs.sv",
    "rtl/larkana_uoc.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.952, "target_ns": 0.952}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [
    {"port": "s_axi_aresetn", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "larkana_uoc_tb",
    "files": [
      "sim/fakeram7_64x256.sv",
      "model/uoc_model.sv",
      "tb/larkana_uoc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=order",
      "+test=entry",
      "+test=alloc",
      "+test=iso",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=domain",
      "+test=power",
      "+test=backpressure",
      "+test=axi",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/uoc_model.sv",
  "macros": ["fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/flow.sdc"]},
  "goal": {"figure": "bench_hit_uops_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}

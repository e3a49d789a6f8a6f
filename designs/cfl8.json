{
  "top": "cfl",
  "files": [
    "rtl/cfl_pkg.sv",
    "rtl/cfl_reset_sync.sv",
    "rtl/cfl_clock_gate.sv",
    "rtl/cfl_clock_reset.sv",
    "rtl/cfl_sram_stack.sv",
    "rtl/cfl_sram_ring.sv",
    "rtl/cfl_regs.sv",
    "rtl/cfl_ingest.sv",
    "rtl/cfl_context_rf.sv",
    "rtl/cfl_subdivide.sv",
    "rtl/cfl_stack.sv",
    "rtl/cfl_divide_snap.sv",
    "rtl/cfl_repair.sv",
    "rtl/cfl_ring.sv",
    "rtl/cfl.sv"
  ],
  "inc": [],
  "defines": ["CFL_CONTEXTS=8"],
  "clocks": [
    {"port": "clk_core", "period_ns": 1.176, "target_ns": 1.176}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_cfg_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "cfl_tb",
    "files": ["model/cfl_model.sv", "tb/cfl_tb_if.sv", "tb/cfl_tb_pkg.sv", "tb/cfl_tb.sv"],
    "inc": [],
    "defines": ["CFL_CONTEXTS=8"],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=mixed",
      "+test=arcs",
      "+test=long",
      "+test=polygon",
      "+test=depth",
      "+test=repair",
      "+test=registers",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=cfg_sync",
      "+test=slot"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cfl_model.sv",
  "macros": ["fakeram7_64x256", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/cfl_func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}

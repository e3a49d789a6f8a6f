{
  "top": "cfl",
  "files": [
    "build/eco/src/rtl/cfl_pkg.sv",
    "build/eco/src/rtl/cfl_reset_sync.sv",
    "build/eco/src/rtl/cfl_clock_gate.sv",
    "build/eco/src/rtl/cfl_clock_reset.sv",
    "build/eco/src/rtl/cfl_sram_stack.sv",
    "build/eco/src/rtl/cfl_sram_ring.sv",
    "build/eco/src/rtl/cfl_regs.sv",
    "build/eco/src/rtl/cfl_ingest.sv",
    "build/eco/src/rtl/cfl_context_rf.sv",
    "build/eco/src/rtl/cfl_subdivide.sv",
    "build/eco/src/rtl/cfl_stack.sv",
    "build/eco/src/rtl/cfl_divide_snap.sv",
    "build/eco/src/rtl/cfl_repair.sv",
    "build/eco/src/rtl/cfl_ring.sv",
    "build/eco/src/rtl/cfl.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cfl_tb",
    "files": [
      "build/eco/src/model/cfl_model.sv",
      "build/eco/src/tb/cfl_tb_if.sv",
      "build/eco/src/tb/cfl_tb_pkg.sv",
      "build/eco/src/tb/cfl_tb.sv"
    ],
    "inc": [],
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
  "model": "build/eco/src/model/cfl_model.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "eco/eco.mk",
    "sdc": [
      "constraints/cfl_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

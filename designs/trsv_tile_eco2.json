{
  "top": "trsv_tile",
  "files": [
    "build/eco2/src/rtl/common/trsv_pkg.sv",
    "build/eco2/src/rtl/common/trsv_assert_arm.sv",
    "build/eco2/src/rtl/common/trsv_clock_gate.sv",
    "build/eco2/src/rtl/common/trsv_gated_register.sv",
    "build/eco2/src/rtl/common/trsv_sram_256x128.sv",
    "build/eco2/src/rtl/common/trsv_sram_256x64.sv",
    "build/eco2/src/rtl/lane/trsv_accum.sv",
    "build/eco2/src/rtl/lane/trsv_fadd.sv",
    "build/eco2/src/rtl/lane/trsv_finisher.sv",
    "build/eco2/src/rtl/lane/trsv_fmul.sv",
    "build/eco2/src/rtl/lane/trsv_gather.sv",
    "build/eco2/src/rtl/lane/trsv_intake.sv",
    "build/eco2/src/rtl/lane/trsv_lane.sv",
    "build/eco2/src/rtl/lane/trsv_xstore.sv",
    "build/eco2/src/rtl/tile/trsv_axi_regs.sv",
    "build/eco2/src/rtl/tile/trsv_control.sv",
    "build/eco2/src/rtl/tile/trsv_level_seq.sv",
    "build/eco2/src/rtl/tile/trsv_merge.sv",
    "build/eco2/src/rtl/tile/trsv_pipe.sv",
    "build/eco2/src/rtl/tile/trsv_reset_tree.sv",
    "build/eco2/src/rtl/tile/trsv_round_robin.sv",
    "build/eco2/src/rtl/tile/trsv_station.sv",
    "build/eco2/src/rtl/tile/trsv_tile.sv",
    "build/eco2/src/rtl/tile/trsv_xbar.sv",
    "build/eco2/src/rtl/tile/trsv_xbar_queue.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "clk_axi",
      "period_ns": 2.352,
      "target_ns": 2.352
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "trsv_tile_tb",
    "files": [
      "build/eco2/src/tb/trsv_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=spmv",
      "+test=solve",
      "+test=solve6",
      "+test=backpressure",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=malformed",
      "+test=regs",
      "+test=fp_special",
      "+test=budgets",
      "+test=ordering",
      "+test=err_irq"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/trsv_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "trsv_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/trsv_tile_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

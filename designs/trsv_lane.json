{
  "top": "trsv_lane",
  "files": [
    "rtl/common/trsv_pkg.sv",
    "rtl/common/trsv_assert_arm.sv",
    "rtl/common/trsv_clock_gate.sv",
    "rtl/common/trsv_gated_register.sv",
    "rtl/common/trsv_sram_256x128.sv",
    "rtl/common/trsv_sram_256x64.sv",
    "rtl/lane/trsv_accum.sv",
    "rtl/lane/trsv_fadd.sv",
    "rtl/lane/trsv_finisher.sv",
    "rtl/lane/trsv_fmul.sv",
    "rtl/lane/trsv_gather.sv",
    "rtl/lane/trsv_intake.sv",
    "rtl/lane/trsv_lane.sv",
    "rtl/lane/trsv_xstore.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "trsv_tile_tb",
    "files": [
      "rtl/tile/trsv_axi_regs.sv",
      "rtl/tile/trsv_control.sv",
      "rtl/tile/trsv_level_seq.sv",
      "rtl/tile/trsv_merge.sv",
      "rtl/tile/trsv_pipe.sv",
      "rtl/tile/trsv_reset_tree.sv",
      "rtl/tile/trsv_round_robin.sv",
      "rtl/tile/trsv_station.sv",
      "rtl/tile/trsv_tile.sv",
      "rtl/tile/trsv_xbar.sv",
      "rtl/tile/trsv_xbar_queue.sv",
      "build/bench/src/tb/trsv_tile_tb.sv"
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
    ],
    "instance": "dut.g_lane[0].u_lane"
  },
  "spec": "doc/spec.rst",
  "model": "model/trsv_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/trsv_lane_func.sdc"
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

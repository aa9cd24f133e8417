{
  "top": "corregidor_mhe",
  "files": [
    "rtl/mhe_pkg.sv",
    "rtl/mhe_round_constants.sv",
    "rtl/corregidor_mhe.sv",
    "rtl/mhe_clock_gate.sv",
    "rtl/mhe_ctx.sv",
    "rtl/mhe_din.sv",
    "rtl/mhe_dout.sv",
    "rtl/mhe_lane.sv",
    "rtl/mhe_lane_control.sv",
    "rtl/mhe_lane_fold.sv",
    "rtl/mhe_lane_mult.sv",
    "rtl/mhe_leaf_buffer.sv",
    "rtl/mhe_level_buffer.sv",
    "rtl/mhe_linear.sv",
    "rtl/mhe_linear_from_mont.sv",
    "rtl/mhe_linear_input.sv",
    "rtl/mhe_linear_mix.sv",
    "rtl/mhe_linear_reduce.sv",
    "rtl/mhe_linear_row.sv",
    "rtl/mhe_regfile_64x64.sv",
    "rtl/mhe_reset_sync.sv",
    "rtl/mhe_ring_node.sv",
    "rtl/mhe_sequencer.sv",
    "rtl/mhe_sequencer_fill.sv",
    "rtl/mhe_sram_256x128.sv",
    "rtl/mhe_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "corregidor_mhe_tb",
    "files": [
      "tb/mhe_ref_pkg.sv",
      "tb/corregidor_mhe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/compress_kat.txt",
      "tests/cases/tree_kat.txt"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=small",
      "+test=sizes",
      "+test=backpressure",
      "+test=drain",
      "+test=errors",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=reset_sweep",
      "+test=status_poll",
      "+test=core_reset +seed=2",
      "+test=ring_reset +seed=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/mhe_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/corregidor_mhe_flow.sdc"
    ]
  },
  "goal": {
    "figure": "lane_cycles_per_compression",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

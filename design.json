{
  "top": "dseq",
  "files": [
    "rtl/dseq.v",
    "rtl/dseq_axi_slave.v",
    "rtl/dseq_carrier.v",
    "rtl/dseq_clock_gate.v",
    "rtl/dseq_cm_error.v",
    "rtl/dseq_combiner.v",
    "rtl/dseq_complex_mult.v",
    "rtl/dseq_core.v",
    "rtl/dseq_derotator.v",
    "rtl/dseq_error_store.v",
    "rtl/dseq_history.v",
    "rtl/dseq_input_buffer.v",
    "rtl/dseq_issue.v",
    "rtl/dseq_lane.v",
    "rtl/dseq_operands.v",
    "rtl/dseq_output_buffer.v",
    "rtl/dseq_regs.v",
    "rtl/dseq_reset_sync.v",
    "rtl/dseq_reset_sync_clocked.v",
    "rtl/dseq_rotate_back.v",
    "rtl/dseq_sincos.v",
    "rtl/dseq_slicer.v",
    "rtl/dseq_sram_64x64.v",
    "rtl/dseq_tile.v",
    "rtl/dseq_window.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.666,
      "target_ns": 6.666
    },
    {
      "port": "axi_clk",
      "period_ns": 13.332,
      "target_ns": 13.332
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dseq_tb",
    "files": [
      "tb/dseq_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=mixed +seed=2",
      "+test=switch +seed=3",
      "+test=acquire",
      "+test=restart +seed=4",
      "+test=core_reset +seed=5",
      "+test=axi_reset +seed=6",
      "+test=directed +seed=7",
      "+test=enable_offsets"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dseq_model.py",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_symbol",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

{
  "top": "mxu_top",
  "files": [
    "build/mxu_top_eco/src/rtl/mxu_pkg.sv",
    "build/mxu_top_eco/src/rtl/mxu_sync.sv",
    "build/mxu_top_eco/src/rtl/mxu_reset_sync.sv",
    "build/mxu_top_eco/src/rtl/mxu_clock_gate.sv",
    "build/mxu_top_eco/src/rtl/mxu_sram.sv",
    "build/mxu_top_eco/src/rtl/mxu_csa_tree.sv",
    "build/mxu_top_eco/src/rtl/mxu_column.sv",
    "build/mxu_top_eco/src/rtl/mxu_tile.sv",
    "build/mxu_top_eco/src/rtl/mxu_control.sv",
    "build/mxu_top_eco/src/rtl/mxu_loader.sv",
    "build/mxu_top_eco/src/rtl/mxu_act_writer.sv",
    "build/mxu_top_eco/src/rtl/mxu_sequencer.sv",
    "build/mxu_top_eco/src/rtl/mxu_launch.sv",
    "build/mxu_top_eco/src/rtl/mxu_output.sv",
    "build/mxu_top_eco/src/rtl/mxu_row_pipe.sv",
    "build/mxu_top_eco/src/rtl/mxu_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "aclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mxu_tb",
    "files": [
      "build/mxu_top_eco/src/tb/mxu_tb.sv"
    ],
    "inc": [
      "build/mxu_top_eco/src/tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +aclk_ns=2.0",
      "+test=drain +aclk_ns=2.0",
      "+test=widths +aclk_ns=2.0",
      "+test=saturation +aclk_ns=2.0",
      "+test=outbuf +region_after +aclk_ns=2.0",
      "+test=backpressure +seed=1 +aclk_ns=2.0",
      "+test=regs +aclk_ns=2.0",
      "+test=busy +irq_after +aclk_ns=2.0",
      "+test=resets +seed=1 +aclk_ns=2.0",
      "+test=resets +seed=2 +aclk_ns=2.0",
      "+test=handshake +domain=clk +stream_reset_after +aclk_ns=2.0",
      "+test=handshake +domain=aclk +aclk_ns=2.0"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mxu_model.py",
  "macros": [
    "fakeram_256x128",
    "mxu_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/grade_1100/top.mk",
    "sdc": [
      "constraints/mxu_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "plane_rate",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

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
      "period_ns": 1.0,
      "target_ns": 1.0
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
      "+test=workload",
      "+test=drain",
      "+test=widths",
      "+test=saturation",
      "+test=outbuf +region_after",
      "+test=backpressure +seed=1",
      "+test=regs",
      "+test=busy +irq_after",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=handshake +domain=clk +stream_reset_after",
      "+test=handshake +domain=aclk"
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
    "config": "flow/grade_spare/top.mk",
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

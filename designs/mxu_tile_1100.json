{
  "top": "mxu_tile",
  "files": [
    "rtl/mxu_pkg.sv",
    "rtl/mxu_clock_gate.sv",
    "rtl/mxu_csa_tree.sv",
    "rtl/mxu_column.sv",
    "rtl/mxu_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "mxu_tb",
    "files": [
      "build/mxu_top_eco/src/rtl/mxu_sync.sv",
      "build/mxu_top_eco/src/rtl/mxu_reset_sync.sv",
      "build/mxu_top_eco/src/rtl/mxu_sram.sv",
      "build/mxu_top_eco/src/rtl/mxu_control.sv",
      "build/mxu_top_eco/src/rtl/mxu_loader.sv",
      "build/mxu_top_eco/src/rtl/mxu_act_writer.sv",
      "build/mxu_top_eco/src/rtl/mxu_sequencer.sv",
      "build/mxu_top_eco/src/rtl/mxu_launch.sv",
      "build/mxu_top_eco/src/rtl/mxu_output.sv",
      "build/mxu_top_eco/src/rtl/mxu_row_pipe.sv",
      "build/mxu_top_eco/src/rtl/mxu_top.sv",
      "build/mxu_top_eco/src/tb/mxu_tb.sv"
    ],
    "inc": [
      "build/mxu_top_eco/src/tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.g_tile[0].u_tile",
    "plusargs": [
      "+test=workload",
      "+test=drain",
      "+test=widths",
      "+test=saturation",
      "+test=outbuf +region_after",
      "+test=backpressure +seed=1",
      "+test=regs",
      "+test=busy",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=handshake +domain=clk +stream_reset_after",
      "+test=handshake +domain=aclk"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mxu_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/grade_1100/tile.mk",
    "sdc": [
      "constraints/mxu_tile.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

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
      "period_ns": 1.0,
      "target_ns": 1.0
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
      "rtl/mxu_sync.sv",
      "rtl/mxu_reset_sync.sv",
      "rtl/mxu_sram.sv",
      "rtl/mxu_control.sv",
      "rtl/mxu_loader.sv",
      "rtl/mxu_act_writer.sv",
      "rtl/mxu_sequencer.sv",
      "rtl/mxu_launch.sv",
      "rtl/mxu_output.sv",
      "rtl/mxu_row_pipe.sv",
      "rtl/mxu_top.sv",
      "tb/mxu_tb.sv"
    ],
    "inc": [
      "tb"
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
      "+test=outbuf",
      "+test=backpressure +seed=1",
      "+test=regs",
      "+test=busy",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=handshake +domain=clk",
      "+test=handshake +domain=aclk"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mxu_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/grade_spare/tile.mk",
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

{
  "top": "zse_strip",
  "files": [
    "build/grade83/eco/repairs/src/rtl/common/*.v",
    "build/grade83/eco/repairs/src/rtl/strip/*.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.0,
      "target_ns": 12.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "zse_tb",
    "instance": "dut.u_strip0",
    "files": [
      "build/grade83/eco/repairs/src/rtl/top/*.v",
      "build/grade83/eco/repairs/src/tb/zse_tb.sv"
    ],
    "inc": [
      "build/grade83/eco/repairs/src/tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=sparse_dense",
      "+test=back_to_back",
      "+test=gate_close",
      "+test=short_reset",
      "+test=empty_frames",
      "+test=power_on",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=commands",
      "+test=moderate"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "build/grade83/eco/repairs/src/model/zse_model.py",
  "macros": [],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/zse_strip_83.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_link_mbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

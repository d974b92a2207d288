{
  "top": "zse_top",
  "files": [
    "rtl/common/*.v",
    "rtl/strip/*.v",
    "rtl/top/*.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 13.333,
      "target_ns": 13.333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "zse_tb",
    "files": [
      "tb/zse_tb.sv"
    ],
    "inc": [
      "tb"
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
  "model": "model/zse_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "zse_strip"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/zse_top.func.sdc"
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

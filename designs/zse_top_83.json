{
  "top": "zse_top",
  "files": [
    "build/grade83/eco/repairs/src/rtl/common/*.v",
    "build/grade83/eco/repairs/src/rtl/strip/*.v",
    "build/grade83/eco/repairs/src/rtl/top/*.v"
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
      "+test=clear_dropped",
      "+test=strip_off",
      "+test=strip_rate",
      "+test=enable_timing",
      "+test=enable_resets",
      "+test=workload",
      "+test=moderate",
      "+test=short_reset",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=commands",
      "+test=back_to_back"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "build/grade83/eco/repairs/src/model/zse_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "zse_strip"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/zse_top_83.func.sdc"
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

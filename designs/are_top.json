{
  "top": "are_top",
  "files": [
    "rtl/are_pkg.sv",
    "rtl/lib/*.sv",
    "rtl/port/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.9434,
      "target_ns": 0.9434
    },
    {
      "port": "p0_lnk_f_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "p0_lnk_c_clk",
      "period_ns": 1.3333,
      "target_ns": 1.3333
    },
    {
      "port": "p1_lnk_f_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "p1_lnk_c_clk",
      "period_ns": 1.3333,
      "target_ns": 1.3333
    },
    {
      "port": "p2_lnk_f_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "p2_lnk_c_clk",
      "period_ns": 1.3333,
      "target_ns": 1.3333
    },
    {
      "port": "p3_lnk_f_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "p3_lnk_c_clk",
      "period_ns": 1.3333,
      "target_ns": 1.3333
    },
    {
      "port": "p4_lnk_f_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "p4_lnk_c_clk",
      "period_ns": 1.3333,
      "target_ns": 1.3333
    },
    {
      "port": "p5_lnk_f_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "p5_lnk_c_clk",
      "period_ns": 1.3333,
      "target_ns": 1.3333
    },
    {
      "port": "p6_lnk_f_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "p6_lnk_c_clk",
      "period_ns": 1.3333,
      "target_ns": 1.3333
    },
    {
      "port": "p7_lnk_f_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "p7_lnk_c_clk",
      "period_ns": 1.3333,
      "target_ns": 1.3333
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "p0_lnk_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p1_lnk_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p2_lnk_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p3_lnk_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p4_lnk_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p5_lnk_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p6_lnk_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p7_lnk_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "are_tb",
    "files": [
      "tb/models/fakeram_256x128.sv",
      "tb/models/fakeram_256x64.sv",
      "tb/are_tb_pkg.sv",
      "tb/are_tb_link.sv",
      "tb/are_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=roles",
      "+test=single",
      "+test=reset_core",
      "+test=reset_link",
      "+test=rate_switch",
      "+test=compat",
      "+test=config",
      "+test=header_error",
      "+test=backpressure",
      "+test=bf16",
      "+test=abandon"
    ],
    "timescale": "1ns/100fs"
  },
  "spec": "doc/interface.rst",
  "model": "model/are_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "are_port_w",
    "are_port_s"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/are_top.mk",
    "sdc": [
      "constraints/are_top/func_full.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ring_permille",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

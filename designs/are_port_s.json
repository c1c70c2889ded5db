{
  "top": "are_port_s",
  "files": [
    "rtl/are_pkg.sv",
    "rtl/lib/*.sv",
    "rtl/port/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.9434,
      "target_ns": 0.9434
    },
    {
      "port": "lnk_f_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "lnk_c_clk",
      "period_ns": 1.3333,
      "target_ns": 1.3333
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "lnk_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "are_tb",
    "files": [
      "rtl/top/*.sv",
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
    "instance": "dut.u_port6",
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
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/are_port_s.tcl",
    "sdc": [
      "constraints/are_port/func_full.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

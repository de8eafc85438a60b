{
  "top": "dbe_top",
  "files": [
    "rtl/dbe_pkg.sv",
    "rtl/dbe_[!p]*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "apb_pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dbe_tb",
    "files": [
      "tb/dbe_tb_pkg.sv",
      "tb/dbe_ingress_driver.sv",
      "tb/dbe_command_driver.sv",
      "tb/dbe_egress_monitor.sv",
      "tb/dbe_record_monitor.sv",
      "tb/dbe_apb_master.sv",
      "tb/dbe_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 6,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=one_slice",
      "+test=limits",
      "+test=release",
      "+test=expiry",
      "+test=malformed",
      "+test=backpressure",
      "+test=clock_gate",
      "+test=apb",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_both"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/dbe_model.svh",
  "macros": [
    {
      "name": "dbe_slice"
    },
    {
      "name": "fakeram_256x128",
      "model": "sram/fakeram_256x128.sv"
    },
    {
      "name": "fakeregfile_128x64",
      "model": "sram/fakeregfile_128x64.sv"
    },
    {
      "name": "fakeram7_64x256",
      "model": "sram/fakeram7_64x256.sv"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dbe_top/settings.tcl",
    "sdc": [
      "constraints/dbe_top.func.sdc",
      "constraints/dbe_top.shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_egress_beats_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

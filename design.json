{
  "top": "iocu",
  "files": [
    "rtl/iocu_pkg.sv",
    "rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "apb_pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "link_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "iocu_tb",
    "files": [
      "tb/iocu_ref_pkg.sv",
      "tb/iocu_apb_driver.sv",
      "tb/iocu_link_agent.sv",
      "tb/iocu_mesh_model.sv",
      "tb/iocu_rc_model.sv",
      "tb/iocu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=ordering,request_pairs",
      "+test=coherence,stale_sharers,uncached_grant",
      "+test=bound",
      "+test=reset_clk",
      "+test=reset_apb,apb_reset",
      "+test=reset_link",
      "+test=backpressure,cpl_backlog",
      "+test=scoring",
      "+test=stations,cpl_starve",
      "+test=errors",
      "+test=fill_stall"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "tb/iocu_ref_pkg.sv",
  "macros": [
    "iocu_slice",
    "iocu_order",
    "fakeram_256x64",
    "fakeram7_64x256",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/iocu_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_gbytes_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

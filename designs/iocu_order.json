{
  "top": "iocu_order",
  "files": ["rtl/iocu_pkg.sv", "rtl/iocu_order.sv", "rtl/iocu_order_pick.sv", "rtl/iocu_order_first.sv",
            "rtl/iocu_ram_tag.sv", "rtl/iocu_clock_gate.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.176, "target_ns": 1.176}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": null,
  "bench": {
    "top": "iocu_tb",
    "instance": "dut.u_order",
    "files": [
      "rtl/iocu_sync.sv",
      "rtl/iocu_reset_sync.sv",
      "rtl/iocu_reset.sv",
      "rtl/iocu_apb_bridge.sv",
      "rtl/iocu_csr.sv",
      "rtl/iocu_scoring.sv",
      "rtl/iocu_inbound.sv",
      "rtl/iocu_steer.sv",
      "rtl/iocu_north.sv",
      "rtl/iocu_merge.sv",
      "rtl/iocu_station.sv",
      "rtl/iocu_slice.sv",
      "rtl/iocu_ram_dir.sv",
      "rtl/iocu_ram_wb.sv",
      "rtl/iocu.sv",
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
      "+test=ordering",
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
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/iocu_ref_pkg.sv",
  "macros": ["fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/iocu_order_func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}

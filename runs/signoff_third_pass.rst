Third sign-off pass
===================

This pass signs off the layout with the links in the spine
(``runs/link_spine.rst``) and the response merge's changes after freeze.
Every level was rebuilt from a clean clone of b456e03 into an empty build
folder, and the flow's results equal the trials of ``runs/link_spine.rst``
figure for figure (top: -21.4 ps after routed repair, 0 router violations).
The partitions' flows and RTL have not changed since 7f4b414, so their
layouts are those of the second pass.

Ordering engine
---------------

The merge's change raised the bench's throughput, so the figures recorded
for the ordering engine moved by more than the record check allows (49.27 to
52.65 GB/s). ``signoff run signoff/iocu_order.toml --only bench --record``
renewed them (``bench_throughput_gbytes_per_s`` 52.65,
``bench_cycles`` 5,811). The whole run that said SIGNOFF PASS on this
layout is the one of the second pass; this pass has no whole run of the
ordering engine, so the top's levels check finds none in the clean build.

Top timing before the whole run
-------------------------------

``signoff run signoff/iocu.toml --only slack,electrical,corners,clocks,parasitics``
on the clean build (3 cores, 39 minutes to the timing checks):

.. list-table::
   :header-rows: 1

   * - check
     - second pass (49e6246)
     - this pass (28ae80b layout)
   * - setup, slow corner, functional mode
     - -91.0 ps, 77 endpoints, 1.045 ns in all
     - -17.2 ps, 6 endpoints, 85.2 ps in all
   * - hold, worst corner
     - +4.1 ps
     - +2.9 ps (fast)
   * - slew at the slow corner
     - 1,041 pins over 250 ps
     - none
   * - inputs without a pin buffer
     - ``rc_req_valid``
     - none

The electrical check passes, so its pending row is gone. The six setup
misses are short paths from ports::

   -0.0172 link_w2e_out_ready  u_station_w2e.u_skid_gate.u_icg
   -0.0156 mesh_rsp_header[3]  u_merge.fifo_write_ptr[1]$_SDFFE_PP0P_
   -0.0147 link_e2w_in_valid   u_station_e2w.u_out_gate.u_icg
   -0.0142 mesh_rsp_header[3]  u_merge.fifo_write_ptr[2]$_SDFFE_PP0P_
   -0.0140 mesh_rsp_header[3]  u_merge.fifo_write_ptr[0]$_SDFFE_PP0P_

The link inputs reach the stations in the spine through four repeaters
(about 235 ps, one span of 104 ps), and then a NOR and an AND gate form the
skid and output registers' clock-gate enables, whose setup time is 72 ps.
``mesh_rsp_header[3]`` decodes a read response, which now loads the merge's
write pointer. Each miss is within 18 ps, and the flow's own extraction
put the same paths at -19.4 ps worst.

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

Slice
-----

The whole run with ``--record`` on the clean build (``make
signoff-iocu_slice``, 12 cores, about 85 minutes, most of it in the two
constraint audits) says SIGNOFF OPEN: 26 checks pass and size stays open
at 65,935 logic cells against 60,000. It wrote the slice's row in
``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, slow
     - +68.9 ps
   * - hold slack, fast
     - +9.7 ps
   * - power
     - 46.7 mW
   * - IR drop
     - 0.24%
   * - lines and branches covered
     - 99.77% and 99.72%
   * - DRC
     - passes on 77 of the die's 384 windows; 27,316 of its markers lie
       in nine rules that stock blocks break too, which the check does not
       judge

Own checks
----------

``make own-checks`` on a copy of the clean build (the sign-off run of the
top was reading the original):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``scan-check``
     - pass, 8 chains at the top shifted and compared
   * - ``xcheck``
     - pass, 24 control bits known in each of 688 cycles
   * - ``layout-report``
     - pass: utilization 55.4% (slice) and 61.9% (ordering engine); SLVT
       7.9%, 2.8% and 7.4%; hold buffers 4.48%, 2.84% and 6.44% of cell
       area; channels 11.99 um and 5.09 and 5.16 um in the spine
   * - ``clock-report``
     - pass: tap spread 13.6 ps (slow) and 13.7 ps (fast); insertion
       528.7 ps and 334.7 ps, skew 56.8 ps and 41.2 ps over 93,891
       registers
   * - ``flat-timing``
     - miss: worst setup -25.5 ps in the functional mode at the slow
       corner (``mesh_rsp_header[3]`` into ``u_merge.fifo_write_ptr[1]``);
       partition-to-partition and partition-to-top setup +4.4 ps or better
       and hold +29.0 ps or better; hold everywhere +4.2 ps or better

The first attempt failed the clock report and flat timing as unable to
run::

   CHECK FAILED: clock report could not run: cannot read build/iocu/final_fast.spef

Neither target built the top's extraction, which the earlier passes had
made by hand. Both now depend on ``spef-iocu`` (3f623b3), and the second
attempt gave the figures above.

While the top's run was in its early checks, that first attempt was
started with a thread count of its own, which the stages take as a change
of settings, so it rebuilt the slice's stages in the clean build and
rewrote its LEF and slow timing view. It was stopped in the ordering
engine's placement. The slice's rebuilt DEF is byte for byte the one that
the slice's sign-off run had exported, and a rebuild at the usual thread
count in the copy gave LEF and views equal to the rewritten ones, so the
top's run read the same views throughout.

Top
---

The whole run with ``--record`` on the clean build at 4ef8fe9 (the
layout of 28ae80b; 14 cores, 3 h 0 min) says::

   SIGNOFF FAIL iocu (not signed off): 24 passed; failed: ir, constrained; open: slack, levels, goals

It is the first whole run of the top to reach a verdict, and it wrote the
top's row in ``runs/signoff.csv``. Lock, size, design, structure,
equivalence, bench, placement, coverage (99.68% of lines, 99.59% of
branches), crossings, gate-level runs, rtl, grid, mutants (28 of 30, 17 of
20 in the control logic), LVS, parasitics, electrical, corners, power
(215.2 mW), DRC, exceptions, clocks (port skew 26.4 ps, skew 49.3 ps), sdc,
macros and routing pass. DRC ran on 429 of the die's 2,145 windows, and
its 185,017 markers lie in 15 rules that stock blocks break too. The
misses:

.. list-table::
   :header-rows: 1

   * - check
     - report line
     - cause
   * - constrained (new)
     - ``endpoints/func: 20 endpoints are unconstrained: scan_lockup_0_2/D,
       scan_lockup_0_3/D, scan_lockup_0_4/D, scan_lockup_1_2/D,
       scan_lockup_1_3/D and 15 more``, and the same in shift
     - Each latch takes a partition's ``scan_out``, and the partitions'
       timing views give that pin no arc (``pin scan_out[3] of iocu_slice
       has no timing group`` when the top reads them). The views are
       written from the functional constraints, whose case analysis holds
       ``scan_mode`` at 0, so ``scan_out`` is a constant there. The views
       need that case analysis left out, as the driving cell already is.
   * - ir (new)
     - ``drop/VDD: 2.053 % (at most 2), 14.4 mV at u_slice1 (485.7, 58.32)``
     - The M5 to M8 connections were limited to six via rows in 28ae80b to
       clear M6.W.2, and the flow's own analysis saw the drop rise from
       0.89% to 1.10% with it. Sign-off feeds VDD over its 60 pin shapes on
       M9, and the worst point lies inside ``u_slice1``.
   * - slack
     - ``setup/func/SS: -0.01718 ns``, 6 of 31,083 endpoints
     - the port paths above
   * - levels
     - ``iocu_slice: ... says OPEN`` and ``iocu_order: no run of its own
       has judged this GDS``
     - the slice's size, and no whole run of the ordering engine in this
       build
   * - goals
     - ``bench_throughput_gbytes_per_s: 52.65 (at least 54)``
     - ``runs/throughput.rst``

The constraint audits ran one after the other here, about 40 minutes
each, and the DRC windows at about ten a minute, so the whole run took
three hours against the four that the second pass expected.

The cause of the constrained miss was tried on the slice's routed
database: the slow view written with the same script, but with the line
``set_case_analysis 0 [get_ports scan_mode]`` left out of the view's
constraints, gives ``scan_out[3]`` a ``rising_edge`` arc from ``clk``
(556 to 889 ps over the table), where the committed view has none. The
change is not in the flow yet. It changes both partitions' views and so
the whole top, and the crossings entry that lists the partitions' scan
outputs as static must be looked at again with it. The next pass takes
both.

Useful skew on the port paths (trials)
--------------------------------------

The six setup misses end at clock pins that the tree reaches early: the
stations' clock gates at about 388 ps and the merge's write pointer at
457 ps at the slow corner, against the mean arrival of about 527 ps from
which the port budgets count. Behind them there is room: the gated
registers launch with 60 ps or more to spare (the output ports' budget
the least), and hold into them was +13 ps or more at the fast corner in
the flow's extraction. Two trials, on a copy of the clean build, put one
``BUFx2`` on each of these clock pins in the top's clock-tree stage, after
the latency balance and before timing repair::

   insert_buffer -load_pins $pins -buffer_cell BUFx2_ASAP7_75t_L \
     -buffer_name skew_$n -net_name skew_$n

with ``set_dont_touch`` on the new buffers. Trial 1 buffered the w2e skid
gate, the e2w output gate and the write pointer's three flops, which
sign-off had named; trial 2 added the other two gates, since both
stations decode the link inputs alike. The clocks came 24 to 31 ps later.

.. list-table::
   :header-rows: 1

   * - figure
     - clean build
     - trial 1
     - trial 2
   * - global route, after repair
     - -28.3 ps
     - -8.5 ps
     - n/a
   * - flow extraction, slow: WNS and TNS
     - -19.4 and -68.8 ps
     - -1.8 and -1.9 ps
     - -1.3 and -1.3 ps
   * - flow extraction, fast: hold
     - +4.2 ps
     - +4.7 ps
     - +3.5 ps
   * - sign-off setup, slow (``--only slack,electrical``)
     - -17.2 ps, 6 endpoints
     - -1.9 ps, 1 endpoint (w2e output gate)
     - -1.0 ps, 1 endpoint (write pointer)
   * - sign-off hold
     - +2.9 ps
     - +4.1 ps
     - +4.7 ps
   * - sign-off electrical
     - pass
     - pass
     - pass

Both trials routed with no overflow and no router violation. The change
is not in the flow. Sign-off's clocks check holds the registers on port
paths near the mean arrival, and moving gated registers by 30 ps was not
run through it (the check needs the constraint audit, about 40 minutes a
mode), nor through a whole run. The write pointer needs a few
picoseconds more than one ``BUFx2`` gives. The next pass takes the change
together with the views' fix above.

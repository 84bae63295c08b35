Second sign-off pass
====================

This pass answers the misses of the first one (``runs/signoff_first_pass.rst``)
that the layout and the constraints could answer, rebuilds every level, and
runs the sign-off command again. The partitions were rebuilt at commit
7f4b414 and the top at 49e6246.

CI
--

The landing of 40b5370 failed CI in the slice's floorplan check::

   FAIL memory row edge: row at 1.104 um, core edge at 1.080 um
   FAIL pin channel 245.038-277.074 um: no soft blockage
   FAIL pin channels: 3 (target 5 in the memory row setting)

``place_macro`` moves each memory onto its pin layer's tracks, 24 nm up
from the core edge, while the soft blockages were still drawn from the
planned positions, so the one over the write buffer's channel stopped
24 nm short of the memories' tops. The blockages now follow the memories'
placed boxes. The check allows the row to stand less than one track pitch
of the pin layer (0.048 um) above the core edge, where no cell row fits,
and was seen to fail with the row moved up by 0.096 um. It also counts only
gaps of channel width as pin channels, since the 0.54 um gaps part memories
that stand back to back; the plan has three channels. A clean clone of
b6d193b then passed ``.ci/run`` with an empty ``HOME``.

Scan ports in the flow
----------------------

The functional constraints hold ``scan_en`` and ``scan_mode`` by case
analysis, and repair leaves a constant net alone. That left the top's
``scan_en`` tree at 946 ps of slew and the slice's clock-gate test pins at
257 ps. The flow now lifts that case analysis once it has read the
constraints and lets both ports change at the clock edge, so their trees are
repaired like any other net; sign-off still holds them in every mode. Three
things followed from that and were fixed on the way:

- repair merged the chains' end gates into new cells, and the chain trace
  lost them, so the chains' gates, inverters and latches are now kept;
- a kept end gate stops ``buffer_ports``, so its mark is lifted while the
  scan outputs get their buffers;
- the path from a lockup latch to a top ``scan_out`` became timed in the
  functional mode (-96.8 ps at placement), so the top's flow leaves the
  scan outputs untimed there; they move only in shift, whose constraints
  time them at 10 ns.

Sign-off on the new layouts: the slice's electrical check passes (it had 4
test pins over the limit).

Top: equivalence, crossings and port buffers
--------------------------------------------

Each partition's ``scan_in`` is now driven through an AND gate with
``scan_mode`` behind its lockup latch, so in the functional mode the pins
stay low as the RTL ties them, and ``[[inserted]]`` holds ``scan_mode`` at
0 as well as ``scan_en``. The partitions' scan outputs, which their views
leave unclocked, are listed as a static crossing: each partition ANDs its
chain ends with ``scan_mode``. Inputs that meet gates get a buffer at their
pin (134 of them). A first version buffered every input that met a
register too (1,289 buffers), and the global route then stayed three tracks
over at the south mouth of the centre channel, where the 564 link wires
pass into the spine; M3 and M5 now keep less reserve there as well.

Top: link spans
---------------

The first pass's worst sign-off path was a link span::

   link_repeater4020/Y (BUFx4)   91.66 fF   192 ps   0.0475 ns
   link_repeater4022/Y (BUFx4)   14.04 fF    76 ps   0.4418 ns
   slack (VIOLATED)                                  -0.1812 ns

The flow's own extraction gave 303 ps for the same span. Timing the flow's
netlist with sign-off's parasitics gave 441.7 ps, so the difference is the
extraction: sign-off's puts the span's 3.35 kohm into one resistor and its
coupling to the two neighbouring spans (33 and 34 fF) at the far end, where
the flow's spreads them along the wire. The spans run about 315 um on M6
between the repeater at the die edge and the one in the centre channel, and
no top cell may stand over the slices between them.

Tried, in the order run, each judged at global route or at the first
detailed-routing iterations:

.. list-table::
   :header-rows: 1

   * - rule on the spans
     - result
   * - double width and triple spacing on M6 and M7
     - global route 457,431 tracks over at first and 0 at the end, but the
       spans wandered: 779 ps for one span, setup -475.7 ps
   * - double width on M6 and M7
     - global route ended 8 tracks over
   * - double width on M6 only
     - 0 over once the pin buffers were cut back, but the router zigzagged
       the spans between M6 and M7 (guides of 478 um on M6 and 547 um on M7
       for one 315 um span): 564 ps, setup -244.4 ps
   * - double spacing on M6 only
     - setup -312.1 ps at global route
   * - none, BUFx12f drivers
     - setup -52.0 ps at global route
   * - triple spacing on M6 given to the detailed router only
     - 70,375 violations after seven iterations, stopped
   * - double width on M6 only, link pins on every fourth track (a trial
       build outside the flow's folder)
     - 0 over, but the same staircase: 318 guides on M6 and 321 on M7 for
       one span, against 40 and 39 for a plain span; 620 ps, setup
       -336.6 ps at global route

The global router steps any span that carries a non-default rule between
M6 and M7 in every gcell, so the rules were dropped, and the spans stay
plain, with BUFx12f drivers. Routed and extracted in the
flow, the top misses setup by 54.6 ps at the slow corner (TNS -1.04 ns), a
span takes 368 ps, and about 500 span ends break the 250 ps slew limit
(worst 675 ps). A rule that the global router can carry, a feedthrough
repeater in each slice, or a station nearer each edge would be needed; each
changes the plan and is left open.

Ordering engine
---------------

The whole run with ``--record`` on the layout of 7f4b414 passed every
check and failed only its record check, because the pending row for the
record had nothing left under it. With the row gone, the whole run on
e3aaf66 gives::

   SIGNOFF PASS iocu_order: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, both modes, three corners
     - +35.8 ps
   * - hold slack
     - +7.4 ps
   * - power on the workload
     - 20.0 mW
   * - synthesized cells
     - 26,779
   * - workload throughput
     - 49.27 GB/s

Slice
-----

The slice was rebuilt at 7f4b414 with the scan ports freed and the
floorplan's blockages on the placed memories. In the flow it routes at
+15.4 ps setup and +10.7 ps hold with no router violation, at 55.4%
utilization, 7.9% SLVT and 4.48% hold buffers; the floorplan check passes
all 53 items. There was no time for a whole run on this layout, since one
takes about two hours with the constraint audit's doubled time-outs and the
top's whole run came first. Every check ran in ``--only`` runs on this
layout, and the mutants on b6d193b:

.. list-table::
   :header-rows: 1

   * - checks
     - result
   * - electrical
     - pass (the four test pins are within the limit now)
   * - slack
     - pass: setup +68.9 ps (func, SS), hold +9.7 ps (FF), both modes
   * - gatesim
     - pass, 24 runs on the synthesized and final netlists
   * - placement, structure, grid, design, lvs, crossings, equiv, rtl,
       parasitics, corners, power, routing, macros
     - pass
   * - ir
     - pass, 0.24% on VDD and VSS
   * - size
     - 65,935 cells against 60,000, open
   * - bench, coverage
     - pass; 99.77% of lines and 99.72% of branches
   * - mutants
     - 28 of 30 and 20 of 20 (``runs/mutants.rst``)

Top
---

The whole run with ``--record`` on 10002df (the layout of 49e6246, built
on the partitions' views of 7f4b414) passed, in order: lock, size,
structure, design, equivalence, rtl, bench, coverage, crossings, gate-level
runs, LVS, placement, power, grid, parasitics, corners and mutants. Two
checks miss, both already on the pending list:

.. list-table::
   :header-rows: 1

   * - check
     - report line
     - cause
   * - slack
     - ``setup/func/SS: -0.091006 ns (at least 0), link_w2e_in_data[59] to
       u_station_w2e.out_data[59]$_DFF_P_/D; 77 of 31087 endpoints miss``,
       and ``setup/func/TT: -0.000443 ns``, 1 endpoint
     - 21 endpoints on the link spans, 44 from ``rc_cpl_ready`` into the
       response merge (worst -23.7 ps), 6 from the ``mesh_rsp_header``
       decode (worst -40.0 ps), 1 from ``rc_req_header``; hold passes at
       every corner (worst +4.1 ps, fast)
   * - electrical
     - ``slew/func/SS: 1041 pins over; worst link_repeater2166/A 0.7246
       ns``, and ``port_buffers: 1 ports meet logic with no buffer or pad
       between: rc_req_valid``
     - 994 of the pins are the spans' far ends; the other 47 reach
       321.8 ps. Repair put a gate on ``rc_req_valid``'s net after its pin
       buffer was placed.

Against the first pass, setup went from -181.2 ps (406 endpoints) to
-91.0 ps (77), the ``scan_en`` tree and 103 of the 104 unbuffered inputs
left the electrical report, and the crossings, equivalence and rtl checks
pass.

The run was stopped 2 h 46 min in, so that the session could land, with
292 of the 429 DRC windows checked and the functional mode's constraint
audit running; the shift mode's audit had finished in about 50 minutes.
Macros, routing, IR, DRC, the audit's four checks, levels, goals and the
record have no result, and the run has no verdict and no row in
``runs/signoff.csv``. The top's configuration now gives its tools three
times the time-outs, since the functional audit of its 3,700 ports is
unlikely to end within the default hour.

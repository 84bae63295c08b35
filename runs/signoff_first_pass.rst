First sign-off runs of every level
==================================

These are the first whole runs of ``signoff run`` on the routed levels, in
both modes, one whole run at a time, with a few ``--only`` runs between them
to confirm fixes. Each level's report is ``build/signoff/LEVEL/report.json``.

Ordering engine, first run
--------------------------

Layout before the fast-corner repair. Besides the pending rows that no longer
failed, the run found five faults of ours::

   fail macros: 2 of 292 macro inputs differ from the synthesised netlist:
   u_be_ram.u_macro/rclk, u_be_ram.u_macro/wclk
   fail hold/func/FF: -0.010777 ns (at least 0), ret_tag[6] to
   u_header_ram.u_macro/raddr_in[6]; 73 of 12211 endpoints miss
   fail slew/func/TT: 77.816 ps (at most 60), ...; 13 of 5990 pins over
   fail port_buffers: 4 ports meet logic with no buffer or pad between:
   scan_out[0] ... scan_out[3]
   fail unread_input: 8 unread inputs not listed under [[allow]]:
   req_header[56] ...

and the workload failed on the final netlist, because of the first one. The
fixes are in ``runs/partition_route.rst``: memory clocks on a leaf of their
own clock net, hold repair at both corners, a tighter leaf slew, a buffer on
each scan output, and an ``[[allow]]`` for the reserved header bits. The
sign-off DRC also counted M4.S.2 at the register files' pins, which the GDS's
copy of their LEF shapes caused; the memories are now empty cells.

Ordering engine, second run
---------------------------

On the layout with those fixes (commit 4927484), every layout, timing, power
and deck check passed: setup +18.1 ps and hold +8.3 ps over both modes and
three corners, 20.0 mW on the workload, IR drop 0.41%, no DRC marker, LVS and
routing clean, equivalence to the RTL proved on 5,990 registers. Four checks
missed:

.. list-table::
   :header-rows: 1

   * - check
     - report line
     - cause and fix
     - after
   * - clocks
     - ``slew/func/TT: 84.053 ps (at most 60) ... 7 of 5990 pins over``
     - a leaf also drove the header memory's clock pins 33 um away; each
       memory now has a clock buffer of its own
     - passes (``--only clocks`` on a340174)
   * - gatesim
     - ``TB ERROR cycle 0: rc_req_ready high while rc_active was low``, then
       ``block granted a credit while mesh_active was low``
     - the models checked the ports at the first edges of a random start;
       they now start at the third edge, and the reference model's error
       status starts at zero
     - 48 of 48 runs on each netlist (``--only gatesim`` on 85e51ba)
   * - mutants
     - ``76.667 % (at least 85), 23 of 30 caught``
     - no case sent a write through a held slice or used every queue slot;
       six cases added (``runs/mutants.rst``)
     - 27 of 30, 90% (``--only mutants``)
   * - record
     - no row in ``runs/signoff.csv``
     - the run was made without ``--record``
     - open

Slice
-----

On commit a340174, every layout, timing, power and deck check passed: setup
+64.2 ps and hold +5.6 ps, 46.6 mW, IR drop 0.30%, no DRC marker, LVS and
routing clean, equivalence proved, coverage 99.77% of lines and 99.72% of
branches. It missed:

.. list-table::
   :header-rows: 1

   * - check
     - report line
     - cause
   * - size
     - ``65935 cells (at most 60000)``
     - the storage that the plan did not count (``runs/first_synthesis.rst``)
   * - electrical
     - ``4 pins over; worst u_control.u_write_lines.g_entry[35].u_gate.u_icg/SE
       0.2571 ns (at most 0.25)``
     - the ``scan_mode`` net to the clock gates' test enables; repair passes
       it by because the functional mode holds it at 0
   * - mutants
     - ``73.333 % (at least 85), 22 of 30 caught``
     - survivors in poison and correction, the row search and the fill
       deferral; no new case yet
   * - gatesim
     - ``TB ERROR cycle 0: block granted a credit while mesh_active was low``
     - as for the ordering engine; fixed in the testbench since, not rerun
       at this level
   * - clocks, sdc, constrained, exceptions
     - ``openroad had not finished after 60 minutes``
     - the command's audit of the constraints on the slice ran for over an
       hour; its output had reached 6 MB
   * - record
     - no row in ``runs/signoff.csv``
     - the run was made without ``--record``

Top
---

On commit ce1a242 (the layout of 46e82fc, built on the routed partitions'
views), with ``--record``. The bench, coverage (99.68% of lines, 99.58% of
branches), mutants (28 of 30), the gate-level runs with the testbench's
fixes, size, design and LVS pass; hold passes at every corner. It missed:

.. list-table::
   :header-rows: 1

   * - check
     - report line
     - cause
   * - slack
     - ``setup/func/SS: -0.18121 ns (at least 0), link_e2w_in_data[221] to
       u_station_e2w.out_data[221]$_DFF_P_/D; 406 of 31107 endpoints miss``
     - the links cross the whole die between two repeaters a span, and the
       spans break the slew limit; the flow's own extraction gave -82.7 ps,
       the command's reading of the same layout on the views is harsher
   * - electrical
     - ``slew/func/SS: 1319 pins over; worst scan_en_tree1171/A 0.9462 ns``
       and ``104 ports meet logic with no buffer or pad between``
     - the top's ``scan_en`` tree, built at scan stitching, was never
       repaired after placement; ``buffer_ports`` was left out at the top
   * - crossings
     - ``20 crossings with no [[crossing]] entry: u_order.scan_out[1]
       (asynchronous) to scan_lockup_4_6 (clk)``
     - the partitions' views leave their scan outputs unclocked
   * - equiv, rtl
     - ``20 of 3127 macro inputs differ from the synthesised netlist:
       u_slice3/scan_in[0] ...``
     - the chains join the partitions after synthesis, and ``[[inserted]]``
       names only the top's own ports (it refused ``u_slice*/scan_in*``)

Not run
-------

No level has had a second whole run after the fixes above, so none has an
unbroken series of passes yet.

Fourth sign-off pass
====================

This pass has two parts. ``make signoff`` ran in one call on a clean clone
of 01e7341, the layout of the third pass, into an empty build folder: every
level from RTL to GDS, the sign-off command whole on each level, and our
own checks. Beside it, three fixes for the top's misses in the third pass
(``runs/signoff_third_pass.rst``) were built and judged on a copy of a
build, and then committed: the partitions' timing views with ``scan_mode``
free (ac678d0), useful skew on the port paths (47975a1, 321b322), and
power straps on either side of each partition's centre line (47b2532). No
whole run has judged the layout of those commits yet.

``make signoff`` in one call
----------------------------

``make -j2 signoff`` on a clean clone of 01e7341 under ``/work``, with
``build`` a link to an empty folder under ``/var/cache``, ran from 18:02 to
22:32 (4 h 30 min) and ended with make's error status, since not every
level says SIGNOFF PASS. Both partitions went from RTL to GDS side by side
in 5 minutes, and the top built beside the slice's run, by 18:38. The
sign-off runs went one at a time with 12 cores each: the slice 18:07 to
19:23, the ordering engine 19:23 to 19:40, the top 19:40 to 22:28. Our own
checks then took 4 minutes. The flow's results equal those of the third
pass figure for figure.

.. list-table::
   :header-rows: 1

   * - level or check
     - result
   * - ``iocu_slice``
     - ``SIGNOFF OPEN iocu_slice (not signed off): 26 passed; open: size``;
       setup +68.9 ps, hold +9.7 ps, 46.7 mW
   * - ``iocu_order``
     - ``SIGNOFF PASS iocu_order: 27 passed``; setup +35.8 ps, hold
       +7.4 ps, 20.1 mW
   * - ``iocu``
     - ``SIGNOFF OPEN iocu (not signed off): 24 passed; open: ir, slack,
       constrained, levels, goals``
   * - ``scan-check``, ``xcheck``, ``layout-report``, ``clock-report``
     - pass (clock report: tap spread 13.6 ps and 13.7 ps, skew 56.8 ps and
       41.2 ps, as in the third pass)
   * - ``flat-timing``
     - miss: -25.5 ps (``mesh_rsp_header[3]`` into
       ``u_merge.fifo_write_ptr[1]``, functional mode, slow), as in the
       third pass

Each run wrote its row in ``runs/signoff.csv``. The figures are those of
the third pass but for power: the ordering engine's 20.15 mW, now that its
own run is in the build, counts at the top, which reads 235.4 mW against
215.2 mW.

The top's misses are those of the third pass, now all on the pending
list, and one more::

   fail drop/VSS: 2.0951 % (at most 2), 14.7 mV at u_order (583.008, 161.688)

In the third pass the ordering engine had no run of its own in the build,
so the drop analysis gave it no current; with its 20.15 mW its centre
drops 14.7 mV on VSS, for the same reason as the slices' centres on VDD
(below). Levels is open on the slice's size alone: the ordering engine's
run in the same build says SIGNOFF PASS.

The fixes
---------

Each fix answers one miss of the top's third whole run. The trial build
is a copy of a build of the third pass, in which the flow rebuilt the
partitions' timing views and the whole top from the committed scripts at
the usual thread count (8). The partitions' own runs are those of this
pass's ``make signoff`` build, whose partition layouts are the same;
their reports were copied into the trial builds, which the drop analysis
reads for the partitions' power (see "Power straps" for a catch).

Partitions' timing views (ac678d0)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The view constraints now leave out ``set_case_analysis 0 [get_ports
scan_mode]``, as they leave out the driving cell. The slice's slow view
then gives ``scan_out`` a ``rising_edge`` arc from ``clk`` (490 to 823 ps
over the table). On trial 1 the constraint audits time every lockup latch
input in both modes (``timed scan_lockup_0_2/D`` in the shift audit), and
the check passes but for its pending row::

   FAIL  constrained  19 of 20 items passed
         fail pending/*: nothing fails under the pending row iocu:constrained: remove the row

The row is gone at 321b322. The clocks check passes 16 of 16 on the same
build.

The crossings check still lists the partitions' scan outputs, and passes
with the entry that names them as static (``listed with a reason, and not
verified: static/u_order.scan_out``), so the entry stays, with its reason
brought up to date.

The lockup latches now have timed inputs, and the placer moved the latch
between ``u_slice3`` and ``scan_out[5]`` from (457.0, 148.0) to (518.9,
205.5), beside the slice's pin. Its output then runs to the south-edge port
through twelve cells (875 ps). Sign-off's shift mode passes (+44.8 ps at
the slow corner), but our own flat timing, which counts the port budgets
from a register of ``u_slice0``, puts that path at -67.8 ps (below).

Useful skew (47975a1, 321b322)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After the latency balance in the top's clock-tree stage, buffers go on the
leaf nets of the station clock gates and of the merge's write pointer. In
trial 1 (47975a1) each gate got one ``BUFx2`` and the write pointer two,
since one left it 1.0 ps short in the third pass's trial; the clocks came
23.5 to 26.8 ps later at the gates and 42.9 ps later at the write pointer.
Trial 2 (321b322) is a second build in its own folder with a second
buffer on each skid gate, after trial 1's sign-off timing put the w2e skid
gate 6.2 ps short.

Sign-off, ``--only`` runs on each trial build:

.. list-table::
   :header-rows: 1

   * - figure
     - third pass (whole run)
     - trial 1
     - trial 2
   * - flow, after routed repair: setup and hold
     - -21.4 ps, +4.2 ps
     - 0.0 ps, +2.1 ps
     - -1.9 ps, +2.1 ps
   * - setup, slow, functional mode
     - -17.2 ps, 6 endpoints, 85.2 ps in all
     - -6.2 ps, 2 endpoints, 7.8 ps in all
     - met (0.0 ps)
   * - setup, shift mode
     - met
     - +44.8 ps
     - +55.1 ps
   * - hold, worst corner
     - +2.9 ps
     - +0.7 ps (fast)
     - +2.8 ps (fast)
   * - slew over 250 ps
     - none
     - 1 pin, ``rc_cpl_data[463]`` at 262.4 ps
     - none (worst 194.2 ps)
   * - checks
     - 
     - ``slack,electrical,crossings,constrained,clocks,exceptions,sdc,grid,routing,drc,lvs,parasitics``
     - ``slack,electrical``, and ``ir``

Trial 2's run ends ``FAIL  slack  42 of 43 items passed``, the one item
being ``pending/*: nothing fails under the pending row iocu:slack: remove
the row``; its electrical check passes 19 of 19. The pending row is gone
at 321b322.

Trial 1's two setup misses were::

   -0.0062 link_w2e_out_ready      u_station_w2e.u_skid_gate.u_icg/ENA
   -0.0016 rc_req_header[51]       u_inbound.in_mode[1]$_DFF_P_

and its slew miss came from the routed repair, which replaced the port's
``BUFx10`` driver, above the port at (415.4, 120.4) in the third pass, by a
``BUFx3`` at (329.2, 117.5), 87 um away and 117 um above the port across
``u_slice1``. Trial 2's repair did not, so that miss depends on the repair's
choices and may come back in another build.

Power straps (47b2532)
~~~~~~~~~~~~~~~~~~~~~~

The third pass's drop of 2.053% sat at the centre of ``u_slice1``. The
current file of that run shows where it came from: sign-off feeds a
partition's current into each of its M5 straps at the partition's centre
line (y = 58.32 um in the bottom slices), and from there about 0.73 mA ran
each way along the 0.12 um strap to the M8 crossings 3.78 um and 7.02 um
away. 3.78 um of that strap is about 14.6 ohm, about 10.6 mV of the
14.4 mV.

The slices now get an M8 mesh of their own, at the die's pitch, placed so
that a VDD strap (0.6 um) lies 0.55 um below each slice's centre line and
a VSS strap 0.55 um above it, 0.5 um apart as M8's spacing table asks for
wires of that length. The grid generator stops the die's M8 at the
slices' edges, and the die's M9 passes over. The same mesh on the ordering
engine cut the die's straps in the 5 um gaps between it and the slices
above and below, and the generator's added straps there stood 0.06 um
apart: the first trial's detailed route ended with 2 M8 spacing
violations. So the ordering engine keeps the die's mesh and gets one pair
over its width, drawn after the grid with the generator's own vias. Drawn
without the generator's M6 pad rectangle between the stacked vias, the
second trial ended with 86 ``Rect Only`` violations on M6; with it, 0.

``--only ir`` on trial 1 read::

   FAIL  ir           2 of 3 items passed
         fail pending/*: nothing fails under the pending row iocu:ir: remove the row

with VDD at 1.58% and VSS at 1.39%, but that run gave the partitions no
power: the copied reports name the partitions' GDS files by their hash,
and the trial build's own GDS files differ from those of the
``make signoff`` build in their stream headers alone (the DEF and netlist
hashes match), so the drop analysis took 0 W for each partition, as its
script shows. Trial 2's first ``--only ir`` run did the same. With the
partitions' GDS files of the ``make signoff`` build copied into trial 2's
folder, every input that the reports name matched, and the run counted
46.7 mW for each slice and 20.1 mW for the ordering engine::

   FAIL  ir           2 of 3 items passed, 1724 s
         fail pending/*: nothing fails under the pending row iocu:ir: remove the row
         note: static, with ideal supplies: VDD over its 62 pin shapes on M9; VSS over its 62 pin shapes on M9

VDD drops 1.54% (10.8 mV) and VSS 1.38% (9.7 mV), both worst at the die's
south centre; the partitions' centres now drop about 7.8 mV on VDD
(1.1%), against 14.4 mV and 14.7 mV on 01e7341. The pending row is gone
at 321b322. The message of 47b2532 gives trial 1's figures as if the
partitions had been counted; these are the figures. Grid and LVS pass on
trial 1.

Own checks on the trial builds
------------------------------

``make clock-report flat-timing``:

.. list-table::
   :header-rows: 1

   * - check
     - trial 1
     - trial 2 (321b322)
   * - ``clock-report``
     - pass: tap spread 15.7 ps (slow) and 15.9 ps (fast); insertion
       550.3 ps and 347.9 ps; skew 66.0 ps and 44.0 ps over 93,891
       registers
     - pass: tap spread 14.2 ps and 14.4 ps; insertion 561.5 ps and
       343.8 ps; skew 74.9 ps and 37.9 ps; the latest registers are the
       e2w station's skid registers, behind two skew buffers
   * - ``flat-timing``, setup
     - miss: -8.5 ps, functional mode, slow (``u_north.mesh_req_data[88]``
       to its port); -67.8 ps, shift mode, slow (``scan_lockup_5_4`` to
       ``scan_out[5]``)
     - miss: -35.3 ps, functional mode, slow
       (``u_merge.rc_cpl_data[463]`` to its port); -25.2 ps, shift mode,
       slow (``scan_lockup_2_4`` to ``scan_out[2]``)
   * - ``flat-timing``, hold
     - +2.1 ps or better
     - +3.1 ps or better
   * - ``flat-timing``, between levels
     - setup +15.0 ps or better, hold +38.6 ps or better
     - setup +87.3 ps or better (top to ``u_slice3``), hold +39.4 ps or
       better (top to ``u_order``, fast)

The clock report of the third pass read 56.8 ps and 41.2 ps of skew. The
third pass's flat timing missed by 25.5 ps at the merge's write pointer.

Flat timing counts the port budgets from the mean clock arrival of the
flat registers, while sign-off counts them from the partitions' views, so
the two disagree on port paths by some tens of picoseconds; sign-off
meets every port path of trial 2. The shift-mode misses end at ports
behind lockup latches, which open on the falling edge and so have half of
the 10 ns shift cycle, less the tester's 4 ns, for clock, latch and the
wire to the die's edge: ``scan_lockup_5_4`` drove ``scan_out[5]``
through twelve cells (875 ps) in trial 1. They are listed in
``signoff/pending`` under ``flat_timing``.

Not run, and open
-----------------

- No whole run has judged the top at 321b322. Its DRC, power,
  equivalence, gate-level runs, mutants, exceptions and the record row
  were not run on either trial build (trial 1's ``--only`` run also held
  DRC, exceptions, sdc and routing, which had not ended when this record
  was written and are not counted here). The next ``make signoff`` judges
  them.
- Levels stays open on the slice's size (``iocu_slice:size``), and the goal
  on throughput (``iocu:goals``).
- Flat timing misses on two port paths that sign-off meets (``flat_timing``
  in ``signoff/pending``).
- The slew miss of trial 1 came from the routed repair's choice of driver
  and did not recur in trial 2; no step of the flow guards against it.

Rows of ``runs/runs.csv``: ``top-signoff-01e7341`` (the top's whole run in
``make signoff``), ``top-centre-straps-1`` (the ordering engine with a mesh
of its own: 2 M8 spacing violations at detailed route),
``top-centre-straps-2`` (its pair drawn without the pad rectangles: 86
``Rect Only`` violations), ``top-trial-1-47b2532`` and
``top-trial-2-321b322`` (sign-off's slow-corner setup and worst hold).

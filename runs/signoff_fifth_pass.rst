Fifth pass: make signoff on the outlines of the utilization targets
====================================================================

Run: ``make -j2 signoff`` on a clean clone of 701272b, with build/ linked to
an empty folder, started at 01:22 (a first start on d7e29fd lost the
slice's run to the kernel's out-of-memory killer while trial builds ran
beside it, and the second was stopped after six minutes to drop two stale
pending rows). The partitions' layouts were built in that clone from the
committed scripts. The sign-off command ran whole on each level, one at a
time, with 12 jobs. 701272b is the tree of cf1378c: the new outlines, the
H-tree arms and the ECO stage, before the useful skew was measured again.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS iocu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS iocu_order: 28 passed; not applicable: frozen, antenna, rebuilt, le...
   SIGNOFF FAIL iocu (not signed off): 26 passed; failed: crossings; open: slack, goals; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - ``iocu_slice``
     - ``iocu_order``
     - ``iocu``
   * - setup, slow (ps)
     - +62.9
     - +22.9
     - -33.7 (11 endpoints)
   * - hold, fast (ps)
     - +6.1
     - +7.1
     - -0.6 (``scan_in[2]`` into ``scan_lockup_2_1``)
   * - die area (um2)
     - 38,692
     - 10,846
     - 236,644
   * - power (mW)
     - 46.4
     - 20.2
     - 234.2
   * - static IR drop
     - 0.31%
     - 0.40%
     - 1.91% VDD, 1.14% VSS
   * - coverage, lines and branches
     - 99.77%, 99.72%
     - 100%, 100%
     - passes
   * - mutants (all, control)
     - 93.3%, 100%
     - 90%, 85%
     - passes; 5 survives

The partitions pass every check. The top's misses:

.. code-block:: text

   FAIL  crossings    6 of 7 items passed, 1241 s
           fail static/u_order.scan_out: u_order.scan_out, u_slice*.scan_out, scan_lockup_*_*: matches no crossing that an earlier entry has not taken
   OPEN  slack        39 of 42 items passed, 5485 s
           fail setup/func/SS: -0.033708 ns (at least 0), mesh_rsp_header[3] to u_steer.rret_valid[1]$_SDFF_PP0_/D; 11 of 31097 endpoints miss, by 0.1342 ns in all
           fail hold/func/FF: -0.00056 ns (at least 0), scan_in[2] to scan_lockup_2_1/D; 1 of 31094 endpoints miss

The static crossing entry for the partitions' scan outputs had matched
their path to the next segment's lockup latch while the views left
``scan_out`` without a clock arc. With the arc, that path is timed as
synchronous and no crossing is left for the entry, so it fails as stale.
The setup miss is the one that the pending row of 701272b lists (the mesh
response decode into ``u_steer``, and the dispatch from ``u_order`` to
``u_slice0``). The hold miss of 0.6 ps at a scan input was not listed.

Fixes after the run
-------------------

Both are on the commits after 701272b and were judged by ``--only`` runs on
a trial build of the final tree (``runs/outlines_at_targets.rst``):

- Useful skew measured again and placed where the port paths still need it
  (f06e815, a9a7ed2). On the trial build ``--only slack,electrical``
  passes: setup 0.0 ps, hold +4.3 ps, 42 of 42 items.
- The static crossing entry for the scan outputs is gone (a9a7ed2), and
  ``--only crossings`` passes on the trial build.

Our own checks on the same build: scan-check, xcheck, layout-report and
clock-report pass, and flat-timing misses by 30.6 ps (mesh response decode)
and 17.1 ps (``u_order`` to ``u_slice0``), the paths of the top's slack.
The whole command took 5 h 15 min (01:22 to 06:37): the slice's run 98 min,
the ordering engine's 17, the top's 3 h 24 min, most of it in the constraint
audit (11,728 s to its end) and 483 DRC windows.

Not run on the final tree: the whole sign-off, DRC, LVS, IR, power, the
constraint audit and the mutants check of the top.

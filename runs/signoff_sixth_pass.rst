Sixth pass: make signoff on the final tree with the output margin
==================================================================

Run: ``make -j2 signoff`` on a clean clone of 9c10522, with build/ linked to
an empty folder, started at 11:37 and ended at 13:39 (7,373 s). 9c10522 is
the tree of 10968bb (the top's repair stages time the core clock's outputs
40 ps tighter, ``runs/flat_timing_ports.rst``) with the flat-timing script
that lists the hold buffers on each pair's worst hold path. Every level was
laid out in that clone from the committed scripts, and the sign-off command
ran whole on each level, one at a time, with ``--record``.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS iocu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS iocu_order: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN iocu (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

   OPEN  goals        2 of 3 items passed, 0 s
           fail bench_throughput_gbytes_per_s: 52.65 (at least 54) [open: ... (runs/queue_depth.rst)]

The top's one open item is the throughput goal, listed in signoff/pending
after the attempts that ``runs/queue_depth.rst`` records. Every other check
of every level passes, among them DRC, LVS, IR drop, electrical, slack at
every corner in both modes, clocks, crossings, the constraint audit, the
bench, coverage and mutants.

.. list-table::
   :header-rows: 1

   * - figure (report.json)
     - ``iocu_slice``
     - ``iocu_order``
     - ``iocu``
   * - setup, slow, functional (ps)
     - +62.9
     - +22.9
     - 0.0
   * - hold, fast (ps)
     - +6.1
     - +7.1
     - +4.2
   * - die area (um2)
     - 38,692
     - 10,846
     - 236,644
   * - utilization (%)
     - 51.9
     - 54.2
     - 74.9 (no target)
   * - power (mW)
     - 46.4
     - 20.2
     - 234.5
   * - static IR drop
     - 0.31%
     - 0.40%
     - 1.91%
   * - coverage, lines and branches
     - 99.77%, 99.72%
     - 100%, 100%
     - 99.68%, 99.59%
   * - mutants (all, control)
     - 93.3%, 100%
     - 96.7%, 100%
     - 96.7%, 100%; survivor 5
   * - router and DRC violations
     - 0, 0
     - 0, 0
     - 0, 0
   * - workload throughput (GB/s)
     - 52.65
     - 52.65
     - 52.65 (goal 54.0, open)

Times of the sign-off command: the slice 1,826 s, the ordering engine 378 s,
the top 4,564 s (most of it in the constraint audit, 4,326 s to its end).

Our own checks on the same build
--------------------------------

``make signoff`` ran them after the three levels; each passes
(``build/signoff-logs/*.status``).

.. code-block:: text

   scan-check: pass      8 chains at the top, 4 in each partition
   xcheck: pass          24 control bits known in each of 688 cycles
   layout-report: pass   slice 51.9% util, SLVT 2.0%, hold buffers 3.80%
                         order 54.2%, SLVT 5.4%, hold buffers 4.43%
                         top SLVT 7.0%, hold buffers 6.61%;
                         channels 11.940 / 11.940 / 6.048 / 6.066 um
   clock-report: pass    tap spread 6.9 ps slow, 3.3 ps fast;
                         insertion 566.0 / 352.2 ps; skew 89.6 / 53.4 ps
                         over 93,891 registers
   flat-timing: pass     func slow: setup 0.0 ps (scan_in[0] -> scan_lockup_0_1),
                         hold +17.8 ps; func fast: hold +1.9 ps
                         (rc_req_data[201] -> u_inbound.in_data[201]);
                         shift: setup +736.4 ps slow, hold +1.9 ps fast;
                         partition pairs: setup +9.2 ps or better
                         (u_order -> u_slice0), hold +50.3 ps or better,
                         no hold buffer on any pair's worst hold path

Afterwards, on the same build
-----------------------------

- ``make handoff`` built all 37 files of the three levels into
  build/handoff with their manifest (exit 0).
- CI (``.ci/run`` with an empty HOME) on a clean clone of 9c10522 passed in
  562 s.

Not run
-------

- ``signoff run --release`` on any level: not run in this session. The
  top can't pass it while its goals row is open.
- The release run of issue 11 (``make signoff`` with the hand-off target
  on the release commit) and the v1.0 tag.

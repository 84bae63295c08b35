Line and branch coverage
========================

Runs: ``signoff run signoff/LEVEL.toml --only coverage -j 4 --out DIR`` for
each level, on the twelve testbench runs as design.json and the designs'
JSON files list them (seed 1 each, Verilator with line coverage).

The sign-off bars are 90% of the RTL's lines and 90% of its branches at each
level, counting every module of that level once. The top level counts all of
``rtl/``, and each partition counts the files that its design file lists.

What the partitions counted
---------------------------

The first partition runs reported 100% on 213 lines (``iocu_order``) and on
72 lines (``iocu_slice``). Those figures covered far less than the
partitions: their design files listed only the partition's own top file and
its memory wrappers, and the simulator found the other modules through the
include path, so they were compiled but never counted. The slice figure was
therefore ``iocu_slice.sv`` alone, without its control, directory, buffer and
request modules. The design files now list every file of each partition,
``iocu_clock_gate.sv`` included, which the design check also needs to find the
clock-gate cell (before, ``--only design`` on ``iocu_order`` failed with
"Cannot find file containing module: 'ICGx2_ASAP7_75t_R'"). The bench file
lists no longer repeat ``iocu_clock_gate.sv``.

Results
-------

The RTL changed twice while this work ran (fill queue and request list, then
ordering engine and slice control), so the earlier testbench was measured
on both the first and the current RTL. Each cell gives lines, then branches.

.. list-table::
   :header-rows: 1

   * - level
     - before, first RTL
     - before, current RTL
     - after, current RTL
   * - ``iocu``
     - 99.67% (1823 of 1829), 99.14% (690 of 696)
     - 99.25% (1843 of 1857), 99.01% (703 of 710)
     - 99.68% (1851 of 1857), 99.58% (705 of 708)
   * - ``iocu_slice``, own file only
     - 100% (72 of 72), 100% (28 of 28)
     -
     -
   * - ``iocu_slice``, every file
     - 99.76% (845 of 847), 99.42% (342 of 344)
     - 98.85% (857 of 867), 99.15% (351 of 354)
     - 99.77% (865 of 867), 99.72% (351 of 352)
   * - ``iocu_order``, own file only
     - 100% (213 of 213), 100% (96 of 96)
     -
     -
   * - ``iocu_order``, every file
     - 100% (214 of 214), 100% (98 of 98)
     - 100% (218 of 218), 100% (100 of 100)
     - 100% (218 of 218), 100% (100 of 100)

"Before" is the testbench before the cases of this record, "after" the
committed testbench and configuration. The figures came from these
commands, with DIR a private build folder:

.. list-table::
   :header-rows: 1

   * - figures
     - command
   * - own file only, and ``iocu`` before on the first RTL
     - ``signoff run signoff/LEVEL.toml --only coverage -j 4 --out DIR``
       with the configuration as it was
   * - every file, before
     - ``signoff run DIR/LEVEL.toml --only coverage -j 4 --out DIR``, where
       ``DIR/LEVEL.toml`` is a copy of the level's configuration whose
       design file has the corrected file list and names the earlier
       testbench (``iocu`` the same, with its own design file)
   * - after
     - ``signoff run signoff/LEVEL.toml --only coverage -j 4 --out DIR``
       on the committed files; ``--only design`` passes on every level too

The "before" columns have no exclusion, the "after" column has the one
described below.

Every level was above both bars already, so most new cases aim at behaviour
rather than at the figure (they are listed with the second mutant run in
the mutant record). Two of them add points. "Scoring with U and B at their
limit" covers the clamps of the scoring ratios, which act only when software
shortens ``EPOCH`` while an epoch runs: that epoch then ends at once with
more line-cycles and writes than 2^E allows, and the specification's
min(256, ...) takes effect. "Injections armed in two slices" writes to a
shared line of a set holding a corrected error, so its invalidate leaves
on the slice's normal on-time path rather than the early one, which no run
reached on the current RTL.

What stays uncovered
--------------------

.. list-table::
   :header-rows: 1

   * - place
     - why
   * - ``iocu_csr.sv`` lines 154 and 159, saturation of ``ERR_UNCORR_COUNT``
       and ``ERR_CORR_COUNT``
     - reachable, but only after 65,535 injected errors, one CSR write and
       one directory write each, far beyond the 40 s that all runs may take
   * - ``iocu_slice_control.sv`` line 735, the else arm (a lookup hits a
       way without sharers, and the way is cleared)
     - no run reaches it. A valid way is written only by a fill, with the
       filling cluster as a sharer, and is cleared when its line's write
       completes, so no way seems to stay valid without a sharer. We left
       it counted because that argument rests on every path that writes a
       way, which we have not checked one by one

One conditional is excluded, in ``signoff/iocu.toml`` and
``signoff/iocu_slice.toml``: the ``?:`` on line 1001 of
``iocu_slice_control.sv``, whose ``ROW_READY`` arm no input can take. Its
condition ``dispatch_lookup`` is ``dispatch_write``, and the enclosing if
already requires ``dispatch_write``. The exclusion matches the line's text,
so it takes both arms (two points of the figure).

With every level above the bars, the pending row that held coverage open
until the testbench passed is removed.

Release run after the port repairs
==================================

The repairs of ``runs/port_repairs.rst`` changed the RTL of every level, so
every level was laid out and signed off again. This record covers three runs
in one build folder, and a fourth, the release build of c104c18 with the
response register, in a folder of its own.

First attempt, 658c4bb
----------------------

``make -j2 signoff`` on a clean clone of 658c4bb, with build/ linked to an
empty folder, was stopped during the slice's sign-off run, whose electrical
check failed:

.. code-block:: text

   FAIL  electrical   18 of 19 items passed, 349 s
           fail port_buffers: 5 ports meet logic with no buffer or pad between: cfg_inject_double,
           cfg_inject_way[1], fill_cluster[3], fill_line[1], fill_line[3]

Repair removes buffers that it finds idle, and the partitions' port buffers
were not kept from it, as the top's already were. 59f41bd sets them
dont_touch right after ``buffer_ports``. The build of 658c4bb still served
to try the new own checks: flat timing's scan-pin section, and the memory
estimate (see below).

Release build, 59f41bd
----------------------

``make -j2 signoff`` on a clean clone of 59f41bd, with build/ linked to an
empty folder, 04:37 to 07:21 (9,814 s), then ``make handoff`` (exit 0, 37
files with their manifest). Every level was laid out from the committed
scripts, and the sign-off command ran whole on each, one at a time, with
``--record``.

.. code-block:: text

   SIGNOFF PASS iocu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS iocu_order: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL iocu (not signed off): 27 passed; failed: clocks; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

   FAIL  clocks       15 of 16 items passed, 6148 s
           fail port_skew/func/SS/clk: 0.063048 ns (at most 0.0588), u_merge.fifo_write_ptr[0]$_SDFFE_PP0P_/CLK
           at 0.5542, mean 0.4912; 3 of 5346 port registers over
   OPEN  goals        2 of 3 items passed
           fail bench_throughput_gbytes_per_s: 52.01 (at least 54)

The top's tree gives the merge's write pointer three useful-skew buffers,
because a read response on ``mesh_rsp_header`` loads it, and in this layout
they put its clock 63.0 ps after the mean of the port registers, over the 5%
of the period that sign-off allows. In the sixth pass it had stayed inside.
1632843 stops a skew group's buffers 50 ps after the port registers' mean,
measured at the tree stage.

Own checks on this build (``build/signoff-logs``): scan-check, xcheck,
layout-report and clock-report pass; flat-timing fails at the slow corner,
functional mode (-3.5 ps from ``mesh_rsp_header[3]`` into
``u_steer.rret_valid[2]``); memory-timing fails (see below).

The top laid out again, 1632843
-------------------------------

The top alone was laid out again in the same build folder from the tree
stage on, with the clone pulled to 1632843 (``make gds-iocu``). The
partitions' stages were up to date, so their layouts, views and sign-off
runs above stand. The tree stage now reports:

.. code-block:: text

   port registers: 5342, mean arrival 501.0 ps
   useful skew on u_merge.fifo_write_ptr[0]$_SDFFE_PP0P_/CLK: 3 pins, 2 of 3 buffers, 41.9 ps later, 40.8 ps after the port mean

A whole sign-off run of this top (``signoff run signoff/iocu.toml -j 12
--record`` in the clone pulled to 1632843, 07:45 to 09:33, 6,482 s):

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 5775 s
   PASS  slack        42 of 42 items passed, 3116 s
   OPEN  goals        2 of 3 items passed
           fail bench_throughput_gbytes_per_s: 52.01 (at least 54)
   SIGNOFF OPEN iocu (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

Port skew is now 43.1 ps (``u_merge.fifo_write_ptr[0]`` at 531.2 ps, mean
488.1 ps, 0 of 5,346 port registers over). Setup slack is 0.0 ps and hold
+0.3 ps, IR drop 1.19%, coverage 99.79% of lines and 99.73% of branches, and
the mutants check catches 29 of 30 (survivor 5) and 20 of 20 in control
logic, with the cases of ``runs/mutants.rst`` in the bench. runs/signoff.csv
holds this run's top figures and the partitions' of 59f41bd.

Own checks on the top of 1632843 (``make own-checks``): scan-check, xcheck,
layout-report and clock-report pass. Flat timing fails by 6.9 ps:

.. code-block:: text

   MISS worst setup: -6.9 ps, mesh_rsp_header[1] -> u_merge.fifo_write_ptr[0]$_SDFFE_PP0P_/D

The top's own repair and sign-off count the port budget from the mean clock
arrival of the top's registers, and flat timing from the mean of every
level's registers. With one skew buffer fewer the write pointer meets in the
first and misses in the second. A trial that also tightened the core
clock's input budgets by 15 ps in repair, as the output budgets are by 40 ps,
read -19.5 ps, because setup repair at the top only sizes cells, and was
dropped. The miss stands in signoff/pending.

.. list-table::
   :header-rows: 1

   * - own check
     - 59f41bd
     - top of 1632843
   * - flat timing, functional, slow: setup (ps)
     - -3.5 (``u_steer.rret_valid[2]``)
     - -6.9 (``u_merge.fifo_write_ptr[0]``)
   * - flat timing, functional, fast: hold (ps)
     - +2.6
     - +6.4
   * - flat timing, shift: setup, hold (ps)
     - +619.9, +2.6
     - +618.3, +6.4
   * - partition pairs: worst setup, worst hold (ps)
     - +13.0 (``u_order`` to ``u_slice0``), +38.6 (``u_slice1`` to top)
     - +6.5 (``u_order`` to ``u_slice0``), +36.7 (``u_slice1`` to top)
   * - tap spread, slow and fast (ps)
     - 6.1, 4.2
     - 6.9, 4.7
   * - insertion, slow and fast (ps)
     - 564.8, 347.7
     - 546.8, 346.8
   * - skew over 94,426 registers, slow and fast (ps)
     - 96.6, 51.7
     - 81.0, 52.5

No hold buffer sits on any pair's worst hold path. Every scan pin is timed
against its own chain's clock in shift mode (``scan_in[7]`` and
``scan_out[7]`` against ``apb_pclk``, hold +47.1 and +103.4 ps at the fast
corner). On the build of 658c4bb the same section, run with the shift SDC of
c4882aa, failed as it should:

.. code-block:: text

   scan_in[7]   clk        apb_pclk         5287.4         none  MISS: timed from clk to apb_pclk
   scan_out[7]  apb_pclk   clk              5746.0         none  MISS: timed from apb_pclk to clk
   CHECK FAILED: 2 figures miss their limit in mode shift at the slow corner

Memory paths
------------

The kit's ``fakeram_256x64``, ``fakeram7_64x256`` and
``fakeregfile_128x64`` views are characterized at one typical point
(``tt_1.0_25.0``), and the constraints give them 10% of derate on cell delay,
which leaves their setup and hold checks at typical. ``make memory-timing``
runs flat timing with their delays scaled by the kit's own spread of a
flop's clock-to-output (``DFFHQNx1``: 89.0, 59.7 and 42.5 ps at SS, TT and
FF, so x1.49 and x0.71), the 5% of OCV on top, and their setup checks scaled
too. It is an estimate, and it misses at the slow corner:

.. code-block:: text

   slow  MISS setup from memory: -67.3 ps, u_order/u_header_ram.u_macro/rdata_out[54] -> u_order/bypass_settled[32]$_SDFF_PP0_/D
   slow  MISS setup to memory: -18.1 ps, u_order/disp_line[7]$_SDFF_PP0_/QN -> u_slice0/u_directory.g_way[0].u_way.u_macro/addr_in[5]
   fast  hold to memory: 12.6 ps, u_slice1/u_control.update_set[4]$_DFFE_PP_/QN -> u_slice1/u_directory.g_way[0].u_way.u_macro/addr_in[4]
   fast  hold from memory: 129.3 ps

So every slack, flat-timing and hold figure of a path that starts or ends at
a memory is an estimate on typical views, and the slow-corner estimate
misses by 67.3 ps. The row ``memory-timing`` in signoff/pending lists it.

Not run
-------

- ``signoff run --release`` on any level. The top can't pass it while its
  goals row is open, and a clean release run of the final tree did not fit
  in this session.
- The top's views and ``make handoff`` were not built again for the top of
  1632843; build/handoff holds the views of 59f41bd.
- The v1.0 tag.

Release build with the response register, c104c18
--------------------------------------------------

Flat timing of the top of 1632843 missed setup by 6.9 ps at the slow corner,
functional mode, from ``mesh_rsp_header[1]`` into
``u_merge.fifo_write_ptr[0]``, and the layout of 59f41bd had missed on
another endpoint of the same input (``u_steer.rret_valid[2]``, -3.5 ps). Every
path from the mesh response port went straight into the 128-way lookup of
the outstanding tags, with 590 ps of port budget and about 150 um of wire
from the north edge to the spine centre in front of it. Without a later
clock on their capture registers these paths missed by 30 to 50 ps, and the
useful skew that the tree gave them was bounded by sign-off's port skew and
counted from the top's own registers, not from every level's.

3146f04 puts a response register at the port: ``u_steer`` takes
``mesh_rsp_valid``, ``mesh_rsp_header`` and ``mesh_rsp_data`` into 525 flops
with no logic on the way, and the lookup, the slot credit and the
acknowledgement registers work from it in the next cycle. The merge takes a
known read straight from the register while its FIFO is empty, so reads and
credits keep their timing, and an acknowledgement reaches its slice one cycle
later. c104c18 takes the useful-skew buffers off the merge's write pointer and
the steering's acknowledgement and slot registers. All twelve bench runs
pass, test=bound still gives 8 cycles at worst over 166 writes, and the
workload in the sign-off bench's simulator gives:

.. list-table::
   :header-rows: 1

   * - seed
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - mean
   * - before (GB/s)
     - 52.01
     - 52.77
     - 52.40
     - 53.27
     - 52.38
     - 52.38
     - 52.60
     - 52.11
     - 52.53
     - 51.65
     - 52.41
   * - response register (GB/s)
     - 52.24
     - 52.77
     - 52.21
     - 53.27
     - 52.38
     - 52.38
     - 52.60
     - 52.11
     - 52.53
     - 51.98
     - 52.45

``make -j2 signoff`` on a clean clone of c104c18, with build/ linked to an
empty folder, ran from 13:11 to 15:33 (8,526 s). The partitions came out
as in the build of 59f41bd, since neither their RTL nor their flow changed,
and the top was laid out from synthesis. A trial of the top in a copy of
the 59f41bd build folder had given the same ``final.def`` and ``final.v``
(sha256 d761d25b... and e756b029...), and its pictures are in runs/.

.. code-block:: text

   SIGNOFF PASS iocu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS iocu_order: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   OPEN  goals        2 of 3 items passed, 0 s
           fail bench_throughput_gbytes_per_s: 52.24 (at least 54)
   SIGNOFF OPEN iocu (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

The top's clocks check passes with a port skew of 33.4 ps against 58.8, and
its slack check with setup 0.0 ps (the scan lockup latches, which borrow)
and hold +3.5 ps. IR drop is 1.25% for the block, 0.28% and 0.40% for the
slice and the ordering engine. The slice's and ordering engine's setup and
hold (+73.3 and +6.0 ps, +27.1 and +5.1 ps) are those of 59f41bd, as their
layouts are. runs/signoff.csv holds the figures of this run.

Own checks of the build (``build/signoff-logs``): scan-check, xcheck, layout-report, clock-report and flat-timing pass, and memory-timing fails as listed. Flat timing
now meets at both corners in both modes:

.. list-table::
   :header-rows: 1

   * - flat timing
     - top of 1632843
     - c104c18
   * - functional, slow: worst setup (ps)
     - -6.9 (``u_merge.fifo_write_ptr[0]``)
     - 0.0 at the scan lockup latches, which borrow; +10.8 over flops
       (``u_order`` to ``u_slice0``)
   * - from ``mesh_rsp_`` inputs, slow (ps)
     - -6.9
     - +189.9 (``u_steer.rsp_data_q[307]``)
   * - functional and shift, fast: worst hold (ps)
     - +6.4
     - +3.2 (``mesh_rsp_data[231]`` into ``u_steer.rsp_data_q[231]``)
   * - shift, slow: worst setup (ps)
     - +618.3
     - +718.9
   * - partition pairs: worst setup, worst hold (ps)
     - +6.5, +36.7
     - +10.8 (``u_order`` to ``u_slice0``), +34.0 (``u_slice1`` to top)
   * - tap spread, slow and fast (ps)
     - 6.9, 4.7
     - 6.1, 3.7
   * - insertion, slow and fast (ps)
     - 546.8, 346.8
     - 550.3, 349.9
   * - skew, slow and fast (ps)
     - 81.0, 52.5
     - 61.5, 43.3

The +189.9 ps and the flop figure come from a timing session of the same
netlists and parasitics that lists the worst endpoints, outside the check.
The memory estimate still misses at the slow corner (``make
memory-timing``): -67.3 ps from ``u_order``'s header memory, -13.2 ps into
``u_slice0``'s directory address and -9.1 ps into ``u_slice2``'s; fast-corner
hold +12.6 ps.

The top's mutants check of this run drew survivor 17 (bit 19 of the bypass
queue's newest-match region in ``u_order``). 660c5af adds the ordering case
that catches it (runs/mutants.rst), and the bench, coverage and mutants
checks of every level were run again on that commit with ``--only``:

.. list-table::
   :header-rows: 1

   * - level
     - mutants in the run on c104c18
     - mutants on 660c5af (``--only``)
   * - ``iocu``
     - 93.3% (control 100%), survivors 5 and 17
     - 96.7% (control 100%), survivor 5
   * - ``iocu_order``
     - 96.7% (control 100%), survivor 2
     - 96.7% (control 100%), survivor 2
   * - ``iocu_slice``
     - 90.0% (control 100%), survivors 7, 19 and 28
     - 90.0% (control 100%), survivors 7, 19 and 28

Bench and coverage pass on 660c5af at every level with the same figures
(52.24 GB/s; top coverage 99.79% of lines and 99.73% of branches).

Not run on this build: ``make handoff``, ``signoff run --release`` on any
level, and the v1.0 tag.

Build of bcaea89 with a plain make signoff
------------------------------------------

A plain ``make signoff`` (no ``-j``) on a clean checkout of 05f7d50 stopped
at the top's clock-tree stage, because that stage hashed the partitions'
fast timing views before anything had written them. 8d45e4d makes the views
prerequisites of the stage, and ``scripts/check_stage_order.py`` (in CI)
dry-runs the flow into an empty build folder to catch any other stage input
or sign-off file that no prerequisite makes. bcaea89 adds the testbench
case "requests of one slice in consecutive cycles" (runs/mutants.rst,
section "Request buffer credits").

``make signoff`` on a clean clone of bcaea89, with build/ linked to an
empty folder, ran from 06:35 to 09:17 (9,701 s). Every level was laid out
from synthesis and gave the same layout as the build of c104c18: the top's
``final.def`` and ``final.v`` have the same sha256 (d761d25b... and
e756b029...), and runs/signoff.csv came out unchanged.

.. code-block:: text

   SIGNOFF PASS iocu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS iocu_order: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   OPEN  goals        2 of 3 items passed, 0 s
           fail bench_throughput_gbytes_per_s: 52.24 (at least 54)
   SIGNOFF OPEN iocu (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record
   scan-check: pass
   xcheck: pass
   layout-report: pass
   clock-report: pass
   flat-timing: pass
   memory-timing: FAIL (build/signoff-logs/memory-timing.log)
   make: *** [scripts/signoff.mk:39: signoff] Error 1

``make signoff`` therefore still exits with status 2, now because the top
is OPEN on the throughput goal and the memory estimate misses, both listed
in signoff/pending. Every figure equals that of the build of c104c18
(previous section): top setup 0.0 ps at the scan lockup latches and hold
+3.5 ps, block drop 1.17% (VDD) and 1.25% (VSS), coverage 99.79% of lines
and 99.73% of branches, flat timing +10.8 ps over flops at the slow corner
and +3.2 ps of hold at the fast corner, memory estimate -67.3 ps. The
mutants checks of this run:

.. list-table::
   :header-rows: 1

   * - level
     - mutants
     - survivors
   * - ``iocu``
     - 96.7% (control 100%)
     - 5
   * - ``iocu_order``
     - 96.7% (control 100%)
     - 2
   * - ``iocu_slice``
     - 90.0% (control 100%)
     - 7, 19 and 28

Not run on this build: ``make handoff``, ``signoff run --release`` on any
level, and the v1.0 tag.

Outlines at the utilization targets
===================================

Runs: builds of every level from the committed scripts in trial build
folders, on cf1378c (the new outlines, the H-tree arms and the ECO stage)
and on the tree of f06e815 (useful skew where the port paths still need it),
each followed by ``make layout-report clock-report flat-timing``. The figures
before come from ``make signoff`` on 01e7341 and trial 2 of 321b322
(``runs/signoff_fourth_pass.rst``). No sign-off run has judged f06e815 yet.
``make signoff`` on 701272b (the tree of cf1378c with its pending list) was
running when this record was written.

Outlines
--------

Each partition's core width now follows from its netlist at its target
utilization, with the growth from synthesis to the routed layout measured
on the routed builds (16% for the slice, 17% for the ordering engine). The
slice keeps its height and the ordering engine is drawn 96.39 um tall, so
that it fills the taller spine with channels of about 6 um. The top is the
2:1 die around two slices. The ordering engine's first outline used the 14%
of 01e7341 and routed at 56.1%, outside 55% plus or minus one point, so the
growth went to 17%.

The first top build on the new outlines stopped at detailed routing with
one M8 spacing marker::

    violation type: Metal Spacing
        srcs: net:VDD
        bbox = (577.9920, 170.6000) - (675.3120, 171.1130) on Layer M8

The ordering engine's VDD centre strap stood 0.513 um from a die strap of
1.0 um width, and the spacing table asks for 1.0 um beside a strap that wide
along a long run. The power-grid script now checks with the table's spacing,
and leaves out a centre strap where a die strap of the same net stands that
close, since that strap then lies within 2 um of the centre line (1.86 um at
the ordering engine).

With the wider slices, the top's own tap, next to the split, reached the
H-tree 17.0 ps ahead of the slice leaves at the slow corner and 19.4 ps at
the fast one, against the 20 ps limit. Each arm now stands where its wires to
its two slice leaves and its third tap are equally long (107.8 um), and the
spread at the clock tree stage fell to 3.2 and 4.7 ps.

Port paths
----------

On the new outlines the two flat misses of 321b322 are gone: the lockup
latch at the end of each chain that ends in a partition was removed (the
shift path to ``scan_out[2]`` now meets by 769.6 ps), and
``rc_cpl_data[463]`` no longer appears among the misses. Two others came
up, in the top's own timing and flat alike::

    MISS worst setup: -30.6 ps, mesh_rsp_header[3] -> u_steer.rret_valid[1]$_SDFF_PP0_/D
    u_order    u_slice0          -17.1        456.9  MISS setup at u_slice0/dispatch_tag[6]$_DFFE_PP_/D

``u_steer``'s capture registers were clocked about 70 ps before the mean
arrival from which the 590 ps budget of the mesh port counts. The useful
skew of the earlier passes was measured again on this layout, each kind's
worst setup slack with its buffers in place:

.. list-table::
   :header-rows: 1

   * - registers
     - capture slack (ps)
     - launch slack (ps)
     - buffers before
     - buffers now
   * - stations' skid gates
     - 74.7
     - 283.7
     - 2
     - 1
   * - stations' output gates
     - 82.5
     - 80.1
     - 1
     - 0
   * - merge's write pointer
     - 0.8
     - 135.0
     - 2
     - 3
   * - ``u_steer.rret_valid``, ``rsp_slot_free``
     - -29.6
     - 410.5
     - 0
     - 2

The output gates' registers meet by about 57 ps without their buffer, which
was taken out on f06e815. Sign-off's slack check on the trial build of that
tree then failed on the gate's own enable check, which the table above does
not cover::

    FAIL  slack        41 of 42 items passed, 2801 s
            fail setup/func/SS: -0.004538 ns (at least 0), link_e2w_in_valid to u_station_e2w.u_out_gate.u_icg/ENA; 1 of 31097 endpoints miss, by 0.004538 ns in all

so the output gates keep their one buffer (the commit after f06e815). The
write pointer, still at 0.8 ps with two buffers, gets a third, and
``u_steer``'s registers get two (49.2 ps at the clock tree stage). The
dispatch from ``u_order`` to ``u_slice0``, about 550 um along the spine,
came to +8.5 ps on the same build, which we have not traced to one change:
the tree and the repairs differ between the two builds.

The top's ECO stage may now buffer as well as size. On the trial of
f06e815 it had nothing left to mend: the routing stage ended at 0.0 ps of
setup and +2.2 ps of hold, and the ECO's three rounds were undone as no
better.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - 01e7341 / 321b322
     - cf1378c
     - f06e815 (trial)
   * - die (um)
     - 646.9 x 323.5
     - 687.96 x 343.98
     - 687.96 x 343.98
   * - slice, ordering engine routed utilization
     - 55.4%, 61.9%
     - 51.9%, 54.2%
     - 51.9%, 54.2%
   * - top setup, own timing, slow (ps)
     - -17.2 / 0.0
     - -29.6
     - 0.0
   * - flat setup, functional, slow (ps)
     - -25.5 / -35.3
     - -30.6
     - 0.0
   * - flat setup, shift, slow (ps)
     - / -25.2
     - 769.6
     - 769.6
   * - flat hold, worst (ps)
     - / 3.1
     - 2.5
     - 4.4
   * - partition-to-partition and partition-to-top setup, worst (ps)
     - / 87.3
     - -17.1
     - 8.5
   * - tap spread slow, fast (ps)
     - 14.2, 14.4 (321b322)
     - 7.4, 3.7
     - 8.8, 5.2
   * - insertion slow, fast (ps)
     - 561.5, 343.8
     - 560.2, 351.4
     - 562.7, 350.2
   * - skew slow, fast (ps)
     - 74.9, 37.9
     - 84.6, 53.2
     - 89.5, 53.6
   * - top SLVT share, hold buffers
     - 7.4%, 6.44%
     - 5.0%, 6.79%
     - 5.0%, 6.68%

Third trial
-----------

The output gates' buffer was put back and the top rebuilt from its clock
tree on the same trial folder. The routing stage ended at 0.0 ps of setup
and +3.0 ps of hold, and the ECO kept one round, which mended three pins
near their limits. Flat timing then missed an output port that had met on
f06e815::

    MISS worst setup: -18.4 ps, u_north.mesh_req_data[184]$_SDFF_PP0_/QN -> mesh_req_data[184]

About 120 ps of that path are BUFx2 cells in a row, each driving under 1 fF,
which the routed repair left on it while it met the top's own port budget.
That budget counts from the mean clock arrival of the top's registers, and
flat timing from the mean of every level's registers (493.2 ps here). The
partition-to-partition and partition-to-top paths meet setup by +6.1 ps or
more (``u_order`` to ``u_slice0``) and hold by +53.8 ps or more at the fast
corner, and the shift mode passes.

On this build ``signoff run --only slack,electrical`` passes: setup 0.0 ps
at the slow corner (a scan input into its lockup latch), hold +4.3 ps at the
fast corner, 42 of 42 items, and electrical 19 of 19.

The whole run on 701272b failed the crossings check on the scan outputs'
static entry, which matched no crossing once the partitions' views gave
``scan_out`` a clock arc. With the entry taken out of signoff/iocu.toml,
``signoff run --only crossings`` passes on the trial build.

Not checked and open
--------------------

- On the trial build of f06e815, ``signoff run --only slack,electrical,clocks``
  passed electrical and failed slack by 4.5 ps at the output gate's enable
  (above). The whole sign-off of f06e815 has not run. The top's own setup of 0.0 ps
  in the flow leaves nothing in hand for sign-off's extraction.
- Skew is 89.5 ps against the 100 ps limit, and the write pointer's registers
  are now the latest (562.7 ps).
- The first ``make signoff`` of this session, on d7e29fd, lost its slice run
  to the kernel's out-of-memory killer while trial builds ran beside it, and
  was started again on 701272b with trials limited to what memory allowed.

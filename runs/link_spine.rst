Links through the spine
=======================

Runs: top layouts ``top-link-spine-1`` to ``-4`` (table below), each from
the floorplan to detailed routing in the flow, judged at global route and on
the flow's extraction at the slow corner. The fourth is the layout of commit
28ae80b, as ``make signoff`` built it from a clean checkout. Figures are
worst slacks of the paths from or to each group of ports.

Cause
-----

In the second sign-off pass each link wire ran about 315 um on M6 over a
slice between a repeater at the die edge and one in the centre channel. No
top cell may stand over a partition, so nothing could break the span, and
sign-off found 21 link endpoints short of setup (worst -91.0 ps) and 994
span ends over the slew limit (worst 724.6 ps against 250 ps).

The routed spine is 90.2 um tall, not the 48 um of the plan, so both links
fit through it: ``w2e`` on consecutive free M6 tracks along its north side
(y 180.0 to 206.8 um), ``e2w`` along its south side (y 116.7 to 143.5 um),
with the APB pins between them. Each wire gets a repeater in the side strip
beside its pin and further repeaters in columns on top rows, at most 110 um
apart, up to a column against its station's fence. East of the centre the
outermost column stands 12 um west of ``u_order``, and the span from there to
the east strip crosses ``u_order`` on M6 (137 um). Every span is kept from
repair and checked to join two repeaters alone.

Trials
------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - ``top-link-spine-1``
     - columns at most 110 um apart, the station's last 100 um left to repair
     - -319.6 ps after the tree. An input's repeaters went in next to the port
       one after another, so the chain ran from the innermost column out to
       the strip and back, and the recorded spans were the wrong nets, which
       repair then buffered.
   * - ``top-link-spine-2``
     - input repeaters inserted along the signal, spans checked
     - global route without overflow, link inputs +22.5 to +51.0 ps. After
       routing the inputs missed by up to 31.9 ps: repair had buffered the
       last 100 um to each station with ``BUFx2`` and hold delay cells
       (216 to 261 ps).
   * - ``top-link-spine-3``
     - innermost column against the station fence
     - link inputs +11.2 to +53.0 ps, outputs +79.9 ps or more; no link pin
       among the 19 slew misses; worst path ``mesh_rsp_header`` into
       ``u_merge.fifo_write_ptr`` (-30.7 ps)
   * - ``top-link-spine-4``
     - the mesh's stacked vias kept to six rows of cuts; the merge's read
       priority and write-pointer load (ba83070)
     - worst setup -19.4 ps (TNS -68.8 ps), hold +4.2 ps at the fast
       corner, no pin over the slew limit;
       link inputs -7.7 to +42.2 ps, outputs +60.5 ps or more; detailed
       route without violations

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure (flow extraction, slow corner)
     - 49e6246, links over the slices
     - 28ae80b, links through the spine
   * - worst setup
     - -54.6 ps
     - -19.4 ps
   * - total negative slack
     - -1,038 ps
     - -68.8 ps
   * - worst link input path
     - -54.6 ps
     - -7.7 ps (``link_e2w_in_``, over ``u_order``)
   * - pins over the slew limit
     - 994 at link span ends (sign-off)
     - none (flow)
   * - static drop at placement, VDD / VSS
     - 0.89% / 0.96%
     - 1.10% / 1.17%

The stacked vias under a full M8 strap had left 6,057 top-level M6 shapes
taller than 0.64 um in the GDS of 49e6246, which the kit's deck flags as
M6.W.2, and the previous sign-off run's DRC windows showed them. With six
rows of cuts the GDS of the trial has none. The sign-off run of the new
layout is recorded in runs/signoff_third_pass.rst.

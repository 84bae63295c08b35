Top-level routing
=================

The top is routed in two stages. ``groute-iocu`` routes the clock-tree
database globally and stops with an error if any overflow remains, so that a
crowded design never reaches detailed routing. It then repairs timing on the
global routes and routes again, under the same rule. ``route-iocu`` routes in
detail, repairs timing on the extracted routes (the router routes again round
by round), fills the rows and writes ``final.odb``, ``final.def`` and
``final.v``. It fails if any routing violation is left. ``spef-iocu``
extracts each corner in a session of its own and writes ``final_slow.spef``
and ``final_fast.spef``. Every trial below was judged at global route. The
design review asks for a top global route without overflow (R10).

Where it overflowed
-------------------

The placed top overflowed by 9,549 tracks, 5,230 of them on M6, with the
kit's reserve of 0.25 on every layer. Split by region:

.. list-table::
   :header-rows: 1

   * - region
     - overflow (tracks)
   * - centre of the spine, x 300 to 350 um, and the centre channel
     - 5,758
   * - link band over the south slices
     - 1,380
   * - link band over the north slices
     - 1,270
   * - rest of the spine
     - 1,141

Causes
------

Link bands. Over the partitions only M6 and M7 are free, on gcells of
0.57 um. A gcell next to a supply stack keeps only a few M6 tracks, and the
reserve then cuts a whole track, although the links lie on their own tracks
between the stacks. A reserve of 0.05 on M6 and M7 still left 3,157 tracks of
overflow after the tree, against 186 with none. The rest came from the link
spans, which were kept to M6 alone: where the two repeaters of a span sit on
different rows, the jog between them found only the partitions' obstructed
layers.

Clock net. In the estimate after placement ``clk`` was still one net of
2,465 pins, routed as a signal through the centre. The H-tree removes it.

Channel mouths. Where the centre channel opens into the spine, the placer's
buffers crowded together (667 cells in 23 x 3.4 um above the south mouth,
mostly ``BUFx2`` and ``BUFx3`` on the ``rc_`` and ``mesh_`` port nets), and
their pins took the tracks that the channel's link wires need to turn. Setup
repair after the tree made it much worse: its buffering added some 20,000
cells, and placing the design again moved 2,240 buffers into the two mouths.

Supply strap columns. In the spine each M5 strap pair has a via stack down to
the rails in every row, which takes M2 and M4 tracks in its gcell column. The
last overflow, after all of the above, lay on M2 alone at the straps at
x = 313.5 and 345.9 um, and the router reported free tracks on every one of
those gcell edges.

Fixes
-----

* Global routing keeps no reserve on M2, M4, M6 and M7, and 0.15 and 0.1 on
  M3 and M5 (``route_layer_adjustments``). The placer sees the same
  capacities.
* The link spans may use M7 for their jogs (``link_layers``).
* The H-tree takes ``clk`` off the signal routes.
* A partial placement blockage of 30% on the spine side of each channel
  mouth, 5.4 um deep and 6 um wider than the channel on both sides, steers
  global placement. It is removed once the cells are legal, because taps stand
  under it.
* Global placement is routability-driven.
* Setup repair after the tree and after global routing only sizes cells and
  changes their Vt, and no repair places cells again.
* Hold repair may use the kit's delay cells (``HB*xp67``), which cut its
  buffers from 8,080 to 6,518 on the same tree.

Results
-------

.. list-table::
   :header-rows: 1

   * - database
     - change
     - overflow (tracks)
   * - placed top
     - kit's reserve (as recorded before)
     - 9,549
   * - placed top
     - no reserve on M6 and M7
     - 1,001
   * - tree, before repair
     - kit's reserve
     - 12,804
   * - tree, before repair
     - no reserve on M6 and M7
     - 186
   * - tree, before repair
     - 0.05 on M6 and M7
     - 3,157
   * - tree, full setup repair
     - buffering and placing again
     - 20,603
   * - tree, repair with fewer buffers
     - placing again
     - 7,553
   * - mouth blockages, tree before repair
     - spans kept to M6
     - 22
   * - mouth blockages, tree, sizing-only repair
     - 0.25, 0.15, 0.1, 0.1 on M2 to M5
     - 10
   * - routability-driven placement, tree and repair
     - M2 at 0.2, 0.15, 0.1, 0.05
     - 48, 24, 8, 5
   * - the same
     - final reserves, no reserve on M2
     - 0

The final global route has no overflow on any layer, before and after the
repair on global routes. Detailed routing took 245 s to its first clean route,
and the repair on the extracted routes then ran 15 rounds, each routed again,
before the rows were filled with 1,460,575 fillers of the three Vts. No
routing violation is left.

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS / TNS, slow (ps)
     - hold worst slack (ps)
   * - global route, before repair
     - -79.5 / -755.8
     - -26.6
   * - global route, after repair
     - -47.9 / -277.2
     - +5.6
   * - detailed route, before repair
     - -72.4 / -577.7
     - -23.7
   * - detailed route, after repair
     - -88.3 / -1,022.7
     - +2.1

Extracted, one corner per session:

.. list-table::
   :header-rows: 1

   * - figure
     - slow
     - fast
   * - setup WNS / TNS (ps)
     - -87.5 / -945.6
     - met
   * - hold worst slack (ps)
     - +6.7
     - +2.1
   * - tap spread (ps)
     - 14.6
     - 11.9
   * - top registers' insertion (ps)
     - 428.1 to 494.5
     - 274.1 to 346.3
   * - flat skew of the top's registers (ps)
     - 66.4
     - 72.2

The hold repairs after the tree, on global routes and on the routes together
added 11,324 cells (713 um2, 6.8% of the top's cell area), within the 10%
allowance. The repairs on the routes traded setup slack for hold: setup went
from -72.4 to -88.3 ps while hold went from -23.7 to +2.1 ps.

On the routed partitions' views
-------------------------------

The same stages on the routed partitions' views (``make gds-iocu
spef-iocu`` at commit a340174, ``final_slow.log`` and ``final_fast.log``)
gave these figures. The balance put one buffer behind each slice's leaf and
two behind the top's tap.

.. list-table::
   :header-rows: 1

   * - figure
     - slow
     - fast
   * - setup WNS / TNS (ps)
     - -82.7 / -1,364.9
     - 0.0 / 0.0
   * - hold worst slack (ps)
     - +9.1
     - +2.7
   * - tap spread (ps)
     - 12.3
     - 12.6
   * - top registers' insertion (ps)
     - 454.5 to 510.6
     - 284.7 to 344.1
   * - flat skew of the top's registers (ps)
     - 56.1
     - 59.4

Open
----

The reserves are low, and only the detailed route of this one layout shows
that they suffice. The router's own estimate still rates 2.2% of the die
above what detailed routing can fill, with the tightest area at the north-east
corner of ``u_slice0`` (122%). The extracted skew of the top's registers (66 and 72 ps) is
three times the tree's own estimate (19 and 36 ps), and most of the late hold
repair pays for it.

The H-tree nets carry the double-width rule in the DEF, but the router wrote
most of their segments as ``TAPER`` (212 of 227 on ``htree_split``), that is
at default width. Whether the rule holds on the long M6 and M7 runs is not
checked.

The link spans between their repeaters break the slew limit of 250 ps on the
extracted wires (965 repeater inputs at the slow corner, median 286 ps,
worst 576 ps), which the placement estimate did not show. The spans are
``dont_touch`` and have no legal place for another repeater over the
partitions, so the fix belongs to the link plan (stronger repeaters, or
repeaters at the spine).

The leaves drive the placed partitions' clock pins, each of which carries all
its partition's registers, and so break the slew limit by far (3.3 ns). This
goes away with the routed views.

Setup still misses after the tree. The clock gates sit 181 ps ahead of their
registers, which costs their enable paths, and the port paths of
``mesh_req_data`` and ``rc_cpl_data`` run from the spine centre to the far
edges.

The GDS merge ran on this layout with the two partitions as empty cells
(top ``iocu``, 261 cells). With the partitions' routed GDS, which do not
exist yet, it is untried.

Not checked: design rules beyond the router's own (no sign-off DRC), antennas
beyond the router's repair, and the partitions' internals in flat timing.

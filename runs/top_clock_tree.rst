Top-level clock tree
====================

The top's clock stage (``flow/iocu/cts.tcl``) starts from the placed top. It
builds a scripted H-tree for ``clk`` at the buffer sites that the floorplan
reserves, hangs the partitions' clock pins and the root of the top's own tree
on its taps, and leaves the top's registers to the tree builder. The figures
below are from the run on the placed partitions' views, with the floorplan,
placement and routing of this work (``make cts-iocu``).

H-tree
------

Every H-tree buffer is a ``BUFx16f_ASAP7_75t_L`` in the middle of its site,
placed after the site's blockage is removed. Each net takes its driver's name
with the prefix ``clk_``, because a netlist reader refused a wire and a cell
of one name.

.. list-table::
   :header-rows: 1

   * - buffer
     - site (um)
     - drives
   * - ``htree_root``
     - 323.5, 0
     - ``htree_trunk``, up the centre channel
   * - ``htree_trunk``
     - 323.5, 80.9
     - ``htree_split``, at the spine centre
   * - ``htree_split``
     - 323.5, 161.7
     - both arms
   * - ``htree_arm_west``
     - 242.6, 161.7
     - leaves of ``u_slice0`` and ``u_slice2``, ``htree_tap_top``
   * - ``htree_arm_east``
     - 404.3, 161.7
     - leaves of ``u_slice1`` and ``u_slice3``, ``htree_tap_u_order``

The five nets from ``htree_root`` to the arms have a non-default rule of
double width and spacing on M6 and M7 and are kept to those layers. Every tap
(the four leaves, the tap of ``u_order`` and the tap of the top's own tree)
sits behind the same five buffers, so the taps differ only in the last wire:
about 123 um to each leaf, 115 um to ``u_order``'s tap and 72 um to the top's
own tap. The H-tree buffers and nets are ``dont_touch``.

The top's own tree
------------------

``clk_top`` carries 2,459 sinks, among them 29 clock gates, which hold
11,531 registers between them. The tree builder builds a tree below a gate
only for nets that it is given, and it balances gated against free registers
only when the gates' trees stand first. The stage therefore builds the gates'
trees in one call and ``clk_top`` and ``apb_pclk`` in a second, both with a
skew limit of 30 ps and with LVT buffers alone. A first trial that mixed the
three Vts in the tree had 47 ps of skew at the fast corner against 38 ps with
one Vt.

.. list-table::
   :header-rows: 1

   * - tree
     - sinks
     - buffers
     - latency, slow (ps)
     - skew, slow (ps)
   * - ``clk_top``, from ``htree_tap_top``
     - 13,932
     - 199 and the gates' trees
     - 251.0 to 268.4
     - 17.3
   * - ``apb_pclk``, from its port
     - 88
     - 18
     - 143.1 to 147.2
     - 4.1

The builder places the gates near the root, 181 ps ahead of their last
register, so their enable paths lose that much setup time
(``u_station_e2w.u_skid_gate.u_icg/ENA`` among the worst ends).

Tap arrivals
------------

Arrivals are at the input of each tap buffer, mean of early and late.

.. list-table::
   :header-rows: 1

   * - tap
     - slow (ps)
     - fast (ps)
   * - ``leaf_u_slice0``
     - 161.8
     - 107.1
   * - ``leaf_u_slice1``
     - 160.9
     - 108.7
   * - ``leaf_u_slice2``
     - 161.7
     - 107.1
   * - ``leaf_u_slice3``
     - 160.9
     - 108.6
   * - ``tap_u_order``
     - 160.7
     - 108.5
   * - ``tap_top``
     - 150.4
     - 95.6
   * - spread
     - 11.4
     - 13.0

Both spreads are within the 20 ps limit. The top's tap is the earliest
because its wire from the west arm is the shortest.

Insertion and balance
---------------------

Each partition's registers see the arrival at its clock pin plus its own tree,
which the stage reads as ``max_clock_tree_path`` of the clock pin in the
partition's Liberty view. The side that is early gets a chain of H-tree buffers
behind its tap, in the tap's site, so that the taps stay balanced.

The views used here come from the placed partitions, which have no tree yet.
Their clock pin carries every register (3.6 pF on a slice), so a leaf that
drives it arrives after about 1,390 ps, which says nothing of the routed
partition. Such a view is left out of the balance, and the partition is timed
as its own tree is meant to be built, with its registers at the top's mean
arrival (a set delay on its tap and 40 ps of slew at its pin). Once the routed
views are in place the stage balances them by itself.

.. list-table::
   :header-rows: 1

   * - corner
     - top registers, mean (ps)
     - top registers, range (ps)
     - flat skew (ps)
     - largest insertion (ps)
   * - slow
     - 428.5
     - 420.7 to 439.9
     - 19.2
     - 439.9
   * - fast
     - 273.8
     - 259.1 to 295.0
     - 35.9
     - 295.0

The insertion stays under the 600 ps limit and the flat skew under 100 ps.
With routed views of 250 to 300 ps of own tree, the partitions' registers
would lie at about 160 + 25 + 275 = 460 ps, about 30 ps after the top's, so
the balance would add one or two buffers behind ``htree_tap_top``.

Repair
------

Setup repair after the tree only sizes cells and changes their Vt, and no cell
is placed again (see the top routing record). Hold repair may use the kit's
delay cells, with a margin of 2 ps. At the end of the stage:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup WNS / TNS, slow (ps)
     - -96.2 / -1,213.3
   * - hold worst slack, fast (ps)
     - +6.9
   * - hold buffers
     - 6,117 (2,334 ends, most of them scan inputs), 405 um2 or 4.1% of the
       top's cell area

Most hold ends are scan inputs between a free register and a gated one. The
gated branches are balanced at the slow corner, and at the fast corner they
arrive up to 36 ps later, because their trees have more wire and fewer cells.
On an earlier placement the repair needed 8,080 plain buffers for 3,073 ends,
and 6,518 cells on the same tree once it could use the delay cells.

After routing
-------------

The extracted layout, one corner per session, gives these arrivals at the tap
inputs. The west leaves come about 14 ps after the east ones, since the west
arm's wire also runs back to the top's tap.

.. list-table::
   :header-rows: 1

   * - tap
     - slow (ps)
     - fast (ps)
   * - ``leaf_u_slice0``
     - 185.1
     - 128.6
   * - ``leaf_u_slice1``
     - 171.1
     - 118.6
   * - ``leaf_u_slice2``
     - 185.0
     - 128.5
   * - ``leaf_u_slice3``
     - 171.1
     - 118.6
   * - ``tap_u_order``
     - 170.4
     - 118.0
   * - ``tap_top``
     - 173.2
     - 116.7
   * - spread
     - 14.6
     - 11.9

The top's registers lie between 428.1 and 494.5 ps at the slow corner (mean
455.9, skew 66.4) and between 274.1 and 346.3 ps at the fast corner (mean
299.2, skew 72.2). The largest insertion is under 600 ps and the skew under
100 ps, but the skew is three times the estimate after the tree, and the
repair on the routes spent hold cells on it.

Not checked
-----------

The partitions' latencies are stand-ins until their routed views exist, and
the balance chains have not yet run on real values. The stage's tap check
uses the placement estimate of the session that builds the tree. Read back
from ``cts.odb`` in a new session, the same estimate prices the H-tree wires
higher and gives a slow-corner spread of 24.8 ps (leaves 193 ps, top's tap
171 ps), over the limit, while the extracted routes give 14.6 ps. Flat skew counts the
top's registers and the partitions' stand-ins only, not the partitions' own
trees.

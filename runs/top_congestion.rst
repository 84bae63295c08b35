Top-level congestion on the partitions' own views
=================================================

Runs: ``top-standin``, ``top-views-spine-76``, ``top-views-spine-90``,
``top-wire-rc-m45``, ``top-span-fix``, ``top-link-tracks``,
``top-link-clear``, ``top-final``.

The top was first laid out on stand-in partitions. With the partitions'
abstract and timing views from their placed layouts, its global route
overflowed by 52,583 tracks. The design review asks for a top global route
without overflow (R10), and this record follows the work towards it. Every
run here uses the top's own netlist, real views and the slow corner with
ideal clocks, and is judged at global route.

Diagnosis
---------

In ``top-views-spine-76`` 98% of the overflow lay in a column about 60 um
wide at the die centre, across the whole spine, and at the slices' inner
corners. The routing guides showed about 5,300 wires crossing x = 300 um
inside the spine, where some 3,500 tracks fit. The largest share was the
east slices' ``mreq_data`` running west to the north arbiter, whose 4:1
multiplexer pairs slice 0 with slice 1 and slice 2 with slice 3, so each
first-level multiplexer takes inputs from both halves of the die. The
placer's own buffering (more than 14,000 buffers) and the response merge's
FIFO sat in the same column.

Fixes
-----

The spine was raised from 75.6 to 90.2 um (``outline_by_design.rst``), which
adds about a fifth to the horizontal tracks where the halves meet. The wide
``rc_`` and ``mesh_`` port rows moved from every second M7 track to every
third, so their wires over the slices leave free tracks near the inner
corners, where the spine's traffic climbs to M6 to cross the centre.
Requests and completions keep their valid, ready and header pins next to the
centre and their data further out, and the mesh's outbound ports lie west of
the centre and its inbound ports east of it.

``top-views-spine-90`` had placed WNS -373.6 ps, most of it on the link
inputs. Their spans between the edge and centre repeaters had been cut into
chains of buffers, because the script marked the wrong net: the inserted
buffer takes over the named net on its output side, so for inputs the net
kept from repair was the one from the centre repeater to the station. The
span is now read once both repeaters stand, and a check of all 1,128 spans
found each one joined to its two repeaters alone, before and after repair.

The stacked vias from the top's M8 mesh down to the partitions' M5 straps
block the M6 tracks under every M8 strap over the slices. The link pins now
lie on the M6 tracks between the straps, every third free track from the
spine outwards (``top-link-tracks``).

Tried and dropped
-----------------

Placement wire RC from M4 and M5 instead of the kit's figure
(``top-wire-rc-m45``) gave more buffers (19,180 against 15,625) and more
overflow. Keeping the link tracks 0.35 um further from the straps
(``top-link-clear``) widened the link bands and raised M6 overflow from
4,086 to 4,784 tracks.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - overflow (tracks)
     - M6 (tracks)
     - placed WNS (ps)
     - TNS (ns)
   * - ``top-standin``
     - stand-in partitions
     - 4,050
     -
     - -55.9
     - -0.3
   * - ``top-views-spine-76``
     - real views, spine 75.6 um
     - 52,583
     - 18,901
     - -224.5
     - -4.7
   * - ``top-views-spine-90``
     - spine 90.2 um, wide rows at every third track
     - 7,902
     - 3,123
     - -373.6
     - -43.6
   * - ``top-wire-rc-m45``
     - control pins at the centre, wire RC of M4 and M5
     - 19,282
     -
     - -201.0
     - -19.6
   * - ``top-span-fix``
     - link spans kept whole, kit's wire RC
     - 6,747
     - 4,254
     - -459.7
     - -13.5
   * - ``top-link-tracks``
     - link pins between M8 straps
     - 6,146
     - 4,086
     - -419.1
     - -10.7
   * - ``top-link-clear``
     - 0.35 um more clearance from straps
     - 7,103
     - 4,784
     - -414.1
     - -11.0
   * - ``top-final``
     - as ``top-link-tracks``, RTL as of the end of this work
     - 6,146
     - 4,086
     - -419.1
     - -10.7

``top-final`` repeated ``top-link-tracks`` on the same inputs and gave the
same figures. A small change moves the whole placement, though, so a
difference under about 1,000 tracks between two configurations says little.

After the span fix no link path fails. The worst placed paths are:

.. list-table::
   :header-rows: 1

   * - from, to
     - endpoints
     - worst slack (ps)
   * - scan lockup latch, ``scan_out`` (functional mode)
     - 7
     - -463
   * - ``mesh_rsp_header``, ``u_merge.fifo_count``
     - 3
     - -151
   * - ``mesh_rsp_header``, ``u_steer.outstanding``
     - 128
     - -122
   * - ``link_rst_n``, link stations
     - 4
     - -45

Remaining overflow
------------------

About two thirds is M6 over the slices in the link bands, at one or two
tracks over a routing cell, next to the via stacks. The rest is at the south
inner corner (tightest routing cell 129%), where both directions of the
east-to-west link meet the station through the mouth of the centre channel
(41% of the wire there), beside the request and completion control wires.

Next steps, in order of expected effect: place the centre link repeaters in
the spine beside the stations, with their spans allowed onto M7 over the
slices' corners, so that the 564 link wires of each direction no longer pass
the 12 um channel mouth; thin the partitions' supply stacks under the link
bands (the top's drop is 1.1 to 1.3%, limit 2%); and pair the arbiter's
first-level multiplexers by half of the die (slices 0 and 2, slices 1 and 3)
in the RTL.

The congestion map of ``top-final`` is ``iocu_congestion.png`` and its
placement ``iocu_place.png``. The floorplan check passes on it (44 items).

Not checked
-----------

No run was routed in detail. Slacks use placement parasitics and ideal
clocks, at the slow corner only. The scan-out paths are not real in
functional mode and need an exception in the functional constraints. The partitions' views
are from placement, not from routed layouts.

After the request buffers
-------------------------

Runs ``slice-release-buffers``, ``order-release-buffers`` and
``top-release-buffers`` repeat the flow on commit 5b7fb0b, which adds a
two-entry request buffer per slice to the top (about 5,000 flops) and gates
each scan chain's end with ``scan_mode``. The lockup latch to ``scan_out``
path is gone, and the top's worst placed path is now inside the mode
scoring (``u_scoring.in_use[46]`` to ``u_scoring.occupancy[173]``,
-58.05 ps, total -303 ps), within the trial target of -59 ps. The global
route overflow rose from 6,146 to 9,549 tracks with the larger top, so R10
stays open. The static drop is 1.07% on VDD and 0.98% on VSS.

.. list-table::
   :header-rows: 1

   * - run
     - worst setup slack (ps)
     - overflow (tracks)
   * - ``top-final``
     - -419.1
     - 6,146
   * - ``top-release-buffers``
     - -58.05
     - 9,549

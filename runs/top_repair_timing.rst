Timing repair in the top's placement
====================================

Runs: ``top-standin-repair``, ``top-standin-no-placer-buffers``,
``top-standin``.

Cause
-----

The top places its own cells in the spine, the channels and the side strips,
and every partition is covered by a placement blockage, because no top cell
may sit over a partition. A setup repair run right after global placement
does not see those blockages as it buffers long nets, and put buffers on the
straight line between driver and load, over the slices. Legalization then
moved them up to 260 um to the nearest free rows, which turned short hops into
long detours.

Fix
---

The top's place stage runs only design-rule repair after global placement,
and leaves timing to the buffering that the placer does while it spreads the
cells, so that those buffers take part in the spreading. The link repeaters are placed by script in the side
strips and the centre channel and kept from both.

.. list-table::
   :header-rows: 1

   * - run
     - repair after global placement
     - WNS (ps)
     - global route overflow (tracks)
   * - ``top-standin-repair``
     - setup repair
     - -362 (+80 before the repair)
     - not measured
   * - ``top-standin-no-placer-buffers``
     - setup repair, placer without its own buffering
     - +11.8
     - 11,700
   * - ``top-standin``
     - design rules only
     - -55.9
     - 4,050

In ``top-standin-no-placer-buffers`` the timing closed, but the overflow rose
almost threefold, so design-rule repair alone was kept.

Not checked
-----------

All three runs used stand-in partitions, and the logs of
``top-standin-repair`` were not kept; its figures are from the run notes. The
top's placement varied from run to run on identical inputs (WNS -30.6,
-159.5 and +3.2 ps in three runs), so a single run's slack is a rough figure.

Partition outlines from the die relation
========================================

Runs: ``slice-outline-398``, ``order-outline-179``, ``slice-core-284``,
``slice-core-301``, ``order-core-143``, ``slice-core-309``, ``order-core-116``.

Cause
-----

Until this change the slice's core was 75.6 um tall and its width followed
the synthesized area. At 3.7 times the planned cell area that gave a slice
398 um wide, so two slices and the centre channel no longer fitted a 2:1 die
whose height is two slices plus the spine. The ordering engine came out
178.6 x 43.2 um, which left less than the 70 um of top area that must face
the east slices' inner corners. Both outlines are now derived from the die
relation and written as fixed numbers in ``flow/iocu_slice.tcl`` and
``flow/iocu_order.tcl``.

Derivation
----------

The first outline (``slice-core-284``) was sized from the scan netlist of an
earlier synthesis: 9,726 um2 of cells, 1,229 um2 more once its 16,855 flops
become scan flops, and 5,921 um2 of memories. By the time it was placed the
RTL had grown to 10,391 um2 of cells and 18,435 flops, and taps, ties, the
scan-enable tree and repair added another 6% of the cell area, so the
floorplan check read 57.0%. The floorplan now counts that 6% too, so the
slice holds 18,360 um2 and needs 35,310 um2 of core at 52%.

With the slice's die width w and height h, a 12 um centre channel, 6 um side
strips for the link repeaters and a spine s, the die is 2w + 24 wide and
2h + s tall, and the width is twice the height. The spine was first 75.6 um
(``slice-core-301``). The top's global route then showed about 5,300 wires
crossing the middle of the spine where some 3,500 tracks fit (see
``top_congestion.rst``), so the spine is now 90.2 um:

.. list-table::
   :header-rows: 1

   * - item
     - ``slice-outline-398``, ``order-outline-179``
     - ``slice-core-309``, ``order-core-116``
   * - slice core (um)
     - 397.9 x 75.6
     - 309.26 x 114.48
   * - ordering engine core (um)
     - 178.6 x 43.2
     - 116.15 x 77.76
   * - die (um)
     - not 2:1
     - 646.9 x 323.5
   * - spine, channels to u_order (um)
     - 69 (top's own figure), under 12
     - 90.2, 5.16
   * - top area facing the east slices (um)
     - under 70
     - 193.1

Lines from the project's own scripts (``slice-core-309``, ``order-core-116``,
``top-span-fix``)::

   outline: core 309.258 x 114.480 um, die 311.418 x 116.640 um
   PASS utilization: 51.9% (18359 of 35404 um2 core) (target 52.0 +/- 4.0%)
   PASS utilization: 54.8% (4948 of 9032 um2 core) (target 55.0 +/- 4.0%)
   die 646.920 x 323.460, spine 90.168, side strips 6.048, edge strips 0.000
   channels: centre 11.988, u_order to slices 5.160; top area facing the east slices 193.074

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - core (um)
     - utilization
     - WNS (ps)
     - global route overflow (tracks)
   * - ``slice-outline-398``
     - 397.9 x 75.6
     - 54.0%
     - +40.2
     - 1,987
   * - ``slice-core-284``
     - 284.04 x 113.4
     - 57.0%
     - +65.8
     - 85
   * - ``slice-core-301``
     - 300.78 x 117.72
     - 52.0%
     - +85.2
     - 11
   * - ``slice-core-309``
     - 309.26 x 114.48
     - 51.9%
     - +60.6
     - 101
   * - ``order-outline-179``
     - 178.6 x 43.2
     - 58.1%
     - +61.7
     - 35
   * - ``order-core-143``
     - 142.99 x 63.18
     - 55.0%
     - +56.0
     - 72
   * - ``order-core-116``
     - 116.15 x 77.76
     - 54.8%
     - +57.4
     - 5

``slice-final`` repeated ``slice-core-309`` on the RTL at the end of this
work with the corrected growth allowance and gave the same figures. Its
placement is ``iocu_slice_place.png``, and that of ``order-core-116`` is
``iocu_order_place.png``. Slacks are at the slow corner with ideal clocks
after placement. The slice's
remaining overflow lies at the write-buffer channel's west mouth (see
``slice_write_buffer_channel.rst``).

Not checked
-----------

Utilization after the clock tree and hold repair, which will add a few
points. The RTL changed between ``slice-outline-398`` and ``slice-core-284``
(the slice grew from 62,560 to 66,114 cells), so those rows compare outlines,
not identical netlists. The growth allowances (6% and 7%) come from one
placement each.

Scan flops and the size of the core
===================================

Runs: ``order-scan-off``, ``order-scan-on``, ``slice-scan-off``,
``slice-scan-on``, ``slice-core-284``, ``slice-final``.

Cause
-----

Scan flops are swapped in after the floorplan, and ASAP7's scan flop with a
QN output (``SDFHx1``) is 0.073 um2 larger than the plain one it replaces.
The floorplan sized the core from the plain-flop netlist, so the swap pushed
the utilization past its target on the same core. Taps, ties, the scan-enable
tree and repair then added more in placement.

Fix
---

The floorplan now counts every flop at the size of its scan twin and adds the
cell growth that placement showed (6% of the cell area in the slice, 7% in
the ordering engine) before it sizes or checks the core. It prints the
expected utilization and stops when a fixed outline is more than 4 points
off the target, because the outline no longer fits the netlist then.

.. list-table::
   :header-rows: 1

   * - run
     - placed area (um2)
     - utilization
     - WNS (ps)
   * - ``order-scan-off``
     - 3,574
     - 57%
     - +56.7
   * - ``order-scan-on``
     - 4,015
     - 65%
     - +51.1
   * - ``slice-scan-off``
     - 16,077
     - 54%
     - +49.1
   * - ``slice-scan-on``
     - 17,489
     - 59%
     - +62.2
   * - ``slice-core-284`` (scan twins counted)
     - 18,361
     - 57.0%
     - +65.8
   * - ``slice-final`` (scan twins and growth counted)
     - 18,359
     - 51.9%
     - +60.6

The four scan runs placed the same netlists with and without the swap, on the
cores the floorplan had sized from plain flops. In ``slice-core-284`` the
floorplan counted the scan twins but no growth, and placement reached 57.0%;
part of that miss was RTL that had grown since the core was sized. With the
growth counted, the floorplan of ``slice-final`` (the outline of
``slice-core-309``) expects what placement then measured::

   outline: core 309.258 x 114.480 um, die 311.418 x 116.640 um
   netlist: cells 10390.8 um2, scan flops 1343.9 um2 more, macros 5921.2 um2
   utilization expected after placement (cells 6% more): 51.9%
   PASS utilization: 51.9% (18359 of 35404 um2 core) (target 52.0 +/- 4.0%)

The floorplan's own stop was seen to fail on a copy of the slice settings with
the core 280 um wide instead of 309.26::

   utilization expected after placement (cells 6% more): 57.3%
   FLOW FAILED: expected utilization is 57.3%, target 52%: resize the outline

Not checked
-----------

Area added by the clock tree and hold repair. The allowance is measured once
per level and must be measured again when the RTL is frozen.

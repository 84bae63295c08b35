Flat timing on the top's output ports
=====================================

On a trial build of 5112dbb, the top's own timing met every port path in
the functional mode at the slow corner, but flat timing missed three of
the mesh request outputs:

.. code-block:: text

   MISS worst setup: -18.4 ps, u_north.mesh_req_data[184]$_SDFF_PP0_/QN -> mesh_req_data[184]
   mesh_req_data[184] (output)          1024.80 1043.19  -18.40 (VIOLATED)
   mesh_req_data[110] (output)          1024.80 1040.52  -15.72 (VIOLATED)
   mesh_req_data[84] (output)           1024.80 1024.87   -0.07 (VIOLATED)

Cause
-----

Both analyses time the port against a reference register near the mean
clock arrival, but not the same register. The top's own timing sees only
the top's registers, and its reference sits under the top's H-tree tap, on
the same branch as the port registers of ``u_north``. Flat timing sees every
level's registers and takes its reference in ``u_slice3``, whose clock
leaves the top's branch at the H-tree's split. The common clock path is
then much shorter, and so is the reconvergence pessimism that the check
gives back:

.. list-table::
   :header-rows: 1

   * - ``mesh_req_data[184]``, slow corner
     - top's own timing
     - flat timing
   * - reference register
     - ``u_north.g_request[3].g_entry[1].value[47]``
     - ``u_slice3/u_control.row_waiting[365]``
   * - clock reconvergence pessimism (ps)
     - 51.8
     - 14.7
   * - data required time (ps)
     - 1059.7
     - 1024.8
   * - slack (ps)
     - +16.5
     - -18.4

The means themselves agree within 3 ps (top 499.7 ps, all levels about
502.7 ps, clock report of the same build). The difference of about 35 ps
holds for every output that a top register drives, so the top's repair left
paths that flat timing could not meet. The worst of them also carried a
stack of six buffers at the south mouth of the centre channel, left by the
routed repair, where the port's wire leaves the spine for its run over a
north slice (about 150 ps in one micrometre of placement).

Fix
---

10968bb. From the tree on, the top's repair stages (tree, global route,
routing, ECO) read a run-time copy of the functional constraints in which
every output budget of the core clock is 40 ps tighter
(``output_flow_margin`` in ``flow/iocu/settings.tcl``). Sign-off, the final
reports and flat timing read the constraints as committed, so no budget is
eased. With the tighter budget the tree stage sized the path's drivers up,
and the routed repair left no stack on it.

Result
------

Trial build of the tree of 10968bb, all levels rebuilt from the committed
scripts:

.. list-table::
   :header-rows: 1

   * - figure
     - before (5112dbb)
     - after (10968bb)
   * - flat setup, functional, slow (ps)
     - -18.4
     - 0.0 (``scan_in[0]`` into a lockup latch); ``mesh_req_data[184]`` +96.3
   * - flat hold, functional, fast (ps)
     - passed (report not kept)
     - +1.9 (``rc_req_data[201]``)
   * - flat timing, shift mode
     - passes
     - passes at both corners
   * - worst inter-partition setup (ps)
     - +6.1 (``u_order`` to ``u_slice0``)
     - +9.2 (``u_order`` to ``u_slice0``)
   * - top's own setup after the ECO (ps)
     - 0.0
     - 0.0 with the 40 ps margin
   * - tap spread, slow / fast (ps)
     - 8.8 / 5.2
     - 6.9 / 3.3
   * - insertion, slow (ps)
     - 562.7
     - 566.0
   * - skew, slow / fast (ps)
     - 89.5 / 53.6
     - 89.6 / 53.4
   * - hold buffers, top
     - not measured on this trial
     - 6.61% of logic cell area
   * - SLVT, top
     - not measured on this trial
     - 7.0%

The trial ran only the flow, flat timing, the clock report and the layout
report. The sign-off command did not run on it; the whole run of 10968bb
judges the top (``runs/signoff_sixth_pass.rst``).

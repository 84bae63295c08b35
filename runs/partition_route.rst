Partitions from placement to GDS
================================

Both partitions now go from the placed database through the clock tree,
global and detailed routing, fill and extraction to a GDS and their timing
views (``make gds-LEVEL views-LEVEL``). The stages are ``flow/cts.tcl``,
``flow/groute.tcl`` and ``flow/route.tcl``; the GDS comes from
``flow/gds_merge.py`` in KLayout. This record keeps the runs that changed the
flow, in the order they happened.

Memories off the tracks
-----------------------

The first detailed route of the ordering engine stopped at once::

   [ERROR DRT-0073] No access point for u_be_ram.u_macro/rdata_out[0]
   (fakeregfile_128x64). 363 pins have none ... 363 pins of blocks lie on no
   track of their layer

The floorplan placed the memories with ``place_macro -exact`` on the row
grid, and the register files' M4 pins (pitch 0.144 um) then fell between the
M4 tracks (pitch 0.048 um, offset 0.012 um). Without ``-exact`` the command
moves each memory onto the tracks, by under 0.05 um.

That move brought two back-to-back directory ways of the slice to 0.02 um
apart, and the router reported M4 spacing between their supply bars. Pairs
that stand back to back now keep 0.54 um apart.

Register-file pins next to supply bars
--------------------------------------

The register file's LEF puts some pins 24 nm from the ends of its M4 supply
bars (for example ``rdata_out[0]`` at y 0.048 um inside the VSS bar's
height). The router dropped a via onto such a pin from M5 and added a metal
patch that reached into the bar::

   violation type: Short
   srcs: net:_05991_ net:VSS
   bbox = (84.3420, 23.2800) - (84.3610, 23.3040) on Layer M4

Five markers stayed after every try: another seed, wires off the tracks,
rerouting the reported nets first (three rounds), and a halo of 2 um. M3 and
M5 blockages, 0.3 um wide, along each register file's pin edge made the
router enter those pins sideways on M4, and the route closed with no marker.

The sign-off deck then counted M4.S.2 (40 nm end to end) between the wire
ending on a pin and the bar, 46 times, because our GDS held the register
file's LEF pins and bars. The kit has no layout of these memories, so the GDS
now leaves them as empty cells, as the stock flow does.

Hold at the fast corner
-----------------------

The first sign-off run of the ordering engine missed hold at the fast
corner::

   fail hold/func/FF: -0.010777 ns (at least 0), ret_tag[6] to
   u_header_ram.u_macro/raddr_in[6]; 73 of 12211 endpoints miss

The flow had repaired the slow corner alone. From the clock tree on, the
stages load both corners and repair hold at both.

Memory clocks on the wrong leaf
-------------------------------

The same run failed equivalence on ``u_be_ram.u_macro/rclk`` and ``wclk``, and
the workload on the final netlist failed. The clock stage had hung each memory
clock pin on the nearest leaf of the whole tree, which for the byte-enable
memory was an ungated leaf instead of one below its clock gate. Each pin now
goes to the nearest leaf below its own clock net.

Among those leaves, one for the slice's write buffer was a net near the root
that also drove a clock gate, and the memory was clocked at 223 ps against
287 to 330 ps for the registers. Only last levels of the tree, which drive
registers and no clock gate, are taken now, and the slice's registers and
memories lie within 287.7 to 329.6 ps.

Clock slew
----------

The sign-off run found 13 register clock pins of the ordering engine at
77.8 ps against the limit of 60 ps, on a leaf whose routed net ran round the
memories. With the leaves aiming at 35 ps, 7 pins still had 84.1 ps: their
leaf also drove the header memory's clock pins 33 um away. Each memory now
gets a clock buffer of its own beside its pins, driven from the chosen
leaf's parent net.

Results
-------

Each figure is from the routed database after repair on extracted wires
(``route.log``), at both corners.

.. list-table::
   :header-rows: 1

   * - level
     - WNS (ps)
     - TNS (ps)
     - worst hold (ps)
     - router markers
     - register and memory clock (slow, ps)
   * - iocu_slice
     - +51.9
     - 0
     - +5.5
     - 0
     - 287.7 to 329.6 (before the memory buffers)
   * - iocu_order
     - +56.6
     - 0
     - +9.4
     - 0
     - 295.1 to 348.0 (before the memory buffers)

The slice's tree alone reaches 323 to 387 ps in the estimate and needs no
root buffers, and the ordering engine gets three to reach the common target
of 300 ps. The extracted arrivals are lower than the estimates, by about
30 ps.

Not checked here: the sign-off command's verdicts, which are recorded in
``runs/signoff.csv`` and the README.

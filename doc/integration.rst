Kongur-IOCU integration notes
=============================

Kongur-IOCU is placed on the chip as one hard block, ``iocu``. Inside it, the
top level holds its own logic, the H-tree clock and five hardened partitions:
four coherence slices (``iocu_slice``, placed as ``u_slice0`` to ``u_slice3``)
and the ordering engine (``iocu_order``, placed as ``u_order``). The chip sees
only the top's outline, its edge pins and its M9 power straps. These notes
give what the team that places the block needs, and the budgets and margins
between the levels inside it.

The figures are read from the release build of c104c18. The layout
figures (outline, pins, H-tree, scan chains, the top's drop, the links and
the placed distances of the budgets) come from the files of its layout
stages under ``build/``, and the tap spread, inter-partition timing and
memory estimate figures from the top's own checks (``make clock-report``,
``make flat-timing``, ``make memory-timing`` and ``make layout-report``).
The partitions of c104c18 are laid out as those of 59f41bd, since neither
their RTL nor their flow changed. The sign-off verdicts are those of ``make
signoff`` on a clean clone of c104c18 (runs/signoff_release.rst). A
clean build of bcaea89 gave the same layout at every level and the same
verdicts and figures. Each
table names the file that its figures were read from. Ports and their
meaning are given in the interface document, and the reasons behind the
floorplan in the specification.

Outline and pins
----------------

The die is a 2:1 rectangle of 690.12 x 345.06 um (238,133 um2). The slices
sit in its four quadrants, with their outer edges on the die's north and
south edges, and the spine between them holds the top's logic. ``u_order``
stands at the east end of the spine with its pins facing west. The
partitions stand at these places in the release build of c104c18, as
``build/iocu/floorplan.log`` reports them and ``final.def`` keeps them:

.. list-table::
   :header-rows: 1

   * - instance
     - orientation
     - lower left (um)
     - upper right (um)
   * - ``u_slice0`` (SW)
     - R0
     - 6.192, 0.000
     - 339.102, 116.640
   * - ``u_slice1`` (SE)
     - MY
     - 351.018, 0.000
     - 683.928, 116.640
   * - ``u_slice2`` (NW)
     - MX
     - 6.192, 228.408
     - 339.102, 345.048
   * - ``u_slice3`` (NE)
     - R180
     - 351.018, 228.408
     - 683.928, 345.048
   * - ``u_order``
     - R0
     - 573.840, 123.216
     - 683.892, 221.766

The slice is now 332.91 um wide, against 331.72 um in the trial build of
f06e815, and ``u_order`` keeps its 110.052 x 98.55 um. The spine is 111.768
um tall. The centre channel between the slices is 11.92 um wide,
``u_order`` stands 6.58 um from the slices below it and 6.64 um from those
above, and strips of 6.19 um along the west and east edges hold the edge
repeaters of the links and the port buffers.

The pins are grouped by interface, one interface to an edge, so that the
wide buses run straight to the spine centre. North and south pins are on M7,
west and east pins on M6. Every pin is 0.032 um wide and 0.4 um deep. The
buses of the ``rc_`` and ``mesh_`` ports take every third M7 track (0.192
um pitch), and the other pins are 0.128 um apart. The table gives the pin
positions along each edge (pin centres) in the release build of c104c18,
read from the PINS section of ``build/iocu/final.def``:

.. list-table::
   :header-rows: 1
   :widths: 10 38 26 26

   * - edge
     - group
     - ports
     - position along the edge (um)
   * - south
     - scan
     - ``scan_en``, ``scan_in``, ``scan_mode``, ``scan_out``
     - x 217.42 to 219.60
   * - south
     - requests from the root complex
     - ``rc_req_data``, ``rc_req_be``, ``rc_req_header``, ``rc_req_ready``,
       ``rc_req_valid``
     - x 221.78 to 344.85
   * - south
     - clock and reset
     - ``clk``, ``rst_n``
     - x 345.040 and 345.168
   * - south
     - completions to the root complex
     - ``rc_active``, ``rc_cpl_ready``, ``rc_cpl_valid``, ``rc_cpl_header``,
       ``rc_cpl_data``
     - x 345.30 to 447.06
   * - north
     - outbound to the mesh stop
     - ``mesh_req_data``, ``mesh_req_be``, ``mesh_req_header``,
       ``mesh_req_valid``, ``mesh_req_credit``, ``mesh_inv_header``,
       ``mesh_inv_valid``, ``mesh_inv_credit``
     - x 210.06 to 344.85
   * - north
     - inbound from the mesh stop
     - ``mesh_active``, ``mesh_rsp_``, ``mesh_snp_``, ``mesh_fill_``
       (``mesh_rsp_data`` outermost)
     - x 345.04 to 458.13
   * - west
     - east-to-west link output
     - ``link_e2w_out_``
     - y 118.67 to 141.46
   * - west
     - APB, interrupt and link reset
     - ``apb_``, ``err_irq``, ``link_rst_n``
     - y 167.18 to 177.94
   * - west
     - west-to-east link input
     - ``link_w2e_in_``
     - y 203.60 to 226.38
   * - east
     - east-to-west link input
     - ``link_e2w_in_``
     - y 118.67 to 141.46
   * - east
     - west-to-east link output
     - ``link_w2e_out_``
     - y 203.60 to 226.38

The link pins of each direction stand level with each other on the two
edges, so a row of blocks can abut and pass the links straight through.

Clocks and the H-tree
---------------------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - functional mode
     - shift mode
   * - ``clk``
     - south edge, x 345.040 um, M7
     - 1.176 ns (850 MHz)
     - 10 ns
   * - ``apb_pclk``
     - west edge, y 168.720 um, M6
     - 10 ns, asynchronous to ``clk``
     - 10 ns

Both clocks take 35 ps of setup and 10 ps of hold uncertainty and 5% OCV.
``apb_pclk`` clocks only the APB side of the CSR handshake and has a small
tree of its own in the top.

``clk`` is distributed by a scripted H-tree of ``BUFx16f`` buffers on M6 and
M7 at double width and spacing. The trunk runs from the pin up the centre
channel to the spine centre and splits east and west. Each arm buffer drives
three taps over wires of equal length: the west arm the leaves of
``u_slice0`` and ``u_slice2`` and the root of the top's own tree, and the
east arm the leaves of ``u_slice1`` and ``u_slice3`` and ``u_order``'s clock
pin. In the release build of c104c18 the west arm stands at x 228.07 um and
the east arm at x 462.01 um, both at y 172.53 um, with 108.3 to 108.9 um of
wire to each tap (``build/iocu/floorplan.log`` and
``floorplan.htree.tcl``). A slice's clock pin is at the middle of its
spine-facing edge and ``u_order``'s on its west edge. Each partition has its
own tree, built to a target latency of 300 ps at the slow corner. The
handoff carries the H-tree script (``iocu_htree.tcl``) with the layout.

The budgets are those of the specification, section "Clock tree": tap
arrivals within 20 ps of each other at the slow and fast corners, insertion
at most 600 ps and skew across the block at most 100 ps.

Tap spread
~~~~~~~~~~

The release build of c104c18, ``make clock-report``
(``build/iocu/checks/clock_report_slow.rpt`` and ``clock_report_fast.rpt``),
propagated clocks with every level's parasitics and no derates. Arrival is
at the tap buffer's input. The report gives the range of clock arrivals over
the registers behind each tap, memory clock pins included, so insertion is
the latest of them and skew the difference between the latest and the
earliest.

.. list-table::
   :header-rows: 1

   * - tap
     - registers
     - arrival, slow (ps)
     - insertion, slow (ps)
     - skew, slow (ps)
     - arrival, fast (ps)
     - insertion, fast (ps)
     - skew, fast (ps)
   * - ``u_slice0``
     - 18,631
     - 180.9
     - 550.1
     - 49.7
     - 123.0
     - 344.9
     - 23.3
   * - ``u_slice1``
     - 18,631
     - 175.0
     - 544.4
     - 49.6
     - 120.6
     - 343.0
     - 23.3
   * - ``u_slice2``
     - 18,631
     - 181.0
     - 550.3
     - 49.6
     - 123.1
     - 345.0
     - 23.3
   * - ``u_slice3``
     - 18,631
     - 174.9
     - 544.2
     - 49.7
     - 120.4
     - 342.8
     - 23.3
   * - ``u_order``
     - 5,992
     - 175.0
     - 550.3
     - 55.6
     - 120.6
     - 349.9
     - 35.5
   * - top
     - 14,434
     - 177.5
     - 548.1
     - 59.2
     - 119.5
     - 347.7
     - 41.1
   * - whole block
     - 94,950
     - spread 6.1
     - 550.3
     - 61.5
     - spread 3.7
     - 349.9
     - 43.3

The latest clock pins are those of memories, ``u_slice2``'s buffer memory
(``u_slice2/u_buffer.u_low.u_macro/clk``) at the slow corner and
``u_order``'s header memory (``u_order/u_header_ram.u_macro/rclk``) at the
fast corner. The earliest register at both corners is in the top's north
arbiter (``u_north.ret_tag[3]``, 488.9 ps slow and 306.6 ps fast). The
slice taps of the west arm arrive 5.9 to 6.1 ps later than those of the
east arm at the slow corner and 2.4 to 2.7 ps later at the fast corner. The
top's own tap, also on the west arm, lies between the two at the slow
corner and is the earliest tap at the fast corner. The ``apb_pclk`` tree
reaches its 88 registers at 118.9 to 120.3 ps (slow) and 68.3 to 69.5 ps
(fast). Every figure is within the budgets above.

Resets
------

The block has three resets and each acts alone. Every ``ready`` and credit
output is a register that its reset clears, so no port accepts a transfer
while the logic behind it is in reset. ``rst_n`` and ``apb_presetn`` are
asynchronous inputs, each to its own synchronizer. ``link_rst_n`` is
synchronous to ``clk``. The interface document, section "Reset", is the
reference, and this is what each does at the ports:

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - reset
     - least width
     - seen at the ports
   * - ``rst_n``
     - 8 ``clk`` cycles
     - ``rc_active``, ``mesh_active``, ``rc_req_ready``, ``rc_cpl_valid``,
       ``mesh_req_valid``, ``mesh_inv_valid`` and every ``*_credit``
       output fall at the first ``clk`` edge that sees ``rst_n`` low. Two
       cycles later the rest of the ``clk`` domain is in reset and the
       ``rc_`` and ``mesh_`` inputs are ignored. Every tag in flight is
       cancelled. After release the directory writes its 256 sets, then
       ``rc_active`` and ``mesh_active`` rise together and ``rc_req_ready``
       follows one cycle later. Initial credits are granted as pulses from
       the next cycle on. The links and the APB side carry on.
   * - ``apb_presetn``
     - 2 ``apb_pclk`` cycles
     - Only the APB side of the CSR handshake is reset. ``apb_pready`` is
       low while it is asserted, an access in progress is abandoned, and
       every CSR keeps its value. Traffic on ``clk`` is not affected.
   * - ``link_rst_n``
     - synchronous, none given
     - Both link stations are emptied and the flits in them are lost.
       ``link_*_in_ready`` and ``link_*_out_valid`` are low in every cycle
       whose previous edge saw ``link_rst_n`` low. Nothing else is
       affected.

The mesh stop must treat ``mesh_active`` low as a reset of its link to the
block. It discards messages addressed to the block, invalidates every
cluster copy that the block granted, and holds back fill requests until
``mesh_active`` rises again.

Modes and scan chains
---------------------

The block has two modes. In ``func`` both clocks run as above and
``scan_en`` and ``scan_mode`` are held low. In ``shift`` both clocks run at
10 ns, ``scan_en`` and ``scan_mode`` are high, and every clock gate is forced
on. Outside test every ``scan_out`` pin is low, because each chain ends in
an AND gate with ``scan_mode``.

The top has eight chains, seven on ``clk`` and one on ``apb_pclk``. A chain
stays within one clock domain. Each partition has four chains of its own,
and the top joins them into its chains as segments. A chain enters every
partition segment through a lockup latch (``scan_lockup_*``, a ``DLLx1``
that is transparent while the clock is low), followed by an AND gate with
``scan_mode`` in front of the partition's ``scan_in``. A chain that ends in
a partition goes from its last flop to ``scan_out`` without a latch. Every
chain passes its input unchanged. The scan flops have only an inverting
output, so a chain with an odd number of its own flops ends on an inverter.
In the release build every chain of the top has an even number of its own
flops (chain 4 has 1,892) and none needs one. The partitions' own chains
carry their inverters inside. The two-flop synchronizers are left out of
the chains.

The release build of c104c18, read from ``build/iocu/scan_chains.txt`` and
each partition's ``scan_chains.txt``:

.. list-table::
   :header-rows: 1
   :widths: 8 10 12 40 12 18

   * - chain
     - clock
     - length (flops)
     - contents, from ``scan_in``
     - lockup latches
     - ends on
   * - 0
     - ``clk``
     - 13,968
     - ``u_slice2`` chains 0, 1, 2
     - 3
     - ``u_slice2``
   * - 1
     - ``clk``
     - 13,969
     - ``u_slice0`` chains 0, 1, ``u_slice2`` chain 3
     - 3
     - ``u_slice2``
   * - 2
     - ``clk``
     - 13,969
     - ``u_slice0`` chains 2, 3, ``u_slice1`` chain 0
     - 3
     - ``u_slice1``
   * - 3
     - ``clk``
     - 13,969
     - ``u_slice1`` chains 1, 2, 3
     - 3
     - ``u_slice1``
   * - 4
     - ``clk``
     - 12,538
     - 1,892 top flops, ``u_order`` chains 2, 1, 0, 3, ``u_slice3`` chain 0
     - 5
     - ``u_slice3``
   * - 5
     - ``clk``
     - 13,969
     - ``u_slice3`` chains 1, 2, 3
     - 3
     - ``u_slice3``
   * - 6
     - ``clk``
     - 12,538
     - top flops
     - 0
     - top
   * - 7
     - ``apb_pclk``
     - 82
     - top flops
     - 0
     - top

The slice's chains are 4,656, 4,656, 4,656 and 4,657 flops long, against
4,623 to 4,624 in the trial build of f06e815, and the ordering engine's
1,497, 1,497, 1,498 and 1,498 as before. The top's own flops number 14,512.
There are 20 lockup latches in all. A full load takes 13,969 shift cycles,
139.69 us at 10 ns.

Power
-----

The block has one supply, VDD, and one ground, VSS. The chip connects to
them on M9, where the top's abstract gives them as vertical straps of 1.0 um
over the full height of the die, each net at a 10.8 um pitch and the two
nets 5.4 um apart (VDD from x 7.6 um, VSS from x 2.2 um). Two more straps,
VDD from x 4.50 um and VSS from x 685.38 um, are cut where they would cross
the spine, the VDD strap from y 127.4 to 223.6 um and the VSS strap from
y 122.0 to 218.2 um. These places are read from the VDD and VSS pins of ``build/iocu/final.def``
in the release build of c104c18. The grid below them is built as follows.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - layer
     - straps
   * - M9, M8
     - the top's mesh, 1.0 um straps at a 10.8 um pitch per net; the die's M8
       stops at the slices, which have an M8 mesh of their own at the same
       pitch, with 0.6 um straps on either side of each slice's centre line
   * - M8 over ``u_order``
     - the die's mesh passes over it, with a VDD and VSS pair beside its
       centre line; where a die strap of the same net is already that close,
       it serves instead
   * - M5
     - each partition's own straps, 0.12 um at a 5.4 um pitch, joined to M8
       by via stacks of six rows of cuts; the top's own M5 straps, at a 10.8
       um pitch, stop at the partitions
   * - M1, M2
     - cell rails at a 0.54 um pitch

The static IR drop limit of 3% on each rail is shared between the levels,
because their drops add: 2% for the top's grid and 1% inside each partition
(specification, section "Power"). The chip's grid must hold its own drop to
the M9 straps within what the chip's budget allows on top of these 3%.
The top's analysis assumes bumps in a 40 um array of 16 um bumps with the
rails alternating, and counts each SRAM at 3 mW.

The release build of c104c18, drop analysis of the top in its placement
stage (``build/iocu/place.log``), 0.63 V supply, with the partitions counted
at estimated powers of 40 mW per slice and 30 mW for the ordering engine:

.. list-table::
   :header-rows: 1

   * - level
     - power (W)
     - VDD drop
     - VSS drop
     - limit
   * - top grid
     - 0.201 (whole block)
     - 1.14% (7.16 mV)
     - 1.19% (7.47 mV)
     - 2%
   * - each partition
     - not reported by the release build
     - not reported
     - not reported
     - 1%

The sign-off command's ir check of the same build reads 1.25% for the
routed top, and 0.28% and 0.40% inside the slice and the ordering engine
signed off alone.

In the same build both centre straps over ``u_order`` are drawn, VDD at
y 171.94 um and VSS at y 173.04 um, on either side of the engine's centre
line at y 172.49 um (``build/iocu/pdn.log``). The trial build of f06e815
left out the VDD one, because the die's VDD strap at y 170.10 um stood 1.86
um from the centre line. The engine now stands 0.53 um higher, and that
strap is 2.39 um away, which leaves the centre strap its spacing.

Routing layers
--------------

.. list-table::
   :header-rows: 1
   :widths: 16 24 20 40

   * - level
     - signal routing
     - clock
     - pins
   * - ``iocu_slice``
     - M2 to M5
     - M4 and M5
     - M5, on the spine-facing edge
   * - ``iocu_order``
     - M2 to M5
     - M4 and M5
     - M4, on the west edge
   * - ``iocu``
     - M2 to M7
     - H-tree on M6 and M7
     - M7 north and south, M6 west and east

Top wires cross the partitions only on M6 and M7, straight and on their own
tracks, and no top cell stands over a partition. The links run through the
spine on M6, with M7 for their jogs. M8 and M9 carry only power.

The top leaves nothing free over itself. Its abstract obstructs M1 to M9
over the whole outline, so chip wires must go around the block, and the
block connects to the chip only through its edge pins and its M9 straps.

Pass-through links
------------------

The block carries a neighbour's mesh link through from west to east
(``link_w2e_``) and from east to west (``link_e2w_``), 280 data bits with a
valid and a ready each way. Each direction passes one station at the die
centre, a two-entry skid buffer, so a flit taken at a station's input in
cycle t is valid at its output in cycle t+1, and one flit per cycle passes
under backpressure. The stations are reset by ``link_rst_n`` alone and keep
running through a reset of the rest of the block.

Each link runs on consecutive free M6 tracks along one side of the spine,
between the M8 straps, with repeaters in fenced columns. The release build
of c104c18, read from ``build/iocu/floorplan.log`` and the REGIONS and PINS
of ``final.def``:

.. list-table::
   :header-rows: 1

   * - item
     - ``link_w2e_``
     - ``link_e2w_``
   * - input pins
     - west, y 203.60 to 226.38
     - east, y 118.67 to 141.46
   * - output pins
     - east, y 203.60 to 226.38
     - west, y 118.67 to 141.46
   * - band of tracks (y, um)
     - 201.58 to 228.40, north side of the spine
     - 116.66 to 143.47, south side of the spine
   * - station fence (um)
     - x 329.89 to 360.13, y 174.69 to 185.76
     - x 329.89 to 360.13, y 159.30 to 170.37
   * - station
     - 565 cells, 164.7 um2
     - 565 cells, 164.7 um2
   * - repeaters, west half (x, um)
     - strip 0 to 6.19, columns from 109.73, 216.54 and 323.41
     - as ``link_w2e_``
   * - repeaters, east half (x, um)
     - strip 683.93 to 690.12, columns from 555.34, 457.70 and 360.13
     - as ``link_w2e_``

Each column is 6.48 um wide, and columns stand at most 110 um apart over
top rows. East of the centre, the span from the column at x 555 um to the
east strip crosses ``u_order`` on M6, about 122 um with no cell under it.

Port budgets
------------

The budgets are the external input and output delays of the top's ports,
against ``clk`` unless noted, from constraints/iocu_func.sdc and
constraints/iocu_shift.sdc. Every input is driven by a ``BUFx4`` and every
output loaded with 5 fF. Minimum delays are 0 ps.

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - ports
     - func, in (ps)
     - func, out (ps)
     - shift, in (ps)
     - shift, out (ps)
   * - ``rc_``
     - 470
     - 470
     - 4,000
     - 4,000
   * - ``mesh_``
     - 590
     - 590
     - 4,000
     - 4,000
   * - ``link_`` and ``link_rst_n``
     - 640
     - 530
     - 4,000
     - 4,000
   * - ``err_irq``
     -
     - 470
     -
     - 4,000
   * - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - 470
     - 470
     - 4,000
     - 4,000
   * - ``apb_`` (against ``apb_pclk``)
     - 4,000
     - 4,000
     - 4,000
     - 4,000
   * - ``rst_n``, ``apb_presetn``
     - asynchronous
     -
     - asynchronous
     -

``rst_n`` is bounded to 1,176 ps and ``apb_presetn`` to 10 ns, with no hold
check, since each feeds only its synchronizer. In shift mode ``rst_n`` is
bounded to 10 ns. Paths between ``clk`` and ``apb_pclk`` belong to the APB
handshake and are bounded to one ``clk`` period in the functional mode.

Partition budgets
-----------------

Every partition port is driven by a register and captured by a register,
except the slice's ``disp_line[9:2]``, which goes straight to the directory
ways. Each crossing therefore has one cycle less the setup uncertainty,
1,141 ps, shared between the sending level, the top's wire and the
receiving level. Delays are measured from the mean clock arrival of the
level's registers.

The specification's first budgets (section "Hold and partition budgets")
gave every crossing 250 ps in the sending partition, 700 ps of top wire and
191 ps in the receiving partition, that is an output delay of 926 ps and an
input delay of 950 ps, with a 40 ps minimum input delay. The constraints
replace them by a budget for each port group, set from the floorplan's
distances. Each group keeps a reserve of about 100 ps for clock arrival
differences between levels, its wire is counted at 0.5 ps/um with
repeaters at the slow corner, and the rest is shared between the two sides.
A side whose capture goes straight into memory, or whose reset tree must
reach every register, gets the larger share. The external delay on a pin is
whatever its level does not own. Every input carries a minimum delay of 10
ps, the shortest wire between levels (about 40 um) at the fast corner, so
each partition fixes hold at its own inputs. In shift mode every port has
4,000 ps of the 10 ns cycle, with the same 10 ps minimum on inputs.

Coherence slice
~~~~~~~~~~~~~~~

From constraints/iocu_slice_func.sdc and iocu_slice_shift.sdc. The placed
distance is from the slice pin to the top register at the other end of the
crossing (Manhattan, farthest bit), or to the ``u_order`` pin for the
dispatch bus, for ``u_slice0`` to ``u_slice3`` in that order. The path is
followed through the top's buffers and logic to the first registers, latches
or partition pins. For the scan inputs it is the lockup latch in front of
``scan_in``, and for ``scan_out`` the next lockup latch, or the end gate
before the ``scan_out`` port where a chain ends. ``scan_en`` and
``scan_mode`` come through buffer trees from the south edge and are left
out. The figures are read from the release build of c104c18, from the
components, nets and pins of ``build/iocu/final.def`` with the pin places of
the partitions' abstracts (``build/iocu_slice/iocu_slice.lef`` and
``build/iocu_order/iocu_order.lef``).

.. list-table::
   :header-rows: 1
   :widths: 22 6 10 10 9 16 10 17

   * - ports
     - dir
     - func max / min (ps)
     - shift max / min (ps)
     - wire assumed (um, ps)
     - shares (ps)
     - far end
     - placed (um)
   * - ``wd_valid``, ``wd_tag``, ``wd_write``, ``wd_ordered``,
       ``wd_domain``, ``wd_data``
     - in
     - 650 / 10
     - 4,000 / 10
     - 120, 60
     - top 490, slice 490
     - inbound register
     - 137, 262, 216, 297
   * - ``disp_valid``, ``disp_tag``, ``disp_line``, ``disp_write``,
       ``disp_ordered``, ``disp_mode``, ``disp_domain``, ``disp_stamp``,
       ``disp_be``
     - in
     - 580 / 10
     - 4,000 / 10
     - 160, 80
     - engine 401, slice 561
     - ``u_order`` pins
     - 573, 123, 560, 102
   * - ``disp_hold``
     - out
     - 660 / 0
     - 4,000 / 0
     - 160, 80
     - 481 each
     - ``u_order`` pin
     - 496, 98, 472, 73
   * - ``snp_valid``, ``snp_cluster``, ``snp_entry``, ``fill_valid``,
       ``fill_cluster``, ``fill_line``, ``rret_valid``, ``rret_tag``
     - in
     - 650 / 10
     - 4,000 / 10
     - 120, 60
     - 490 each
     - steering registers
     - 149, 121, 106, 84
   * - ``mreq_valid``, ``mreq_ordered``, ``mreq_tag``, ``mreq_line``,
       ``mreq_write``, ``mreq_hint``, ``mreq_be``, ``mreq_data``,
       ``mreq_ord_ready``, ``inv_valid``, ``inv_kind``, ``inv_mask``,
       ``inv_line``, ``inv_entry``, ``inv_ontime``, ``inv_stamp``
     - out
     - 650 / 0
     - 4,000 / 0
     - 120, 60
     - 490 each
     - north arbiter
     - 299, 408, 322, 433
   * - ``mreq_taken``, ``mreq_release``, ``inv_taken``, ``inv_credit``
     - in
     - 650 / 10
     - 4,000 / 10
     - 120, 60
     - 490 each
     - north arbiter
     - 166, 235, 205, 184
   * - ``done_line``, ``done_line_domain``, ``done_cpl_valid``,
       ``done_cpl_tag``, ``done_fill``
     - out
     - 690 / 0
     - 4,000 / 0
     - 250, 125
     - 451 each
     - merge, scoring, credit counters
     - 98, 81, 132, 124
   * - ``done_cpl_credit``
     - in
     - 650 / 10
     - 4,000 / 10
     - 120, 60
     - 490 each
     - response merge
     - 47, 27, 71, 53
   * - ``cfg_inject_valid``, ``cfg_inject_way``, ``cfg_inject_double``,
       ``cfg_flush_valid``, ``cfg_flush_set``
     - in
     - 690 / 10
     - 4,000 / 10
     - 250, 125
     - 451 each
     - CSRs
     - 128, 179, 156, 199
   * - ``evt_lookup``, ``evt_lookup_domain``, ``evt_lookup_miss``,
       ``evt_corrected``, ``evt_uncorrectable``, ``evt_init_done``
     - out
     - 690 / 0
     - 4,000 / 0
     - 250, 125
     - 451 each
     - CSRs and scoring
     - 179, 232, 203, 247
   * - ``rst_n``
     - in
     - 530 / 10
     - 4,000 / 10
     - 250, 125
     - top 300, slice 611
     - reset pipeline
     - 46, 57, 77, 31
   * - ``scan_en``, ``scan_mode``, ``scan_in``
     - in
     - 650 / 10
     - 4,000 / 10
     - 120, 60
     - 490 each
     - lockup latch, scan ports
     - 33, 66, 180, 132
   * - ``scan_out``
     - out
     - 650 / 0
     - 4,000 / 0
     - 120, 60
     - 490 each
     - next lockup latch
     - 393, 60, 139, 137

Ordering engine
~~~~~~~~~~~~~~~

From constraints/iocu_order_func.sdc and iocu_order_shift.sdc, with the
placed distance measured as for the slice in the same build and files. For
the dispatch bus it is given to the farthest slice, ``u_slice0``.

.. list-table::
   :header-rows: 1
   :widths: 22 6 10 10 9 16 10 17

   * - ports
     - dir
     - func max / min (ps)
     - shift max / min (ps)
     - wire assumed (um, ps)
     - shares (ps)
     - far end
     - placed (um)
   * - ``req_valid``, ``req_header``, ``req_mode``, ``req_stamp``,
       ``req_be``
     - in
     - 650 / 10
     - 4,000 / 10
     - 120, 60
     - 490 each
     - inbound register
     - 374
   * - ``disp_valid``, ``disp_tag``, ``disp_line``, ``disp_write``,
       ``disp_ordered``, ``disp_mode``, ``disp_domain``, ``disp_stamp``,
       ``disp_be``
     - out
     - 740 / 0
     - 4,000 / 0
     - 160, 80
     - engine 401, slice 561
     - slice pins
     - 573
   * - ``disp_hold``
     - in
     - 660 / 10
     - 4,000 / 10
     - 160, 80
     - 481 each
     - slice pins
     - 496
   * - ``ret_valid``, ``ret_tag``
     - in
     - 650 / 10
     - 4,000 / 10
     - 120, 60
     - 490 each
     - north arbiter
     - 198
   * - ``done_order_free``, ``done_bypass_free``
     - out
     - 650 / 0
     - 4,000 / 0
     - 120, 60
     - 490 each
     - credit counters
     - 293
   * - ``rst_n``
     - in
     - 530 / 10
     - 4,000 / 10
     - 250, 125
     - top 300, engine 611
     - reset pipeline
     - 34
   * - ``scan_en``, ``scan_mode``, ``scan_in``
     - in
     - 650 / 10
     - 4,000 / 10
     - 120, 60
     - 490 each
     - lockup latch, scan ports
     - 183
   * - ``scan_out``
     - out
     - 650 / 0
     - 4,000 / 0
     - 120, 60
     - 490 each
     - next lockup latch
     - 80

The assumed distances are those that the constraints give, and on the
release build's outlines several crossings are longer. The dispatch bus runs
573 um from ``u_order`` to ``u_slice0`` and 560 um to ``u_slice2`` against
the 160 um assumed, and ``disp_hold`` runs 496 um against the same 160 um.
The engine's requests, retirements and freed entries travel 198 to 374 um
against 120 um, and its first lockup latch stands 183 um from its
``scan_in``. Among the slice's groups of 120 um, the write data (up to
297 um), the buses to and from the north arbiter (433 and 235 um), the
snoop and fill group of ``u_slice0`` and ``u_slice1`` (149 and 121 um) and
the scan hops (up to 393 um) are longer too. The event outputs of
``u_slice3`` use 247 um of the 250 um assumed, and the other groups of
250 um stay within it.

In flat timing at the slow corner the dispatch bus meets setup by +10.8 ps
from ``u_order`` to ``u_slice0`` and +15.4 ps to ``u_slice2``. Its worst
path into a directory address, in ``u_slice0``, meets by +11.3 ps with the
memories' own delays, and the memory estimate of section "Inter-partition
timing" misses on the directories of both slices. The groups of 250 um leave
14 ps of the crossing unassigned, because their two shares of 451 ps, the
wire and the reserve add up to 1,127 ps.

Inter-partition timing
----------------------

Hold must be met at the fast corner under 5% OCV on every path between
partitions and between a partition and the top. The table gives the worst
setup slack of each pair at the slow corner and its worst hold slack at the
fast corner, in the functional mode, on the release build of c104c18. The
figures are from ``make flat-timing`` with the parasitics of every level,
propagated clocks and the constraints' derates
(``build/iocu/checks/flat_timing_func_slow.rpt`` and
``flat_timing_func_fast.rpt``). The slices have no path between each other,
so the twelve slice-to-slice pairs are left out. The last column counts the
hold buffers (``HB*`` cells) on the worst hold path of the pair, as the
report lists them.

.. list-table::
   :header-rows: 1

   * - from
     - to
     - setup, slow (ps)
     - hold, fast (ps)
     - hold buffers on the path
   * - ``u_slice0``
     - ``u_order``
     - 159.4
     - 370.2
     - 1
   * - ``u_slice1``
     - ``u_order``
     - 740.0
     - 96.3
     - 0
   * - ``u_slice2``
     - ``u_order``
     - 256.6
     - 329.8
     - 0
   * - ``u_slice3``
     - ``u_order``
     - 742.9
     - 94.5
     - 0
   * - ``u_order``
     - ``u_slice0``
     - 10.8
     - 257.8
     - 0
   * - ``u_order``
     - ``u_slice1``
     - 382.0
     - 100.0
     - 0
   * - ``u_order``
     - ``u_slice2``
     - 15.4
     - 261.5
     - 0
   * - ``u_order``
     - ``u_slice3``
     - 390.1
     - 75.6
     - 0
   * - ``u_slice0``
     - top
     - 84.6
     - 53.2
     - 0
   * - ``u_slice1``
     - top
     - 99.5
     - 34.0
     - 0
   * - ``u_slice2``
     - top
     - 85.2
     - 44.1
     - 0
   * - ``u_slice3``
     - top
     - 19.9
     - 56.2
     - 0
   * - ``u_order``
     - top
     - 482.4
     - 162.5
     - 0
   * - top
     - ``u_slice0``
     - 372.5
     - 59.2
     - 0
   * - top
     - ``u_slice1``
     - 238.9
     - 54.8
     - 0
   * - top
     - ``u_slice2``
     - 366.2
     - 56.9
     - 0
   * - top
     - ``u_slice3``
     - 212.4
     - 51.7
     - 0
   * - top
     - ``u_order``
     - 258.2
     - 68.6
     - 0

The worst hold path of ``u_slice0`` to ``u_order`` (``disp_hold`` into
``u_order/hold_seen[0]``) passes through one hold buffer,
``load_slew41897``, which is an ``HB1xp67`` cell despite its name.

Flat timing passes at both corners in both modes. Over all paths in the
functional mode, the worst setup is 0.0 ps at both corners, from
``scan_in[1]`` into the lockup latch ``scan_lockup_1_1``, which borrows the
time it needs while transparent. The worst hold is +13.2 ps at the slow
corner and +3.2 ps at the fast corner, both from ``mesh_rsp_data[231]``
into the response register (``u_steer.rsp_data_q[231]``). Hold buffers take
5.89% of the top's logic cell area (10,569 buffers) against the 10% limit
(``make layout-report`` on the same build).

In shift mode every scan pin is timed against its own chain's clock,
``scan_in[7]`` and ``scan_out[7]`` against ``apb_pclk`` and the others
against ``clk`` (``flat_timing_shift_slow.rpt`` and
``flat_timing_shift_fast.rpt``). The scan pins' worst setup is +718.9 ps at
the slow corner (``scan_in[5]``) and their worst hold +5.7 ps at the fast
corner (``scan_in[2]``). ``scan_in[7]`` and ``scan_out[7]`` hold by +32.7 and
+90.4 ps. The pairs hold as in the functional mode, except ``u_slice3`` to
top at +52.6 ps, into the lockup latch ``scan_lockup_5_2``, and ``u_order``
to top at +41.1 ps, into ``scan_lockup_4_4``.

Figures of paths that start or end at an SRAM are estimates, because the
kit's memory views (``fakeram_256x64``, ``fakeram7_64x256`` and
``fakeregfile_128x64``) are characterized at one typical point only. ``make
memory-timing`` scales the memories' delays and setup checks by the kit's
spread of a flop's clock-to-output (x1.49 slow, x0.71 fast) and gives these
estimates (``memory_timing_slow.rpt`` and ``memory_timing_fast.rpt``):

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - check
     - slack (ps)
     - worst path
   * - setup from a memory, slow
     - -67.3
     - ``u_order/u_header_ram`` (``rdata_out[54]``) into
       ``u_order/bypass_settled[32]``
   * - setup to a memory, slow
     - -13.2
     - ``u_order/disp_line[6]`` into the address of ``u_slice0``'s directory
       (``u_directory.g_way[0]``, ``addr_in[4]``)
   * - hold to a memory, fast
     - +12.6
     - ``u_slice1/u_control.update_set[4]`` into the address of
       ``u_slice1``'s directory (``addr_in[4]``)
   * - hold from a memory, fast
     - +129.3
     - ``u_slice1/u_buffer.u_high`` into ``u_slice1/u_requests.mreq_data``

The pairs from ``u_order`` into the slices include paths into the
directories' addresses, and the estimate puts their setup at -13.2, 357.5,
-9.1 and 365.5 ps for ``u_slice0`` to ``u_slice3``. Every other pair keeps
its figures in the estimate.

Known limitations and open items
--------------------------------

The release build (``make signoff`` on a clean clone of c104c18) gives
SIGNOFF PASS for the slice and the ordering engine, and SIGNOFF OPEN for the
top: 28 checks pass, port skew among them (33.4 ps), and only the throughput
goal is open. The top's clock, scan, X, layout and flat-timing checks pass,
and the memory estimate misses (rows below).

The release has not been made. ``signoff run --release`` has not been run
on any level, ``make handoff`` was not run on this build, and the v1.0 tag
has not been set.

These rows of signoff/pending are open:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - row
     - reason
   * - ``iocu:goals``
     - The workload throughput (``bench_throughput_gbytes_per_s``) is 52.24
       GB/s against 54.0 on seed 1 in Verilator, and seeds 1 to 10 give 51.98
       to 53.27, 52.45 on average. A wider release path, read data first in
       the merge, a deeper order queue (44 and 48 entries) and three credits
       per slice request buffer each missed (runs/queue_depth.rst). The limit is the mesh request
       port, busy in 97% of the cycles, whose idle cycles follow runs of
       strict requests to one slice through its two-entry buffer in the top.
   * - ``memory-timing``
     - The estimate misses at the slow corner, -67.3 ps from ``u_order``'s
       header memory and -13.2 and -9.1 ps into the directory addresses of
       ``u_slice0`` and ``u_slice2``,
       and meets hold at the fast corner (+12.6 ps). The kit's memory views
       are typical-only, so every slack figure through a memory is an
       estimate (section "Inter-partition timing").

Other limitations:

- Several partition crossings are longer on the placed outlines than the
  distances that their budgets assume (section "Partition budgets"). The
  budgets have not been set again from the placed distances.
- Each partition has one extraction of its parasitics, which flat timing
  reads at both corners and the handoff delivers under the name of every
  corner. The top's typical view reads the slow corner's parasitics.
- The release build reports the IR drop of the top's grid only, with the
  partitions counted at estimated powers (section "Power"). No run reports
  the drop inside each partition placed in the top.

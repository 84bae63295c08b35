Order queue depth
=================

Runs: the workload run, seeds 1 to 3, on the commit that sets the depth in
``iocu_pkg`` alone (36 entries) and on copies of it at 44 and 48 entries, in
a build of the testbench with the options of the sign-off
command's bench check (Verilator). The figures below the throughput come
from counters in a copy of the testbench, which reads signals inside the
block; the testbench itself is unchanged. Trials at other depths and with
other RTL were made on copies in the build folder.

Holding time and depth
----------------------

At 36 entries a strict request held its order-queue entry for 41.0, 41.8
and 41.1 cycles on average (seeds 1 to 3), from acceptance to the free pulse
seen by the top's counter, against the 26 cycles the specification assumed.
Writes with sharers held no longer than the rest, because the release order
makes every strict request wait for the writes ahead of it, and most of the
time went to waiting in the slice for the release::

    PROBE window 3101 cycles (2124..5224), strict accepted 2232 (0.720/cycle), relaxed 768 (0.248/cycle)
    PROBE T accept->free seen: strict 2232 mean 41.01; shared writes 130 mean 41.65; others 2102 mean 40.97
    PROBE T phases (mean): accept->dispatch 6.87, dispatch->slice mreq 24.77, mreq->mesh 5.37, mesh->free seen 4.00 (n=2232)
    PROBE Little: mean strict held N 29.55 (max 36), lambda*T 29.52; engine order_count mean 26.67
    PROBE T median 40
    PROBE T p90 49
    PROBE T p99 56

Seeds 2 and 3 gave medians of 41 and 40, 90th percentiles of 48 and 47
and 99th percentiles of 53 and 54 cycles. Every lost cycle had fewer than
three free entries in the counter, none lacked a buffer line or a bypass
entry, and the ordering engine held 31 to 36 entries in them.

With three strict requests in four, the goal of 54.0 GB/s needs 0.744
strict requests a cycle. The mean holding time then needs 0.744 x 41.3 + 2
= 33 entries, two being those that the ready look-ahead keeps free, and 36
covers that. The goal leaves 0.7% of the cycles to lose, so we sized for
the worst seed's 99th percentile of 56 cycles instead: 0.744 x 56 + 2 =
43.7, which asks for 44 entries. The specification's sections "Queue
entries" and "Workload throughput" give the arithmetic.

Results
-------

.. list-table::
   :header-rows: 1

   * - order queue
     - seed 1 (GB/s)
     - seed 2 (GB/s)
     - seed 3 (GB/s)
     - mean holding time (cycles)
     - lost cycles
   * - 36 entries (4c659fd)
     - 52.65
     - 52.67
     - 52.46
     - 41.0 to 41.8
     - 101, 100, 112
   * - 44 entries
     - 53.20
     - 53.62
     - 52.85
     - 50.2 to 51.6
     - 69, 45, 89
   * - 48 entries (trial)
     - 52.80
     - 53.01
     - 53.30
     - 56.0 to 56.7
     - 92, 80, 63

The holding time grew with the depth, and the queue still filled. The mesh
request port is busy in about 97% of the cycles at this rate, so a deeper
queue mostly lets requests wait longer. The gain from 36 to 44 entries is
0.4 to 1.0 GB/s, and 48 entries gave no more.

What the port waits for
-----------------------

Every lost cycle stands for a cycle in which ``mesh_req_`` sent nothing, and
the port never lacked a mesh credit. At 44 entries the counters sorted its
idle cycles (seeds 1 to 3 together) as follows.

.. list-table::
   :header-rows: 1

   * - next strict request in release order
     - idle cycles of 207
   * - released, in its slice's ``mreq_`` register
     - 142 (117 of them after two sends from the same slice)
   * - not released, a write with sharers waiting for snoop responses
     - 12
   * - not released, head of the slice list not ready for other reasons
     - 27
   * - other
     - 26

A slice's request buffer in the top has two entries, and a credit comes
back three cycles after the take, so in a run of three or more strict
requests to one slice every third one reaches the buffer a cycle late. No
relaxed request fills that cycle, because the other buffer heads are strict
requests later in release order. The release order's own limit, a write
with sharers holding later requests for its snoop round trip, is now
small. At 36 entries the same counters gave 193 of 313 idle cycles in the
``mreq_`` register (138 after two sends from one slice) and 41 for writes
with sharers.

A trial with three credits and a three-entry buffer per slice, and a
taken-order FIFO of 32 entries, measured 53.64, 53.76 and 53.62 GB/s at 44
entries and 53.32, 54.22 and 54.15 GB/s at 48 entries in the same build,
and in the simulator 53.94, 54.06 and 53.65 GB/s at 44 and 54.26, 54.22
and 53.85 GB/s at 48. At 44 entries it left 125 idle cycles, 49 of them with
the next strict request in its ``mreq_`` register and 27 behind a write
with sharers. At 48
entries all twelve runs passed on seeds 1 to 4 in the simulator. It is not
committed: it adds one 629-bit entry to each slice's buffer in the top,
changes the credit count on ``mreq_taken`` that the slice's assertion
checks, and the pipeline model, which covers two credits, would have to be
run again (``rumur`` is not installed here).

Checks
------

At 44 entries all twelve runs passed on seeds 1 to 4 in the simulator, and
the bound run's worst invalidate took 8 cycles (9 allowed). The sign-off
command's bench check on the top passed 16 of 16 items::

    PASS  bench        16 of 16 items passed, 173 s
    figures: bench_throughput_gbytes_per_s=53.2 bench_cycles=5774

On the ordering engine, ``signoff run signoff/iocu_order.toml --only
bench,coverage`` passed with 220 of 220 lines and 102 of 102 branches
covered. A first run of it stopped after its first line, with no verdict,
and was repeated::

    PASS  bench        15 of 15 items passed, 377 s
    PASS  coverage     3 of 3 items passed, 388 s

At 36 entries, with the depth already taken from the package, the design
and bench checks on the top passed and the workload measured 52.65 GB/s, as
before. The four-state reset check (``make xcheck``) passed at 44 entries.

The ordering engine synthesized to 32,791 cells at 44 entries, against
26,779 at 36 and 31,856 at 48, with 4 ps and 5 ps of estimated slack at 44
and 36. One slice went from 66,472 to 68,644 cells, since its ordered list
and relaxed-read queue follow the depth. Both stay under their ceilings.

Not run: the mutants check, the layout of any level at 44 entries (the
ordering engine's routed core was 61.9% used at 36, and the growth of about
22% will need a new outline), equivalence, gate-level simulation and the
pipeline model.

Decision
--------

The depth stays at 36 entries. Little's law on the mean holding time asks
for 33, and the deeper queues that the long holding times suggest did not
reach the goal: 44 entries gave 0.4 to 1.0 GB/s more and 48 no more than
44, because the holding time grows with the depth while ``mesh_req_`` stays
about 97% busy. 44 entries would also grow the ordering engine by 22% and
each slice by 3%, past the outlines at the utilization targets that the
locked die-area goals hold. The limit is the service of the mesh request
port: the gaps that each slice's two-entry request buffer leaves in a run of
strict requests to one slice. The three-credit trial closes most of them,
and is the next step once the pipeline model can be run again with three
credits.

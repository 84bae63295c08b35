Workload throughput and the release path
========================================

Runs: the testbench's workload run (requests over all slices, domains and
modes, one write in eight to a shared line, one fill request per eight
requests, snoop round trip of 12 cycles), seeds 1 to 3, on commits 9b91273
(before) and 5b7fb0b (after). The goal is at least 54.0 GB/s, one 64-byte
request per cycle at 850 MHz.

Cause
-----

On 9b91273 the workload measured 41.2 to 41.9 GB/s. In its steady window the
top's release FIFO was never empty, yet it released only 0.57 strict
requests per cycle. Of 3,000 cycles, 404 went to the cycle in which the
top's own release to the head slice was still on the pin, and 866 to the
head slice still holding its one unused release. Both come from
consecutive strict requests to one slice: with one unused release per
slice, a registered ``mreq_release`` and the slice's ``mreq_`` register
taken by a valid/taken handshake, one slice sent at most one request every
two cycles and strict requests to it left the port at best three cycles
apart. With three requests in four strict and random slices that holds
the block near 41 GB/s. The queue depth was not the limit (40.8 GB/s at
24 entries, 41.8 at 48), and the order queue filled as a result.

Fix
---

Each slice now sends its memory requests into a two-entry buffer of its own
in the top, paid for by credits, so one slice can send a request every
cycle. A slice may hold two unused releases, and ``mreq_ord_ready`` says
whether it can take one more or two, so releases to one slice follow
without a gap. The arbiter takes the oldest released ordered request from
the buffer heads. The pipeline model was extended to the buffers, credits
and two releases and passes, and a seeded early release fails it.

.. list-table::
   :header-rows: 1

   * - commit
     - seed 1
     - seed 2
     - seed 3
     - top cells (synthesis)
   * - 9b91273
     - 41.88 GB/s
     - 41.18 GB/s
     - 41.61 GB/s
     - 25,676
   * - 5b7fb0b
     - 49.50 GB/s
     - 49.25 GB/s
     - 49.25 GB/s
     - 35,201

What is still open
------------------

The goal is missed by 4.5 GB/s. ``rc_req_ready`` is now low in only 13 to
175 cycles of the 3,300-cycle window. The limit has moved to the response
and completion path: ``mesh_rsp_`` and ``rc_cpl_`` carry about 0.91 messages
a cycle, and their backlog holds tags, so the root-complex model has no
free tag in 140 to 285 cycles of the window. The next step is on that path
(completion latency and the merge's buffering). The top's growth of about
9,500 cells is a synthesis estimate and has not been placed yet.

Read data first in the merge
----------------------------

Runs: the workload run, seeds 1 to 3, on commit 79d11d5 (before) and the
commit that adds this section (after), in the simulator that the sign-off
command's bench check uses, with counters added to a copy of the testbench
for the measurements below (the testbench itself is unchanged).

In the seed 1 window of 3,314 cycles the mesh model had a response due and
no ``mesh_rsp_`` credit in 3,274 cycles, and read data took 83 cycles on
average from its memory request to ``mesh_rsp_``, against the model's 10. A
``mesh_rsp_`` credit goes round in three cycles, and a read's credit returns
only when the read moves to the ``rc_cpl_`` register. The merge's round robin
over five sources gave read data one turn in five while write completions
waited, the read head lost arbitration in 1,063 cycles, and the FIFO held 1.23
reads on average, so the waiting reads held the credits. Seeds 2 and 3 show
3,286 and 3,305 stalled cycles.

The merge now gives read data the ``rc_cpl_`` register whenever its FIFO
holds any, and the slices share the other cycles round robin. The mesh model
then never waits for a response credit, and read data arrives 10 cycles after
its request. Write completions wait about 13 cycles from acknowledgement to
``rc_cpl_``, up from 8.5. All twelve bench runs pass before and after.

.. list-table::
   :header-rows: 1

   * - merge
     - seed 1
     - seed 2
     - seed 3
   * - round robin over five sources
     - 49.27 GB/s
     - 49.19 GB/s
     - 49.40 GB/s
   * - read data first
     - 52.65 GB/s
     - 52.67 GB/s
     - 52.46 GB/s

The goal of 54.0 GB/s is still missed by about 1.4 GB/s. The lost cycles of
the window (100 to 112) are now all cycles in which ``rc_req_ready`` is low
because the order queue has fewer than three free entries. Letting all 36
entries fill, in a copy of the RTL, made strict requests wait longer (38.2
instead of 36.9 cycles to memory) and measured 52.13 to 52.50 GB/s. The strict
release order, in which a write to a shared line holds every later strict
request for its snoop round trip, is the likely limit; it has not been
measured.

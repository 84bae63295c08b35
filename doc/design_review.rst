Kongur-IOCU design review
=========================

The plan was reviewed against the requirements before design work, by
working concrete cases through it and recomputing its budgets. Each row gives
a case that failed, its severity, the fix now in the specification, and the
test or run that covers it. Runs are named as the testbench and the flow name
them. A row is closed only when its test or run exists and passes, and the
results are those of the current RTL and testbench.

Runs
----

Testbench runs use the simulator on commit 7339ddb, seeds 1 to 4 unless a
row says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - run
     - result
   * - ``make model`` (messages, pipeline, pipeline drain)
     - pass, figures in model/README.rst
   * - all twelve runs (workload, ordering, coherence, bound, reset_clk,
       reset_apb, reset_link, backpressure, scoring, stations, errors,
       fill_stall)
     - pass on every seed, and under the sign-off command's bench check
   * - test=workload
     - measures 49.50, 49.25 and 49.25 GB/s (seeds 1 to 3) against its goal
       of at least 54.0 GB/s (specification, section "Workload
       throughput")
   * - test=bound
     - the bound holds with at most 8 cycles on the 53 writes that meet its
       conditions, and on 154 to 175 writes of the workload run (seeds 1 to
       3)
   * - test=fill_stall, seeds 1 to 10
     - all drain with the fix of M2; before it, seeds 2, 3, 6 and 8 never
       drained in the simulator
   * - mutants (sign-off command)
     - 26 of 30 caught, 16 of 20 in control logic; the survivors are listed
       in runs/mutants.rst
   * - test=reset_apb, test=reset_clk and test=ordering on the four-state
       simulator
     - no control output is unknown after reset
   * - CI floorplan check
     - passes on the placed levels, scan chains included
   * - top global route
     - still overflows, by 9,549 tracks (runs/top_congestion.rst)
   * - flat timing script, hold
     - no report yet

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A strict payload write to line A (slice 0, shared by cluster 2) and a
       strict flag write to line B (slice 1, untracked) dispatch in order,
       but A waits a snoop round trip, so B reaches memory first. A switch to
       software-managed mode between two strict writes to one line lets the
       second skip the directory and land first.
     - serious
     - The slice of every strict request goes into a release FIFO at
       acceptance. Each slice keeps an ordered list and sends its memory
       requests into a two-entry buffer in the top, which takes strict
       requests from the buffer heads only in FIFO order. Invalidates still
       leave early.
     - test=ordering, cases "payload then flag" and "mode change on one
       line"; passes
   * - R2
     - Relaxed writes P1 (line A, shared) and P2 (line B) wait in the bypass
       queue. A strict write D points only at P2, P2 retires first and D
       passes P1. A strict read of another line can pass P1 as well.
     - serious
     - A bypass entry's retirement becomes visible only after every older
       bypass entry has retired. A strict read follows the strict write rule.
     - test=ordering, cases "strict write after relaxed writes" and "strict
       read after relaxed write"; passes
   * - R3
     - Cluster 5 reads X from memory while a DMA write to X is buffered. Its
       fill waits behind busy, is applied after the write, and leaves cluster
       5 with old data that nothing invalidates. Fills waiting on the snoop
       channel also block the responses behind them, a deadlock.
     - serious
     - Fills have their own credited channel. A pending table in each slice
       holds writes and evictions until the acknowledgement. The fill scheme
       itself was replaced by grants (C1).
     - test=coherence, cases "fill during write" and "four busy ways",
       and test=fill_stall pass
   * - R4
     - A write reads set S in cycle t and a fill to S in t+1. The write
       updates in t+2, the fill in t+3 from its stale copy, and busy is lost.
       With sharers and fills the single-ported ways need more than one port
       cycle per cycle.
     - serious
     - Reads start only in phase-0 cycles and updates land three cycles
       later in phase-1 cycles. A pending update is forwarded to a read of
       the same set. Dispatched requests go first. Busy lives in the pending
       table. The port budget per operation is in the specification.
     - test=coherence, case "same set back to back"; test=workload with
       sharers and fills; both pass
   * - R5
     - An ECC correction plus one lost arbitration, or a fill holding the
       directory, pushes a non-dependent write's invalidate to cycle 10 or
       11.
     - serious
     - The ways take the set index from the slice's pins, so the nominal path
       is 7 cycles. On-schedule invalidates go first, oldest first, and
       dispatched requests go first at the directory. The specification shows
       why the worst case stays at 9.
     - test=bound, assertion on every qualifying write with ECC injection and
       four slices busy; passes (at most 8 cycles)
   * - R6
     - A reset by ``rst_n`` alone in mid-traffic. The mesh still holds
       credits and sends 8 snoop responses during reset, which are dropped,
       so the channel has no credits afterwards. Outbound counters restart
       while old credits still return. The stations drop up to two of the
       neighbour's flits.
     - serious
     - ``mesh_active`` is low in reset and initialization, every credit
       counter starts at zero, the mesh stop resets its side while
       ``mesh_active`` is low, initial credits come as pulses, stale returns
       are discarded. The stations see only ``link_rst_n``.
     - test=reset_clk (credits and responses in flight, link traffic across
       the reset, first-cycle access after it); test=stations;
       test=reset_link; all pass
   * - R7
     - A double-bit error in way 2's tag is treated as "all share", and a
       later write or fill reuses the way, so the line that way 2 tracked is
       forgotten while cluster 3 still holds it.
     - serious
     - The way is poisoned: kept valid, never cleared, evicted or reused, and
       matching every lookup of its set with all sharers. It is counted,
       raises ``err_irq`` and is cleared by a set flush.
     - test=errors, injection through ``INJECT``; passes
   * - R8
     - The slice's buffer-full signal reaches the top two registers late, so
       up to three more requests are accepted without a line. A ready that
       depends on header bits 7:6 has 201 ps from pin to pin.
     - serious
     - ``rc_req_ready`` is a register driven from credit counters in the top,
       per slice for lines and per queue for entries, with a threshold that
       covers the pipeline.
     - test=backpressure, with slice 2 filled while the mesh takes nothing,
       passes; flat timing script shows ``rc_req_ready`` launched from a
       register, not yet run; open
   * - R9
     - In R90, needed to face one pin channel, the slice's memory row is 262
       um long in a 214 um slice, with its supply stripes parallel to the
       slice's top strap layer.
     - serious
     - R0 and MY pairs back to back around three vertical pin channels, a
       row of about 163 x 47 um.
     - CI floorplan check (macro orientation, keep-outs); passes on the
       placed slice
   * - R10
     - East of the centre, ``u_order`` leaves about 41 um of top area facing
       the east slices' inner corners, and the links and the east slices'
       buses need about 2,560 horizontal wires where about 2,130 tracks exist.
     - serious
     - The links ran on M6 over the slices, and since the second sign-off
       pass they run through the spine, which the routed layout made 90 um
       tall (specification, section "Pins and layers"). At least 70 um of
       top area faces the east inner corners. Slice ports use two edges at
       the inner corner.
     - the top's global route has no overflow, and detailed routing ends
       with no violation (runs/top_route.rst); closed
   * - R11
     - Every inter-partition hold miss is fixed in the top, whose 10%
       allowance (about 300 um2) is smaller than the estimated fix.
     - moderate
     - Each partition fixes hold at its own inputs against a minimum input
       budget.
     - make flat-timing: every partition-to-partition and
       partition-to-top path meets hold at the fast corner (worst +29.0 ps
       on the clean build of b456e03 and in make signoff on 01e7341, and
       +39.4 ps on trial 2 of 321b322, runs/signoff_fourth_pass.rst), and
       hold buffers take 4.5%, 2.8% and 6.4% of cell area in the slice, the
       ordering engine and the top (make layout-report); closed
   * - R12
     - With a snoop round trip of 30 cycles an invalidating write holds an
       order-queue entry for about 44 cycles, so 32 entries carry 0.73
       requests per cycle.
     - moderate
     - The specification states the mesh model's round trip (12 cycles), the
       workload's shared-line share (one write in eight) and the rate
       formula.
     - test=workload, throughput figure; open, 52.65, 52.67 and 52.46 GB/s
       (seeds 1 to 3, commit bb6abdc, read data first in the response merge)
       against a goal of at least 54.0 GB/s. The lost cycles are those in
       which the order queue is nearly full, and the strict release order
       is the likely limit (runs/throughput.rst)
   * - R13
     - ``apb_presetn`` in mid-handshake lets the ``clk`` side sample a
       changing address and data. An ``rst_n`` in mid-read returns zero with
       no error.
     - moderate
     - Holding registers on the APB side that no reset clears, and a read
       data register on the ``clk`` side that ``rst_n`` does not clear. An
       access during a ``clk`` reset ends with ``pslverr``.
     - test=reset_apb and test=reset_clk (case "APB read across rst_n")
       pass
   * - R14
     - A domain in software-managed mode does no lookups, so its miss ratio is
       0/0 in every epoch and shifts its scores by a constant.
     - moderate
     - A ratio with a zero denominator keeps the domain's previous value.
     - test=scoring, against the reference model; passes
   * - R15
     - The kit's memory models are single-port, OR the write data into the
       stored word or are empty, so clears and tag reuse keep old bits in
       simulation.
     - moderate
     - Each memory wrapper carries its own model with the Liberty view's
       pins.
     - test=errors (a set flush followed by a lookup) on RTL and netlists;
       passes on the RTL and in the gate-level check with the synthesized
       and routed netlists of the ordering engine and of the slice
       (runs/signoff_second_pass.rst); closed

Second review
-------------

The plan with the fixes above was reviewed a second time. These six cases
changed the fill scheme, the reset of the mesh link, the bypass retirement
rule and the dispatch order.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The fill channel is not ordered against the acknowledgement. A fill
       notice for X that the slice handles after the write's row has been
       freed is recorded as a plain sharer, but the cluster read memory
       before the write, so it keeps a stale copy.
     - serious
     - Fills become requests that need a grant. A cluster reads a tracked line
       only after the slice has recorded it and sent a grant, and a fill
       that matches a pending row is deferred until the acknowledgement.
     - test=coherence, case "fill during write", and test=fill_stall
       pass
   * - C2
     - Strict write W1 to X and strict flag write W2 to F. A cluster's fill
       of X arrives late, W2 is released when W1 is taken, and the flag is
       visible while the cluster still holds X from before W1.
     - serious
     - The grant scheme of C1. No cluster can hold a tracked line that the
       directory does not know about, so no late invalidate is needed.
     - test=ordering, case "payload then flag with a fill of the payload
       line"; test=coherence; both pass
   * - C3
     - A reset of the block empties the directory while the cores keep their
       cached lines, so later DMA writes do not invalidate them.
     - serious
     - While ``mesh_active`` is low the mesh stop invalidates every cluster
       copy obtained by a grant of this block and holds back fill requests.
       The block grants initial credits only after that.
     - test=reset_clk, case "reset with granted lines"; passes
   * - C4
     - After a reset of the block alone the root complex waits forever for
       the completions of tags it sent before the reset.
     - serious
     - ``rc_active`` on the south port. Its fall cancels every tag in flight,
       and the tags may be reused once it rises again.
     - test=reset_clk, case "tags across reset" with tag reuse; passes
   * - C5
     - O0 (strict write X) waits. R1 (relaxed read X) points at O0, W2
       (relaxed write Y) has no dependency, and O3 (strict write X) points at
       W2. W2 retires, and O3 reaches memory before R1.
     - serious
     - A bypass entry's retirement becomes visible only once every older
       bypass entry has retired, reads included.
     - test=ordering, case "strict write after relaxed read"; passes
   * - C6
     - Twenty strict writes become eligible at once ahead of a non-dependent
       write, which in-order dispatch then delays past the 9-cycle bound.
     - serious
     - Eligible order-queue entries dispatch out of order, with priority for
       the on-schedule write. A line pointer keeps same-line strict requests
       in order. Memory requests stay in acceptance order through the slice's
       ordered list and the release FIFO written at acceptance.
     - test=bound, case "backlog release", and test=ordering, case
       "same-line strict writes", pass. Out-of-order dispatch together with
       parking allowed M2, fixed since

Found while writing the specification
-------------------------------------

These were found while the specification was written and have not been
reviewed.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - If the ordering engine dispatches to any slice only at edges where its
       phase bit is 1, the shared dispatch bus carries one request per two
       cycles, and the block is limited to 27.2 GB/s.
     - serious
     - The engine dispatches in any cycle, but to any one slice at most once
       in two cycles. A slice that receives a dispatch in a phase-1 cycle
       holds it one cycle in a register and reads it in the next slot, with
       the ways' set index taken from that register. This is the phase wait
       of the bound.
     - test=workload and test=bound pass. The pipeline model dispatches only
       into phase-0 cycles and does not cover the hold.
   * - S2
     - A grant or back-invalidate in a slice's ``inv_`` register loses to a
       steady stream of on-schedule invalidates from the other slices, and a
       write of that slice then cannot load its own on-schedule invalidate in
       time.
     - serious
     - The top moves every message without ``inv_ontime`` out of the
       slice's register in the cycle it sees it, into ``mesh_inv_`` or a
       two-entry FIFO per slice, and returns a credit on ``inv_credit`` when
       the FIFO frees an entry (two after reset). The slice loads such a
       message only with a credit and only when no on-schedule invalidate of
       its own would wait. The arbiter serves on-schedule registers first,
       then the FIFOs round robin.
     - test=bound with grants and eviction invalidates from every slice;
       passes
   * - S3
     - A cluster receives an invalidate for X while its granted read of X is
       still in flight, answers, and memory then takes its read before the
       write, so it keeps old data.
     - serious
     - A cluster that receives an invalidate for a line whose read is
       outstanding uses the returned data once and keeps nothing. This is a
       rule of the mesh stop and the clusters, stated in the interface.
     - test=coherence, mesh model; passes
   * - S4
     - The first estimate of the slice outline allows about 2,700 flops, and
       the pending table alone needs about 5,600.
     - moderate
     - The outline is derived from the synthesized area and the die's
       proportions (runs/outline_by_design.rst).
     - CI floorplan check; passes on the placed slice
   * - S5
     - A write's buffer line is freed when its memory write is taken, but its
       pending row, numbered by that line, lives until the acknowledgement.
       A new write given that line then finds its row still in use.
     - serious
     - The line is freed together with its row when the acknowledgement
       arrives, and ``done_line`` pulses then. A software-managed write also
       frees its line at the acknowledgement. At full rate a slice then
       holds about 9 of its 64 lines (estimate).
     - test=backpressure, with slice 2 filled while the mesh takes nothing;
       test=workload; both pass

Found by the protocol models
----------------------------

The pipeline model found this case under the first version of the queue
rules. Its other counterexamples come from faults put in on purpose. Every
one of them is listed as a testbench case in the specification, section
"Testbench cases from the models".

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - Relaxed requests to one line pass each other. A relaxed read of A
       accepted in cycle 0 and a relaxed write to A in cycle 1 (one slice, no
       sharers, empty queues): the write is on schedule, dispatches first and
       reaches ``mesh_req_`` first, so the read returns the new data. A
       relaxed write to A that waits for a snoop response is passed by a
       later relaxed read of A, which is ready at dispatch and returns the
       old data.
     - serious
     - The bypass line pointer. Each bypass entry points at the newest older
       bypass entry with its line and waits until that entry's retirement is
       visible. The on-schedule priority requires that no pointer of any kind
       was set.
     - make model (pipeline); test=ordering, cases "relaxed read then
       relaxed write" and "relaxed write then relaxed read"; both pass
   * - M2
     - A parked write deadlocks its slice. Strict write S to slice k waits in
       the order queue. Younger strict write Y1 to line L of slice k is on
       schedule, overtakes S and takes a row on L, but its memory request
       waits behind S in release order. Younger strict write Y2 to L parks
       behind that row and raises ``disp_hold``, so S is never dispatched
       and the row never frees. Seen in test=fill_stall with seed 2 on the
       RTL before the request buffers; the models keep one line per slice
       and do not reach it.
     - serious
     - Fixed. ``disp_hold`` stops writes only. Reads, which never park,
       and the order queue's head go to a held slice, which keeps a fourth
       park entry for the head. Holding the head alone is not enough: the
       head may wait for a relaxed read of its own line that sits in the
       held slice. Dispatching in allocation order also removes the deadlock
       but made writes behind an older waiting strict write miss the
       9-cycle bound in 21 of 48 runs.
     - make model, run pipeline_park (two lines in a slice, liveness): the
       violation before the fix, none after (168,703 states, 417 s);
       test=fill_stall seeds 1 to 10 drain (seeds 2, 3, 6 and 8 did not
       before); test=ordering, cases "writes behind a held slice" and
       "held order head", pass.
     - closed

Review of the outlines at the utilization targets
-------------------------------------------------

The outlines were redrawn at every level to the utilization targets, the
ordering engine was drawn taller and narrower, the H-tree's arms moved, and
the scan chains that end in a partition lost their last lockup latch. This
change to the structure of the floorplan had one independent review, on the
first build of the new outlines. Figures are from the builds named in each
row.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - The top's detailed route left one M8 spacing marker across
       ``u_order``: its VDD centre strap stood 0.513 um from a die strap of
       1.0 um width, which needs 1.0 um of spacing along a long run. The
       strap check in the power-grid script looked only 0.5 um around.
     - serious
     - The check uses the spacing table's 1.0 um beside wide straps. A die
       strap of the same net that close already lies within 2 um of
       the centre line and serves in place of the centre strap, which is
       left out (cf1378c).
     - ``make route-iocu``: 0 violations; sign-off DRC on ``iocu``
   * - F2
     - With the wider slices the top's own tap, next to the split, reached
       the H-tree 17.0 ps ahead of the slice leaves at the slow corner and
       19.4 ps at the fast one, against the 20 ps limit.
     - serious
     - Each arm stands where its wires to its three taps are equally long,
       107.8 um (cf1378c). Tap spread 3.2 and 4.7 ps at the clock tree,
       7.4 and 3.7 ps routed.
     - ``make cts-iocu`` and ``make clock-report``: spread, insertion
       (560.2 ps) and skew (84.6 ps) pass
   * - F3
     - ``mesh_rsp_header[3]`` into ``u_steer.rret_valid[1]`` misses setup
       (-29.6 ps in the top's timing, -30.6 ps flat), because the capture
       register's clock arrives about 70 ps before the mean that the port
       budget counts from.
     - serious
     - A response register in ``u_steer`` takes every ``mesh_rsp_`` input
       with no logic on the way, and the tag lookup works on it in the next
       cycle (3146f04). Flat timing on the release build of c104c18 meets
       at both corners in both modes.
     - sign-off slack check on ``iocu``; ``make flat-timing``
   * - F4
     - The ordering engine grew by 16.6% to the routed layout, not the 14%
       that sized it, and routed at 56.1%, outside 55% plus or minus one
       point, with its die 0.8 um2 above the goal's minimum.
     - moderate
     - The growth is 17% (cf1378c): 54.2% routed, die 10,846 um2.
     - ``make layout-report``; sign-off goals check on ``iocu_order``
   * - F5
     - The engine's height is fixed while the spine follows the slice's
       width, and the floorplan did not fail when the engine no longer fit.
     - moderate
     - The top's floorplan fails when ``u_order`` leaves less than two rows
       to a slice (cf1378c). The height itself stays a setting.
     - ``make floorplan-iocu``
   * - F6
     - The port budgets assume 160 um from ``u_order`` to a west slice's
       ``disp_`` pins, against 490 to 600 um on the new outline. The dispatch
       from ``u_order`` to ``u_slice0`` misses by 17.1 ps flat.
     - moderate
     - The dispatch from ``u_order`` to ``u_slice0`` meets by 10.8 ps in
       flat timing at the slow corner on the release build of c104c18.
     - ``make flat-timing``; sign-off slack check on ``iocu``
   * - F7
     - The engine's allocation path (``request_header[55]`` into its memory)
       came to +5.7 ps, against +35.8 ps in sign-off on 01e7341.
     - moderate
     - With the 17% growth the engine's final database has +15.0 ps.
     - sign-off slack check on ``iocu_order``
   * - F8
     - Six chains now end at a partition flop and reach ``scan_out``
       without a latch. Hold at the port in shift mode and the sign-off
       entries that name the latches needed a look.
     - moderate
     - Flat shift timing passes (hold +2.5 ps worst, at a scan input). The
       allow entry's reason names the latches before each segment.
     - sign-off slack (shift) and crossings checks on ``iocu``;
       ``make scan-check``
   * - F9
     - The documents gave the old outline.
     - minor
     - The specification's floorplan, power, clock-tree and freeze sections
       give the new figures.
     - this review
   * - F10
     - The partitions' ECO stage did not fail on router markers that remain,
       where the top's does.
     - minor
     - The partitions' ECO stage fails on any marker that the router's check
       leaves. It failed as it should on the ordering engine's routed
       database with two VDD rectangles drawn across the rails (5 markers).
       The stage keeps its name: it is the flow's own last repair on the
       routed database, not a change asked for as an ECO.
     - sign-off routing and DRC checks on each partition

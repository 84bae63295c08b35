Kongur-IOCU specification
=========================

Kongur-IOCU is the DMA I/O coherence unit that sits between one PCIe x16 root
complex and the processor's mesh. The processor carries four of them, one per
root port. Each takes one 64-byte request per cycle at 850 MHz from the root
complex on its south edge, keeps PCIe order, keeps the 64 cores' caches
coherent through a snoop filter, and sends memory requests and invalidates
north to its mesh stop. It also carries a neighbour's mesh link through from
its west edge to its east edge.

The block is built in ASAP7 as a top level with two hardened partitions: the
coherence slice (``iocu_slice``), placed four times as ``u_slice0`` to
``u_slice3``, and the ordering engine (``iocu_order``), placed once as
``u_order``. Slice k owns the lines whose address bits 7:6 equal k. The ports,
message formats, credits, registers and the outcomes of colliding requests are
in the interface document. This document explains how the block works and
where its numbers come from.

Overview and data flow
----------------------

A request arrives as a 64-bit header, 64 byte enables and 512 bits of data.
The top registers it, resolves its coherence mode and sends it two ways. The
header, byte enables, mode and an acceptance stamp go to the ordering engine.
The tag and, for a write, the data go over the owning slice's write-data bus
(``wd_``) into a free line of that slice's 64-line write buffer. Wide data
therefore never passes through the ordering engine, and the engine holds only
narrow state.

The ordering engine puts the request into one of two queues: the order queue
for strict requests (relaxed bit 0) and the bypass queue for relaxed ones. It
records the request's dependencies, and dispatches it to its slice once they
are gone. The slice finds the write's data by tag, looks the line up in its
directory, invalidates the clusters that share it, waits for their snoop
responses and then sends the memory write. A read goes straight from dispatch
to its memory request. Read data comes back from the mesh to the top's
response merge, which sends it south with the read's tag, so it never passes
through a slice either.

The top's north arbiter joins the four slices' memory requests and
invalidates onto the mesh port. Strict memory requests leave in acceptance
order, enforced by a release FIFO in the top and an ordered list in each
slice. Invalidates are not held back, so the snoop round trips of different
writes overlap.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 28 14 58

   * - unit
     - level
     - job
   * - inbound port and mode select
     - top
     - registers the request, resolves its mode, feeds the release FIFO, the
       ordering engine and the owning slice
   * - credit counters
     - top
     - free write-buffer lines per slice and free entries per queue, which
       drive the registered ``rc_req_ready``
   * - mode scoring and CSRs
     - top
     - per-domain counters over an epoch, the three selection scores, the
       APB register file behind a clock-domain handshake
   * - ordering engine
     - ``iocu_order``
     - order and bypass queues, address match, dependency and line pointers,
       header and byte-enable storage by tag, dispatch, retirement
   * - coherence slice
     - ``iocu_slice``
     - write buffer, directory, pending table, fill handling, invalidates and
       grants, ordered list, memory requests, write completions
   * - north arbiter and release FIFO
     - top
     - a two-entry request buffer per slice, memory requests onto
       ``mesh_req_`` in release order, invalidates and grants onto
       ``mesh_inv_`` with a two-entry FIFO per slice for those
       not on schedule, steering of inbound messages
   * - response merge
     - top
     - read data from the mesh and the slices' write completions onto
       ``rc_cpl_``
   * - link stations
     - top
     - one two-entry skid buffer in each direction for the neighbour's
       280-bit link, at the die centre

Coherence modes
---------------

Every I/O domain uses one of the three modes of the adaptive hybrid I/O
coherence paper (section 3.2.1). The mode is resolved at acceptance from the
header's translation-table bits or, when they are zero, from the domain's
current mode, and it travels with the request. A mode change at an epoch
boundary therefore never affects a request in flight.

.. list-table::
   :header-rows: 1
   :widths: 8 26 66

   * - mode
     - name
     - write handling
   * - 0
     - software-managed
     - no directory lookup, memory write with hint 0; software keeps the
       caches coherent
   * - 1
     - write-invalidate
     - lookup, invalidate every sharer cluster, wait for their responses,
       memory write with the no-allocate hint (1); the entry's outcome is
       given in section "Port slots"
   * - 2
     - invalidate-and-allocate
     - as mode 1, with the allocate hint (2), so the shared cache keeps the
       line

Reads go to memory through their slice in every mode, with hint 0, and never
change the directory.

Ordering rules
--------------

The ordering engine starts from the queue update rules of the adaptive hybrid
I/O coherence paper (section 3.2.2). Each entry holds a dependency pointer to
an older entry of the other queue, set in the allocation cycle:

* a write entering the order queue points at the newest bypass entry that is
  a write or matches its line;
* a request entering the bypass queue points at the newest order-queue entry
  that matches its line.

An entry waits while its pointer is set. The pointer clears when the entry it
points at retires, and retirement is the cycle in which the mesh takes that
entry's memory request (``ret_`` arrives one cycle later). Pointers always
point at older entries, so they never form a cycle. The match looks only at
entries present in the allocation cycle and ignores those whose retirement
becomes visible in that same cycle, so a freed entry is never waited on by
mistake.

A relaxed read waits only for older requests to its own line (the strict
ones by these rules, the relaxed ones by the bypass line pointer below), so
it may pass older writes to other lines, strict or relaxed. This is the
paper's rule, and the root complex sets the relaxed bit on a read only where
PCIe allows the read to pass those writes.

These rules alone do not give PCIe order, and we add the refinements below.
The last of them was found by the pipeline model.

Release order
~~~~~~~~~~~~~

In-order dispatch is not in-order visibility. A write with sharers waits a
snoop round trip in its slice, while a later write in another slice may not.
The top therefore writes the slice number of every strict request into a
release FIFO in its acceptance cycle. Each slice keeps its strict requests in
an ordered list in ``wd_`` arrival order, and the top releases the FIFO's head
to its slice only when that slice's next unreleased list entry is ready.
Strict memory requests, reads included, are taken by the mesh in acceptance
order.
Invalidates leave as soon as they are ready.

The release FIFO has one entry per order-queue entry, rounded up to a power
of two, so it holds 64 entries at any depth from 33 to 48. Each slice sends
its memory requests against two credits into a two-entry buffer of its own in
the top, so it can send requests in consecutive cycles. To let strict
requests to one slice follow each other as closely, a slice may hold two
releases that it has not used yet, and ``mreq_ord_ready`` has two bits. Bit
0 says that the slice can take one more release, bit 1 that it can take two.
``mreq_release`` is a register and the slice counts a release one cycle after
it is on the pin, so the top looks ahead. While its own release to a slice
is still on ``mreq_release`` it releases to that slice again only on bit 1,
and otherwise on bit 0. This way a release always finds a ready request.

The top keeps the slices that it has released, in release order, in a
taken-order FIFO of 16 entries. Each slice needs four: two for released
requests in its ``mreq_`` register or its buffer, which its two credits
bound, and two for unused releases. A strict request at a buffer head is
taken only when its slice is next in that FIFO, and a relaxed head whenever
the mesh has a credit, round robin over the slices. The handshake is given in
the interface document, section "Coherence slice".

The buffers do not add a deadlock. A released request is ready, and the
slice loads it ahead of any relaxed request once it holds a credit. A slice's
strict requests enter its buffer in list order, so each buffer head is
either a relaxed request, which drains as long as the mesh returns credits,
or the oldest released strict request of that slice. The oldest released
strict request of all therefore always reaches its buffer head, is taken
there, and frees the way for the next one.

Bypass retirement
~~~~~~~~~~~~~~~~~

The pointer to the newest bypass write stands for every older bypass write
only if bypass entries retire in order, which they do not. A bypass entry's
retirement therefore becomes visible (its pointers clear and its entry frees)
only once it and every older bypass entry have retired. This holds for reads
as well as writes. Reads were first left out, and the following case shows
why they must be included:

1. O0, a strict write to X, waits on an older bypass write.
2. R1, a relaxed read of X, points at O0.
3. W2, a relaxed write to Y, has no dependency and is dispatched.
4. O3, a strict write to X, points at W2, the newest bypass write.
5. W2 retires. Without the rule O3 only waits behind O0 in the release order,
   and can reach memory before R1, which is still waiting for O0.

With the rule, W2's retirement stays invisible until R1 has retired, so O3
waits for R1.

The bypass head becomes visible in the cycle its ``ret_`` arrives and frees at
once. The entries behind it may have retired long before, and if they became
visible only one per cycle as each reached the head, a strict write waiting
on the newest of them would wait for the whole backlog to drain. The engine
therefore finds in every cycle the run of retired entries from the head up to
the oldest entry that has not retired, and marks that run in the register
``bypass_settled`` one cycle after the last of them retired. From then on the
whole run counts as visible: pointers to any of its entries clear, and the
allocation match ignores them. The entries themselves still free one per
cycle, each with a pulse on ``done_bypass_free``, and the top's credit
counter gets them back over the following cycles.

A read entering the order queue follows the write rule, because no strict
read may pass an earlier posted write.

Out-of-order dispatch
~~~~~~~~~~~~~~~~~~~~~

The engine dispatches at most one request per cycle onto one dispatch bus,
in any cycle, but to any one slice at most once in two cycles. It sends no
write to a slice whose ``disp_hold`` it has seen high, except the oldest
order-queue entry (section "Pending table"). An entry is eligible when both
its pointers are clear and it has not been dispatched. The select reads the
registered pointers, so an entry whose target retires dispatches in the next
cycle at the earliest. A write allocated in the previous cycle with no
pointer of any kind (on schedule) goes first, and otherwise the oldest
eligible entry of either queue. Order-queue entries may therefore dispatch
out of allocation order. This does not change what memory sees, because
memory requests stay in acceptance order through the ordered lists and the
release FIFO.

The second pointer of an order-queue entry, the line pointer, points at the
newest older order-queue entry with the same line and clears when that entry
is dispatched. It is set only to an entry that is neither dispatched nor
selected for dispatch in the allocation cycle, because it would otherwise
never clear. Same-line strict requests dispatch in allocation order, so in
that case no older one still waits and the pointer stays clear. The line
pointer keeps same-line strict requests in dispatch order. Without
it, a younger strict write to X could reach the slice first and take the
line's pending row, and the older write would then wait for the younger
write's acknowledgement while the younger write waited for the older one's
release, which is a deadlock.

Out-of-order dispatch is what keeps the invalidate bound under a backlog. For
example, twenty strict writes that all waited on one slow bypass write become
eligible in the same cycle. A new non-dependent write W accepted just after
is on schedule and dispatches ahead of all twenty, so its invalidates leave
within the bound. Its memory write still follows the twenty in release order.

Same-line relaxed requests
~~~~~~~~~~~~~~~~~~~~~~~~~~

The paper gives bypass entries no pointer to each other, and with only the
rules above two relaxed requests to one line can reach memory in either
order. A relaxed write accepted one cycle after a relaxed read of its line
can be on schedule and reach the mesh first, so the read returns the new
data. A relaxed read accepted after a relaxed write that waits for its snoop
responses is ready at dispatch and returns the old data.

Each bypass entry therefore also holds a line pointer to the newest older
bypass entry with the same line, of either kind. It clears when that entry's
retirement becomes visible, on the same path as the dependency pointer, so
relaxed requests to one line reach memory in acceptance order. Relaxed
requests to different lines stay unordered. Because the on-schedule
priority requires that no pointer was set, a relaxed write never jumps ahead
of an older relaxed request to its line.

Worked example
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 20 30 40

   * - request
     - queue, line
     - pointers at allocation
     - result
   * - P
     - bypass write, A (shared)
     - none
     - dispatched, waits for its snoop responses
   * - D
     - order write, B
     - dependency on P (newest bypass write)
     - dispatched after P's retirement is visible
   * - E
     - order read, C
     - dependency on P
     - as D, and taken by the mesh after D (release order)
   * - Q
     - bypass read, B
     - dependency on D (matching order entry)
     - sees D's data
   * - F
     - order write, B
     - dependency on Q (newest bypass entry matching B), line pointer on D
     - dispatched after D, taken by the mesh after Q and after E
   * - G
     - bypass write, A
     - line pointer on P (newest bypass entry matching A)
     - dispatched once P's retirement is visible, so memory takes P first

Slice directory
---------------

The directory is a snoop filter of 256 sets and four ways, one
``fakeram_256x64`` per way, indexed by line bits 9:2 (address bits 15:8) with
line bits 41:10 as tag. Its entry follows the directory entry of the
directory controller agile verification paper (section 2, figure 5), narrowed
to this block: one sharer bit per four-core cluster instead of one per core,
and a Hamming code instead of a bare parity.

.. list-table::
   :header-rows: 1
   :widths: 12 16 72

   * - bits
     - field
     - meaning
   * - 0
     - valid
     - the entry tracks a line
   * - 1
     - busy
     - set by the lookup of a write with sharers, and counted only while
       that write's row is in the pending table
   * - 33:2
     - tag
     - line bits 41:10
   * - 49:34
     - sharers
     - cluster c holds the line when bit 34+c is set
   * - 56:50
     - SEC-DED
     - six Hamming check bits over bits 49:0 and one overall parity bit
   * - 63:57
     - unused
     - written zero

Single-bit errors are corrected, the corrected entry is written back in the
operation's update slot, and ``evt_corrected`` is pulsed. The correction adds
one cycle to the lookup. A double-bit error poisons the way. A poisoned way
stays valid and is never cleared, evicted or reused, and it matches every
lookup in its set as if all 16 clusters shared the line. It counts in
``ERR_UNCORR_COUNT`` and raises ``err_irq``. Only a set flush clears it. The
flush clears all four ways of the set without sending invalidates, so
software must first make sure that no core holds a line of that set. Once a
way is poisoned its check bits are no longer used: a single-bit error found
later in that word is neither written back nor reported, so
``evt_corrected``, ``ERR_CORR_COUNT`` and ``ERR_STATUS[1]`` stay as they are
until a flush clears the way.

When a fill finds its line absent and all four ways valid, the way with the
oldest allocation stamp that is neither busy nor poisoned is evicted. The
stamp is a 4-bit count of the slice's allocations, compared modulo 16, and a
hit does not renew it, so a way 16 or more allocations old can count as
young. For example, in a set filled with four lines in turn, a fifth line
evicts the line filled second after 12 further allocations in the slice's
other sets, and the line filled third after 13. If the victim has sharers, they
are sent an invalidate under one of eight eviction rows (entries 64 to 71),
and the way is reused at once, because the eviction row now protects the old
line. A victim without sharers is reused without a row. When all eight
eviction rows are in use, a way whose line has sharers counts as busy for
the fill, so with no other way usable the fill gets an uncached grant.

An eviction row frees at its last snoop response. Fills that were deferred on
it are then looked up again like new fills.

A write with sharers clears the sharers of its way and sets busy, and the
way keeps that word after the write's row frees. Each write row holds the
number of the way it made busy, and a fill searches the rows of its set for
them, so a busy way that no row holds counts as free and can be allocated
at once. No later operation has to clear the way, and the next lookup of the
line finds it without sharers.

Port slots
~~~~~~~~~~

Each way is single-ported. We split the cycles into two kinds with the
``phase`` bit that every level keeps (cleared in reset, toggled every cycle
after, equal in every level). A read of the four ways starts only in a
phase-0 cycle, and the update that follows it is written three cycles later,
which is always a phase-1 cycle. Reads and updates therefore never meet. A
pending update is forwarded to a later read of the same set, so a read never
sees a stale entry.

When several operations want the same read slot, they are served in this
order:

1. a fresh dispatch, from the pins or held one cycle in the slice;
2. the replay of the oldest parked write whose line has no row left;
3. a deferred grant, after the row it waited on has freed;
4. a fill from the fill queue.

Flushes also rank below fresh dispatches. The fresh dispatch comes first to
keep the invalidate bound, and the pipeline model was checked with exactly
this order.

.. list-table::
   :header-rows: 1
   :widths: 44 14 14 28

   * - operation
     - read slot
     - update slot
     - update writes
   * - dispatched write without sharers, or plain lookup
     - 1
     - 0
     -
   * - dispatched write with sharers
     - 1
     - 1
     - sharers cleared and busy set, so the line has no sharer until a later fill;
       once the write's row frees, the way is free for the next fill
   * - fill
     - 1
     - 1
     - sharer bit set, way allocated
   * - flush
     - 1
     - 1
     - all four ways cleared
   * - deferred grant after a row frees
     - 1
     - 1
     - as a fill, for all deferred clusters at once
   * - corrected entry
     - 0
     - 1 (the operation's own)
     - corrected word
   * - read, software-managed write
     - 0
     - 0
     -

Every operation takes one read slot, and the slots come every second cycle,
so a slice does at most one directory operation per two cycles. The ``inv_``
register handshake gives the same limit, one item every two cycles, while
the ``mreq_`` register sends against credits and can carry requests in
consecutive cycles. A stream whose every request maps to one slice is thus
limited to at most half rate (27.2 GB/s), and the block needs its requests
spread over at least two slices to reach one request per cycle. Reads to one
slice reach that rate. Writes to one slice reach only about a third of a
request a cycle (0.32 to 0.34, about 18 GB/s), because each write also
takes two cycles of the slice's single-ported write buffer, one to store its
data and one to read it out for the memory write, besides its read slot.

The engine may dispatch in any cycle, so a dispatch can reach the slice in a
phase-1 cycle. The slice then holds it one cycle in a register, and the ways
take the set index from that register instead of the pins at the next read
slot. This is the phase wait of the invalidate bound. Because the engine
sends a slice at most one dispatch in two cycles, a held dispatch never meets
a new one at the slot.

Fills and grants
----------------

A cluster that wants a line that this block tracks sends a fill request on
``mesh_fill_`` and may not read memory for it until it is granted. Fill
requests have their own credited channel, so a stalled fill never holds back
the snoop responses that would release it. Each slice queues up to four fill
requests and looks each up in a free read slot.

* If the line has a pending row, the fill is deferred in that row. When the
  row frees, the deferred clusters are looked up again with the full fill
  lookup below, in a deferred-grant slot. Normally this records them as
  sharers, and one grant (kind 1) names them all.
* Otherwise the cluster's bit is set, in the line's way or in a newly
  allocated one, and a grant is sent.
* If all four ways are busy or poisoned, the cluster gets an uncached grant
  (kind 2). It reads the line once and keeps nothing, and the directory is
  unchanged. An uncached grant names one cluster, so a deferred grant of
  several clusters that ends this way answers the lowest one and keeps the
  others at the head of its queue for another deferred-grant slot.

Because a cluster reads a tracked line only after the slice has recorded it,
no copy can appear that the directory does not know about. A fill that
arrives while a write to the line is pending is served after the write's
acknowledgement, so the cluster's read sees the write. A write looked up
after a grant finds the cluster as a sharer and invalidates it. A cluster
that receives an invalidate while its own read of the line is still
outstanding answers at once and uses the returned data only once, so a read
that memory took before the write never leaves a stale copy.

Pending table
-------------

Each slice keeps a pending table in flops. Rows 0 to 63 belong to writes (the
row number is the write's buffer line) and rows 64 to 71 to evictions. A row
holds the line, the clusters still to answer, and the clusters whose fill
requests were deferred. A write's row lives from its dispatch until the mesh
acknowledges its memory write. An eviction row lives until its last snoop
response. Lookups consult the table, not the busy bit.

A dispatched write whose line already has a row is parked in the slice,
without a lookup, and replayed when that row frees. A fresh write whose line
has a parked write parks behind it, even when the row has just freed. If it
took the slot instead, it would pass the parked write, and for strict writes
the ordered list would then wait for the parked write while the parked write
waited for the newer write's row, which is a deadlock. Parked writes replay
oldest first, so writes to one line reach memory one at a time and in
dispatch order.

The slice raises ``disp_hold`` while any write is parked. The hold is
registered in the slice and again in the engine, so the engine's select first
sees it two cycles after the park and sends no more writes to that slice
until it falls. The dispatches selected before then still arrive, and
because a slice gets at most one dispatch in two cycles, up to two more
writes can park behind the first.

The hold stops neither reads, which never park, nor the order queue's head,
its oldest entry. Out-of-order dispatch lets younger strict writes overtake
an older strict request of their slice, and holding that request could then
deadlock the slice. For example, strict write S to line A of slice k waits in
the order queue, here for a relaxed read of A. Strict write Y1 to line L of
the same slice is on schedule, overtakes S and takes a row on L, but its
memory request follows S in release order. Strict write Y2 to L is on
schedule too, parks behind Y1's row and raises the hold. If the hold kept
out S, or the read that S waits for, the row on L would never free.
Dispatching each slice's order-queue entries in allocation order would also
remove the cycle, but a write behind an older waiting strict write would then
miss the invalidate bound.

Order-queue entries retire in acceptance order, so the head is the oldest
strict request that the mesh has not taken, and every chain of waits in the
slice ends at it. The next entry becomes the head only after this one has
left the park entries and gone to memory, so at most one write dispatched
through the hold is parked at any time. The slice therefore has four park
entries, three for the writes that arrive around a park and one for the
head. An assertion in the slice flags a write that parks while all four are
full. A write that parks in the cycle in which a row frees is retried as
well, because that row may be the one it waited for.

``disp_hold`` has no other cause. A dispatched relaxed read waits for the
``mreq_`` register in the slice's relaxed-read queue, which is as deep as the
bypass queue (36 entries). Every read in it also holds a bypass-queue entry,
so the queue cannot overflow and never needs to hold dispatch.

A write completes south after its acknowledgement and after every snoop
response to its invalidates. The slice sends the completion on ``done_cpl_``
against two credits from the top. The top's count of the slice's free lines
takes a write's line back only when its completion arrives there, not at
``done_line``, so the slice owes at most 64 completions and its completion
queue of 64 entries cannot overflow while the root complex holds them back.

Because a write's row number is its buffer line, the line is freed
(``done_line``) together with the row, at the acknowledgement, and not when
the memory write is taken. Otherwise a new write could take the line while
the old row still waits. A software-managed write has no row but also frees
its line at the acknowledgement.

Pipeline and fixed latencies
----------------------------

Every partition boundary is crossed in one cycle, from a register on one side
to a register on the other. The only exception is the directory's set index,
which the four ways take straight from the slice's ``disp_line`` pins on the
same edge as the slice's ``disp_`` register, or from the slice's holding
register for a dispatch that waits for its slot.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - cycle
     - stage
   * - 0
     - ``rc_req_valid`` and ``rc_req_ready`` high; request and resolved mode
       captured in the top's inbound register; slice number into the release
       FIFO for a strict request
   * - 1
     - ordering engine's ``req_`` register; slice's ``wd_`` register
   * - 2
     - allocation: address match, pointer write, header and byte-enable
       memory write
   * - 3
     - dispatch select into the engine's ``disp_`` register
   * - 4
     - slice's ``disp_`` register; the ways capture the set index (read slot)
   * - 5
     - ways read, ECC check, tag compare, sharer select; invalidate captured
       in the slice's ``inv_`` register
   * - 6
     - north arbiter captures it in the ``mesh_inv_`` output register
   * - 7
     - ``mesh_inv_valid`` high at the port

The match against both queues and the pointer write finish in the allocation
cycle. This is the block's hardest path. The address compare reads only
flops, the newest-match search uses an age matrix, and the match is masked by
the entries whose retirement becomes visible in the same cycle.

Invalidate bound
~~~~~~~~~~~~~~~~

A write accepted in cycle a issues its invalidate at the port in cycle a+7
nominally and never later than a+9, under four conditions: it has no
dependency (no pointer of any kind at allocation), no other write to its
slice was accepted in cycle a-1, its line has no pending row, no older
write of its slice is parked (a parked write raises ``disp_hold``, which
holds every write to the slice but the order head), and a ``mesh_inv_``
credit is free.

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - contribution
     - cycles
     - cause
   * - nominal path
     - 7
     - the table above
   * - phase wait
     - +1
     - the dispatch reaches the slice in a phase-1 cycle
   * - ECC correction
     - +1
     - a single-bit error in one of the four ways read
   * - lost arbitration
     - +1 or +2
     - older on-schedule invalidates from other slices in the same cycle

The first two delays are the write's own, so its invalidate reaches the north
arbiter no later than cycle a+8. A dispatch to the same slice selected in
a+2 would block the write's own select in a+3 through the spacing rule. The
engine prevents that: in the cycle in which a write for slice k is being
allocated, it dispatches nothing else to slice k. Only a write to the same
slice accepted in a-1, which is allocated and selected one cycle earlier,
can still take the slot, and the condition excludes it.

An invalidate is on schedule (``inv_ontime``) when its write was dispatched on
schedule and reached its read slot with at most the phase wait. The arbiter
serves on-schedule invalidates oldest stamp first, one per cycle, and every
on-schedule invalidate reaches it within two cycles of its own nominal cycle.
Stamps are 4 bits and compared modulo 16, which is enough because the
on-schedule invalidates that can meet span three acceptance cycles. By
induction over acceptance order, every older on-schedule invalidate has left
by cycle a+7, because it was accepted in a-1 or earlier. So in cycle a+8
nothing older is left, and the write is captured then at the latest. Losses
therefore never add to the write's own delays beyond a+8, and the port sees it
by a+9. For example, a write with a phase wait and a correction arrives in a+8
and finds every older one gone, and a write that arrives on time in a+6 can
lose to writes of a-1 and a-2 and still leave in a+8.

This argument needs the slice's ``inv_`` register to be free when an
on-schedule invalidate is due. The register also carries grants, eviction
invalidates and write invalidates that are not on schedule, and such a
message must never sit in it waiting for arbitration. The top therefore
moves every message without ``inv_ontime`` out of a slice's register in the
cycle it sees it, either into the ``mesh_inv_`` output register or into a
two-entry FIFO that it keeps for that slice. The FIFO returns a credit to the
slice on ``inv_credit`` each time it frees an entry, and grants two credits
after reset. A slice loads such a message only while it holds a credit and
only when the load cannot make one of its own on-schedule invalidates wait.
The arbiter serves the on-schedule slice registers first, oldest stamp
first, and then the four FIFOs round robin.

With this rule a non-schedule message holds the register for the two cycles
of the handshake at most, the top always has room for it, and an
on-schedule invalidate competes only with the on-schedule invalidates of the
other slices, which the induction above already covers. The slice's other
messages wait in its own queues while it has no credit, which costs them
latency but never the bound. The testbench checks the bound on every
qualifying write, with corrections injected, all four slices busy and grants
and eviction invalidates in flight.

Throughput
----------

The target is one 64-byte request per cycle, 64 B x 850 MHz = 54.4 GB/s,
without dependency stalls. The figures below use the testbench's mesh model:
a snoop round trip R of 12 cycles from the invalidate at the port to the last
snoop response at the port, write acknowledgement and read data 10 cycles
after the mesh takes the request, and each credit returned one cycle after
its message.

The workload run (test=workload) works as follows, so that its figure can be
reproduced.

* Adaptive scoring is off, and ``DOMAIN_MODE`` is 0, 1, 2, 0, 1, 2, 1, 2 for
  domains 0 to 7. The pass-through links carry traffic in both directions.
* A pool of 16 lines a slice (set 16 + 3i, tag 1 + i) is granted, each line
  to a random cluster, before the stream starts.
* The root complex model offers 4,000 requests, a new one whenever fewer
  than two wait, and takes completions in every cycle.
* Half the requests are writes, all strict, and half are reads, half of
  them relaxed, so three requests in four are strict. Each request takes a
  domain (0 to 7) and ``tt`` (0 to 3) at random, so a write with ``tt`` = 0
  takes its domain's mode.
* A request's line has a random slice, set and tag (0x100000 to 0x1FFFFF),
  drawn again while a request to that line is in flight. One write in eight
  goes instead to a pool line that some cluster holds and that has no
  request in flight, where there is one.
* After each request, one time in eight, a random cluster sends a fill
  request for a random pool line.
* The figure counts the cycles from the 500th acceptance to the 3,500th.

The sign-off bench runs seed 1 in Verilator. With the response register
(section "Changes after freeze") seeds 1 to 10 measured 52.24, 52.77, 52.21,
53.27, 52.38, 52.38, 52.60, 52.11, 52.53 and 51.98 GB/s, 52.45 on average,
against the goal of 54.0.

Queue entries
~~~~~~~~~~~~~

By Little's law the order queue holds on average N = λ x T strict requests,
where λ is their arrival rate and T their mean holding time in cycles, from
acceptance (the credit is taken) to the free pulse seen by the top's
counter. ``QUEUE_DEPTH`` must cover N, the entries that the ready look-ahead
keeps free, and the swings of N while the long holding times last.

The workload sends three strict requests in four (every write and half the
reads), so at the goal of 54.0 GB/s, 0.992 requests a cycle, λ = 0.744
strict requests a cycle. The holding times below were measured on the RTL
at 36 entries in the workload run, seeds 1 to 3, in the steady window of
about 3,100 cycles.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - part of the holding time
     - cycles (mean)
   * - acceptance to dispatch
     - 6.3 to 6.9
   * - dispatch to the slice's ``mreq_`` register (mostly waiting for the
       release)
     - 24.8 to 26.3
   * - ``mreq_`` to the mesh
     - 5.0 to 5.4
   * - mesh to the free pulse seen by the counter
     - 4.0
   * - whole (median, 90th and 99th percentile)
     - 41.0 to 41.8 (40 to 41, 47 to 49, 53 to 56)

A write with sharers holds no longer than the rest (41.7 against 41.0
cycles on seed 1), since the release order makes every strict request wait
for the writes ahead of it. The unloaded paths of 12 cycles for a request
alone and 14 + R = 26 for a write with sharers are therefore not what the
queue sees. At this rate ``mesh_req_`` is busy in about 97% of the cycles and
strict requests queue for it in release order. The measured occupancy
agrees with Little's law: 29.6 to 30.4 entries on average against λ x T of
29.5 to 30.4 at the measured rates of 0.715 to 0.739.

``rc_req_ready`` for cycle t+1 is set in cycle t from a counter that has not
yet seen the acceptances of cycles t-1 and t, and it falls once fewer than
``READY_MARGIN`` = 3 entries are free in that count. In a steady stream the queue still fills
to its last entry, but after a stall it reopens only once the counter shows
three free entries, so the look-ahead keeps about two entries unused. In the
lost cycles at 36 entries the ordering engine held 31 to 36 entries.

The mean asks for 0.744 x 41.3 + 2 = 33 entries, which the depth of 36
covers. The goal allows 1 - 54.0 / 54.4 = 0.7% of the cycles to be lost, so
we also sized for the long holding times: with the worst seed's 99th
percentile of 56 cycles, 0.744 x 56 + 2 = 43.7 asks for 44 entries. Both
depths were measured, and the design keeps 36.

The holding time is not a property of the request alone, though. Because
``mesh_req_`` is nearly saturated, a deeper queue lets requests wait longer,
and the queue still fills. At 44 entries T rose to 50.2 to 51.6 cycles and
the occupancy to 37.1 to 37.8, and at 48 entries to 56.0 to 56.7 cycles.
The throughput this buys is given in section "Workload throughput".

The ordering engine synthesized to 26,779 cells at 36 entries and 32,791 at
44. The slice's ordered list and relaxed-read queue follow the depth, and
one slice grew from 66,472 to 68,644 cells. Both stay below their ceilings
in section "Size ceilings", but 44 entries would take both partitions past
the outlines at the utilization targets, and with them the die, for 0.4 to
1.0 GB/s that still misses the goal. The depth stays at 36 entries, set once
as ``ORDER_QUEUE_DEPTH`` in the package. Relaxed requests do not wait for each other, and
at most 15 of them waited for memory at once at 36 entries, so the bypass
queue, which has the same depth, is not the limit.

Write buffer and pending rows
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A buffer line and its pending row are held from acceptance until the
acknowledgement. At 36 entries a strict write reaches memory about 37
cycles after acceptance and is acknowledged 10 cycles later, so it holds its
line for about 47 cycles. Each slice takes one write in eight requests, so it
holds about 0.125 x 47 = 6 of its 64 lines, and no lost cycle of the
workload lacked a line.

Slice ports and mesh channels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At one request per cycle over four slices, each slice sees at most 0.25
dispatched writes per cycle and 1/32 fills per cycle, which is 0.28 directory
operations per cycle against a capacity of 0.5, a utilization of 56%. Each
slice sends 0.25 memory requests per cycle on average into its request
buffer, and its two credits and two releases let two strict requests to one
slice leave in consecutive cycles. The ``mesh_req_`` port carries every
request once and is fully used at the target. ``mesh_rsp_`` carries one
message per request (read data or acknowledgement), so its four credits must
come back within four cycles. ``mesh_inv_`` carries about one
message per eight requests for invalidates and one per eight for grants.

A ``mesh_rsp_`` credit goes round in three cycles: the message is at the port
in cycle n, the response register in the top holds it in cycle n+1, the credit
pulse is on the pin in cycle n+2 and the mesh stop can send the next message
in cycle n+3. The response register takes every message at the port with no
logic on the way, and the tag lookup works on it in cycle n+1: an
acknowledgement or a dropped message frees its credit there, an
acknowledgement reaches its slice's ``rret_`` register in cycle n+2, and read
data moves on in cycle n+1, into the ``rc_cpl_`` register when the merge FIFO
is empty and read data wins the register, or else into the FIFO. Four credits therefore carry one message per
cycle only while read data waits in the merge FIFO for less than one extra
cycle on average, because a read's credit returns only when it moves to the
``rc_cpl_`` register. The response merge thus gives read data the
``rc_cpl_`` register whenever the FIFO holds any, and the four slices' write
completions share the remaining cycles round robin. A write completion that
loses waits in the merge's two-entry queue and then in its slice's
completion queue (64 entries). Every acknowledgement takes a ``mesh_rsp_``
cycle that brings no read data, so in mixed traffic such cycles come often.
While only reads are in flight, though, read data can arrive in every cycle.
Once read data has won three cycles in a row over a waiting write
completion, the merge therefore gives the next cycle to the write
completions, so they get at least one cycle in four.

Workload throughput
~~~~~~~~~~~~~~~~~~~

The workload run (test=workload) has a goal of at least 54.0 GB/s, one
64-byte request per cycle. Before the request buffers, a slice held one
unused release and its ``mreq_`` register carried one request in two cycles,
so strict requests to one slice left the port at best three cycles apart and
the run measured 41.2 to 41.9 GB/s. The buffers, credits and two releases of
section "Release order" removed that limit. The table gives the workload
run, seeds 1 to 3, on commit 5b7fb0b and on commit 9b91273 before it. The
other testbench runs give the same results as before.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - commit
     - seed 1 (GB/s)
     - seed 2 (GB/s)
     - seed 3 (GB/s)
   * - 9b91273
     - 41.88
     - 41.18
     - 41.61
   * - 5b7fb0b
     - 49.50
     - 49.25
     - 49.25

With the buffers in place the limit moved to the response side.
``mesh_rsp_`` and ``rc_cpl_`` ran at about 0.90 messages per cycle, and every
message in their backlog kept a tag in use. The mesh stop had a response due
and no credit in 3,274 of the 3,314 cycles of the seed 1 window, and read data
took 83 cycles on average from the memory request to ``mesh_rsp_`` instead of
10. The merge FIFO held 1.23 reads on average because the round robin over
five sources gave read data one turn in five while write completions were
queued, and those waiting reads held the credits. Once the merge gives read
data the ``rc_cpl_`` register first (section "Slice ports and mesh
channels"), the mesh stop never waits for a response credit, read data
arrives 10 cycles after its request and the root complex always has a free
tag.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - response merge
     - seed 1 (GB/s)
     - seed 2 (GB/s)
     - seed 3 (GB/s)
   * - round robin over five sources
     - 49.27
     - 49.19
     - 49.40
   * - read data first
     - 52.65
     - 52.67
     - 52.46

At 36 entries the goal was still missed by about 1.4 GB/s. The 100 to 112
lost cycles of the window were all cycles in which ``rc_req_ready`` was low
because the order queue had fewer than three free entries, and each stands
for a cycle in which ``mesh_req_`` sent nothing (100 to 111 of them, never
for want of a mesh credit). The queue fills because the port falls behind,
so a deeper queue helps only as far as it lets later requests fill the
port's idle cycles. Trials at 44 entries (section "Queue entries") and 48
entries gave the following. The design keeps 36 entries.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - order queue
     - seed 1 (GB/s)
     - seed 2 (GB/s)
     - seed 3 (GB/s)
   * - 36 entries
     - 52.65
     - 52.67
     - 52.46
   * - 44 entries (trial)
     - 53.20
     - 53.62
     - 52.85
   * - 48 entries (trial)
     - 52.80
     - 53.01
     - 53.30

The goal is still missed, by 0.4 to 1.2 GB/s, and 48 entries do no better
than 44. In 142 of the 207 idle cycles of ``mesh_req_`` at 44 entries
(seeds 1 to 3 together) the next strict request in release order had been
released and was in its slice's ``mreq_`` register on its way to the top's
buffer, and in 117 of these the two requests sent just before it came from
the same slice. A slice's request buffer has two entries and a credit comes
back three cycles after a take (interface document, section "Coherence
slice"), so in a run of three or more strict requests to one slice every
third one waits a cycle. Relaxed requests cannot use that cycle, because
the other buffer heads are strict requests later in release order. A write
with sharers at the head of the release FIFO, still waiting for its snoop
responses, accounts for 12 more idle cycles.

A trial in a copy of the RTL gave each slice three credits and a
three-entry buffer, with a taken-order FIFO of 32 entries. It measured
53.64, 53.76 and 53.62 GB/s at 44 entries and 53.32, 54.22 and 54.15 GB/s at
48 (seeds 1 to 3), so it does not reach the goal on every seed either. All
twelve runs passed on seeds 1 to 4 at 48 entries. We have not adopted it.
It adds a 629-bit entry to each slice's buffer in the top, changes the
credits on ``mreq_taken``, and the pipeline model, which was run with two
credits, would have to be run again.

Resets
------

The block has three resets, and each acts alone. No port accepts a transfer
while the logic behind it is in reset, because every ``ready`` and credit
output is a register that reset clears.

``rst_n`` resets the ``clk`` domain. One synchronizer in the top is followed
by two pipeline registers to every partition and to the top's own logic, so
every level enters and leaves reset in the same cycle. ``rc_active``,
``mesh_active`` and ``rc_req_ready`` are low from the first cycle in reset
until the directory has written all 256 sets invalid after reset. The top's
``rc_cpl_valid``, ``mesh_req_valid``, ``mesh_inv_valid`` and credit outputs
fall in that same first cycle. They are cleared from the synchronizer's output
and not from the pipeline registers behind it, so the block offers and grants
nothing in the two cycles before the rest of the top enters reset. The fall of
``rc_active`` cancels every tag in flight, and the root complex may reuse
every tag once it is high again. The mesh stop treats ``mesh_active`` low as a
reset of the link. It discards messages addressed to the block, invalidates
every cluster copy that a grant of this block allowed, and holds back fill
requests. Without that, the cores would keep lines that the emptied directory
no longer tracks. Every credit counter starts at zero, and each side grants
its initial credits after ``mesh_active`` rises. A return that names a request
from before the reset is discarded. The link stations and the APB side do not
see ``rst_n``.

``apb_presetn`` resets only the APB side of the CSR handshake. The APB side
copies address, direction and write data into holding registers that no reset
clears, and the ``clk`` side returns read data in a register that ``rst_n``
does not clear, so neither side samples a changing value when the other is
reset mid-handshake. The APB side's two synchronizers of the ``clk`` side's
state (alive and acknowledge) have no reset at all. After an APB reset they
show the ``clk`` side as it is, so the first access neither ends with
``apb_pslverr`` while the ``clk`` side is alive nor takes a stale
acknowledge.

A ``clk`` reset drops the ``clk`` side's alive signal. After the reset, alive
stays low for 16 cycles, long enough for a request that the APB side raised
before the reset to arrive, and then until the request is low. The APB side
lowers a request only when it answers the access, so it always sees alive
low. The ``clk`` side thus abandons a request whose acknowledge cannot
return, and never performs a request from before its reset. An access during
a ``clk`` reset therefore completes with ``apb_pslverr`` high. The APB side
also waits one more cycle after it sees the acknowledge and answers with
``apb_pslverr`` if alive is low by then. This covers a reset that cleared
the acknowledge just after the APB side sampled it. Only a reset shortly
before ``apb_pready`` escapes it, as the interface document gives in section
"Reset".

``link_rst_n`` resets the two link stations alone, so a reset of the block
neither drops nor stalls the neighbour's traffic.

Mode scoring
------------

Scoring follows the selection formulas of the adaptive hybrid I/O coherence
paper (section 3.2.3), with inputs measured inside the block. Each domain
keeps, over an epoch of 2^E cycles (``EPOCH``):

* L, the directory lookups of its dispatched writes, and M_n, those that found
  no sharer;
* O, the sum over the epoch's cycles of its write-buffer lines in use, over
  all slices;
* W and Rd, its accepted writes and reads, counted at acceptance.

After the epoch ends, a sequential unit computes four 9-bit ratios, where 256
stands for 1.0:

* M = floor(256 x M_n / L), or the previous M when L = 0
* U = min(256, floor(O / 2^E))
* B = min(256, floor(256 x W / 2^E))
* R = floor(256 x Rd / (Rd + W)), or the previous R when Rd + W = 0

U is the mean number of lines in use out of the block's 256, so it needs no
scaling. The previous M and R reset to 0 and 128. With the 8-bit weights g
(``WEIGHTS``) and offsets a (``OFFSETS``) the three scores are:

* S0 = g_m x (256 - M) + g_u x (256 - U) + g_b x B + 256 x a_s
* S1 = g_m x (256 - M) + g_u x U + g_b x B + g_r x (256 - R) + 256 x a_i
* S2 = g_m x M + g_u x (256 - U) + g_b x (256 - B) + g_r x R + 256 x a_a

Every term is unsigned and the largest score is 5 x 255 x 256 = 326,400, so
the scores are 19 bits wide. The highest score gives the domain's mode for
the next epoch, and a tie goes to the lower mode number. The counters clear
at the epoch end, and the new mode takes effect at most 200 cycles later.
Requests accepted before that use the old mode. With ``CTRL[0]`` clear,
scoring stops and ``DOMAIN_MODE`` keeps what software writes.

For example, with the reset weights of 64 and zero offsets, a domain with
M = 64, U = 32, B = 128 and R = 64 scores S0 = 12,288 + 14,336 + 8,192 =
34,816, S1 = 12,288 + 2,048 + 8,192 + 12,288 = 34,816 and S2 = 4,096 + 14,336
+ 8,192 + 4,096 = 30,720. S0 and S1 tie, so the domain moves to mode 0.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - clock
     - period
     - use
   * - ``clk``
     - 1.176 ns
     - everything except the APB side; 850 MHz at SS, 0.63 V, 100 C with
       5% OCV; setup uncertainty 35 ps, hold uncertainty 10 ps
   * - ``apb_pclk``
     - 10 ns
     - APB side of the CSR handshake, asynchronous to ``clk``

The block has two modes. In ``func`` both clocks run as above. In ``shift``
both clocks run at 10 ns, ``scan_en`` and ``scan_mode`` are high, and every
clock gate is forced on through its test pin. The top has eight scan chains
and each partition four. A chain stays within one clock domain and one level,
and a lockup latch is placed where it crosses from one level into another.
A chain that ends in a partition goes from the partition's last flop to the
top's ``scan_out`` without a latch. A latch there would hand the port its data
at the falling edge, which leaves half the shift cycle for the wire to the die
edge, and the tester's hold budget at the port needs none.
Every register has a synchronous reset, because no ASAP7 scan flop has an
asynchronous reset. The exceptions are deliberate: the reset synchronizers,
the holding registers of the CSR handshake on both sides, and the APB side's
two synchronizers of the ``clk`` side's state (section "Resets"). An APB
access crosses into ``clk`` by a four-phase request and acknowledge with
two-flop synchronizers, so an access takes seven ``apb_pclk`` cycles, the
setup phase included, or eight when its setup phase follows the previous
access at once, because the bridge takes a new access only once the previous
one's acknowledge has fallen (simulation).

Floorplan
---------

The die is a 2:1 rectangle with the slices in its quadrants and a spine
across its middle. ``u_slice2`` (NW) and ``u_slice3`` (NE) have their outer
edge on the die's north edge, ``u_slice0`` (SW) and ``u_slice1`` (SE) on the
south edge. The spine holds the top logic at its centre (inbound port, mode
select, response merge, north arbiter, both link stations and the H-tree
split), ``u_order`` at its east end with its two memories at the east end and
its pins facing west, and the APB port, CSRs, scoring and west link ports at
its west end. Channels between partitions are at most 12 um wide and hold top
cells and routing.

Sizes
~~~~~

All of the sizes below are first estimates, from the cell counts of the
requirements at 0.1 um2 per logic cell and 0.36 um2 per scan flop, with
utilization counted as cells and macros over the core area. They will be
recomputed from the first synthesis and fixed at RTL freeze. At every level
at most 28% of the cells may be SLVT.

.. list-table::
   :header-rows: 1
   :widths: 26 10 16 16 32

   * - memory
     - count
     - size (um)
     - area (um2)
     - use
   * - ``fakeram_256x64``
     - 4 per slice
     - 16.72 x 42.0
     - 702
     - directory ways
   * - ``fakeram7_64x256``
     - 2 per slice
     - 33.25 x 46.8
     - 1,556
     - write buffer, 64 lines of 512 bits
   * - ``fakeregfile_128x64``
     - 2
     - 8.36 x 33.6
     - 281
     - headers and byte enables by tag

A slice's six memories take 4 x 702 + 2 x 1,556 = 5,921 um2. They stand in
one row along the slice's outer edge. The kit's memories have all their pins
on one long side, on M4, so we place them in R0 and MY pairs back to back
around three vertical pin channels of about 10 um, which hold the memory
registers and room for about five hold buffers on each input. The row is 4 x
16.72 + 2 x 33.25 + 3 x 10 = 163 um long and 46.8 um tall, about 163 x 47 um.
It is mirrored between the north and south slices and between the west and
east slices, and the write-buffer pair sits nearest the inner corner.

.. list-table::
   :header-rows: 1
   :widths: 22 14 18 18 14 14

   * - level
     - cells
     - cell area (um2)
     - with macros (um2)
     - utilization
     - core (um2)
   * - slice
     - 20,000
     - 2,700
     - 8,620
     - 52%
     - 16,570 (218 x 76)
   * - ordering engine
     - 19,000
     - 2,700
     - 3,260
     - 55%
     - 5,930 (148 x 40)
   * - top, own cells
     - 14,000
     - 3,100
     -
     -
     -

The slice row of the table is read backwards from its outline. A 218 x 76 um
slice at 52% holds 8,615 um2, the memories take 5,921 um2, and 2,694 um2 is
left for 20,000 cells, which allows about 2,700 scan flops among them. Our own
count of the slice's registers is higher: the pending table alone is 72 rows
of about 78 bits (5,600 flops), and the ``wd_``, ``mreq_`` and other
registers add about 2,000. At 8,000 flops the slice would need about 19,200
um2, or 218 x 88 um. This is the largest risk in the outline, and the first
synthesis decides it. The ordering engine is treated the same way: 40 um tall
inside the spine and 148 um long, it holds about 3,100 flops, against about
5,800 that two queues of 32 entries with their age matrices need (estimate).

The die follows from the slices and the spine. Two slices of 218 um and one
12 um channel give 448 um, so the die is about 450 um wide. Two slices of 76
um, two 12 um channels and a 48 um spine give 224 um, so the die is about 225
um tall, which keeps the 2:1 ratio. The spine is made 48 um tall rather than
the 40 um of ``u_order`` so that the engine stays short. From the die centre
to the east edge is 225 um, and with the engine 148 um long at least 70 um of
top area faces the east slices' inner corners, where their wide buses arrive.
Each slice has about 1,400 ports, clustered at its inner corner on the
spine-facing edge and on the edge facing the central channel.

The top's own 14,000 cells, with about 6,500 flops (estimate) in the inbound
register, the stations, the response buffer and the output registers, take
about 3,100 um2 in about 15,600 um2 of spine outside ``u_order``, so the top
is lightly filled and its channels stay free for repeaters.

Synthesis puts the top's own logic well above that estimate. It came to
25,676 cells at the first synthesis (runs/first_synthesis.rst) and to 35,201
cells on commit 5b7fb0b, where the eight request-buffer entries of 628 bits
add about 5,000 flops. In the same commit the slice went from 66,114 to
64,809 cells. The top has not been placed with the buffers yet, so the fill
of the spine above is still an estimate.

Pins and layers
~~~~~~~~~~~~~~~

The ``clk`` pin and the ``rc_`` pins are centred on the south edge, the
``mesh_`` pins on the north edge, and ``apb_`` and the west link ports on the
west edge, so the wide wires run straight north over the slices on M7 to the
spine centre. Partitions route on M1 to M5 and the top on M1 to M7, so top
wires pass over partitions only on M6 and M7, and no top cell sits over a
partition.

Horizontal capacity across the spine is the scarce resource. Over
``u_order`` only M6 is free (about 625 tracks in the first estimate's 40 um
spine), and the two 12 um
channels add M2, M4 and M6. The two links need 564 horizontal wires and the
H-tree arms need double-width tracks, so the plan ran the links on M6 over
the slices: west to east over the north pair and east to west over the south
pair, with repeaters at the die edges and in the central channel, and their
stations at the die centre.

Change after the second sign-off pass: the links run through the spine.
Over the slices a link wire ran about 315 um between its two repeaters with
no top row under it, and the sign-off runs of the top found those spans 91 ps
short of setup and their far ends up to 725 ps in slew against the limit of
250 ps (runs/signoff_second_pass.rst). The routed spine is 90 um tall, not
the 48 um of the first estimate, so it has room for both links: ``w2e``
takes consecutive free M6 tracks along the spine's north side and ``e2w``
along its south side, with the APB pins between them on the west edge. Each
wire has a repeater in the side strip beside its pin and further repeaters
in columns on top rows, at most 110 um apart, up to a column against its
station's fence. East of the centre the outermost column stands 12 um west
of ``u_order``, and the span from there to the east strip crosses
``u_order`` on M6, about 120 um with no cell under it.

Power
~~~~~

The power grid is a mesh on M8 and M9, joined down to each partition's M5
straps. The static IR drop limit of 3% on each rail is shared out between the
levels, because their drops add: 2% for the top's grid and 1% inside each
partition. Every SRAM is counted at 3 mW, 78 mW for the 26 memories. The
logic power comes from the workload run's activity.

Change after the third sign-off pass: a partition's own current enters
each of its M5 straps at the partition's centre line in the sign-off's drop
analysis, and with the die's mesh alone the slices' current ran up to 7 um
along a 0.12 um strap to the nearest M8 crossing, 2.05% on VDD
(``runs/signoff_third_pass.rst``). A VDD and a VSS strap on M8 now lie on
either side of every partition's centre line, 0.55 um from it: the slices
get an M8 mesh of their own at the die's pitch, placed about that line, and
the ordering engine, whose mesh of its own cut the die's straps in the 5 um
gaps above and below it, gets one pair over its width beside the die's mesh
(``flow/iocu/pdn.tcl``). Where a die strap of the same net already stands
within the M8 spacing of that pair (a micron beside a micron-wide strap), it
serves in place of the centre strap, which is then left out. On the
outlines of the utilization targets that strap lies 1.86 um from the
ordering engine's centre line.

Clock tree
----------

The top's tree is a scripted H-tree on M6 and M7 with double width and
spacing. The trunk runs north from the south-centre pin up the 12 um channel
between ``u_slice0`` and ``u_slice1`` to the spine centre, about 110 um, and
splits east and west. Each arm buffer drives the clock pins of its two
slices, which sit at the middle of each slice's spine-facing edge, and one
more tap: the west arm the root of the top's own tree, next to the split, and
the east arm ``u_order``'s clock pin. Each arm stands where its wires to its
three taps are equally long (107.8 um on the outlines of the utilization
targets), so that the taps arrive together. At the midpoint of its half of
the spine the west arm reached the top's own tap 17 ps ahead of the slices'
at the clock tree stage. The tap buffers are sized to match. The buffers stand at fixed
points in top rows and channels, and the tap nets are then handed to the tree
builder for the leaves. SRAM clock pins are taken off the macro tree and hung
on the register tree, because the stock tree clocks them far earlier than the
registers.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - budget
     - target
   * - H-tree, pin to tap
     - about 250 ps at the slow corner (estimate)
   * - each partition's own tree
     - 250 to 300 ps, equal across partitions within 30 ps
   * - tap arrivals
     - within 20 ps of each other at the slow and fast corners
   * - insertion, pin to any register
     - at most 600 ps
   * - skew across the block, flat
     - at most 100 ps

The sum of 250 ps and 300 ps leaves 50 ps of the insertion limit, and the
20 ps tap spread plus the 30 ps spread of the partition trees leaves half of
the skew limit for the top's own tree and for OCV.

Hold and partition budgets
--------------------------

Hold must be met at the fast corner under 5% OCV on every partition to
partition and partition to top path. Registered boundaries and equal tap
arrivals make these paths short flop-to-flop hops, and the remaining misses
are fixed at the receiving side: inside each partition at its inputs, and in
the top at its own inputs. Hold buffers must stay under 10% of the cell area
at each level. The top's allowance, about 300 um2 (10% of 3,100 um2), is the
smallest, which is why the partitions fix their own inputs.

Each boundary path gets the clock period of 1,176 ps as follows (first
budgets, to be set from the floorplan's wire lengths):

.. list-table::
   :header-rows: 1
   :widths: 40 14 46

   * - part
     - ps
     - constraint
   * - launch flop and wire to the partition's output pin
     - 250
     - partition output delay 926 ps
   * - top wire and repeaters between the pins
     - 700
     - top path budget
   * - input pin to capture flop, setup included
     - 191
     - partition input delay 950 ps
   * - setup uncertainty
     - 35
     -

These were the first budgets. The partitions' constraints now give each
port group its own input and output delay, from the wire lengths of the
first routed top, and a minimum input delay of 10 ps, so the partition fixes
hold against the fastest arrival within its own allowance. On the outlines
of the utilization targets several crossings are longer than those budgets
assumed: about 570 um from ``u_order`` to ``u_slice0``'s dispatch pins, 353
um for ``req_`` into ``u_order``. They meet in flat timing, the dispatch by
+8.5 ps, and doc/integration.rst gives the placed lengths. The slice's set-index pins reach the directory ways within the
same 191 ps. Each partition's timing views are written one corner per
session from an SDC without driving cells, and flat timing of the whole
block with extracted parasitics is run by the project's own script.

Protocol models
---------------

The coherence messages and the ordering pipeline are model-checked in Murphi,
each at the smallest size at which requests collide. The models, the
decisions they forced and the way to run them are described in
model/README.rst. The decisions are stated in the sections above.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - model
     - size
     - checks
   * - messages
     - one slice's directory and pending table, two clusters, two lines in
       one set of one way, two DMA writes in write-invalidate mode, up to
       three fill requests, one block reset, unordered channels
     - data, ownership after a write's invalidates are answered, unexpected
       messages, completion only after the write is visible, liveness
   * - pipeline
     - ordering engine with both queues two entries deep, two slices with
       one line each, the release FIFO, two releases per slice, the request
       buffers with their credits and the north arbiter, cycle by cycle,
       three requests and one fill
     - strict order, no strict request passes an older write, same-line
       order when one request is a write, forwarding, no overflow or stale
       pointer, parked writes wait only for older rows, a release only to a
       ready request, at most two unused releases per slice, no request
       buffer or credit count overflows
   * - pipeline (drain)
     - as the pipeline model with two requests and a second line in one
       slice
     - liveness: every accepted request reaches memory and every row frees
   * - pipeline (park)
     - as the drain run with four strict writes, both queues four entries
       deep and no fill
     - liveness, and no park entry overflows

The run of ``make model`` recorded in model/README.rst gave no error in any
of the four:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 14

   * - run
     - states
     - rules fired
     - time (s)
   * - messages
     - 607,283
     - 2,773,777
     - 17
   * - pipeline
     - 726,796
     - 20,826,720
     - 200
   * - pipeline (drain)
     - 101,539
     - 3,604,648
     - 108
   * - pipeline (park)
     - 168,703
     - 5,945,968
     - 417

Liveness is proved at two requests, and at four for strict writes alone.
With relaxed requests and fills it takes far longer at three requests than
the five minutes that a run is allowed (the park run is allowed 15), so the
order run at three requests has no liveness property. It also keeps one
line per slice, because with a second line in slice 0 it had passed 3.2
million states after 25 minutes. Held like any other write, the order head
deadlocks the park run as in section "Pending table" (four strict writes,
168,617 states), and ``make -C model seeded`` checks that this fault is
found.

The look-ahead rule of section "Release order" is checked by a seeded fault
in ``make -C model seeded``. With the top releasing on ``mreq_ord_ready[0]``
while its previous release is still on the pin, the pipeline model reports
a release of a request that is not ready in eight cycles (two strict reads to
one line, the second released while still queued). The testbench has no
case for it in the table below yet.

Faults found
~~~~~~~~~~~~

Under the first version of the queue rules, relaxed requests to one line
passed each other. With a relaxed read of line A accepted in cycle 0 and a
relaxed write to A in cycle 1 (one slice, no sharers, empty queues), the
write is on schedule, wins the dispatch over the older read, and the mesh
takes the write first, so the read returns the new data. In the second case
a relaxed write to A waits for a snoop response, and a later relaxed read of
A is ready at dispatch and returns the old data. The bypass line pointer
(section "Same-line relaxed requests") removes both, and the pipeline model
fails again in nine cycles when it is taken out.

With a second line in a slice, the park run reaches the deadlock of section
"Pending table" when the hold also stops the order head. Strict write 0 to
line 2 waits while on-schedule strict writes 1 and 2 to line 0 of the same
slice overtake it, write 2 parks behind write 1's row, and strict write 3 to
the other slice takes the last dispatch cycle before the engine sees the
hold. Dispatching the head through the hold removes it.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

The models check the protocols, not the timing of the RTL. They leave out
DMA reads and the software-managed and allocate modes in the message model,
ECC, poisoned ways, flushes and the initialization walk, the fill queue,
write-buffer and completion credits, a second line in a slice in the
pipeline model's order run, a relaxed read that the order head waits for
(which needs five requests), and most register stages between the
partitions, which the
pipeline model takes as one cycle each. The release path is the exception.
Its registers (``mreq_release``, the slice's release count,
``mreq_ord_ready``, the ``mreq_`` beat, the request buffer and the credit
pulse) are modelled, but the slices start with their two credits instead of
receiving them after reset. The invalidate path through the top
is not modelled, so the 9-cycle bound, the non-schedule FIFO and
``inv_credit`` are checked only by the testbench. The pipeline model also
dispatches only into phase-0 cycles, so the slice's one-cycle hold of a
dispatch that arrives in a phase-1 cycle is not covered either. The full
list is in model/README.rst.

Testbench cases from the models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every counterexample that the models produced, from the faults above, from
the seeded faults and from the faults tried by hand, becomes a case at the
ports for the testbench run named beside it. Both runs pass on seeds 1 to 3
(design review, section "Runs").
Lines A and B lie in different slices, every write uses write-invalidate
mode, and "shared" means that a cluster was granted the line before the case
starts.

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - stimulus
     - expected at the ports
     - run
   * - relaxed read of A in cycle 0, relaxed write to A in cycle 1, A not
       shared, queues empty
     - ``mesh_req_`` takes the read first, and the read completes with the
       old data
     - test=ordering, case "relaxed read then relaxed write"
   * - A shared, relaxed write to A, then relaxed read of A while the mesh
       model holds back the snoop response
     - the read reaches ``mesh_req_`` after the write and completes with the
       new data
     - test=ordering, case "relaxed write then relaxed read"
   * - strict read of A, relaxed write to B, a fill request for B that is
       granted before the write's lookup, then a relaxed read of B before the
       write's snoop response
     - the read of B reaches ``mesh_req_`` after the write to B
     - test=ordering, case "relaxed read behind shared write"
   * - relaxed write to A (shared) and relaxed write to B (not shared), then a
       strict read of A
     - the strict read reaches ``mesh_req_`` after both writes, also when
       the write to B is taken first
     - test=ordering, case "strict read after relaxed write"
   * - relaxed write to A (shared), then two strict writes to A, with the
       first write's acknowledgement delayed until the second strict write
       reaches the slice
     - memory takes the three writes in acceptance order, and all three
       complete
     - test=ordering, case "same-line strict writes"
   * - write to A, not shared, and a fill request for A from cluster 0 that
       arrives between the write's dispatch and its acknowledgement
     - no grant for A on ``mesh_inv_`` before the acknowledgement on
       ``mesh_rsp_``
     - test=coherence, case "fill during write"
   * - A shared, write to A, fill request for A from another cluster during
       the snoop round trip
     - after the write's acknowledgement one grant (kind 1) names that
       cluster, and every request completes
     - test=coherence, case "deferred fill granted"
   * - A and L in one slice, A shared, snoop responses held back: strict
       write to A, relaxed read of A, strict write to A, strict write to L,
       and a second strict write to L four cycles later
     - every request completes, and memory takes the five in acceptance
       order
     - test=ordering, case "writes behind a held slice" (without the
       dispatch of reads and of the order head through ``disp_hold`` the
       block never drains)

Size ceilings
~~~~~~~~~~~~~

Every level came out of the first synthesis well above the estimates, for
storage that the estimates did not count (byte enables of each buffered
line, pending-row addresses and masks, strict-read lines in the slice; the
inbound register, link stations, read-data entries and the memory request
register at the top). No function was cut or added for size. From RTL freeze
on, the planned size of each level is that of its frozen netlist, and the
size ceiling (``cells`` in the limits) is twice the planned size. The
sign-off size check allows 1.5 times the ceiling.

.. list-table::
   :header-rows: 1

   * - level
     - requirements' estimate
     - planned size (frozen RTL, depth 36)
     - ceiling
   * - ``iocu_slice``
     - 20,000
     - 66,000
     - 132,000
   * - ``iocu_order``
     - 19,000
     - 27,000
     - 54,000
   * - ``iocu`` (own cells)
     - 14,000
     - 35,000
     - 70,000

RTL freeze
==========

The RTL is frozen at commit c58066f, the fix of the parked-write deadlock
M2 and the start of the invariant checks at the first reset. It was frozen
once every level had been routed to GDS and run through the sign-off
command, coverage stood above 90% of lines and branches at every level, and
the review's cases were closed or listed. From here on an RTL change needs a
reason from a report, a review or a failing test, and each such change names
it in its commit. Changes asked for as ECOs go into ``eco/`` as patches that
make applies to a copy, so that the frozen RTL still rebuilds its database.

The routed outlines that the utilization targets give are these (cells,
taps and memories over the core, from ``make layout-report`` on the routed
databases of commit a340174):

.. list-table::
   :header-rows: 1

   * - level
     - routed die (um)
     - routed core (um)
     - measured utilization
     - core at the target
   * - ``iocu_slice``
     - 311.42 x 116.64
     - 309.26 x 114.48
     - 55.0%
     - 37,460 um2 at 52%, or 327.2 x 114.48
   * - ``iocu_order``
     - 118.31 x 79.92
     - 116.15 x 77.76
     - 62.5%
     - 10,262 um2 at 55%, or 132.0 x 77.76
   * - ``iocu``
     - 646.9 x 323.5
     - 646.9 x 323.2 (rows from y 0.27 to 323.46)
     - no target
     - two slices of the new width make the die 682.7 um wide, and a 2:1
       outline then needs 341.4 um of height

Outlines at the utilization targets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each partition's core width now follows from its own netlist at its target
utilization. The floorplan takes the synthesized cell area with the scan
flops' extra area, grows it by the share that the cells grew to the routed
layout (``routed_growth``), adds the memories, and divides by the target and
the core height. The growth was measured on routed builds of the frozen
netlists: 16% for the slice and 17% for the ordering engine.

The slice keeps its height, so its memory row and port groups are unchanged.
The ordering engine is drawn taller and narrower than the plan's 132.0 x
77.8 um: the 2:1 die leaves a spine about 110.7 um tall, and an engine 77.8 um
tall would stand in channels of about 16 um, over the 12 um limit. At 96.39
um it leaves channels of about 6 um, as before, and more of the spine's east
half to the top, where the slices' inner corners are. Its ports stay on the
west edge and are spread over the taller edge in the same order.

.. list-table::
   :header-rows: 1

   * - level
     - core (um)
     - die (um)
     - die area (um2)
     - routed utilization
   * - ``iocu_slice``
     - 329.56 x 114.48
     - 331.72 x 116.64
     - 38,692
     - 51.9%
   * - ``iocu_order``
     - 107.89 x 96.39
     - 110.05 x 98.55
     - 10,846
     - 54.2%
   * - ``iocu``
     - 687.96 x 343.98
     - 687.96 x 343.98
     - 236,644
     - no target

The top's width is two slices, the 11.94 um centre channel and two side
strips of 6.29 um, and the 2:1 outline sets its height. The utilizations are
from ``make layout-report`` on the routed layouts of commit cf1378c.

Changes after freeze
~~~~~~~~~~~~~~~~~~~~

Each change below was asked for by a report and is named in its commit. The
testbench's runs and coverage pass on each. The merge's read priority and
the last six rows change port behaviour, as each row says;
the others leave every port's behaviour as it was, by the reasoning given.

.. list-table::
   :header-rows: 1
   :widths: 16 46 38

   * - module
     - change
     - report
   * - ``iocu_merge``
     - The completion output register takes the round-robin choice, which
       does not wait for ``rc_cpl_ready``, in place of the grant. The
       register loads only on a grant, and the two are then equal. The read
       FIFO's count gives way to pointers with a wrap bit, so that
       ``read_push`` and the grant each only step a pointer.
     - top sign-off run at 10002df, slow corner: 44 endpoints from
       ``rc_cpl_ready`` into ``u_merge`` (worst -23.7 ps) and the
       ``mesh_rsp_header`` decode into ``u_merge.fifo_count`` (worst
       -40.0 ps)
   * - ``iocu_steer``
     - A response clears its tag's outstanding bit without waiting for the
       128-way lookup of that bit, since clearing a clear bit changes
       nothing.
     - the same run: the ``mesh_rsp_header`` decode into ``u_steer``
   * - ``iocu_merge``
     - The write pointer of the read FIFO loads its next value, computed
       ahead, when ``read_push`` is asserted.
     - trial route of the top on 79d11d5: ``mesh_rsp_header`` into
       ``u_merge.fifo_write_ptr`` (-30.7 ps, flow extraction)
   * - ``iocu_merge``
     - Read data takes the ``rc_cpl_`` register whenever the read FIFO holds
       any, and the slices share the other cycles round robin (section
       "Slice ports and mesh channels"). This changes the order of
       completions, which the interface leaves free.
     - sign-off goal ``bench_throughput_gbytes_per_s``: 49.27 against 54.0,
       now 52.65 (runs/throughput.rst)
   * - ``iocu_slice_control``
     - A write with sharers clears them in its lookup update, and the later
       clear operation is gone (section "Port slots"). A fill looked up after
       the write no longer meets the old sharers or loses its record.
     - test=stale_sharers: a write missed a cluster granted the line while
       the old clear waited for a read slot
   * - ``iocu_slice_control``
     - An uncached grant names one cluster, and the other deferred clusters
       get another deferred-grant lookup (section "Fills and grants").
     - test=uncached_grant: one uncached grant named clusters 1 and 2
   * - ``iocu_inbound``
     - A slice's write-buffer line returns to the top's count when the
       write's completion leaves the slice, so at most 64 completions are
       owed (interface, section "Completion header").
     - test=cpl_backlog: the completion queue took a 65th entry
   * - ``iocu_merge``
     - Write completions get the register after read data has won three
       cycles in a row over them (section "Slice ports and mesh channels").
     - test=cpl_starve: write completions waited about 3,000 cycles
   * - ``iocu_apb_bridge``
     - The ``clk`` side keeps alive low after its reset until the old
       request is gone, and the APB side checks alive once more before it
       answers (section "Resets"). An access takes one ``apb_pclk`` cycle
       more (section "Clocks and modes").
     - test=apb_reset: a write cut by ``rst_n`` took effect after the reset
   * - ``iocu_steer``, ``iocu_merge``
     - A response register takes every ``mesh_rsp_`` message at the port,
       and the tag lookup works on it in the next cycle. Read data moves on
       from it into the ``rc_cpl_`` register while the merge FIFO is empty,
       so reads and every credit keep their timing; an acknowledgement
       reaches its slice one cycle later, and so does the write's
       completion (section "Slice ports and mesh channels").
     - ``make flat-timing`` on the top of 1632843: ``mesh_rsp_header[1]``
       into ``u_merge.fifo_write_ptr[0]`` missed setup by 6.9 ps at the slow
       corner, and every path from the port into the lookup depended on
       useful skew

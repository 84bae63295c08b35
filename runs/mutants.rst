First mutant run
================

Run: ``signoff run signoff/iocu.toml --only mutants`` on commit 6d98037,
8 cores, 1,163 s.

The first attempt stopped before any mutant: with no mutant on, the
reset_link run failed on the RTL as the mutant check reads it, because the
testbench changed ``link_rst_n`` on the edge that samples it and the
simulator ordered the readers differently in the flattened form. The bench
now changes it on the falling edge (commit 6d98037), and all twelve runs
pass in both forms.

The bench then caught 26 of the 30 mutants drawn over all modules and 16 of
the 20 drawn in control logic, which meets both bars (26 and 14). The
mutant check runs in CI from this commit on.

Survivors
---------

Each survivor needs a better test; none was answered by changing the
design. The gaps below are read from where each mutant sits and what the
runs exercise; no new test has confirmed them yet.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - likely gap, and the test to add
   * - 5
     - ``u_slice3.u_directory.g_way[0].poison`` stuck at 0 in the
       correctable check
     - errors injects double-bit errors only into slice 0; inject into
       every slice, way 0 included
   * - 11
     - bit 61 of the slice's lowest-free-line encoder stuck at 1
     - no run fills slice 0's write buffer past line 61; a run that holds
       a slice's buffer full
   * - 12
     - ``u_scoring.snap_writes[126]`` stuck at 1
     - the scoring run's epochs never reach that many writes in one
       domain; a long epoch with heavy writes in one domain
   * - 20
     - write line 38 of slice 0's byte-enable store never enabled
     - the same as 11: lines above 37 of slice 0 are never used
   * - 91
     - one select bit of slice 3's fill queue entry inverted
     - fill_stall stalls the fill channel of one slice only; stall it on
       every slice
   * - 96
     - a snoop row's last-response test inverted
     - needs a write with two or more sharers whose responses arrive in
       separate cycles
   * - 103
     - slice 3's double-injection arm inverted
     - as 5: injection into every slice
   * - 111
     - ``u_order.bypass_older`` non-zero test inverted
     - needs a bypass entry allocated while older order entries are still
       waiting and a later comparison of their ages

Second run
----------

Run: ``signoff run signoff/iocu.toml --only mutants -j 4``, with the cases
below in the testbench, 4 cores, about 1,200 s. The RTL had changed in the
meantime (fill queue, request list, ordering engine and slice control), and
the draw stayed the same but for one mutant.

.. list-table::
   :header-rows: 1

   * - draw
     - first run
     - second run
     - bar
   * - all modules
     - 26 of 30
     - 28 of 30
     - 26
   * - control logic
     - 16 of 20
     - 18 of 20
     - 14

.. list-table::
   :header-rows: 1

   * - mutant
     - now
     - run and case, or why it stays
   * - 5
     - survives
     - It counts a single-bit error in a word that is already poisoned. The
       interface document says that a double-bit error poisons the way and
       that a single-bit error is corrected and counted, but not what a flip
       inside a poisoned word does, so a test would only repeat the RTL's
       choice. The documents must decide first.
   * - 11
     - survives
     - The bit matters only when the lowest ready relaxed row of slice 0 is
       61 or above and no ready row lies above the last one sent. Slice 0's
       buffer now fills (below), but its rows drain upwards and never meet
       that order.
   * - 12
     - caught, scoring
     - "scoring one write below a mode threshold": with ``g_b`` = 128 and
       ``a_a`` = 73, 200 writes of domain 6 in a cut epoch give B = 200 and
       mode 2, and one write more gives mode 0. The stuck bit adds that
       write.
   * - 20
     - caught, backpressure
     - The first reading was wrong. The mutant lets writes to line 32 also
       load the byte enables of line 0. The slice 0 round now withholds the
       mesh's credits, makes its first 33 writes strict so that all of them
       dispatch while the first still waits, and gives every write scattered
       byte enables. The model then sees line 0's memory write with line
       32's enables.
   * - 91
     - caught, coherence
     - "fills and writes with full-width tags": the mutant is line bit 38
       (tag bit 28) of fill queue entry 3, which no earlier tag set. Fills
       to every slice now alternate that bit.
   * - 96
     - caught, coherence
     - "eight eviction rows in use": the mutant sits on row 70, the seventh
       eviction row, and no run held more than six at once. Eight evictions
       with sharers per slice take all eight rows, a ninth fill must get an
       uncached grant, and eight more evictions after the rows free must
       all be granted.
   * - 103
     - caught, errors
     - "injections armed in two slices": the mutant lets an injection
       written for another slice change the kind armed in slice 3 way 3. A
       single-bit injection waits there while slice 0 way 0 gets a double
       one, and each counter must rise by one.
   * - 105
     - survives (new)
     - Slice 3's early invalidate path, with its busy-line term inverted.
       The first run caught it in fill_stall. On the changed RTL the
       normal on-time path still meets the bound in every run, so nothing
       fails; a case that forces a busy line at the early path is left open.
   * - 111
     - survives
     - It changes only which of two eligible entries dispatches first, which
       the ports show only through timing that the checks allow. A test
       would have to look inside the ordering engine, which the bench must
       not.

Each new case was also seen to fail on a copy of the changed module in the
build folder, in the four-state simulator: mutants 20, 91, 96 and 103 as
module copies, and mutant 12 as the same run with 201 writes, where the RTL
gives mode 0 against the reference's 2.

Third run
---------

The merge's changes after freeze moved the timing of the bench. In the
top's whole sign-off run on 4ef8fe9 (``runs/signoff_third_pass.rst``) the
top's draw caught 28 of 30 mutants over all modules and 17 of 20 in the
control logic. Survivors were 5 and 11 (all modules) and 101, 105 and 111
(control). 101 and 105 had been caught before and needed better tests.

The draw's runs start with every register at all ones. Mutant 101 holds
``update_ways`` of ``u_slice1`` at that value, so every directory update
of the slice writes all four ways, the unchanged ones with what was read.
Lookups, sharers and grants stay the same, and only error injection shows
it, because ``INJECT`` arms the next write of one way and the mutant takes
it at the next update of any way. Mutant 105 holds slice 3's early
invalidate path off for lines that are not busy, and only slice 1 had a
case of lone writes. Two cases were added:

.. list-table::
   :header-rows: 1

   * - mutant
     - run and case
   * - 101
     - errors, "injection waits for a write of its way": in each slice, set
       40 takes fills with way 1 armed until a lookup counts the error,
       which finds the line in way 1. With way 1 armed again, another line
       of the set and then the line in way 1 are written.
       ``ERR_CORR_COUNT`` must not rise before the write of way 1 and must
       rise by one after it.
   * - 105
     - bound, "lone writes in every slice": each slice takes two writes to
       a shared line, alone in the block and accepted an odd number of
       cycles apart, whose invalidates must come 7 and 8 cycles after
       acceptance. The mutant gives 8 and 9 in slice 3.

Each case was first seen to fail on a copy of the RTL with the mutant
applied by hand, in one instance only. ``signoff run signoff/iocu.toml
--only mutants -j 4`` with the new cases (1,405 s) caught 28 of 30 over all
modules (bar 26) and 19 of 20 in the control logic (bar 14), 101 in
``test=errors`` and 105 in ``test=bound``. The bench check passes 16 of 16
items, and the twelve runs take 24.3 s of wall time together (22.4 s
before).

Three survivors remain. 5 and 111 stay for the reasons above. For 11, a
case that filled slice 0's rows with 64 writes and held rows 63 and 62 back
by a slow snoop passed with the mutant too, most likely because writes
left early into the top's two-entry buffer and freed rows, so the ports
could not show that each write sat in the row intended. The case was not
kept, and 11 needs a case that the ports can tie to a row.

Ordering engine
---------------

Run: ``signoff run signoff/iocu_order.toml --only mutants -j 3 --out
build/h6/mut``, 3 cores, 502 s. The mutants are drawn in
``iocu_order`` alone, and the whole testbench runs against them.

.. list-table::
   :header-rows: 1

   * - draw
     - before
     - after
     - bar
   * - all modules
     - 23 of 30 (76.7%)
     - 27 of 30 (90%)
     - 85%
   * - control logic
     - 16 of 20 (80%)
     - 17 of 20 (85%)
     - 70%

Four survivors were gaps in the testbench, and each now has a case that
was first seen to fail on a copy of the changed module in the four-state
simulator.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - run and case
   * - 1
     - one stage of the newest-match search misses slots 14 and 15, so
       matches in slots 13 and 14 give two hits and the pointer names
       slot 15
     - ordering, "newest matching order entry in every slot": three strict
       writes to a shared line in adjacent order slots and a relaxed read
       of the line, stepped through all 36 slots. The read waits for an
       empty slot and the run does not drain.
   * - 8
     - a relaxed request dispatched from bypass slot 15 loses bit 2 of its
       domain
     - scoring, "lookups counted by dispatch domain": 72 relaxed writes of
       domain 6 in allocate mode pass every bypass slot twice while domain
       2 makes four lookups that hit. One miss counted for domain 2 moves it
       from mode 0 to mode 2.
   * - 10
     - a strict write in order slot 25 passes the dispatch select only as
       the order head
     - bound, "backlog dispatch rate": twenty strict writes to shared lines
       wait on one slow relaxed write and must send their invalidates
       within 30 cycles of each other (19 at the full rate). The three
       rounds start in order slots 24, 8 and 28, so every slot holds a
       write behind the head once. The mutant spreads them over 100 cycles.
   * - 16
     - the line pointer of bypass slot 6 loses bit 1
     - ordering, "bypass line pointer in every slot": a relaxed read in
       each bypass slot follows a shared relaxed write to its line three
       slots back, with fast reads between. The read in slot 6 waits for
       slot 1 instead and the run does not drain.

The two dispatch-hold cases of the specification's table are in the
ordering run. "Writes behind a held slice" is the case of lines A and L,
with the second write to L accepted four cycles after the first, and
memory must take the five requests in acceptance order. "Held order head"
gives write 0 a write accepted one cycle before it in its slice, so that it
loses its on-schedule slot, and keeps every dispatch cycle busy with
on-schedule writes to other slices until the engine sees the hold. It runs
twice, one cycle apart, so that the park falls into both phases. With the
order head held like any other write, both cases stop with requests in
flight.

Three survivors remain.

.. list-table::
   :header-rows: 1

   * - mutant
     - why it stays
   * - 2
     - Header bit 44 is stored but never read back. The engine reads the
       header memory only for the slot and the relaxed bit of a retiring
       tag, and the other bits go to an unused reduction, so no test can
       see it. The equivalence proof does not close it because the memory
       is a black box there.
   * - 9
     - It changes the age of bypass slot 15 against the order queue by one,
       which only swaps which of two eligible entries dispatches first. The
       ports see this only as timing that every check allows.
   * - 27
     - With the order head above slot 20, slot 20 counts as old in the
       oldest-eligible select. As for 9, only the dispatch order changes,
       and the line pointers and the release order keep every outcome that
       the ports show.

In the control draw, 109 (the free condition of the bypass line pointer
inverted) is now caught by the bypass line pointer case. 93 and 94 (the
same age count as 9) and 105 (bit 5 of order slot 25's dependency flipped
where it looks up the settled run) stay. For 105 the flipped slot must be
in a settled run, behind a head that retired late, while the write still
waits, and the write must then reach the port visibly early. We did not
find stimulus that does this within the time box.

All twelve runs pass on seeds 1 to 4 in the simulator, and the sign-off
bench check passes 16 of 16 items.

Slice
-----

Run: ``signoff run signoff/iocu_slice.toml --only mutants -j 4 --out
build/h7/mut``, 4 cores, 1,079 s, and after the cases below the same command
with ``--out build/h7/mut2``, 663 s. The mutants are drawn in
``iocu_slice``, so all four slices of the top carry each one, and the whole
testbench runs against them.

.. list-table::
   :header-rows: 1

   * - draw
     - before
     - after
     - bar
   * - all modules
     - 21 of 30 (70%)
     - 28 of 30 (93.3%)
     - 85%
   * - control logic
     - 13 of 20 (65%)
     - 20 of 20 (100%)
     - 70%

Fourteen survivors were gaps in the testbench. Most of them sit where the
runs never went: rows and list slots above the low ones, a full ordered
list, completions queued in the slice, and an injection written during the
directory walk. Each now has a case, and each case was first seen to fail
on a copy of the changed module in the build folder, in the four-state
simulator. The copies for 18, 90, 92, 93, 96, 98 and 101 ran with the
control module in the simulator's two-state mode, because row lines that
were never written start unknown in four states, and a changed search then
fails earlier runs for that reason alone.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - run and case
   * - 1
     - a deferred grant that moves to the row of a newer write still counts
       down the rows with deferred fills
     - coherence, "fill deferred across five writes" and "two fills
       deferred on one write": five strict writes to one line park behind
       each other, so a fill deferred on the first moves four times. The
       count then stands at 4 with no deferral left, and of two fills that
       wait on one write the first is refused. They get a grant each
       instead of one grant naming both.
   * - 2
     - line bit 31 of ordered list slot 19 stuck at 0
     - ordering, "strict reads with full-width lines in every list slot":
       two rounds of 36 strict reads per slice, the second with the tags of
       the first inverted. No earlier strict read set line bits above 30.
   * - 4
     - completion queue entry 41 reloads the newest completion tag in every
       cycle
     - backpressure, "completions held in the slice": slice 3's queue is
       brought to entry 38, and eight writes complete while
       ``rc_cpl_ready`` stays low. Entry 41 then holds the newest tag, which
       goes south twice, and its own write never completes.
   * - 18
     - row 32 never clears cluster 4 from the clusters still to answer
     - bound, "fills while every row is held": 64 writes to lines that
       cluster 4 holds take rows 0 to 63 while the mesh takes no memory
       request. Row 32 never leaves its snoop state and the run does not
       drain.
   * - 23
     - an arrival sets ordered list slot 15 valid unless it goes into slot 15
     - ordering, "ordered list full": slice 2's list is filled from slot 15
       with 36 strict reads while two relaxed reads hold its request
       credits and the mesh takes nothing. The 37th read arrives only after
       slot 15 has left, takes that slot without a valid bit, and never
       leaves.
   * - 24
     - way 2 reports a correctable error whenever its update is forwarded
       to the next read of the set
     - coherence, ``ERR_CORR_COUNT`` and ``ERR_STATUS`` must read zero at
       the end of a run that injects nothing. Fills and writes to one set
       a few cycles apart forward updates often.
   * - 29
     - way 3's armed injection also flips the writes of the directory walk
     - errors, "injection armed during the directory walk": after a clk
       reset an injection for slice 0 way 3 is written while the walk runs,
       and writes to the sets walked last must count at most one corrected
       error. The mutant counts 32.
   * - 90
     - eviction row 67 counts as answered whenever no cluster but the one
       of the newest snoop response is still to answer
     - fill_stall and coherence, with a new check in the reference model:
       an eviction invalidate may not name an entry whose earlier line
       still has snoop responses to come. Once row 67 has freed it frees
       again as it is taken, and the next eviction takes it at once. In
       coherence this happens in the second round of "eight eviction rows
       in use".
   * - 92, 96
     - rows 37 and 34 match their old line in the first search while free
     - bound, "lines that freed rows held": a write to the old line of a
       freed row, alone in the block, must send its invalidate 7 cycles
       after acceptance, or 8 with the phase wait. Two writes accepted an
       odd number of cycles apart see both phases. The mutants lose the
       early path and give 8 and 9.
   * - 93
     - row 52 counts as active in every state once it has held a write
     - bound, "fills while every row is held": the write that takes row 52
       finds its own row busy at its lookup and parks behind itself. The
       slice then holds its writes, and the writes dispatched after it send
       no invalidate while the rows are held. Should the row be taken
       earlier in a run, "lines that freed rows held" has its old line
       filled, and that fill would wait for ever.
   * - 98
     - row 37's busy test inverted in the second stage
     - bound, "fills while every row is held": fills of the lines in rows
       34 and 37 must wait for their writes. The mutant grants row 37's at
       once, and memory then takes the write while the cluster holds the
       line.
   * - 101
     - row 54 matches every line while it is active
     - bound, "fills while every row is held": with row 54 taken every
       lookup finds its line busy, so the writes after it park without
       invalidates, and the fill of a line with no row, which must be
       granted while the rows are held, is deferred.
   * - 107
     - way 1's armed injection takes its kind from the newest ``INJECT``
       write of any slice
     - errors, "injections armed in two slices", now one round per way of
       slice 3. The single-bit injection of way 1 turns double when slice 0
       is armed, and ``ERR_UNCORR_COUNT`` rises by 2.

Two survivors remain, and neither changes what the ports can see.

.. list-table::
   :header-rows: 1

   * - mutant
     - why it stays
   * - 7
     - The poison marker is stored in three copies (word bits 57 to 59)
       that are always written together from one bit, and an injection
       flips only bits 2 and 3. Every word that a way returns therefore has
       three equal copies, and the inverted input changes the majority only
       for unequal ones. The proof does not close it because the ways'
       memories are cut out.
   * - 19
     - The clock of row 11's gate in the byte-enable store is inverted, so
       the row is loaded on the falling edge inside the cycle in which its
       enable is high, with the value that the next rising edge would load.
       The row is read only when its write is loaded into the ``mreq_``
       register, which needs the write's row to be ready, at least two
       cycles after the row is loaded. No read sees the half cycle.

All twelve runs pass on the unchanged RTL with seeds 1 to 4 in the
simulator, and the sign-off bench check passes 16 of 16 items. The new
cases add about a second to the twelve runs in the mutant check's build.
Both draws now pass, and the mutants check reports a failure only because
the slice's row on the pending list has nothing left under it.

Sign-off survivors
------------------

The sign-off command's mutants check left eight mutants across the three
levels: 5, 11 and 111 in the top's draw, 7 and 19 in the slice's, and 2, 9
and 27 in the ordering engine's. Four of them now fail a run, through three
new cases that look only at the top's ports.

.. list-table::
   :header-rows: 1

   * - level, mutant
     - now
     - run and case, or why it stays
   * - top 11
     - caught, backpressure
     - "relaxed write alone in a top row". In the mutated netlist the stuck
       bit is the ``below[0][61]`` input of ``below[1][62]`` in slice 0's
       relaxed-row picker, so row 62 is lost when the search wraps to the
       lowest ready row. Buffer lines are taken lowest first,
       so the case holds rows 0 to 60 with a strict write H whose snoop
       takes 300 cycles, strict writes behind it in the ordered list, and
       relaxed writes to their lines, which wait for them. Three relaxed
       writes accepted back to back then take rows 61 to 63. Two go at
       once, and the third waits for its snoop and is then the only ready
       relaxed write, below the last row sent. It must reach memory before
       H. The mutant leaves it until H has drained.
   * - top 111
     - caught, bound
     - "relaxed read ahead of a released backlog". A relaxed read R and
       five younger strict writes to its slice wait on one relaxed write and
       become eligible in one cycle. Four strict writes accepted just
       before the relaxed write retire while R waits. R must reach memory
       as soon after the relaxed write as it does with no writes behind it
       (9 cycles). The mutant never counts R's four older order entries
       down, so four writes go first, two cycles apart, and R takes 17.
   * - order 9
     - caught, bound
     - The same case, which puts R into every bypass slot once. Bit 0 of
       slot 15's count read inverted turns its count of 4 into 5, which
       then never comes down, and R takes 19 cycles in the round where it
       sits in slot 15.
   * - order 27
     - caught, bound
     - "wrapped backlog in acceptance order". The order head is a strict
       write with a slow snoop in the last order slot, and eight strict
       writes to shared lines lie past the wrap and wait on one relaxed
       write. Strict reads between them move the eight by four slots each
       round. No invalidate may leave before that of a write accepted three
       or more places earlier. With slot 20 counted as old, its write goes
       first in the round that starts at slot 16.
   * - top 5
     - survives
     - As before: the documents do not say whether a single-bit error in a
       poisoned word counts.
   * - slice 7
     - survives
     - As before: the three poison copies are always written equal, and
       nothing that the ports can do makes them differ.
   * - slice 19
     - survives
     - As before: the row loaded half a cycle early is never read before
       the next edge.
   * - order 2
     - survives
     - As before: header bit 44 is stored and never read. A check would
       have to read the header memory's pins, which tests storage that no
       logic uses.

Each case was first seen to fail on a copy of the RTL in the build folder,
with the mutants applied by hand behind plusargs and the bench built by the
simulator of the sign-off command: 111, 9 and 27 in ``test=bound``, and 11 in
``test=backpressure``. For 11 both pins that read ``below[0][61]`` were
tried, and the case catches each (rows 61 and 62). On that copy, mutant 111
also trips the ordering engine's own assertion on its age counts, which the
mutant check does not see, because it reads the RTL without assertions.

Runs: ``signoff run signoff/NAME.toml --only bench -j 1`` for each level
(about 305 s each, all 16 items pass), then ``--only mutants`` for each
level. The ordering engine's ran with ``-j 1`` (1,253 s). The top's and the
slice's first runs with ``-j 1`` stopped after about 1,900 s without a
verdict, when the kernel killed a process of the check for memory while
layout runs shared the machine, and they were run again with ``-j 3``
(1,197 s and 741 s).

.. list-table::
   :header-rows: 1

   * - draw
     - top
     - slice
     - ordering engine
   * - all modules (bar 85%)
     - 29 of 30 (96.7%)
     - 28 of 30 (93.3%)
     - 29 of 30 (96.7%)
   * - control logic (bar 70%)
     - 20 of 20 (100%)
     - 20 of 20 (100%)
     - 18 of 20 (90%)

The top's control draw had 22 mutants, and the check proved two of them
(93 and 108) equivalent. In the ordering engine's control draw, 105 is now
caught in ``test=backpressure``, and 93 and 94 (the same age count as 9, bit
3 stuck) stay, most likely because no case holds eight or more older
order entries under a waiting bypass entry while they retire. We did not
try such a case. Survivors over all modules
are 5 (top), 7 and 19 (slice) and 2 (ordering engine), for the reasons in
the table above.

The three cases make the bound run about three times as long (20 us of
simulated time against 7 us), and the twelve runs took 34.1 s of wall time
together in the bench check (33.4 s and 32.9 s at the other levels), with
the machine loaded by other runs. The last record was 24.3 s, and the bar
is 40 s.

While the top-row case was built, we saw that a ready strict list head
waiting for its release keeps the slice's buffer read-ahead, so a ready
relaxed write in the same slice waits for that release. With H in another
slice, a relaxed write with no dependency took about 250 cycles. No
document bounds a relaxed write's latency, so no check fails, and the case
now keeps H at the head of slice 0's own list.

Age count and poisoned words
----------------------------

Two more survivors now fail a run. The ordering engine's run, ``signoff run
signoff/iocu_order.toml --only mutants -j 2`` on 97be5d7 (690 s), left 2, 93
and 94, and names the last two exactly:

.. code-block:: text

   survivor 93 (control): rtl/iocu_order.sv:353: order_remaining[3] stuck at 0 in
     'bypass_older[j] <= order_remaining;' (Yosys's $mux, pin B, bit 3 of 6)
   survivor 94 (control): rtl/iocu_order.sv:353: bit 3 of the value after
     'bypass_older[j] <= bypass_older[j] - 1'b1;' stuck at 0 (pin A, bit 3 of 6)

In the mutated netlist 93 sits on the load of bypass slot 9 and 94 on the
hold and count-down path of slot 2. Both make a count of eight or more older
order entries look eight smaller, so a relaxed entry in that slot counts as
older than order entries that came before it. The bench never had eight
older order entries still waiting when a relaxed entry became eligible, so
nothing ever depended on bit 3.

.. list-table::
   :header-rows: 1

   * - level, mutant
     - now
     - run and case
   * - order 93, 94
     - caught, bound
     - "relaxed read behind an older backlog". A relaxed write W to a shared
       line waits 40 cycles for its snoop, eight strict writes to its slice
       follow and wait on it, and a relaxed read R of W's line comes last,
       so R's count starts at eight or more. All nine become eligible in one
       cycle. R is the youngest, and with one dispatch per slice in two
       cycles it reaches memory 25 cycles after W against 9 with no writes
       in front, and must take at least 9 + 14. R takes every bypass slot
       once. The mutants send R first in rounds 9 and 2, 9 cycles after W.
   * - top 5
     - caught, errors
     - "single-bit error in a poisoned word". Way w of set 70 gets a
       double-bit injection at its fill, and a single-bit injection is armed
       for the write-back that poisons it. Two more lookups of the set read
       the flipped poisoned word, and ``ERR_CORR_COUNT`` and
       ``ERR_STATUS[1]`` must stay as they were, while ``ERR_UNCORR_COUNT``
       rises by exactly one. One way of each slice takes a round (slice k,
       way k), and a flush ends it. The first version took every way of
       every slice, 16 rounds, and was cut to four to keep the runs short.

The same command with the case, ``--out build/mut_order`` (740 s), catches
both in ``test=bound`` and leaves only 2:

.. list-table::
   :header-rows: 1

   * - ordering engine's draw
     - before
     - after
     - bar
   * - all modules
     - 29 of 30 (96.7%)
     - 29 of 30 (96.7%)
     - 85%
   * - control logic
     - 18 of 20 (90%)
     - 20 of 20 (100%)
     - 70%

For 5 the case checks what the RTL does: the directory masks both error
classes of a word whose poison marker is set, so a flip in it is not written
back and is not reported. The specification's section "Slice directory"
now says so.

Each case was first seen to fail on its mutant, and to pass without it, in
benches built in the build folder by the sign-off command's simulator: 93 and
94 with the mutated netlist of the run above and ``+signoff_mutant``, and 5
on a copy of ``iocu_slice_directory.sv`` that drops the poison term of the
correctable flag in ``u_slice3`` way 0 only.

``signoff run signoff/iocu.toml --only bench -j 2`` passes 16 of 16 items
(262 s), and the same for ``iocu_order.toml`` 15 of 15 (249 s). The two
cases lengthen two runs, and the twelve runs now take 35.2 s and 38.0 s of
wall time together at the two levels against the bar of 40 s (34.1 s in the
last record), on a machine shared with a sign-off run. That leaves little
margin.
Most of the growth is in the errors run, whose 16 new rounds make about ten
APB accesses each.

.. list-table::
   :header-rows: 1

   * - run
     - simulated before
     - simulated after
     - wall time after
   * - ``test=bound``
     - 20 us
     - 28 us
     - 5.8 s
   * - ``test=errors``
     - 9 us
     - 25 us
     - 6.8 s

With the case cut to four rounds, the top's bench check passes 16 of 16
items and the twelve runs take 36.8 s of simulation together.

Not run: the top's mutants check, so 5 is shown caught only on the hand-made
copy, and the slice level's bench check, which runs the same testbench on
the same RTL with another file split.

Repaired RTL
------------

The repairs recorded in ``runs/port_repairs.rst`` changed the slice's row
and way logic and the top, so each level drew new mutants. Runs:
``signoff run signoff/NAME.toml --only lock,design,bench,mutants,coverage -j
8`` on the tree of 658c4bb, before the cases below.

.. list-table::
   :header-rows: 1

   * - level
     - caught (all, control)
     - new survivors
   * - ``iocu``
     - 96.7%, 95%
     - 109 (control): ``row_state[r] == ROW_SNOOP`` stuck at 0 in
       ``u_slice3.u_control.row_active``, for row 33 only
   * - ``iocu_slice``
     - 86.7%, 100% (in the whole run of 59f41bd)
     - 24: ``row_way[100]`` stuck at 0 (row 50's way, bit 0); 29: bit 3 of
       ``stage_held`` never set
   * - ``iocu_order``
     - 96.7%, 95%
     - 105 (control): bit 5 of order entry 25's dependency index inverted
       where it reads ``bypass_settled``

New cases, each seen to fail on its mutant and to pass without it:

- At the end of the coherence run, ``fills_during_snoops`` requires in
  every slice that a fill asked for while a write waits for its snoop
  responses is granted only after the write's acknowledgement, and
  ``held_ways_every_row`` has 64 writes hold all four ways of 16 sets in
  every slice, so that every row holds a way, and requires an uncached grant
  for a fill of another line in each set, both while the writes wait for
  snoop responses and after them with memory credits withheld. Mutants 24
  and 29 fail in the sign-off command's own mutated slice netlist
  (``+signoff_mutant``), and the slice's mutants check then catches both.
  Mutant 109 fails on a hand-made copy that mutates row 33 of ``u_slice3``
  only; the top's mutants check was not run again.
- In the ordering run, a strict write in order entry 25 depends on a relaxed
  write in bypass entry 32 and then 0, across the queue's wrap, while the
  entry that the mutant reads settles first. Mutant 105 fails on a hand-made
  copy in both simulators (the strict write reached memory 150 to 180
  cycles early).

Weakness: mutant 28 of the slice (``replay_pick[0]`` stuck at 0) is caught
only by the random traffic of the coherence run, and no hand-made copy of
it failed. Parked-write replay still lacks a directed case. The other
survivors (top 5, slice 7 and 19, ordering engine 2) stand as recorded
above.

Top on c104c18
--------------

The top's mutants check (``signoff run signoff/iocu.toml --only mutants``)
on commit c104c18 caught every mutant of its draw but 5 and 17. Mutant 5
stands as recorded above. Mutant 17 holds bit 19 of ``in_region`` at 0 in
``u_order.u_bypass_newest``, the search for the newest older bypass entry
that a new request must wait for. The search then skips a match in slot 19
and names the next lower match, and a request that waits on the wrong,
older entry can go as soon as that entry settles. A search that finds slot
19 alone still falls back to the highest slot and gives the right answer,
so the mutant shows only when slot 19 and a lower slot both match. No case
had two bypass matches below a new request.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - run and case
   * - 17
     - the newest-match search of the bypass queue skips slot 19 when it
       lies below the tail
     - ordering, "newest of two bypass matches in every slot": a relaxed
       read, a relaxed write to a shared line and a second relaxed read of
       the line take three adjacent bypass slots, so the second read must
       point at the write. The write's slot steps through all 36 slots. The
       mutant points the read in slot 20 at the read in slot 18, and it
       reaches memory while the write waits for its snoop response.

The case was seen to fail on a copy of the RTL that masks bit 19 in
``u_bypass_newest`` only, in both simulators, and to pass on the RTL. From
the sign-off command's simulator:

.. code-block:: text

   TB ERROR cycle 18337: case "newest of two bypass matches in every slot": relaxed write id 2217 tag 14 line 28c33210a2a reached memory in cycle 18309, not before relaxed read id 2218 tag 73 line 28c33210a2a in cycle 18262
   TB ERROR cycle 18337: case "newest of two bypass matches in every slot": relaxed read id 2218 tag 73 line 28c33210a2a returned other than the new data

In the four-state simulator the random mix at the start of the ordering run
also trips the model's same-line check on this copy, but its traffic is
drawn differently in the sign-off command's simulator and misses the
mutant there, which is why 17 survived.

``signoff run signoff/iocu.toml --only bench -j 4`` passes 16 of 16 items,
and the twelve runs also pass in the four-state simulator. The case adds
six microseconds of simulated time to the ordering run:

.. list-table::
   :header-rows: 1

   * - run
     - simulated before
     - simulated after
     - wall time before
     - wall time after
   * - ``test=ordering``
     - 21 us
     - 27 us
     - 2.0 s
     - 2.6 s
   * - all twelve runs
     -
     -
     - 16.1 s
     - 16.9 s

Not run: the top's mutants check with the case, so 17 is shown caught only
on the hand-made copy.

Request buffer credits
----------------------

A hand-made fault sets ``REQ_CREDITS`` in ``iocu_north`` to 1, so each
slice has one credit into its request buffer in the top instead of two.
Every request still completes and keeps its order, and only the timing at
``mesh_req_`` changes: a slice's requests can no longer leave in consecutive
cycles. The mesh model counts the requests that follow one of their own
slice in the next cycle, by the slice field of the header.

.. list-table::
   :header-rows: 1

   * - fault
     - run and case
   * - ``REQ_CREDITS`` = 1 in ``iocu_north``
     - ordering, "requests of one slice in consecutive cycles"
       (``test=request_pairs``): in each slice, twelve strict reads wait
       behind a strict write whose snoop response takes 60 cycles, and then
       twelve relaxed reads wait while the mesh withholds its request
       credits. Each of the eight rounds must give at least one pair.

The run ``+test=ordering,request_pairs`` was repeated on seeds 1 to 3 in the
four-state simulator and in the sign-off command's simulator (``--only bench
-j 4`` on a copy with just these runs). Both simulators give the same counts
on every seed.

.. list-table::
   :header-rows: 1

   * - RTL
     - pairs in each round
     - case
   * - unchanged
     - 6 among 12 requests (48 in the run)
     - passes
   * - ``REQ_CREDITS`` = 1
     - 0
     - fails 8 checks, one for each round

In a trial round, twelve strict writes held the same way left their slice
every other cycle on the RTL, and writes with withheld credits paired only
once, from the two buffer entries when the credits returned. The case uses
reads for that reason.

The workload run prints the same count as a note, with no check on it. On
seed 1 it gives 357 in the sign-off command's simulator and 356 in the
four-state one, and 0 with the fault in both. With the fault the throughput
figure falls from 52.24 to 41.86 GB/s in the sign-off command's simulator,
and the run still passes.

``signoff run signoff/iocu.toml --only bench,coverage -j 8`` passes 16 of 16
bench items and 4 of 4 coverage items, with 99.79% of lines and 99.73% of
branches as before. The twelve runs took 29.6 s of simulation together on a
shared machine. Back to back at ``-j 4``, the bench without the case took
33.9 s and with it 31.8 s, so the case's cost is within the machine's noise.
It adds about 1,100 cycles, and the run now ends near cycle 23,700 of the
watchdog's 30,000.

The case asks for at least one pair in each round, because the
specification promises that two requests of one slice can leave in
consecutive cycles and gives no rate beyond that. A fault that slows the
credit return but still lets some requests pair passes it, and so does a
third credit. The workload's throughput figure, which falls with such a
fault, is judged only by the sign-off goal, which is open.

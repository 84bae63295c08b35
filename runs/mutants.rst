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

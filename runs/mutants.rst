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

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

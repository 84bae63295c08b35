First runs of the testbench on the whole RTL
============================================

Runs: the twelve testbench runs in the simulator, on the RTL of commit
c2081ec (before) and 9b91273 (after), seeds 1 to 3.

When the last partition's RTL landed, the testbench built against the whole
block for the first time. Four runs passed (coherence, scoring, stations,
errors) and eight failed. Each failure was traced to its cause in a
waveform, and every fix below went in at the cause.

.. list-table::
   :header-rows: 1

   * - run and symptom
     - cause
     - fix
   * - workload, bound, backpressure, fill_stall: "no invalidate within 9
       cycles"
     - an older request that had waited could take a slice's dispatch slot
       in the cycle before an on-schedule write needed it
     - the ordering engine keeps slice k's slot free in the cycle a write
       for slice k is allocated
   * - ordering: "not drained after 20000 cycles", nothing reaching memory;
       reset_link stalled
     - a write parked in the same cycle its line's row freed never got its
       retry flag, so ``disp_hold`` stayed high and the oldest bypass entry
       could never dispatch
     - a write parked in a cycle in which a row frees is retried
   * - fill_stall: the slice's park-overflow assertion
     - three writes to one line reached the slice before the engine saw the
       hold
     - three park entries
   * - reset_clk: valid and credit outputs high in the first cycle of reset,
       a completion while ``rc_active`` was low
     - the output registers cleared one edge after ``rc_active`` fell
     - they also clear on the early reset
   * - reset_apb: "WEIGHTS reads 00000000 (pslverr 1)" after an APB reset
     - the APB side's synchronizers of the clk side's state were reset with
       the APB side, so the first access saw the clk side as dead
     - those two synchronizers have no reset
   * - reset_apb: strict writes waiting on bypass entries the mesh had
       already taken
     - retired bypass entries behind the head became visible one per cycle
     - the whole retired run becomes visible one cycle after its last
       retirement
   * - reset_apb: a one-cycle ``disp_hold`` exactly when an on-schedule write
       needed the slice
     - the relaxed-read queue (4 entries) raised the hold, which the
       specification does not have
     - the queue is as deep as the bypass queue and never holds
   * - backpressure seed 2: an invalidate at a+10
     - a returned mesh credit counted two cycles after its pulse
     - it counts in the next cycle

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - before (seed 1)
     - after (seeds 1 to 3)
   * - workload
     - fail, 32.7 GB/s
     - pass, 41.2 to 41.9 GB/s
   * - ordering, reset_clk, reset_link, backpressure
     - fail
     - pass
   * - coherence, scoring, stations, errors
     - pass
     - pass
   * - reset_apb
     - fail
     - pass on seeds 1 and 2; seed 3 misses the bound behind a parked write
   * - bound, fill_stall
     - fail
     - fail, every miss behind a parked write

The remaining misses are writes whose slice was held by a parked write to
another line. A parked write holds every dispatch to its slice, so the
specification's bound now names that condition, as the plan's condition that
the slice's input holds no older request. The four-state simulator gave the
same verdicts on reset_apb, reset_clk and ordering with no control output
unknown after reset.

Not checked
-----------

The pipeline model was not rerun for three park entries, the settled bypass
run or the release look-ahead. Nothing here was synthesized again before the
later placement runs.

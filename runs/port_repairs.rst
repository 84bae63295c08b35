Repairs of six defects found at the ports of c4882aa
====================================================

Six defects were found at the top's ports in simulation of c4882aa, and one
in the shift-mode constraints. Each repair has a test that fails on the RTL
of c4882aa and passes on the repaired RTL. The new tests run inside four of
the bench's twelve runs, because the sign-off design check allows at most
twelve (``+test=coherence,stale_sharers,uncached_grant``,
``reset_apb,apb_reset``, ``backpressure,cpl_backlog`` and
``stations,cpl_starve``).

Failures on c4882aa
-------------------

Four-state simulator, seed 1, the combined runs with the RTL of c4882aa:

.. code-block:: text

   coherence,stale_sharers,uncached_grant
     TB ERROR cycle 4913: invalidate for line 000009a3906 mask 0002 misses holders 0004
     TB ERROR cycle 4953: write tag 52 to line 000009a3906 reached memory while clusters 0004 still hold the line
   reset_apb,apb_reset
     TB ERROR cycle 3813: case "APB write cut by rst_n, 24 cycles after setup, 10 low": write of 12345678
       to WEIGHTS, setup in cycle 3754, rst_n low from cycle 3778 for 10 cycles: pready in cycle 3805 with pslverr low
     TB ERROR cycle 4451: case "APB write cut by rst_n, 2 cycles after setup, 8 low": WEIGHTS reads 5a5a0800
       after the reset, expected its reset value 40404040, so the cut write took effect
   backpressure,cpl_backlog
     TB ERROR cycle 8302: completion for tag 45, which is not in flight
   stations,cpl_starve
     TB ERROR cycle 5376: case "write completions among read data in every cycle": strict write id 300 tag 65
       line 0006f52b438 acknowledged in cycle 5311 has no completion after 64 cycles

Run alone, ``uncached_grant`` fails with ``uncached grant for line
000009ab169 names clusters 0006, not exactly one``, and in the sign-off
simulator ``cpl_backlog`` stops first at the completion queue's own
assertion (``iocu_slice_completions.sv:76``). The four combined runs pass on
the repaired RTL in the four-state simulator, and the sign-off bench passes
16 of 16 items at the top (``signoff run --only lock,design,bench``).

Causes and repairs
------------------

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - defect
     - cause
     - repair
   * - stale sharers after a write with sharers
     - The lookup update kept the sharers, and a separate clear, queued at
       the last snoop response, waited for a read slot behind fresh
       dispatches. A fill granted before it ran was recorded and then
       erased.
     - The lookup update writes sharers cleared and busy set, and the clear
       operation is gone. Each write row holds the way it made busy, and a
       busy way that no active row holds counts as free.
   * - one uncached grant naming several clusters
     - A deferred grant that ended uncached took the row's whole mask.
     - It answers the lowest cluster and keeps the others for another
       deferred-grant lookup.
   * - completion queue overflow
     - The top returned a write's line to its free count at the
       acknowledgement, before the completion left the slice.
     - The line returns when the completion leaves the slice, so at most 64
       completions are owed.
   * - write completions starved by read data
     - The merge gave read data the register whenever it held any.
     - After three lost cycles a waiting write completion takes the next.
   * - APB access cut by ``rst_n`` performed after the reset
     - The ``clk`` side took a request raised before its reset, and alive
       was low for less time than the APB side's synchronizer needs.
     - Alive stays low for 16 cycles and then until the request is low, and
       the APB side checks alive once more before it answers.
   * - chain 7's scan pins timed against ``clk``
     - Both top SDCs timed every scan pin against ``clk``, and the
       clock-pair exceptions covered the ``apb_pclk`` chain's pins.
     - Chain 7's pins take their budgets against ``apb_pclk``. Flat timing
       in shift mode lists each scan pin's launch and capture clocks.

Throughput
----------

The workload figure of the sign-off bench (seed 1) moves from 52.65 to
52.01 GB/s. An APB access now takes seven ``apb_pclk`` cycles instead of
six, so the set-up writes end later and the sign-off simulator draws a
different random stream. In the four-state simulator seeds 1 to 4 give the
same figures before and after the repairs (52.80, 52.75, 52.45, 52.19), and
the merge repair alone leaves all four unchanged. Seeds 1 to 10 in the
sign-off simulator on the repaired RTL:

.. list-table::
   :header-rows: 1

   * - seed
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
   * - GB/s
     - 52.01
     - 52.77
     - 52.40
     - 53.27
     - 52.38
     - 52.38
     - 52.60
     - 52.11
     - 52.53
     - 51.65

Weaknesses
----------

- The directed case of ``stale_sharers`` hits the old window on c4882aa in
  two of its eight rounds. A pipeline change of a cycle or two could move
  the window out of the sweep, and the stress rounds alone lost a record in
  about one seed in six.
- The mesh model delivers an uncached grant to the lowest named cluster, an
  assumption about the mesh stop.
- ``apb_reset`` writes only ``WEIGHTS`` and does not cut a read. The clock
  phases are fixed, so seeds change only the written values.
- An access whose ``rst_n`` falls less than three ``apb_pclk`` cycles before
  ``apb_pready`` can still complete normally (interface, section "Reset").
- After a write's row frees, its way keeps the word valid and busy with no
  sharers, and counts as free. The held status is registered a cycle before
  the victim choice, so a row that frees in between leaves its way counted
  busy for that one lookup, which can cost a fill an eviction or an uncached
  grant that it did not need.
- The protocol model (``model/iocu_messages.m``) still clears the way at the
  last snoop response and was not run again.

Write-buffer pin channel in the slice
=====================================

Runs: ``slice-wbchan-24``, ``slice-wbchan-30``, ``slice-wbchan-36`` (stand-in
netlist with the real ports and memories), ``slice-core-301``,
``slice-core-309``.

Cause
-----

The slice's six memories stand in one row along its outer edge, in R0 and MY
pairs around three vertical pin channels. The kit's memories have all their
pins on one long side, on M4, and the two write-buffer memories
(``fakeram7_64x256``) face their channel with 1,042 pins between them, where
each way pair has about 130. Every one of those pins leaves the memory on M4
and must turn upwards inside the channel, so the channel's width sets the
vertical tracks at its mouth.

Fix
---

The write-buffer channel is 32 um wide and the way channels 16.2 um, which
keeps the rows inside the way channels at the 14 um that still get taps. The
soft blockages over all three channels keep logic out, so that only buffers
and resized cells land there.

.. list-table::
   :header-rows: 1

   * - run
     - write-buffer channel (um)
     - global route overflow (tracks)
   * - ``slice-wbchan-24``
     - 24
     - 3,501 (M3 and M5 at the channel mouth)
   * - ``slice-wbchan-30``
     - 30
     - 17
   * - ``slice-wbchan-36``
     - 36
     - 9
   * - ``slice-core-301``
     - 32
     - 11
   * - ``slice-core-309``
     - 32
     - 101

The 1,987 tracks over in ``slice-outline-398`` did not come from the channel.
They lay in the 28 um band above the memory row, which all traffic between
the inner-corner ports and the logic west of the row had to cross in a slice
75.6 um tall. With the outline of ``outline_by_design.rst`` that band is
65 um, and the overflow fell to 11 tracks.

In ``slice-core-309`` (a core 3 um lower) the remaining 101 tracks form a
column at x 214 to 220 um, over the west memory's pin face and up to the
spine-facing edge, at most two tracks over a gcell. That x is where the
write-data and memory-request port groups meet, so the wires of both groups
turn there to reach the channel. This is small enough for detailed routing
and was left.

Not checked
-----------

The three stand-in runs were made before the slice's RTL existed, and their
logs were not kept; their figures are from the run notes. No run has been
routed in detail, so the overflow is a global-route estimate only.

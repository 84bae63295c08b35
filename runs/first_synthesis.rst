First synthesis and the queue depth
===================================

Runs: the synthesis of every level in the clean-checkout run of ``make ci``
on commit 9b91273 (slow corner, three Vt flavours, registers kept as
written), and the ordering engine's depth sweep at 24, 32 and 48 entries on
commit c2081ec.

Cell counts
-----------

Every level came out well above the requirement's estimate. The table gives
the synthesized cells, which include the buffers and ties that synthesis
puts in.

.. list-table::
   :header-rows: 1

   * - level
     - estimate
     - cells
     - registers
     - cell area (um2)
     - SLVT
   * - ``iocu_slice`` (each of four)
     - 20,000
     - 66,114
     - 18,435
     - 16,178
     - 7.4%
   * - ``iocu_order`` (depth 36)
     - 19,000
     - 23,314
     - 5,990
     - 4,231
     - 11.0%
   * - ``iocu`` (own logic)
     - 14,000
     - 25,676
     - 8,917
     - 4,183
     - 1.5%
   * - whole block
     - 113,000
     - 313,446
     -
     -
     -

The slice dominates. Its storage alone is over 10,000 flops that the plan's
estimate did not count: the byte enables of every buffered line (4,096),
the line address of each of the 72 pending-table rows (3,024), the rows'
cluster masks (2,304) and the line addresses of strict reads waiting in the
ordered list (1,344). The relaxed-read queue that the integration runs made
as deep as the bypass queue adds 36 entries of 49 bits. Limiting any of
these with ``disp_hold`` would deadlock against out-of-order dispatch. The
top's own logic is twice its estimate because of the registers its function
needs: the 650-bit inbound register, two link stations of two 281-bit
entries, four read-data entries for the mesh's response credits, the
630-bit ``mesh_req_`` output register and the mode-scoring counters with
their end-of-epoch copy.

The locked cell figures are twice the requirement's estimates (40,000,
38,000 and 28,000), and the size check allows 1.5 times those. The slice is
above 60,000, so that check will fail at the slice (``signoff/pending``).

Queue depth
-----------

.. list-table::
   :header-rows: 1

   * - depth
     - ordering engine cells
   * - 24
     - 12,671
   * - 32
     - 17,027
   * - 48
     - 26,015

About 550 cells an entry, so the engine comes nearest to its 19,000-cell
estimate at 36 entries. The whole block is far from 113,000 cells for reasons
that the depth does not touch, and a depth of 24 would move the total by
less than 3%, so the engine's estimate decided: ``QUEUE_DEPTH`` is 36. (With
the integration fixes the engine measured 23,314 cells at 36.) The workload
gave 40.8 GB/s at 24 and 41.8 at 48, so the depth does not limit throughput
either (``runs/throughput.rst``).

Placed timing
-------------

Slow corner, 5% derates, 35 ps setup uncertainty, scan flops in, ideal
clocks (runs ``slice-final`` and ``order-core-116`` of ``runs.csv``):

.. list-table::
   :header-rows: 1

   * - level
     - path
     - start
     - end
     - slack (ps)
   * - ``iocu_slice``
     - input
     - ``mreq_taken``
     - ``u_requests.read_count[6]``
     - +62.7
   * - ``iocu_slice``
     - internal
     - ``u_control.row_owed[58]``
     - ``u_control.inv_mask[13]``
     - +60.6
   * - ``iocu_slice``
     - output
     - ``u_control.evt_uncorrectable``
     - ``evt_uncorrectable``
     - +111.2
   * - ``iocu_order``
     - input
     - ``ret_tag[4]``
     - ``u_header_ram.u_macro``
     - +147.9
   * - ``iocu_order``
     - internal
     - ``request_valid``
     - ``disp_line[11]``
     - +57.4
   * - ``iocu_order``
     - output
     - ``disp_line[0]``
     - ``disp_line[0]``
     - +110.6

The top's placed paths and their fixes are in ``runs/top_congestion.rst``.

Not checked
-----------

Synthesis warns that reads of the 36- and 72-entry arrays in
``iocu_order.sv``, ``iocu_slice_control.sv`` and ``iocu_slice_requests.sv``
can pass the end of the array by index width. The pointers never take those
values, but the equivalence proof has to treat the out-of-range reads as
free. The hold and fast corner were not run.

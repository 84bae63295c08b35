Kongur-IOCU interface
=====================

This document gives what is seen at the block's ports and registers: every
top port, every message format, the credit rules, the CSR map, the ports of
the two hardened partitions and the outcome wherever two requests can meet on
one line or one resource. The testbench is written from it. The design behind
the ports is described in the block's specification.

Conventions
-----------

Cycle numbers count edges of ``clk`` (850 MHz, 1.176 ns). A value "in cycle
n" is the value held between edge n and edge n+1, and a register "captures in
cycle n" at the edge that ends cycle n.

A valid/ready port transfers one item in every cycle in which both ``valid``
and ``ready`` are high. Every ``ready`` driven by the block is a register
output and never depends on the ``valid`` or the payload of the same cycle.
The block holds an output item, unchanged, until it is taken.

A credited channel has no ``ready``. The receiver grants one credit with each
cycle in which ``*_credit`` is high, and the sender sends one message with
each cycle in which ``*_valid`` is high, only while it holds a credit. Every
credited message is taken in the cycle it is valid.

The line address is the byte address bits 47:6 (42 bits). The owning slice is
line bits 1:0 (address bits 7:6), the directory set is line bits 9:2 (address
bits 15:8) and the directory tag is line bits 41:10 (address bits 47:16).

Coherence modes are numbered 0 (software-managed), 1 (write-invalidate) and
2 (invalidate-and-allocate).

Top ports
---------

Budgets are the external input and output delays against ``clk``, used for
the constraints and the port timing. Every port of the ``clk`` domain except
``clk`` itself is synchronous to ``clk``.

South edge (root complex)
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 8 10 48

   * - port
     - dir
     - width
     - edge
     - budget (in / out)
     - meaning
   * - ``clk``
     - in
     - 1
     - south centre
     - clock
     - 850 MHz block clock
   * - ``rst_n``
     - in
     - 1
     - south centre
     - asynchronous
     - reset of the ``clk`` domain, active low
   * - ``rc_req_valid``
     - in
     - 1
     - south
     - 0.47 ns
     - request valid
   * - ``rc_req_ready``
     - out
     - 1
     - south
     - 0.47 ns
     - request taken when high with ``rc_req_valid`` (register output)
   * - ``rc_req_header``
     - in
     - 64
     - south
     - 0.47 ns
     - request header (format below)
   * - ``rc_req_be``
     - in
     - 64
     - south
     - 0.47 ns
     - byte enables of a write, one per byte of the line
   * - ``rc_req_data``
     - in
     - 512
     - south
     - 0.47 ns
     - write data, ignored for reads
   * - ``rc_cpl_valid``
     - out
     - 1
     - south
     - 0.47 ns
     - completion valid
   * - ``rc_cpl_ready``
     - in
     - 1
     - south
     - 0.47 ns
     - root complex takes the completion
   * - ``rc_cpl_header``
     - out
     - 16
     - south
     - 0.47 ns
     - completion header (format below)
   * - ``rc_cpl_data``
     - out
     - 512
     - south
     - 0.47 ns
     - read data, zero for a write completion
   * - ``rc_active``
     - out
     - 1
     - south
     - 0.47 ns
     - block in service; its fall cancels every tag in flight
   * - ``scan_en``
     - in
     - 1
     - south
     - 4.0 ns (``shift``)
     - scan shift enable
   * - ``scan_mode``
     - in
     - 1
     - south
     - 4.0 ns (``shift``)
     - test mode, forces clock gates on
   * - ``scan_in``
     - in
     - 8
     - south
     - 4.0 ns (``shift``)
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - south
     - 4.0 ns (``shift``)
     - scan chain outputs, held low by ``scan_mode`` outside test

North edge (mesh stop)
~~~~~~~~~~~~~~~~~~~~~~

Every ``mesh_`` port has a budget of 0.59 ns in and out.

.. list-table::
   :header-rows: 1
   :widths: 24 6 6 64

   * - port
     - dir
     - width
     - meaning
   * - ``mesh_req_valid``
     - out
     - 1
     - memory request (read or write), one per credit
   * - ``mesh_req_credit``
     - in
     - 1
     - one credit for ``mesh_req_``
   * - ``mesh_req_header``
     - out
     - 54
     - memory request header
   * - ``mesh_req_be``
     - out
     - 64
     - byte enables of a write, zero for a read
   * - ``mesh_req_data``
     - out
     - 512
     - write data, zero for a read
   * - ``mesh_inv_valid``
     - out
     - 1
     - invalidate or fill grant, one per credit
   * - ``mesh_inv_credit``
     - in
     - 1
     - one credit for ``mesh_inv_``
   * - ``mesh_inv_header``
     - out
     - 69
     - invalidate or grant header
   * - ``mesh_rsp_valid``
     - in
     - 1
     - read data or write acknowledgement
   * - ``mesh_rsp_credit``
     - out
     - 1
     - one credit for ``mesh_rsp_``
   * - ``mesh_rsp_header``
     - in
     - 12
     - response header
   * - ``mesh_rsp_data``
     - in
     - 512
     - read data, ignored for an acknowledgement
   * - ``mesh_snp_valid``
     - in
     - 1
     - snoop response
   * - ``mesh_snp_credit``
     - out
     - 1
     - one credit for ``mesh_snp_``
   * - ``mesh_snp_header``
     - in
     - 13
     - snoop response header
   * - ``mesh_fill_valid``
     - in
     - 1
     - fill request from a cluster
   * - ``mesh_fill_credit``
     - out
     - 1
     - one credit for ``mesh_fill_``
   * - ``mesh_fill_header``
     - in
     - 46
     - fill request header
   * - ``mesh_active``
     - out
     - 1
     - block out of reset and initialized, same cycle as ``rc_active``

West edge and pass-through link
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 6 6 8 12 44

   * - port
     - dir
     - width
     - edge
     - budget (in / out)
     - meaning
   * - ``apb_pclk``
     - in
     - 1
     - west
     - clock
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``apb_presetn``
     - in
     - 1
     - west
     - asynchronous
     - reset of the APB side, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - west
     - 4.0 ns
     - APB control, against ``apb_pclk``
   * - ``apb_paddr``
     - in
     - 12
     - west
     - 4.0 ns
     - byte address
   * - ``apb_pwdata``
     - in
     - 32
     - west
     - 4.0 ns
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - west
     - 4.0 ns
     - read data
   * - ``apb_pready``
     - out
     - 1
     - west
     - 4.0 ns
     - access complete
   * - ``apb_pslverr``
     - out
     - 1
     - west
     - 4.0 ns
     - access failed, valid with ``apb_pready``
   * - ``err_irq``
     - out
     - 1
     - west
     - 0.47 ns
     - uncorrectable directory error, level
   * - ``link_rst_n``
     - in
     - 1
     - west
     - 0.64 ns
     - reset of the two link stations, active low, synchronous to ``clk``
   * - ``link_w2e_in_valid``, ``link_w2e_in_data``
     - in
     - 1, 280
     - west
     - 0.64 ns
     - west-to-east link input
   * - ``link_w2e_in_ready``
     - out
     - 1
     - west
     - 0.53 ns
     - west-to-east link input taken
   * - ``link_w2e_out_valid``, ``link_w2e_out_data``
     - out
     - 1, 280
     - east
     - 0.53 ns
     - west-to-east link output
   * - ``link_w2e_out_ready``
     - in
     - 1
     - east
     - 0.64 ns
     - west-to-east link output taken
   * - ``link_e2w_in_valid``, ``link_e2w_in_data``
     - in
     - 1, 280
     - east
     - 0.64 ns
     - east-to-west link input
   * - ``link_e2w_in_ready``
     - out
     - 1
     - east
     - 0.53 ns
     - east-to-west link input taken
   * - ``link_e2w_out_valid``, ``link_e2w_out_data``
     - out
     - 1, 280
     - west
     - 0.53 ns
     - east-to-west link output
   * - ``link_e2w_out_ready``
     - in
     - 1
     - west
     - 0.64 ns
     - east-to-west link output taken

Message formats
---------------

Request header (``rc_req_header``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - bits
     - field
     - meaning
   * - 41:0
     - line
     - line address (byte address bits 47:6)
   * - 48:42
     - tag
     - request tag, unique among the root complex's requests in flight
   * - 50:49
     - tt
     - translation-table coherence bits: 0 use the domain's adaptive mode,
       1 software-managed, 2 write-invalidate, 3 invalidate-and-allocate
   * - 53:51
     - domain
     - I/O domain 0 to 7
   * - 54
     - relaxed
     - 1 relaxed ordering (bypass queue), 0 strict (order queue)
   * - 55
     - write
     - 1 write, 0 read
   * - 63:56
     - reserved
     - ignored

The mode of a request is resolved once, in its acceptance cycle: tt minus 1
when tt is not zero, otherwise the domain's current mode (``DOMAIN_MODE``).
It never changes afterwards. A read ignores its mode.

Completion header (``rc_cpl_header``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - bits
     - field
     - meaning
   * - 6:0
     - tag
     - tag of the completed request
   * - 7
     - kind
     - 1 write completion, 0 read data
   * - 9:8
     - status
     - read: the status of the mesh's read data, passed through; write:
       always 0. The value 3 is never sent.
   * - 15:10
     - zero
     -

Every accepted request gets exactly one completion while ``rc_active`` stays
high.

``rc_req_ready`` is high in a cycle only if, at the edge before, every queue's
free entries and every slice's free write-buffer lines were at least 3, the
number of requests that the pipeline can still deliver before a counter sees
them. A write holds its slice's line in this count from its acceptance until
its completion leaves the slice, so a slice never owes more than 64
completions. A read completes with the data that the mesh returns for its
tag. A write completes after the mesh has acknowledged its memory write and,
for a write that sent invalidates, after every snoop response of those
invalidates.

Memory request header (``mesh_req_header``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - bits
     - field
     - meaning
   * - 41:0
     - line
     - line address
   * - 43:42
     - slice
     - slice that sent the request (equal to line bits 1:0)
   * - 50:44
     - tag
     - the root complex's tag
   * - 51
     - write
     - 1 write, 0 read
   * - 53:52
     - hint
     - 0 none (reads and software-managed writes), 1 no-allocate
       (write-invalidate), 2 allocate (invalidate-and-allocate)

A write carries its byte enables and data on ``mesh_req_be`` and
``mesh_req_data``. Only the enabled bytes are written. A read carries zeros.

Invalidate and grant header (``mesh_inv_header``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - bits
     - field
     - meaning
   * - 41:0
     - line
     - line address
   * - 57:42
     - mask
     - one bit per four-core cluster (cluster c is bit 42+c)
   * - 59:58
     - slice
     - slice that sent the message
   * - 66:60
     - entry
     - pending-table row (0 to 71) that the snoop responses must name; 0 in
       a grant
   * - 68:67
     - kind
     - 0 invalidate, 1 fill grant, 2 uncached fill grant (3 is never sent)

An invalidate asks every cluster in the mask to drop the line and to answer
with one snoop response each. A grant lets the clusters in the mask read the
line from memory and keep it, and is not answered. An uncached grant lets its
one cluster read the line once without keeping it.

Response header (``mesh_rsp_header``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - bits
     - field
     - meaning
   * - 6:0
     - tag
     - tag of the memory request
   * - 8:7
     - slice
     - slice that sent the memory request
   * - 9
     - ack
     - 1 write acknowledgement, 0 read data on ``mesh_rsp_data``
   * - 11:10
     - status
     - status of the access, 0 to 2, passed on in a read completion; the
       mesh stop never sends 3

Snoop response header (``mesh_snp_header``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - bits
     - field
     - meaning
   * - 3:0
     - cluster
     - the answering cluster
   * - 5:4
     - slice
     - slice of the invalidate
   * - 12:6
     - entry
     - entry field of the invalidate

Fill request header (``mesh_fill_header``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - bits
     - field
     - meaning
   * - 3:0
     - cluster
     - the cluster that wants the line
   * - 45:4
     - line
     - line address of a line that this block tracks

Link flits
~~~~~~~~~~

The 280 bits of a link flit are passed through unchanged and are not decoded.

Credits
-------

Every credit counter on both sides starts at zero. After ``mesh_active``
rises, each receiver grants its initial credits as pulses, at most one per
cycle on each channel, and afterwards grants one credit for each message that
it has taken out of its buffer.

.. list-table::
   :header-rows: 1
   :widths: 16 14 12 58

   * - channel
     - granted by
     - initial
     - credit returned when
   * - ``mesh_req_``
     - mesh stop
     - 8 (mesh model)
     - the mesh stop has taken the request
   * - ``mesh_inv_``
     - mesh stop
     - 8 (mesh model)
     - the mesh stop has taken the invalidate or grant
   * - ``mesh_rsp_``
     - block
     - 4
     - the read data has left for ``rc_cpl_``, or the acknowledgement has
       left the response register for its slice
   * - ``mesh_snp_``
     - block
     - 4
     - the snoop response has been applied in its slice
   * - ``mesh_fill_``
     - block
     - 4
     - the fill request has left its slice's fill queue

The block can hold up to 63 credits on each of ``mesh_req_`` and
``mesh_inv_``. A credit pulse on ``mesh_req_credit`` or ``mesh_inv_credit`` in
cycle n counts from cycle n+1, so the message that it pays for can be valid
at the port in cycle n+2 at the earliest. The testbench's mesh model grants
8 on each, and returns each credit one cycle after it takes the message. A
message that arrives without a credit is a protocol error of the sender. A
response, snoop response or acknowledgement that names no request or row
outstanding in the block (for example one made before a reset) is
discarded, and its credit is returned.

Mesh stop rules
---------------

The block relies on the following behaviour of the mesh stop and the
clusters. The testbench's mesh model follows it.

* The mesh stop performs memory requests in the order in which it takes them
  from any source. A request taken later sees every write taken before it.
  Taking a write is the point at which it becomes visible.
* Every cluster in an invalidate's mask answers with one snoop response that
  names the invalidate's slice and entry, whether or not it holds the line.
* A cluster reads a line that this block tracks only after a grant for it.
  Until then its fill request is outstanding.
* A cluster that receives an invalidate for a line while its fill request or
  its read for that line is outstanding answers at once and must not keep the
  data that the read returns. It uses that data once. This also covers an
  invalidate that overtakes an earlier grant on ``mesh_inv_``, which the
  block allows because it does not require in-order delivery per cluster.
* A cluster may drop a clean line without telling the block.
* While ``mesh_active`` is low the mesh stop treats the link as reset: it
  returns to its initial state, discards every message addressed to the
  block, invalidates every cluster copy that it obtained by a grant of this
  block and holds back fill requests. A cluster whose fill request was lost
  sends it again after ``mesh_active`` rises and fill credits return.

The testbench's mesh model answers an invalidate with the last snoop
response 12 cycles after ``mesh_inv_valid`` (the snoop round trip R), returns
read data and write acknowledgements 10 cycles after it takes the request,
and returns each credit one cycle after the message. The throughput
derivation in the specification uses these figures.

Ordering and coherence seen at the ports
----------------------------------------

Visibility order
~~~~~~~~~~~~~~~~

The testbench checks the order in which the mesh stop takes memory requests
(``mesh_req_valid``), against the order of acceptance on ``rc_req_``. Strict
requests are the order-queue requests (relaxed = 0), relaxed requests the
bypass-queue requests (relaxed = 1).

* Strict requests (reads and writes) reach ``mesh_req_`` in acceptance order.
* A strict request reaches ``mesh_req_`` after every earlier relaxed write
  (any line) and every earlier relaxed read of the same line.
* A relaxed request reaches ``mesh_req_`` after every earlier strict request of
  the same line.
* Relaxed requests to one line, reads and writes, reach ``mesh_req_`` in
  acceptance order.
* Between relaxed requests to different lines the order is free. A relaxed
  read may pass earlier writes to other lines, strict or relaxed, and the
  root complex sets the relaxed bit on a read only where PCIe allows that.
* A write's memory request is sent only after every snoop response to its
  invalidates has been taken.

Requests on one line
~~~~~~~~~~~~~~~~~~~~

"First" and "second" are in acceptance order.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - case
     - outcome
   * - two strict writes to one line
     - memory takes them in acceptance order
   * - strict write, then relaxed write
     - acceptance order (the relaxed write waits for the strict one)
   * - relaxed write, then strict write
     - acceptance order (the strict write waits for every older relaxed
       write)
   * - two relaxed writes to one line
     - acceptance order; the line ends with the second value
   * - strict write, then strict read
     - the read sees the write
   * - strict read, then strict write
     - the read sees the old value
   * - strict write, then relaxed read
     - the read sees the write
   * - strict read, then relaxed write
     - the read sees the old value
   * - relaxed write, then strict read
     - the read sees the write
   * - relaxed read, then strict write
     - the read sees the old value
   * - relaxed write, then relaxed read
     - the read sees the write
   * - relaxed read, then relaxed write
     - the read sees the old value
   * - strict or relaxed write to one line, then relaxed read of another
       line
     - order free; the read may reach memory before the write
   * - two writes to one line in one slice, any queues
     - the later-dispatched write is parked in its slice (no lookup, no
       memory request) until the earlier write's acknowledgement
   * - write dispatched while a write to its line is parked
     - parked behind it, also when the line's row has just freed; parked
       writes replay in dispatch order
   * - two reads of one line
     - no interaction

Fills, grants and writes
~~~~~~~~~~~~~~~~~~~~~~~~

A fill request is looked up in the line's slice. If the line has a pending
row (a write or an eviction whose invalidates or memory write are not yet
done), the fill is deferred in that row. Otherwise the cluster is recorded as
a sharer and a grant (kind 1) is sent.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - case
     - outcome
   * - fill looked up before a write's lookup (same line)
     - grant to the cluster; the write then finds the cluster as a sharer and
       invalidates it; the write completes after its snoop response
   * - write looked up before a fill (same line)
     - the fill is deferred; after the write's acknowledgement the cluster is
       recorded and granted, so its read sees the write
   * - fill and write in the same directory slot
     - the write goes first; the slot order is a fresh dispatch, the replay
       of the oldest parked write, a deferred grant, then a fill
   * - fill while an eviction of the line is pending
     - deferred until the eviction's last snoop response, then looked up
       again like a new fill
   * - fill of a line already recorded for another cluster
     - the cluster's bit is added and it is granted
   * - fill of an absent line, a way invalid
     - the invalid way is allocated, grant
   * - fill of an absent line, four valid ways, at least one neither busy nor
       poisoned
     - the oldest such way is evicted and reused, grant; if it has sharers
       they get an invalidate with an eviction row (entries 64 to 71), if
       not it is reused without one
   * - two fills to one set whose four ways are busy or poisoned
     - each gets an uncached grant (kind 2) and the directory is unchanged;
       the clusters read once and keep nothing
   * - fill with all eight eviction rows of the slice in use
     - a victim with sharers counts as busy; with no other way usable the
       cluster gets an uncached grant (kind 2)
   * - deferred fills of several clusters on one row
     - looked up again together when the row frees; normally one grant whose
       mask holds all of them
   * - fill during ``mesh_active`` low
     - discarded by the mesh stop; the cluster asks again later

Other meetings
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - case
     - outcome
   * - snoop response and acknowledgement reaching a slice in one cycle
     - both are applied in that cycle; they never name the same row, because
       a write's memory request follows its last snoop response
   * - completions of different tags
     - order free
   * - read data and a write completion for ``rc_cpl_`` in one cycle
     - order free, one per cycle
   * - credit pulse and message on one channel in one cycle
     - both counted
   * - write to a set with a poisoned way
     - the poisoned way matches the lookup with all 16 clusters as sharers,
       so the write invalidates every cluster
   * - fill to a set with a poisoned way
     - the poisoned way matches, so the cluster is granted and the directory
       is unchanged (the poisoned way already stands for every cluster)
   * - flush (``FLUSH``) and a fill or write on the same set
     - each takes its own directory slot, in the order they reach the slice;
       a flush clears the set without sending invalidates
   * - APB access during ``link_rst_n``
     - completes normally
   * - two on-schedule write invalidates for ``mesh_inv_`` in one cycle
     - the older acceptance goes first; both stay within the bound below
   * - grant or back-invalidate and an on-schedule write invalidate
     - the write invalidate goes first; the grant waits in the top's FIFO
       for its slice, not in the slice

Software must make sure no core holds a line of a set before it flushes the
set, because the flush forgets the set's sharers without invalidating them.

Fixed latencies
~~~~~~~~~~~~~~~

A write accepted in cycle a (``rc_req_valid`` and ``rc_req_ready`` high) whose
lookup finds sharers drives ``mesh_inv_valid`` for its invalidate in cycle
a+7 nominally and never later than a+9, when all of the following hold:

* it has no dependency: for a strict write, every earlier relaxed request
  and every earlier strict request of its line was taken by the mesh in cycle
  a-1 or before; for a relaxed write, every earlier request of its line,
  and every relaxed request accepted before the newest of them, was taken
  by the mesh in cycle a-1 or before;
* no other write to the same slice was accepted in cycle a-1;
* its line has no pending row;
* no older write of its slice is parked: no earlier write of the slice
  reached the slice while its own line had a pending row and is still
  without its invalidate or memory request in cycle a-1 (a parked write
  holds the slice's dispatch input, as the plan's condition that the
  slice's input holds no older request says);
* a ``mesh_inv_`` credit is held in the cycles in which it is sent.

The testbench checks the bound on every write that meets these conditions,
also with ECC corrections injected and all four slices busy. The first
condition is stated on the ports and is slightly stricter than the engine's
own rule, so a few writes that would meet the bound are not checked. The
second needs no view inside the block, because the engine keeps the slot
free: in the cycle in which a write for slice k is allocated, it dispatches
nothing else to slice k, so an older request that waited cannot take the
slice ahead of it.

A link flit taken at a station's input in cycle t is valid at its output in
cycle t+1. Each station holds two flits and passes one flit per cycle under
backpressure.

Reset
-----

Each of the three resets acts alone.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - reset
     - what is seen at the ports
   * - ``rst_n``
     - ``rc_active``, ``mesh_active``, ``rc_req_ready``, ``rc_cpl_valid``,
       ``mesh_req_valid``, ``mesh_inv_valid`` and every ``*_credit`` output
       are low from the first edge of ``clk`` that sees ``rst_n`` low. The
       rest of the ``clk`` domain enters reset within the next two cycles
       (two pipeline registers behind the synchronizer), and from then on
       inputs on the ``rc_`` and ``mesh_`` ports are ignored. Every tag in
       flight is cancelled.
       After ``rst_n`` rises the directory is initialized (256 sets), and
       then ``rc_active`` and ``mesh_active`` rise together, and
       ``rc_req_ready`` rises in the next cycle. A request offered in the
       first cycle of ``rc_active`` is taken in that next cycle. The block
       grants its initial credits as pulses from the next cycle on, one per
       cycle on each channel, and may send on a channel once its first
       credit there counts (section "Credits"). The link stations and the
       APB side are not affected.
   * - ``apb_presetn``
     - Only the APB side of the CSR handshake is reset. ``apb_pready`` is low
       while it is asserted. An access in progress when it falls is
       abandoned: a write may or may not have taken effect, and a read
       returns nothing. Every CSR keeps its value. The APB side's
       synchronizers of the ``clk`` side's state are not reset, so the first
       access after ``apb_presetn`` rises sees the ``clk`` side as it is and
       completes normally when that side is out of reset.
   * - ``link_rst_n``
     - Both stations are emptied, and the flits in them are lost.
       ``link_*_in_ready`` and ``link_*_out_valid`` are low in every cycle
       whose previous edge saw ``link_rst_n`` low, so a flit offered in the
       first cycle after ``link_rst_n`` rises is taken in the next cycle.
       Nothing else in the block is affected.

``rst_n`` must stay low for at least 8 cycles of ``clk``, and
``apb_presetn`` for at least 2 cycles of ``apb_pclk``.

An APB access whose request reaches the ``clk`` side while that side is in
reset completes with ``apb_pslverr`` high and ``apb_prdata`` zero, and has no
effect. An access that starts less than 4 cycles of ``apb_pclk`` after
``rst_n`` rises may complete either way, because the ``clk`` side settles
after its reset and the APB side learns through a synchronizer that it is
back. Later accesses complete normally, also while the directory is being
initialized (``STATUS`` reads 0).

An access in progress when ``rst_n`` falls completes with ``apb_pslverr``
high and has no effect. If ``rst_n`` falls less than 3 cycles of
``apb_pclk`` before ``apb_pready`` rises, the access may instead complete
normally, because the ``clk`` side performed it before its reset. The reset
then returns the registers to their reset values.

CSR map
-------

The registers are 32 bits wide, at byte addresses, in the ``clk`` domain.
Unlisted bits read zero and ignore writes. An access to an unlisted address
completes with ``apb_pslverr`` high, has no effect and reads zero.

.. list-table::
   :header-rows: 1
   :widths: 10 20 8 14 48

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x10C00001
     - block identifier
   * - 0x004
     - ``EPOCH``
     - RW
     - 12
     - [4:0] E, epoch length 2^E cycles; a write outside 8 to 20 is clamped
       to that range and reads back clamped; a new E applies to the running
       epoch, which ends at once if it is already longer
   * - 0x008
     - ``CTRL``
     - RW
     - 1
     - [0] adaptive scoring enable
   * - 0x00C
     - ``WEIGHTS``
     - RW
     - 0x40404040
     - [7:0] miss weight, [15:8] occupancy weight, [23:16] bandwidth
       weight, [31:24] read weight
   * - 0x010
     - ``OFFSETS``
     - RW
     - 0
     - [7:0] software-managed offset, [15:8] write-invalidate offset,
       [23:16] invalidate-and-allocate offset
   * - 0x020 + 4d
     - ``DOMAIN_MODE`` d (d = 0 to 7)
     - RW
     - 1
     - [1:0] current mode of domain d; a write of 3 is ignored; scoring
       overwrites the field at each epoch end when enabled
   * - 0x080
     - ``ERR_STATUS``
     - RW1C
     - 0
     - [0] uncorrectable error seen, [1] corrected error seen
   * - 0x084
     - ``ERR_UNCORR_COUNT``
     - RO
     - 0
     - [15:0] uncorrectable errors, saturating
   * - 0x088
     - ``ERR_CORR_COUNT``
     - RO
     - 0
     - [15:0] corrected errors, saturating
   * - 0x08C
     - ``IRQ_ENABLE``
     - RW
     - 1
     - [0] ``err_irq`` enable
   * - 0x090
     - ``INJECT``
     - WO
     -
     - [1:0] slice, [3:2] way, [4] double; a write arms the injection for
       the next directory write of that way in that slice (one bit flipped,
       or two when double is set), and each way of each slice has its own
       arm; the initialization walk's writes do not take it; reads zero
   * - 0x094
     - ``FLUSH``
     - WO
     -
     - [7:0] set, [9:8] slice; a write clears all four ways of the set,
       poisoned ways included; reads zero
   * - 0x098
     - ``STATUS``
     - RO
     - 0
     - [0] directory initialization done

The range 0x040 to 0x05C is kept for per-domain debug inputs. It is not part
of the checked interface, and the testbench does not access it.

``err_irq`` is high while ``ERR_STATUS[0]`` and ``IRQ_ENABLE[0]`` are both set.
A double-bit error in a directory way sets ``ERR_STATUS[0]``, counts in
``ERR_UNCORR_COUNT`` and poisons the way until a flush of its set. A
single-bit error is corrected, written back, sets ``ERR_STATUS[1]`` and counts
in ``ERR_CORR_COUNT``.

A write to ``DOMAIN_MODE`` takes effect for requests accepted after the write
has reached the ``clk`` side. The scoring arithmetic is given in the
specification, section "Mode scoring".

Partition ports
---------------

Every partition port is driven by a register and captured by a register (or
by the directory ways, for the set index on the slice's ``disp_line``), so a
value driven in cycle n is seen inside the receiving partition in cycle n+1.
The cycle numbers below count from the acceptance cycle 0 of a request, for
a request that never waits.

Ordering engine (``iocu_order``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Parameter ``QUEUE_DEPTH`` sets the entries of each queue (legal 24 to 48).
Its default is ``ORDER_QUEUE_DEPTH`` of ``iocu_pkg`` (36), which also sizes
the slices' ordered lists and read queues and the top's entry counters and
release FIFO, and the top does not override it.

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 14 52

   * - port
     - dir
     - width
     - cycle
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     -
     - clock and synchronous reset from the top's reset pipeline
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     -
     - scan control
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     -
     - four scan chains
   * - ``req_valid``
     - in
     - 1
     - 1
     - an accepted request, from the top's inbound register
   * - ``req_header``
     - in
     - 64
     - 1
     - the request header as received
   * - ``req_mode``
     - in
     - 2
     - 1
     - resolved coherence mode
   * - ``req_stamp``
     - in
     - 4
     - 1
     - acceptance stamp, the top's 4-bit cycle counter in cycle 0
   * - ``req_be``
     - in
     - 64
     - 1
     - byte enables
   * - ``disp_valid``
     - out
     - 4
     - 3 (select), seen 4
     - one-hot, dispatch to slice k
   * - ``disp_tag``, ``disp_line``, ``disp_write``, ``disp_ordered``,
       ``disp_mode``, ``disp_domain``, ``disp_stamp``
     - out
     - 7, 42, 1, 1, 2, 3, 4
     - with ``disp_valid``
     - the dispatched request
   * - ``disp_be``
     - out
     - 64
     - one cycle after ``disp_valid``
     - byte enables of that request, read from the byte-enable memory
   * - ``disp_hold``
     - in
     - 4
     -
     - slice k has a parked write; the engine sends no write to a slice
       whose hold it has seen high (registered, one cycle late), except its
       oldest order-queue entry, and reads go through
   * - ``ret_valid``, ``ret_tag``
     - in
     - 1, 7
     - cycle after the mesh took the memory request
     - retirement of that tag
   * - ``done_order_free``
     - out
     - 1
     -
     - one order-queue entry freed (to the top's credit counter)
   * - ``done_bypass_free``
     - out
     - 1
     -
     - one bypass-queue entry freed

The engine allocates in cycle 2 and selects a dispatch in cycle 3. It
dispatches at most one request per cycle, in any cycle, but to any one slice
at most once in two cycles (``disp_valid[k]`` is never high in two
consecutive cycles). A write allocated in the previous cycle with no pointer
of any kind goes first, and otherwise the oldest eligible entry of either
queue. At most one entry of each queue frees per cycle.

Coherence slice (``iocu_slice``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slice does not know its own number. The top adds it to outbound mesh
headers and steers inbound messages by it.

The slice starts directory reads only in cycles whose ``phase`` bit is 0 (the
bit is cleared in reset and toggles every cycle after, equal in every level)
and writes the matching update three cycles later. A dispatch that arrives in
a phase-1 cycle is held one cycle in the slice, and the ways then take the set
index from the slice's own register instead of the pins.

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 14 52

   * - port
     - dir
     - width
     - cycle
     - meaning
   * - ``clk``, ``rst_n``, ``scan_en``, ``scan_mode``
     - in
     - 1
     -
     - as for the ordering engine
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     -
     - four scan chains
   * - ``wd_valid``
     - in
     - 1
     - 1
     - every accepted request for this slice, reads included
   * - ``wd_tag``, ``wd_write``, ``wd_ordered``, ``wd_domain``
     - in
     - 7, 1, 1, 3
     - 1
     - its tag, kind, strict order and domain
   * - ``wd_data``
     - in
     - 512
     - 1
     - write data, written into a free write-buffer line
   * - ``disp_valid``
     - in
     - 1
     - 4
     - dispatch to this slice (the engine's ``disp_valid[k]``)
   * - ``disp_tag`` ... ``disp_stamp``
     - in
     - as the engine
     - 4
     - the dispatched request; the ways take ``disp_line[9:2]`` directly
   * - ``disp_be``
     - in
     - 64
     - 5
     - byte enables
   * - ``disp_hold``
     - out
     - 1
     -
     - high while any write is parked in the slice (four park entries, one
       of them for the engine's order head), and for no other reason
   * - ``snp_valid``, ``snp_cluster``, ``snp_entry``
     - in
     - 1, 4, 7
     - cycle after the port
     - a snoop response for this slice
   * - ``fill_valid``, ``fill_cluster``, ``fill_line``
     - in
     - 1, 4, 42
     - cycle after the port
     - a fill request for this slice, into its fill queue of 4
   * - ``rret_valid``, ``rret_tag``
     - in
     - 1, 7
     - second cycle after the port
     - write acknowledgement for this slice's write
   * - ``mreq_valid``, ``mreq_ordered``, ``mreq_tag``, ``mreq_line``,
       ``mreq_write``, ``mreq_hint``, ``mreq_be``, ``mreq_data``
     - out
     - 1, 1, 7, 42, 1, 2, 64, 512
     -
     - the memory request register, valid for one cycle per request and
       loaded only with a credit
   * - ``mreq_ord_ready``
     - out
     - 2
     -
     - register: bit 0, the slice can take one more release; bit 1, it can
       take two
   * - ``mreq_release``
     - in
     - 1
     -
     - one release for the next unreleased entry of the ordered list, also
       while the slice holds one unused release
   * - ``mreq_taken``
     - in
     - 1
     - cycle after the take
     - one request credit; the top grants 2 after reset and one each time
       its buffer for this slice frees an entry
   * - ``inv_valid``, ``inv_kind``, ``inv_mask``, ``inv_line``,
       ``inv_entry``
     - out
     - 1, 2, 16, 42, 7
     - 5 (register), seen 6
     - the invalidate or grant register, valid until taken
   * - ``inv_ontime``, ``inv_stamp``
     - out
     - 1, 4
     - with ``inv_valid``
     - invalidate of a write that never waited, and its acceptance stamp
   * - ``inv_taken``
     - in
     - 1
     - cycle after the take
     - the top took the invalidate register
   * - ``inv_credit``
     - in
     - 1
     - pulse
     - one credit for a message without ``inv_ontime``; the top grants 2
       after reset and one each time its FIFO for this slice frees an entry
   * - ``done_line``, ``done_line_domain``
     - out
     - 1, 3
     -
     - a write-buffer line was freed, with its pending row, at the
       write's acknowledgement
   * - ``done_cpl_valid``, ``done_cpl_tag``
     - out
     - 1, 7
     -
     - write completion after the acknowledgement, one per credit held
   * - ``done_cpl_credit``
     - in
     - 1
     -
     - one completion credit; the top grants 2 after reset and one per
       completion it forwards
   * - ``done_fill``
     - out
     - 1
     -
     - a fill request left the fill queue
   * - ``cfg_inject_valid``, ``cfg_inject_way``, ``cfg_inject_double``
     - in
     - 1, 2, 1
     -
     - arm error injection for the next write of that way
   * - ``cfg_flush_valid``, ``cfg_flush_set``
     - in
     - 1, 8
     -
     - flush one set
   * - ``evt_lookup``, ``evt_lookup_domain``, ``evt_lookup_miss``
     - out
     - 1, 3, 1
     -
     - a directory lookup of a dispatched write, its domain, and no sharer
       found
   * - ``evt_corrected``, ``evt_uncorrectable``
     - out
     - 1
     -
     - single-bit error corrected, double-bit error found (pulses)
   * - ``evt_init_done``
     - out
     - 1
     -
     - level, the initialization walk has finished

The slice sends memory requests against credits into a two-entry buffer
that the top keeps for it. Its credit count starts at zero in reset, and the
top grants two credits on ``mreq_taken`` in the first two cycles after reset
and one more in the cycle after each take from that buffer. The slice loads
its ``mreq_`` register at an edge only while it holds a credit, and a credit
whose pulse is on ``mreq_taken`` in that cycle counts. ``mreq_valid`` is high
for one cycle per request, and the top captures every such beat, so with two
credits a slice can send requests in consecutive cycles. A request loaded at
the edge that ends cycle t is on the pins in cycle t+1, can be taken from the
buffer in cycle t+2 at the earliest, and its credit is back on ``mreq_taken``
in cycle t+3.

Strict requests leave the slice in ``wd_`` arrival order. An entry of the
ordered list is ready when it has been dispatched and, for a write, has all
its snoop responses. Each release is for the next entry in list order that
has none yet, and a slice can hold up to two releases that it has not used.
The two bits of ``mreq_ord_ready`` are registers:

* bit 0 is high when the slice holds fewer than two releases and its first
  unreleased entry is ready;
* bit 1 is high when it holds none and its first two unreleased entries are
  ready.

The slice counts a release at the edge that ends the cycle in which
``mreq_release`` is high, so the bits in that cycle do not count it yet. In
the cycle in which it loads a released head into ``mreq_``, the bits are
worked out as after that load, so that a ready successor is announced
without a gap.

The top pulses ``mreq_release`` for the slice at the head of its release FIFO
(written in cycle 0 with the slice of every strict request). It needs
``mreq_ord_ready[0]`` for that slice, or ``mreq_ord_ready[1]`` while its own
previous release to that slice is still on ``mreq_release``. For example, a
slice with no release held and two dispatched strict reads at the head of
its list shows 2'b11. The top releases the first read in cycle t (pulse in
t+1), sees 2'b11 again in t+1 with its release on the pin, and releases the
second read (pulse in t+2). In t+2 the slice holds one release and shows
bit 1 low, so a third release must wait. Releasing on bit 0 alone in t+1
could give the release to an entry that is not ready.

A slice loads a released head into ``mreq_`` ahead of any relaxed request,
and relaxed requests that are ready load oldest first. The top takes strict
memory requests only in release order.

The ``inv_`` register keeps a valid/taken handshake. It is valid until the
top's ``inv_taken`` pulse, which comes in the cycle after the top took it,
and the slice may load the next item at the edge that ends the cycle in
which ``inv_taken`` is high. The register therefore carries at most one item
every two cycles, and the top never takes it twice.

The slice loads a message without ``inv_ontime`` (a grant, an eviction
invalidate or a write invalidate that is not on schedule) into ``inv_`` only
while it holds an ``inv_credit`` credit, and only when the load cannot make
one of its own on-schedule invalidates wait for the register. Each such load
uses one credit.

North arbiter
~~~~~~~~~~~~~

Each slice has a two-entry request buffer in the top. An entry holds 628
bits (hint, kind, tag, line, byte enables and data, the last two zero for a
read) and the ordered bit, and every valid beat of the slice's ``mreq_``
register is written into the next entry. The buffer never overflows while
the slice keeps to its credits, and an assertion checks this.

The top sends one memory request per cycle on ``mesh_req_`` with a credit,
from the heads of the four buffers, round robin over the slices from the one
after the last served. A relaxed head can always be taken. A strict head can
be taken only when its slice is next in the taken order, a FIFO of 16 slice
numbers (four per slice) that the top writes with every release, so strict
requests leave in release order. A one-hot select over the eight entries
feeds the ``mesh_req_`` output registers. For each take the top sends
``ret_`` to the ordering engine and, in the next cycle, a credit on
``mreq_taken`` to the slice.

The top takes every message without ``inv_ontime`` out of a slice's ``inv_``
register in the cycle it sees it, into the ``mesh_inv_`` output register or
into a two-entry FIFO that it keeps for that slice, and pulses
``inv_credit`` to the slice when that FIFO frees an entry. Such a message
therefore never waits in the slice's register for arbitration. On
``mesh_inv_`` the arbiter sends the on-schedule slice registers first, the
oldest stamp first (stamps compared modulo 16), and then the four FIFOs round
robin. Inbound snoop responses, acknowledgements and
read data are steered by their slice field, and fill requests by line bits
1:0.

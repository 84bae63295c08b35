Four-state reset check
======================

Run: ``make xcheck`` on the RTL as of this record, in the four-state
simulator, with ``XCHECK_DIR`` set to a private build folder.

The requirements ask for a short four-state simulation in which no control
output is unknown after reset. The testbench ``tb/iocu_xcheck_tb.sv``
instantiates the top ``iocu`` with the RTL and the memory and clock-gate
models, so every register and memory word starts unknown. The three resets
are low from time zero, and every other input stays unknown for the first
four cycles of ``clk`` before it is driven to its idle value. From four
cycles later on, through the rest of the reset, the release and 400 cycles
after it, each of the 24 control bits below is checked in every cycle of
``clk``. During those 400 cycles both link stations carry random flits with
random backpressure, the mesh stop grants its eight initial credits on each
of ``mesh_req_`` and ``mesh_inv_``, and five APB accesses read and write the
CSRs (one to an unlisted address). The run fails on any unknown bit, on an
APB access without ``apb_pready``, if ``rc_active`` does not rise, and on
its own watchdog. ``make xcheck`` passes only on the testbench's
``XCHECK PASS`` line and stops on the simulator's exit code before that.

.. list-table::
   :header-rows: 1

   * - group
     - outputs checked
   * - south
     - ``rc_req_ready``, ``rc_cpl_valid``, ``rc_active``
   * - north
     - ``mesh_req_valid``, ``mesh_inv_valid``, ``mesh_rsp_credit``,
       ``mesh_snp_credit``, ``mesh_fill_credit``, ``mesh_active``
   * - APB
     - ``apb_pready``, ``apb_pslverr``
   * - link
     - ``link_w2e_in_ready``, ``link_w2e_out_valid``, ``link_e2w_in_ready``,
       ``link_e2w_out_valid``
   * - other
     - ``err_irq``, ``scan_out[7:0]``

Results
-------

.. list-table::
   :header-rows: 1

   * - input
     - result
   * - RTL as it stands
     - pass: ``XCHECK PASS: 24 control bits known in each of 688 cycles``
   * - a copy of ``iocu_csr.sv`` without the ``err_irq`` assignment, placed
       in the build folder and given through ``RTL``
     - fail, as it must: ``XCHECK ... err_irq is x`` from the first checked
       cycle, ``XCHECK FAIL: 688 unknown control bits or errors in 688
       cycles``, the simulator exits 1 and make stops

The bad input was run as
``make xcheck XCHECK_DIR=BUILD/xbad RTL="rtl/iocu_pkg.sv ... BUILD/xbad/iocu_csr.sv"``
with the other RTL files unchanged.

Note that the resets must be driven from the start. In a first version rst_n
was left unknown for four cycles like the other inputs, and the clk reset
synchronizer then released: its asynchronous clear never saw a falling edge,
so it shifted in ones, and the partitions' own assertions fired on unknown
state. This is how the synchronizer is written and not a fault of the
design, since the resets are driven at power-up, but it means a floating
``rst_n`` is not a reset.

Not checked here: the wide payload outputs (``rc_cpl_header``,
``mesh_req_header`` and the like), which the main testbench checks whenever
their valid is high, and ``apb_prdata``, which the APB driver checks on every
read. No request enters the south port in this run, so the completion and
memory paths stay idle.

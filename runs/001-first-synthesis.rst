First synthesis of the bank and the spine
=========================================

The RTL was still being written, so these counts come from incomplete
sources. Both levels were synthesized by ``make xcm_bank-synth`` and
``make xcm-synth`` with the hierarchy kept, LVT flops, ABC mapping for delay
over LVT, RVT and SLVT, and the banks as black boxes at the top.

.. code-block:: text

   xcm_bank: standard cells 20708, flops 3483, macros 7
     LVT      5677   27.4%
     RVT     11327   54.7%
     SLVT     3704   17.9%
   xcm: standard cells 36110, flops 5861, macros 0
      13010   1.63E+03 xcm_rob$xcm.u_rdma_rob
      12986   1.63E+03 xcm_rob$xcm.u_tcp_rob

The bank is close to the plan's 22,000 cells. The spine is well over its
15,000-cell estimate and over the 30,000 cells of its locked limit, and the
two reorder buffers hold 26,000 of its cells. Later versions of the RTL
brought the spine down (see the table), still twice the estimate, with the
reorder buffers the largest part.

On the stub bank used for bring-up, ABC put 29.4% of the cells in SLVT, most
of them buffers in fanout trees. Synthesis now excludes SLVT buffers and
inverters (``synth_dont_use_cells`` in ``flow/platform.tcl``), which brought the
stub to 23.1%.

.. list-table::
   :header-rows: 1

   * - netlist
     - cells
     - flops
     - SLVT
   * - bank, first
     - 20,708
     - 3,483
     - 17.9%
   * - bank, later RTL
     - 19,552
     - 3,511
     - 23.7%
   * - spine, first
     - 36,110
     - 5,861
     - 21.6%
   * - spine, later RTL
     - 29,425
     - 5,386
     - 17.9%

Not checked here: whether the SLVT share stays under 28% after timing repair,
which swaps thresholds.

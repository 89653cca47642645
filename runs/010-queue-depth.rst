Op-queue depth set from the bank's cell count
=============================================

The op-queue depth is the bank's sizing parameter: planned at 8 entries,
with 4 to 16 allowed. With the bank's RTL complete at 8 entries, the flow's
synthesis (``flow/yosys/synth.tcl``, hierarchy kept, SS Liberty, LVT, RVT and
SLVT) counted 19,552 standard cells, below the 22,000-cell estimate. We
synthesized the same RTL with ``QUEUE_DEPTH`` of 4, 12 and 16 in a scratch
copy of ``rtl/xcm_pkg.sv``, with the same script and configuration.

.. code-block:: text

   QUEUE_DEPTH  4: standard cells 18574, flops 3121, macros 7
   QUEUE_DEPTH  8: standard cells 19552, flops 3511, macros 7
   QUEUE_DEPTH 12: standard cells 21949, flops 3901, macros 7
   QUEUE_DEPTH 16: standard cells 23550, flops 4289, macros 7

.. list-table::
   :header-rows: 1

   * - depth
     - cells
     - from 22,000
   * - 4
     - 18,574
     - -15.6%
   * - 8
     - 19,552
     - -11.1%
   * - 12
     - 21,949
     - -0.2%
   * - 16
     - 23,550
     - +7.0%

Each entry costs about 100 cells (97 flops of op, bucket, quotient,
argument and tag, plus its write select). Twelve entries come nearest the
estimate, so ``QUEUE_DEPTH`` is 12, and the spine's credit counters follow
from the same package constant. All twelve bench runs pass at depth 12
(uncontended latency 9 cycles on every bank, sustained 1.63 and peak 2.0
events per cycle). The spine is not sized by this parameter and stays about
twice its 15,000-cell estimate, as run 001 records.

Not checked here: placement at depth 12, which the next flow run gives.

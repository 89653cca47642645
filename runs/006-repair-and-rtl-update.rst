Placement on the updated RTL and constraints
============================================

The RTL of both levels changed after run 004, and the flow's timing mode of
the constraints now gives ``scan_en`` ten cycles, as in shift. ``make flow-all``
then placed both levels (bank 21,949 cells at synthesis, spine 29,425).

.. code-block:: text

   xcm_bank  timing: place worst slack -8.2 ps, total negative slack -99.4 ps
   xcm       timing: place worst slack -82.8 ps, total negative slack -29229.6 ps
       final |      27 |    1783 |       50 |      3 |    29 |    +0.0% |  -78.563 |    -4996.8 |   -23509.5 |   1134 | u_rdma_rob/second_pending\[15\]_reg/D

Repair after placement ran with ``-skip_last_gasp``. A trial on the same
globally placed top without it, and with ``-repair_tns 100``, took 1.5 minutes
more and reached -70.5 ps, so the place stage now runs that way. The bank
pins also moved from M4 and M6 to M4 alone in this run, because the
partition's M6 straps blocked some M6 pins and the top's M6 straps in the
strip would have ended against the others.

.. list-table::
   :header-rows: 1

   * - level
     - run
     - worst slack
     - total negative slack
   * - bank
     - updated RTL, repair skipping the last gasp
     - -8.2 ps
     - -99 ps
   * - bank
     - pins on M4, full repair
     - +37.6 ps
     - 0 ps
   * - top
     - updated RTL, repair skipping the last gasp
     - -82.8 ps
     - -29,230 ps
   * - top
     - same global placement, full repair
     - -70.5 ps
     - -30,364 ps
   * - top
     - west pins on M4, full repair
     - -68.8 ps
     - -37,927 ps

The bank's two rows differ in more than the repair, since the bank's
constraints changed between them too, so the gain is not the repair's alone.

The top still misses the -50 ps target. The 62 failing path families are all
in the spine's RTL, 12 to 16 logic cells deep, and the worst ones cross from
the issue logic into a reorder buffer:

.. list-table::
   :header-rows: 1

   * - from
     - to
     - slack
     - logic cells on the path
   * - ``u_rdma_ingress/head_hash_east[*]_reg``
     - ``u_rdma_rob/entry_slice[*]_reg``, ``entry_state``, clock gates, ``full_reg``
     - -68.8 ps
     - XNOR2 AND2 NAND3 AO21 AO22 AO32 (``u_issue``), AND3x4 AND3 AO22 OR3 AO221 (``u_rdma_rob``)
   * - ``u_rdma_ingress/in_key[*]_reg``
     - ``u_tcp_rob/g_entry[*].u_lower_gate``, ``entry_slice``, ``entry_state``
     - -67.6 ps
     - four XNOR2, AND4 AND5 OR4 NOR2 AOI211 INV AND3 AND2 OR2
   * - ``u_rdma_rob/second_pending[*]_reg``
     - ``second_pending``, ``first_pending``
     - -66.1 ps
     - NAND2 OR2 OA222, four OA211, AND4 NOR2 OR3 OA21 AND4 AO21 AOI211 AO21 AND2
   * - ``u_r0/ans_port[*]_reg``
     - ``u_rdma_rob/g_entry[*].u_status_gate``
     - -60.9 ps
     - XNOR2 AND4 AND2 AO21 NOR3 INV AND4 AO32 AO21 OR3 NOR2 AND3 INV
   * - ``u_tcp_rob/second_pending[*]_reg``
     - ``first_pending``, ``second_pending``
     - -57.5 ps
     - AND4 INV OR5 OR5 OR4 OA22 OA211 OR2 OA21 OR3 OA211 OA21 AND2 AO21 AOI211 OA21

On the first row a single net from the issue logic to 8 loads in the
reorder buffer costs 224 ps (41.7 fF), because the issue decision is
computed and then spread over the 16 entries of a 6,500-cell reorder buffer in
the same cycle. Registering the decision ahead of the entry write, or the
bucket comparisons ahead of the issue, would take these paths out.

Hold, congestion and the SLVT share after repair (18.1% at the top) were
recorded but not judged against limits in this run.

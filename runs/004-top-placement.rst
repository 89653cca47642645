Top level placed with the bank abstract
=======================================

``make xcm-place`` with the placed bank's abstract LEF and slow-corner timing
view (``make xcm_bank-abstract``). The die comes from the bank outline.

.. code-block:: text

   floorplan: bank 149.580 x 97.200 um, core 311.202 x 456.030 um
   floorplan: die 314.226 x 459.270 um
   band 30.060 um, channels 11.856 um, strip 12.000 um
   pins: 410 south from x 117.753 um, clock and 126 west up to y 26.832 um
   scan: chain 16 on clk: 2689 flops
   scan: chain 17 on clk: 2689 flops
   scan: chain 18 on reg_clk: 2 flops, u_ack_sync/meta_reg to u_ack_sync/q_reg
   timing: place worst slack -767.8 ps, total negative slack -455512.7 ps
   metrics: place 31792 cells, cells and taps 4998.3 um2, macros 116313.4 um2, core 141917.4 um2, utilization 85.48%

The placed worst slack misses the -50 ps target by far. Grouped by start
and end register, the failing paths fall into two kinds.

``scan_en`` to the banks' ``scan_en`` pins and to the spine's scan enables,
-446 to -768 ps. The flow's timing mode gives ``scan_en`` an input delay at the
1 ns period, so a net of 5,400 spine loads and eight bank pins spread over
the whole die must settle in one core cycle from the west edge. Repair
chained 21 buffers to the north row. In the functional mode the pin is held
at 0 and in shift it is timed at 10 ns, so this is a constraint of the flow's
mode only. It is left to the constraints (a multicycle from ``scan_en`` in the
flow's mode would match the shift period).

Paths of the RTL, -200 to -343 ps, all inside the south band:

.. list-table::
   :header-rows: 1

   * - from
     - to
     - slack
     - logic cells
   * - ``u_tcp_ingress/head_hash_west[*]_reg``
     - ``u_tcp_rob/entry_slice[*]_reg``, its clock gates and ``entry_state``
     - -343 ps
     - 12 (AOI211, NOR2, OR5, OR2, NAND2 in ``u_issue``, then AND3, AND2, AO222, OR3 in ``u_tcp_rob``)
   * - ``u_r0/ans_port[*]_reg``, ``ans_tag[*]_reg``
     - ``u_tcp_rob/entry_pair[*]_reg``, ``u_rdma_rob`` gates
     - -263 ps
     - 17
   * - ``u_tcp_rob/first_pending[*]_reg``
     - ``first_pending``, ``second_pending``
     - -234 ps
     - 16
   * - ``u_tcp_ingress/head_hash_west[*]_reg``
     - ``u_rdma_ingress/in_older[*]_reg``, ``head_*`` registers
     - -241 ps
     - 11

The first row is the issue decision, which is computed from the hashed
bucket and the credits and then fans out to the write enables of all 16
reorder-buffer entries in the same cycle. Registering the decision, or the
entry select, before the reorder-buffer write would remove most of it.

.. list-table::
   :header-rows: 1

   * - level
     - worst slack
     - worst slack without ``scan_en``
     - total negative slack
   * - bank
     - -9.2 ps
     - -9.2 ps
     - -133 ps
   * - top
     - -767.8 ps
     - -343.3 ps
     - -455,513 ps

Not done: the top's M8 and M9 grid, routing, and any timing with the bank's
internal paths (the bank is a timing view here).

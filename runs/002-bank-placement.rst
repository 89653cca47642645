Bank partition placed
=====================

``make xcm_bank-place`` on the RTL of the time: outline from 53% utilization,
the SRAM cluster on the west edge, pins on the east edge, grid, scan swap and
stitch, timing-driven global placement, repair and detailed placement.

.. code-block:: text

   floorplan: 19552 cells of 2859.3 um2 with scan flops, macros 4652.3 um2
   floorplan: core 148.500 x 96.120 um, 356 rows, about 1761 taps
   floorplan: die 149.580 x 97.200 um
   scan: chain 0 on clk: 1756 flops, lane_a_q\[32\]_reg to u_lists/head_updated\[37\]_reg
   scan: chain 1 on clk: 1755 flops, u_lists/record\[37\]_reg to u_pending/g_slot\[5\].slot_tag\[34\]_reg
   timing: gplace worst slack -331.7 ps, total negative slack -51973.5 ps
   metrics: gplace 18835 cells, cells and taps 2879.1 um2, macros 4652.3 um2, core 14273.8 um2, utilization 52.76%
   timing: place worst slack -9.2 ps, total negative slack -132.5 ps

At global placement the worst paths all started at ``scan_en``, which drives
3,511 scan enables and the clock gates and is timed at the 1 ns period in the
flow's mode. Repair after placement buffered it and the worst slack became
-9.2 ps, inside the -50 ps target. No change was needed.

.. list-table::
   :header-rows: 1

   * - stage
     - worst slack
     - total negative slack
     - utilization
   * - global placement
     - -331.7 ps
     - -51,974 ps
     - 52.76%
   * - detailed placement
     - -9.2 ps
     - -133 ps
     - 52.75%

The supply check failed on the first try: timing-driven placement kept 914
buffers without supply connections (``check: supply pin place1220/VDD is not
connected``). ``global_connect`` now follows global placement. Hold, routing
congestion and the clock tree were not looked at.

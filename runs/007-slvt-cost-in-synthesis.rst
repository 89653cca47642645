SLVT share held down in synthesis
=================================

A later spine RTL stopped ``make xcm-synth`` on the threshold check:

.. code-block:: text

   standard cells 30863, flops 6010, macros 0
     LVT      9651   31.3%
     RVT     12551   40.7%
     SLVT     8661   28.1%
   report_cells: SLVT share 28.1% is over 28%

The SLVT cells were spread over every kind of gate (1,380 AO21, 1,159 OA21,
1,142 AO221, 850 OR3 and so on), not gathered on critical paths. SLVT cells
have the same area as their LVT and RVT twins, so ABC's area recovery has no
reason to prefer the slower ones and keeps whichever it mapped first.

Synthesis now maps with run-time copies of the SLVT Liberty whose areas are
raised by a factor of 1.25 (``synth_slvt_area_factor`` in ``flow/platform.tcl``,
copies under ``build/LEVEL/synth_libs``). ABC then takes SLVT only where the
delay pays for it. The reported areas and the netlist use the real Liberty.

.. list-table::
   :header-rows: 1

   * - level
     - SLVT at synthesis, before
     - after
     - SLVT after placement, before
     - after
     - placed worst slack, before
     - after
   * - bank (same RTL)
     - 19.2%
     - 8.4%
     - 19.9%
     - 8.7%
     - +37.6 ps
     - +55.3 ps
   * - spine (same RTL)
     - 28.1%
     - 14.9%
     -
     -
     -
     -

With fewer SLVT cells the bank came out 18 ps faster, since ABC now fills
non-critical logic with LVT rather than SLVT of equal area and sizes the
critical cones better. The top was placed again only on a newer RTL (29,664
cells at synthesis, 8.4% SLVT), where it reached +0.9 ps with 8.2% SLVT after
repair. That figure mixes the RTL change with this one.

Leakage was not compared, and the share after clock tree and hold repair is
still to be measured.

==========================================
035 The shared time placed near the banks
==========================================

Run 035 tries to close review row S5 by placement alone. Run 034's global
route ended at -239.4 ps on the banks' ``live_deadline`` outputs into
``u_timebase``'s registers, which global placement had put in the band,
up to about 430 um from a row-3 bank's pins. The bank's output pin drove
49.4 fF of top wire (598.6 ps in its timing view, against about 310 ps at
a light load), and the net's repeaters ran east along channel 0/1 to
x 243 um and back.

.. code-block:: text

   u_bank_e1/live_deadline[1] (xcm_bank)              598.6   897.4 ^
   u_timebase/wire33511/A (BUFx6f_ASAP7_75t_R)        109.9  1007.3 ^
   ...
   u_timebase/live_deadline[71]_reg/D                        1664.6 ^
   slack (VIOLATED)                                         -239.4

The stage ``place.tcl`` gained ``PLACE_BOXES``, which moves the cells that
match a pattern into a box of the core before legalization, in their order
from global placement, and takes with each register the inverters and
buffers that it drives directly. Both trials also boxed S0's lane
registers (274 of them, with their 274 output inverters) at the strip's
foot, since global placement had left the east lanes' bucket registers
about 110 um west of it, where their D inputs have 630 ps of slack. The
trials ran in clones of commit c795a52 with the flow change applied, on 8
threads (cores 0 to 7), from the top's floorplan; the bank was current.
Global placement came out as in run 034 (-311.1 ps).

.. list-table::
   :header-rows: 1
   :widths: 20 40 20 20

   * - trial
     - box of ``u_timebase``
     - placed, SS
     - after the clock tree, SS
   * - run 034
     - none (band)
     - -22.3 ps
     - -53.5 ps
   * - A
     - channel 1/2, x 100 to 226 um
     - -398.9 ps
     - not run
   * - B
     - channel 1/2, x 82 to 142 um (west of the strip)
     - -451.4 ps
     - -359.8 ps
   * - C
     - as A, ages registered (RTL taken back)
     - -707.5 ps
     - not run

In both trials the bank outputs no longer led. The unit's own age compare
did, from the time register (``tick_count``) through the subtractions and
the two levels of comparison into ``other_deadline``, about 25 cells deep.

.. code-block:: text

   Startpoint: u_timebase/tick_count[8]_reg
   Endpoint: u_timebase/other_deadline[10]_reg
   ...
   u_timebase/_3973_/Y (AO21x2_ASAP7_75t_SL)         33.5  1325.0 ^
   slack (VIOLATED)                                         -398.9

That path already stood at -2.9 ps in run 034's band placement, so the
compare takes the whole cycle on its own, and in a channel about 9 um high
its cells spread along the channel and legalization pushes them away from
the strip and round the padded repeaters there. Placement cannot move the
registers towards the banks without lengthening the compare, so the top
sets no box.

Trial C registered each bank's age beside its deadline (commit b9346b9),
as the time that the same edge loads less the bank's output, so that the
compare would start from registers with no cycle count changed. The bench
runs that read the other subtable's limit passed unchanged. With the same
boxes the input path then missed: the prescaler's tick, the time's
increment and the subtraction came to -707.5 ps at placement (TNS
-52,927.1 ps), and a row-0 bank's output into its age register to
-608.6 ps. The RTL change was taken back (commit fc5972b).

.. code-block:: text

   u_prescaler/tick_reg -> u_timebase/g_side[0].age[55]_reg   -707.5
   u_bank_w0 -> u_timebase/g_side[0].age[12]_reg              -608.6

Trial B's global route was stopped before its end, and trial C's clock
tree was stopped. Not run in this run: the top's global
and detailed route, GDS, sign-off and the project's layout checks.

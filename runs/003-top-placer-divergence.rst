Top-level global placement diverged
===================================

The first global placement of the top, with the eight banks fixed, stopped
after 13 minutes.

.. code-block:: text

   [INFO GPL-0019] Utilization:                    23.441 %
   [INFO GPL-0029] Bin size (W * H):       0.612 *  0.891 um
         350 |   0.2329 |  6.072581e+05 |  +17.39% |  4.50e-06 |
         370 |   0.4901 |  2.158397e+06 | +142.65% |  8.65e-06 |
   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN).

The banks cover 85% of the core, and the spine's 30,000 cells crowd the
centre of the south band and the strip, next to the ports and the bank pins.
With 512 bins a side, each 0.6 um wide, the density gradient over those
narrow free areas blew up once timing-driven placement had inserted its
2,100 buffers. Trials on the same database:

.. list-table::
   :header-rows: 1

   * - density
     - bins
     - timing driven
     - result
     - time
   * - 0.60
     - 512
     - yes
     - diverged, GPL-0305
     - 13 min
   * - 0.80
     - 512
     - no
     - converged, HPWL 5.02e5 um
     - 1 min
   * - 0.80
     - 512
     - yes
     - diverged at overflow 0.21, reverted to a snapshot
     - 5 min
   * - 0.75
     - 256
     - yes
     - converged, HPWL 5.01e5 um
     - 5 min

The top now places at a density of 0.75 with 256 bins (1.2 um) a side
(``PLACE_DENSITY`` and ``PLACE_BINS`` in ``flow/config/xcm.mk``). The bank keeps
the defaults. Routability was not judged, since global routing is not part
of this flow yet.

==========================================================
026 Top: the band routes; timeouts bounded; the bank again
==========================================================

This run takes the top's detailed route past the three passes that bounded
it, on change C7 with setup repair on the global route (trial Y of run
025), and changes the bank's list manager so that timeouts have a bound at
any rate of timer jobs (change C8). The bank was closed again on the new
RTL, and the top was started on it (trial B). The top trials ran on 8
threads on cores 0 to 7 unless a row says otherwise, the bank on 3 threads
on cores 8 to 10.

Run 024's bank under release sign-off
=====================================

``signoff run signoff/xcm_bank.toml --release`` on run 024's bank, in a
clean checkout of commit a2ef4a4 with the locked limits compared, passed:
SIGNOFF PASS with 29 checks (frozen, antenna, rebuilt, levels and faults
not applicable). The release run itself had recorded the bank with
``--record`` only.

The band
========

Run 024's bounded route left 15,866 violations. By the nets they name,
11,177 touch the RDMA reorder buffer, 10,679 the TCP one, 2,143 the
answer slices at the top, 1,473 the timeout unit and 1,355 the supply
nets, spread over x 84 to 276 um and y 0 to 40 um. Global-route guide
demand in 24 um tiles, as a share of the raw tracks, shows the band as
dense as the bank's logic on M2 and M3 but not on M4 and M6:

.. list-table::
   :header-rows: 1

   * - worst 24 um tile
     - M2
     - M3
     - M4
     - M6
   * - routed bank, logic
     - 0.79
     - 0.63
     - 0.36
     - 0.08
   * - band, trial Y
     - 0.79
     - 0.61
     - 0.63
     - 0.45
   * - band, trial Z
     - 0.81
     - 0.63
     - 0.53
     - 0.24

About 800 to 880 nets of each reorder buffer cross any vertical cut through
it, in Y and in Z alike, and most of them span a few micrometres, so the
load is local density and not a crossbar across the band.

Trial Z placed each reorder buffer's entry registers in bit columns (35
columns 3.26 um apart, an entry's strip of ten rows above the other,
``flow/datapath.tcl``) before global placement. It lowered the band's M4 and
M6 demand and the first global route's overflow from 517 to 450, and ended
global route at -92.8 ps at SS (TNS -1.40 ns) and +3.0 ps at FF. Its first
detailed-route pass showed 3,046 violations at 20%, as Y did, and it was
stopped there to free the cores. The option stays in the flow, off.

Detailed route of trial Y
=========================

With no bound before the router's own end, trial Y's detailed route
(``ROUTE_ITERATIONS`` 24, trial Y2, from Y's global route) went:

.. code-block:: text

   iteration   0      1      2      3     4    5    6    7    8    9   10   11   12
   violations  34,970 15,217 13,692 2,177 654  326  282  242  237  218  140  122  84
   iteration   13  14  15  16  17  18  19  20  21  22  23  24
   violations  68  68  67  67  70  70  45  44  44  37  37  37

The router ended at its 24th iteration with 37 violations, 2 h 9 min after
it started. All 37 are on M6, 33 of them shorts, each between a top wire and
the supply shapes that a bank's abstract keeps on M6 at the edge facing the
strip: 18 at the channel 0/1 crossing (168, 168 um), 10 at the strip's foot
beside ``u_bank_e0`` (168, 48 um), 6 beside ``u_bank_w0`` (144, 72 um) and 3
further up. These are the places where the first global route overflowed
on M6 (187 in trial Y).

Run 024's bounded route stopped at 45,571, 16,916 and 15,866 after three
passes. After seven passes (trial Y, ``ROUTE_ITERATIONS`` 6) the 282 left
were 193 shorts and 42 end-of-line keep-outs, 160 of them on M6, in two
places: the channel under row 0 at the strip's foot (x 144 to 192 um, y 48
to 72 um) and the channel 0/1 crossing (168, 168 um), where the first
global route overflowed on M6 and M7. No antenna violation was left.

Trial Y's GDS after seven passes read, on extracted parasitics:

.. code-block:: text

   final, SS setup   -101.5 ps, TNS -4.68 ns
     u_s0/lane_arg[20]_reg -> u_bank_w3/lane_a_arg[20]
     u_s0/_552_ (INVx6) drives 8 bank pins: 123.4 fF, wire 681.7 ps,
     slew 2,035.8 ps at the pin
     u_bank_e0 -> banks_ready_reg                        -80.7 ps
   final, FF hold    -7.5 ps
     u_s0/lane_arg[65]_reg -> u_rdma_ingress/head_hash_east[4]_reg

The lane that misses was never buffered: one inverter in the band drives
about 450 um of routed wire to the four west banks' pins, because its
estimated slew and load stayed under their limits at placement and at
global route.

The clock on the same parasitics: the bank clock pins of rows 0 and 1
arrive 934 to 937 ps after the SS edge at the pin, those of rows 2 and 3
914 to 917 ps (22.8 ps apart, against the plan's 10 ps). The south half of
the H is the slower one: 4.2 ps more wire from the split, 3.8 ps more in
``clk_south_1``, whose net carries 134 um of wire (25 um of it on M6 and
7 um on M5, detours beside the overflow) against the north's 111 um on M7,
and about 11.5 ps more in the tap buffers it drives.

ECO on the routed top (trials E and Y2)
=======================================

The ``eco`` stage's repair pass on trial Y's seven-pass route (3 threads,
cores 8 to 10): ``repair_design`` buffered 471 nets for 539 slew
violations; ``repair_timing`` moved setup from -101.5 to -80.1 ps by
sizing, and could not buffer the lane nets (RSZ-0075, makeBufferedNet
failed on ``u_s0/lane_arg[20]``, ``[25]``, ``[1]`` and ``[10]``); hold
repair put in 422 buffers and took hold from -7.2 to +15.0 ps. The ECO
then had 2,033 nets to route again, and it was stopped in its first
detailed-route pass (6,126 violations at 30%) to free the cores.

The same repair pass on trial Y2's route of 25 passes (8 threads, cores 0
to 7) ran to its end in 1 h 25 min:

.. code-block:: text

   eco summary, trial Y2             before      after
   worst setup slack, ps              -101.4      -77.2
   worst hold slack, ps                 -7.6        6.9
   setup endpoints under target          160        111
   pins over the slew limit              200         84
   cells added / resized                 763 / 262
   nets routed again                    2024
   route violations                       37         10

Its incremental route went 20,102, 2,352, 1,490, 156, 31 and 25 in its
first passes and ended with 10 violations, all on M8 at the channel 0/1
crossing: the top's global-route settings open the layer above M7 at zero
capacity as a guard, the incremental global route put guides there when it
overflowed, and the ECO's detailed route, unlike the flow's own, was not
held to M7. Hold at FF is met after it; setup is still the lanes.

Run again with its detailed route held to M2 to M7 (``set_routing_layers``
as in the route stage), the same repair went 19,661, 3,390, 2,232, 801, 735,
693, 665, 647, 612 and 601 in its first ten passes, far above the first
run's 25 there, because the nets whose guides lay on M8 now had to find room
on M6 and M7 beside the overflow. It was stopped at its eleventh pass for
this record. The ECO's incremental global route itself has to keep off the
guard layer; the flow's ``eco.tcl`` is unchanged and the top keeps
``ECO = 0``.

Lanes buffered at placement (trial M)
=====================================

Trial M is Y with ``repair_design -max_wire_length 150`` at placement
(``MAX_WIRE_LENGTH``), from Y's global placement. It placed at -1.4 ps
(32,635 cells, 5,826.7 um2) and ended the tree at -14.5 ps at SS (Y
-45.9 ps) and -24.8 ps of hold at FF before the global route's hold
repair. Its first global route overflowed by 357 (M6 197, M7 156, M4 4),
against Y's 517 (M6 187, M7 299), with 1,072,073 um of wire.
At the end of its global-route stage setup read -96.2 ps at SS (TNS
-1.51 ns, Y -112.1 ps and -1.55 ns) and hold -18.8 ps at FF (Y -0.1 ps),
after 2,465 hold buffers on placement parasitics. The worst paths are still
the lanes from S0 to row 3, now through repeaters, whose global routes carry
130 ps of wire between two of them (389 ps of slew at the next input):

.. code-block:: text

   trial M, SS, u_s0/lane_east_quot[14]_reg to u_bank_e3/lane_a_quot[14]
   u_s0/_368_/Y (INVx4)           6.4 fF                     655.7 ps
   wire16577/Y (BUFx16f)         42.8 fF                     787.6 ps
   rebuffer26206/Y (BUFx6f)      37.3 fF  388.9 ps slew     1096.9 ps at the next input
   rebuffer26203/Y (BUFx6f)      34.7 fF  206.8 ps slew     1298.3 ps at the bank pin
                                                             -96.2 ps

The flow now uses the bound (``MAX_WIRE_LENGTH`` 150) for its lower
overflow and setup; M was not taken to a detailed route.

The top on the changed bank (trial B)
=====================================

With the bank of change C8 and the flow of commit 724b04f (the wire-length
bound and 24 router iterations), in the bank's clone on 8 threads on
cores 8 to 14, the top placed at -3.2 ps, ended the tree at -17.9 ps at SS
and -25.4 ps of hold at FF, and its first global route overflowed by 294
(M6 195, M7 85, M4 7) with 1,076,252 um of wire. The global-route stage
ended at -100.5 ps at SS (TNS -1.44 ns) and -14.7 ps at FF. Its detailed
route's first pass left 32,909 violations (trial Y2: 34,970). The route
was stopped in its second pass, to leave memory for the ECO trial.

The list manager (change C8)
============================

The interface specification gave the timeout delay under a stream of timer
jobs as a measured figure. A bound of 250 + 46n cycles held only up to one
timer job per 84 cycles a bank, and the sustained workload gives a west
bank one per 34: ``test=tmoload`` failed with a timeout 897 cycles after
its tick, and ``test=workload`` saw about 2,150. Steps rode in the job
queue, moves and expiries waited for every queued job, and most arms went
through a cascade.

The change, its two reviews (rows C8 and T1 to T11 of the review table)
and the model are described in the bank micro-architecture and the models
document. Jobs and the wheel take turns by a signed credit, steps leave
the job queue, an expiry gives way only to a job on its record applied
before the record fell due, a pass locks its buckets before its access,
and arms due 1 to 255 ticks ahead go straight to the fine wheel. Every
timeout leaves within 280 + 48n cycles of its tick at any job rate.

.. list-table::
   :header-rows: 1

   * - bench run, bound 280 + 48n
     - RTL before
     - changed RTL
   * - ``test=tmoload`` (one job per 34 cycles)
     - fails, 897 cycles
     - passes, worst 82 (n = 5)
   * - ``test=tmoflood`` (one job per 12 cycles)
     - fails, 1,661 cycles (n = 0)
     - passes, worst 69 (n = 7)
   * - ``test=tmostarve`` (lookups on a due record's bucket)
     - fails, 2,961 and 2,964 cycles (n = 0)
     - passes, 13 to 16 cycles
   * - ``test=workload``
     - fails, up to 1,930 cycles; 1.636 events/cycle
     - passes, worst 406 (n = 31); 1.669 events/cycle
   * - ``test=tmohold``, ``tmocascade``, ``tmobound``
     - pass
     - pass

The first version of the change failed ``tmostarve`` (2,960 cycles) and
its own bound in ``tmohold``. The pipeline model passes with 731,938
states in 173 s, and each of its 13 runs with a rule removed fails with
its own error (models document).

The bank closed again
---------------------

The bank was rebuilt by the flow from synthesis on the new RTL, with its
core width held at the outline of the freeze (``CORE_WIDTH`` 154.656 um,
which the measured cells would have made 154.170 um), so that the top's die
and pin plan stay as they are. 3 threads on cores 8 to 10:

.. list-table::
   :header-rows: 1

   * - bank
     - run 024
     - run 026
   * - cells at synthesis (sign-off)
     - 21,949
     - 21,836
   * - placed, SS setup
     - +6.6 ps (21,188 cells, 3,194.0 um2)
     - +80.9 ps (21,104 cells, 3,168.5 um2)
   * - global route, SS setup / FF hold
     - +33.3 / +14.6 ps
     - +24.2 / +14.7 ps
   * - detailed route, violations by pass
     -
     - 6,491, 1,165, 910, 11, 0
   * - extracted, SS setup / FF hold
     - +22.5 / +7.7 ps
     - +28.5 / +5.2 ps

Sign-off ran on these databases in a clone of commit 97797f3 placed where
it compares the locked limits (3 threads). The first run passed every check
but its record, since the change moved two recorded figures by more than
2%: sustained throughput 1.669 against 1.636 events per cycle and 16,264
timed endpoints against 16,776 (the list manager lost three 64-bit
registers). Run again with ``--record``: SIGNOFF PASS with 28 checks
(frozen, antenna, rebuilt, levels and faults not applicable, the record
written), setup +11.6 ps at SS and hold +5.2 ps at FF in sign-off's own
timing, 21,836 cells at synthesis. The bank's rows of ``runs/signoff.csv``
are this run's; the top's are still run 024's.

The sign-off bench and its mutation check judge the bank through the top
(``make ci`` in clean clones of commits 636f38d and 97797f3): 27 of 30
mutants and 18 of 20 control mutants caught. The first check left survivors
in the new list manager that no run caught; ``test=timers`` had stopped
reaching the coarse wheel, because the new manager puts deadlines up to 255
ticks ahead in the fine wheel. It arms its cascade records further ahead
again and now holds two new cases (``tmoclaim``, ``tmoshare``), which catch
four of them. The verification plan gives the other three as equivalent or
unobservable at the ports.

Not run
=======

The top on the changed bank past its first detailed-route pass (trial B),
its extraction, GDS and sign-off;
flat timing, port budgets and the clock script on any top of this run; a
balance of the top's clock; a detailed route of trial M.

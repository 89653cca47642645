Top-level congestion after placement
====================================

A trial global route of the placed top (``make xcm-congestion``, clock left
out, three rip-up rounds) showed heavy overflow. With 30 rounds it had not
finished after 38 minutes and was stopped.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M3             1050265        515155           49.05%             2 / 13 / 245781
   Total          4416337       1294437           29.31%            25 / 34 / 438016
   [WARNING GRT-0115] Global routing finished with congestion.

Sorting the overflow markers by place, almost all of it lay between x 100
and 220 um and below y 240 um, that is over the inner parts of the banks of
rows 0 to 2 and in the strip between them. The banks block M1 to M6, so only
M7 crosses them, and the picture showed the spine's placer filling the strip
and the channels with logic, which took the strip's lower layers from the
crossbar wires.

Soft placement blockages now cover the strip and the three row channels
(``flow/floorplan_xcm.py``). Global placement keeps the logic in the band,
while repair can still put repeaters there. The overflow fell to a third and
the placed timing still meets the target:

.. list-table::
   :header-rows: 1

   * - run
     - total overflow
     - over banks, H and V markers
     - in the strip
     - placed worst slack
   * - logic free to fill strip and channels
     - 438,016
     - 22,867 and 26,914
     - 848 and 3,953
     - +0.9 ps
   * - soft blockages over strip and channels
     - 141,491
     - 11,445 and 15,068
     - 541 and 3,083
     - -2.2 ps

The remaining overflow is mostly M3 (100,382) over the banks' edges and the
inner columns of rows 0 to 2, where the lanes and answer buses of the
lower rows come up. The plan's review (finding B4) expects those runs on M7
over the inner 50 um of each column, so the next step is a routing one:
layer assignment of the crossbar nets to M7, and a check of the bank pins'
access from the strip. The bank itself routes globally with no overflow
after 30 rounds (22.8% usage). Nothing was routed in detail.

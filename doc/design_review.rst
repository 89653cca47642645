=============
Design review
=============

The plan was reviewed before any design work by reviewers who had only the
requirements and the plan, each hunting one kind of failure: ordinary
operation (N), limits, errors and mode changes (L), and the budgets (B). A
second reading of the plan against the requirements added the cases S1 to S6.
Each row gives the failing case, its severity, the fix now in the design (or
the reason for none) and the test or run of this project that covers it.
Bench runs are named by their plusargs (for example ``test=review``) and
described in the verification plan.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 5 9 30 28 28

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - N1
     - serious
     - TCP disarms R and RDMA disarms its list neighbour P in one cycle.
       Either each unlink waits for the other's bucket and the bank
       deadlocks, or both use links read before the other ran, and R still
       times out after its disarm was answered.
     - The list manager makes one list change at a time, in request order,
       and reads the links itself when the change starts.
     - Bench ``test=timers`` (two neighbours of one list disarmed in one cycle, timeouts for the others only); pipeline Murphi model, and its run with links taken from the op's read, which fails.
   * - N2
     - serious
     - The list manager reads neighbour P to unlink R, and an update of P
       issues a cycle later. Both write the whole word, so either P.next
       points at R again or the update is lost.
     - List-manager lock on the neighbour's bucket from its read to its
       write; the arbiter stalls ops on it.
     - Bench ``test=timers`` (an update of the neighbour in each cycle from two before to six after the disarm); pipeline Murphi model, and its run without the neighbour lock, which fails.
   * - N3
     - serious
     - At time 0x5FF an arm with d = 4 gives T = 0x603 and coarse slot 6.
       The link finishes after the wrap has cascaded slot 6, so the timer
       fires a revolution late or is lost.
     - The wheel is chosen at link time from the list manager's own
       pointers; pointer steps and cascades are jobs in the same order; the
       cascade reads and clears the coarse slot in one step.
     - Bench ``test=timers`` (arms with d = 1 to 4 in the 12 cycles around a fine wrap, on every bank, also under full load); pipeline Murphi model, and its run with the wheel chosen by the op, which fails.
   * - N4
     - serious
     - TCP port stalled with its reorder buffer full; insert K waits at
       issue; a later RDMA lookup K issues first and misses.
     - Issue in acceptance order; a younger event passes only when it
       shares no bucket with any older unissued event of the other port.
     - Bench ``test=tables`` (insert held behind a full reorder buffer, and behind a bank without credits); insert Murphi model, and its runs with a free or head-only passing rule, which fail.
   * - N5
     - moderate
     - A lookup one to three cycles after an insert on the same bucket
       waits for the commit and leaves at about t0+16, over 13.
     - None to the structure: waiting for a bucket held by an older event
       is contention. The specification defines contention and bounds this
       case at 20 cycles.
     - Bench ``test=latency``: figure ``contended_latency_cycles`` (17 cycles), checked against 20.
   * - L1
     - serious
     - A core reset clears the acknowledge flop and read data after the
       register side has seen the acknowledge, so the master completes a
       read of zero and the four phases break.
     - The core end of the register handshake is reset by ``reg_rst_n``
       synchronized into ``clk``, not by ``rst_n``.
     - Bench ``test=l1`` (a minimum-length reset in every core cycle of a read and a write) and ``test=resets``.
   * - L2
     - serious
     - Gated flops get no clock edge during a synchronous reset, so a
       pending-insert slot keeps a random valid bucket and the bank stalls
       for ever.
     - The domain's reset is ORed into every clock gate's enable.
     - Bench ``test=resets`` from a random start state. The project's four-state Icarus run (``scripts/four_state.py``) from all-unknown state inserts into every bucket of every bank and passes on the routed netlists: 4,096 of 4,096 answers at the top (runs 018 and 020), and again in run 022.
   * - L3
     - serious
     - A bank with one credit gets the TCP and RDMA events of one cycle;
       both see the credit and issue, and the second op is lost.
     - The two events of a cycle are credit-checked together.
     - Bench ``test=backpressure`` (one bank flooded from both ports every cycle); insert Murphi model, and its run with credits checked one event at a time, which fails.
   * - L4
     - serious
     - ``tmo_ready`` held low builds a tick backlog; an arm computes T from
       the lagging pointer and fires early; a long hold wraps the backlog.
     - Deadlines come from the bank's own time; the backlog saturates at
       4,095 and drops further ticks with a sticky status; arms whose
       backlog plus delay pass a revolution are refused with RANGE.
     - Bench ``test=tmostall`` (``tmo_ready`` low for 300 and 20,000 ticks; arms with d = 0, 100, 16,000 and 16,300).
   * - L5
     - serious
     - An arm in flight across a fine wrap links into a coarse slot that
       was already cascaded.
     - As N3.
     - Bench ``test=timers``, as N3.
   * - B1
     - serious as raised
     - Response and timeout registers, clocked at the partitions'
       insertion, seemed to miss the 450 and 500 ps output budgets.
     - None: port budgets count from the mean clock arrival at the port
       registers, so insertion cancels; the port registers stay in the
       skew window.
     - Top-level sign-off timing with the SDC's output delays at SS; the
       skew script. In run 022's sign-off the worst output path is
       ``rdma_ev_ready`` from the core reset synchronizer (-56.4 ps at SS,
       -31.5 ps in run 020). The skew script fails at 146.6 ps at SS
       (run 022), with R0's registers the latest sinks.
   * - B2
     - serious as raised
     - Partition answer pins seemed to have only 320 ps inside against
       insertion plus clock-to-output.
     - None, for the same reason: inside the partition an output needs
       clock-to-output and a buffer.
     - Partition port budgets in sign-off timing at SS, which the bank
       passes (runs 016 and 022); flat timing from ``u_bank_e3`` to R0.
       On run 020's GDS, flat timing with joined parasitics misses hold by
       27.8 ps at FF from bank w3's answer registers to R0, and
       ``port_budgets.py`` finds 583 spine-facing pins over 650 ps at SS
       (worst ``u_bank_w1/cmt_b_commit``, 988.6 ps). Neither was run on
       run 022's databases.
   * - B3
     - moderate
     - A trunk split at channel 1/2 reached rows 1 and 2 at 54 um and rows
       0 and 3 at 162 um, about 44 ps of skew.
     - An H: first split at channel 1/2, second splits at channels 0/1
       and 2/3, every row tap 162 um from the first split.
     - Top clock tree report (eight partition clock pins within 10 ps) and
       the skew script. The tree puts the eight pins within 0.1 ps of each
       other at 331.4 ps at SS (run 018). Flat on extracted parasitics they
       are within 14.6 ps at SS and 12.0 ps at FF (run 022), over 10 ps.
   * - B4
     - moderate
     - A 6 um half strip has 218 M5 and M7 tracks against about 290 wires.
     - Long runs on M7 over the inner 50 um of each column, turning into
       the strip through the row channels; M3 used in the strip; lane and
       answer pins in the south part of the partition edge.
     - Top global route with all eight partitions, no overflow in the strip
       or channels. Not met: the first global route overflows by 472 with
       change C5 (runs 020 and 022) and by 290 with change C6 (run 023,
       trial R), mostly in the strip and beside it at channel 0/1.
   * - B5
     - minor
     - The trunk's band leg was planned on M7, which runs only north and
       south.
     - Band leg on M6.
     - Layer check on clock nets. Not run.
   * - B6
     - minor
     - Run-time SRAM Liberty copies without internal power still carry
       128.9 uW of leakage each.
     - Leakage removed from the copies as well.
     - The flow's Liberty copy step. Sign-off gives the bank 13.82 mW with
       its SRAMs included (run 018; 13.8165 mW recorded in run 022). A power
       report per macro has not been run.
   * - B7
     - minor
     - A reorder-buffer entry with two answer fields and four-way write
       selects nearly fills the spine's estimate.
     - One answer field per entry, overwritten with the response after
       pairing. To meet the clock at placement the entry now keeps a 10-bit
       record of each side's answer and one slice, and the response is
       formed in a staging register at the head (spine micro-architecture,
       section Reorder buffers). This change has had a review of its own,
       in section Review of the reorder buffer below.
     - Cell count of the spine at synthesis: 30,257 cells (run 016) against the estimate of 15,000, with two reorder buffers of about 10,800 cells each, since eight banks can answer one port in a cycle. The finding's fix is in, and the estimate is missed.

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 5 9 30 28 28

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - S1
     - serious
     - An RDMA insert K is held at issue by a missing credit, a later TCP
       lookup K catches up, both issue together, and the banks take lane A
       first, so the lookup misses.
     - An order bit with the two lanes tells every bank which op is older;
       the bank queues the older one first.
     - Bench ``test=tables`` (an RDMA insert held at issue by a missing credit, then a TCP lookup of its key issued with it).
   * - S2
     - serious
     - TCP update K waits behind another stalled TCP event, and a later
       RDMA lookup K passes because the rule compared it only with the
       oldest waiting event.
     - A younger event passes only when it shares no bucket with any older
       unissued event of the other port, including those in the ingress and
       hash registers.
     - Bench ``test=tables``; insert Murphi model, and its run with the head-only passing rule, which fails.
   * - S3
     - serious
     - With ``tmo_ready`` low, a pointer step waits for a paused walk, an
       arm waits behind the step holding its bucket lock, and lookups of
       that bucket block the bank's queue and then both event ports.
     - A pointer step or expiry is requested only when the expiry queue has
       room and the previous walk has finished; waiting ticks stay in the
       backlog, so arms and unlinks go on.
     - Bench ``test=tmostall`` (lookups in the buckets of waiting expiries while ``tmo_ready`` stays low); pipeline Murphi model, and its run with a pointer step during a walk, which fails.
   * - S4
     - serious
     - A disarm of B while the cascade moves A out of the same coarse list
       updates a list head by T and drops A, or the cascade links B again.
     - The detached list's head and tail are kept in registers; each move
       takes the detached head when it starts; unlinks of detached records
       update the registers.
     - Bench ``test=timers`` (disarms during a cascade); pipeline Murphi model, and its run without the detached-list registers, which fails.
   * - S5
     - serious
     - The top's IR-drop check has no source for the partitions' SRAM and
       cell current, so the top passes on the spine's current alone.
     - Sign-off charges a hardened block at the top with its own run's
       power, which includes the partition's SRAM figures; the partition's
       Liberty copies carry no SRAM power, so nothing counts twice.
     - Top IR-drop run with the partition's figure. Run 018 charged each
       bank with its own run's 13.82 mW. With the denser mesh, the top's ir
       check passes at 1.3869% on VDD and 1.5614% on VSS against 2%
       (run 020), and again in run 022.
   * - S6
     - serious
     - After the backlog counter saturates, the bank's pointers stay behind
       a global tick count, and a long timer expires almost a revolution
       early.
     - Each bank computes deadlines from its own time, which stops with
       its pointers when ticks are dropped.
     - Bench ``test=tmostall`` (20,000 stalled ticks, then an arm of 16,300 ticks that must not expire early).

Changes after the review
========================

Changes to the plan made after the review, each worked through the same
way against the requirements and the plan, with its failing case.

.. list-table::
   :header-rows: 1
   :widths: 5 9 30 28 28

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - C1
     - serious
     - The spine synthesized to 30,257 cells against its 15,000-cell
       estimate and grew to 41,702 cells (6,005 um2) with its clock tree
       and hold repair. In the 30 um band the global route of the top
       overflowed by 3,399 horizontally in the band alone (17,719 in all,
       run 016).
     - The band is 45 um: the spine's cells then take about 42% of its
       rows. The die grows to 326.5 x 474.1 um (+3.2%), and the trunk up
       the strip to 267 um (586 um from the pin), which puts the latest
       bank register about 4 to 9 ps later, against a margin of about
       9 ps under the 600 ps insertion cap. A taller band adds no track in
       the strip or over the banks, where most of the overflow is.
     - Run 017: band overflow 32 instead of 3,399 at the first global
       route (45 um, density 0.60). The flat clock check on run 022's
       layout reads 666.4 ps of insertion at an R0 register and 146.6 ps of
       skew at SS, over both caps.
   * - C2
     - serious
     - All 262 lane, answer and commit pins and 55 other pins of each
       row-0 bank lie on the strip's edges within 60 um of the band, and
       their wires reach the band only down the 12 um strip, which has
       about 640 vertical tracks: the wires of row 0 alone fill it. With
       the bank's abstract blocking M2 to M6 over its whole outline, the
       first global route of the 45 um band still overflowed by 8,378,
       most of it in the strip's lowest 20 um and over the row-0 banks
       beside it (run 017).
     - The bank's abstract keeps its own M6 shapes instead of a blockage
       over the whole outline, so the top routes on the M6 tracks the bank
       leaves free (about half of them over its logic, few over its SRAMs)
       and spreads the crossbar onto the M7 tracks over the banks. The
       vertical layers hold back less capacity in global routing. The
       bank itself is unchanged.
     - Run 017: 4,109 overflow at the first global route instead of
       10,348 with the blocked abstract and the same settings; sign-off's
       drc on the merged top GDS checks the top's M6 against the bank's.
   * - C3
     - serious
     - With C1 and C2, the first global route still overflowed by 4,109,
       most of it horizontally over the row-0 banks in their lowest 3 to
       13 um beside the strip, where the banks leave no horizontal
       capacity: the lowest lane and answer pins of row 0 stand right at
       the strip's foot, whose tracks are full, and turn sideways over the
       bank. Closing the row channels to the spine's logic instead
       (all stations in the band) overflowed by 57,526 in the band under
       the strip (run 018).
     - A 12 um channel between the band and row 0, kept free of the
       spine's logic like the row channels (``BAND_CHANNEL``): the wires
       from the strip's foot and the lowest row-0 pins spread in it before
       they drop into the band. The die grows to 326.5 x 486.3 um (+2.6%).
     - Run 018: 2,482 overflow at the first global route instead of
       4,109 with the same settings; the foot's tile 567 horizontal
       instead of 1,226.
   * - C4
     - serious
     - With C3 the strip's foot still carried 667 nets against about 700
       vertical tracks, crossed 955 times by their route guides: 390 of the
       row-0 banks, 197 that lead only to spine cells in the row channels
       and 58 to cells in the strip itself. Channel 0/1 held about 1,500
       cells beside the strip, 615 of them the timeout unit's per-bank
       registers, which global placement puts between the banks' expiry
       pins and the arbiter in the band (run 019).
     - Every legalization keeps cells out of the strip and out of the row
       channels within 15 um of it (``STRIP_SHOULDER``), and the timeout
       unit's cells start the first legalization in the band's top 20 um
       (``PLACE_BAND_MODULES``). Either change alone made the overflow
       worse.
     - Run 019 trial K2 on run 018's flow: 1,210 overflow at the first
       global route instead of 2,482; trial L on the whole flow of commit
       52f9681: 2,092 instead of run 019's 2,867. Its worst setup at
       global route in K2 (-500.5 ps) is response station R0, which the
       shoulders push away from the strip. Run 020 took C4 to GDS: the
       detailed route, bounded at three passes, left 69,310 violations,
       and setup read -253.0 ps at SS on extracted parasitics.
   * - C5
     - serious
     - With C4 the first global route still overflowed by 2,092 (trial L),
       in two places. All of row 0's wires climb the strip's foot from the
       band, about 390 nets against its 700 vertical tracks. In channel 0/1,
       legalization piled about 600 repeaters a side into the 18 um of
       channel next to each shoulder, and their wires overflowed there.
     - Row 0's pins more than 24 um above the bank's south edge are reached
       from channel 0/1 through a buffer placed there, and their wires run
       down the strip (``FIRST_ROW_SPLIT``, 259 nets). Cells in the row
       channels are padded by 20 sites for their legalization after repair,
       which spreads the repeaters over about 50 um of channel on either
       side (``CHANNEL_PADDING``).
     - Run 020 trials on the whole flow: 844 overflow at the first global
       route with the padding alone (trial M) and 472 with both (trial N),
       against 2,092; the strip's foot is clear, and what is left lies in
       channel 0/1 beside the shoulders. At the end of trial N's groute
       stage setup read -1161.8 ps at SS, on lane nets whose drivers the
       padding moved up to 57 um from the strip and whose global routes run
       on M2 and M3. Run 022 took C5 to GDS from a clean checkout: 69,691
       violations after three passes, setup -928.1 ps at SS and hold
       -21.2 ps at FF on extracted parasitics.
   * - C6
     - serious
     - With C5 the detailed route still did not converge: 37,275 of run
       020's 39,770 router violations lay in the band between x 96 and
       240 um, where global placement packed the spine at 55 to 75% of the
       area and up to 12,327 signal pins in a 24 um tile, against 61% and
       8,917 pins in the routed bank's densest tile. The band's global route
       was clean there with reserves of 5% on M3 and M5.
     - Global placement at a target density of 0.33 instead of 0.60
       (``PLACE_DENSITY``), so that the spine covers the band's whole width;
       R0's cells start their first legalization in the band like the
       timeout unit's, and the core reset synchronizer at the strip's foot;
       the band keeps a quarter of its tracks from the global route on M2
       to M6, as the bank does, through obstructions that stand only while
       it runs (``BAND_ROUTE_RESERVE``). Regions for the reorder buffers
       were tried first and failed in global placement.
     - Run 023: the band's worst tile after global route 7,693 pins at 55%
       (``scripts/band_density.py`` passes), first global route 290 with
       the reserve (trial R) and 323 without (trial Q), setup at the end of
       global route -599.0 ps (trial Q), again on the lanes. The detailed
       route's three passes left 45,571, 16,916 and 15,866 violations
       against run 022's 98,789, 69,817 and 69,691 (trial R). Trial R's
       GDS (run 023) reads -639.9 ps of setup at SS, 380 LVS shorts and 13
       failing DRC rules (17 with C5), with its router violations now at
       the strip's foot inside the band.
   * - C7
     - serious
     - Trial R's GDS missed setup by 639.9 ps on R0's answer slots into the
       reorder buffers. Timing-driven global placement keeps its repeaters
       where a unit's cells stood while it ran, and the flow then moved
       R0's cells into the band and left the repeaters up the strip, so
       ``ans_slot[22]`` ran about 460 um for 100 um of distance. S0's and
       the commit unit's last output inverters stood beside row 3.
     - Global placement's repeaters on every net of a moved unit are
       removed before legalization, and repair buffers the nets again; S0
       and the commit unit start in the band with the timeout unit and R0
       (``stations.tcl``, ``PLACE_BAND_MODULES``). Planned repeater
       stations on the lanes were tried in three variants and are not used.
     - Run 025, trial W: placed worst slack -2.6 ps (-18.1 ps before),
       setup at the end of global route -209.7 ps against -660.6 ps, hold
       -0.1 ps at FF, 13% less global-route wire; first global route
       overflow 517 against 290. With setup repair on the global route's
       parasitics (trial Y) -112.1 ps at SS. Not yet routed.
   * - C8
     - serious
     - The interface specification gave no bound for timeouts under a
       stream of timer jobs, only a measured figure. Against the bound of
       250 + 46n cycles that held at one timer job per 84 cycles,
       ``test=tmoload`` (one job per 34 cycles, a west bank's rate in the
       sustained workload) presented a timeout 897 cycles after its tick,
       and ``test=workload`` one about 2,150 cycles after. Steps rode in the
       job queue, moves and expiries waited for every queued job, and most
       arms went through a cascade.
     - The list manager's change reviewed below: jobs and the wheel take
       turns by a signed credit, steps are wheel work held only by an arm
       due at the next pointer, an expiry gives way only to a job on its
       record applied before the record fell due, a pass locks its buckets
       before its access, arms due 1 to 255 ticks ahead go to the fine
       wheel, and steps into slots known to be empty take no cycle. The
       bound is 280 + 48n cycles at any job rate.
     - ``test=tmobound``, ``tmoload``, ``tmoflood``, ``tmowindow``,
       ``tmohold``, ``tmostarve``, ``tmocascade`` and ``workload`` (1.669
       events per cycle) pass against 280 + 48n. On the RTL before the
       change ``tmoload``, ``tmoflood``, ``tmostarve`` and ``workload`` fail
       against the same bound. The pipeline model checks the new rules
       (see the models document). The bank was closed again (run 026).

Review of the reorder buffer
============================

The reorder buffer as built for run 007 (row B7) was reviewed on its own
against the interface specification and the spine micro-architecture. The
review covered ordering, the pairing of answers that arrive in different
cycles, allocation and release of entries, the full buffer and credits, long
stalls of the response port, core resets in mid-traffic, the staging
register, wrap-around of the entry index and the 16-entry limit. It found no
functional fault and one minor delay (R10). Every row is covered by the
bench run ``test=reorder``, which passes. For each suspected fault a copy of
the RTL with that fault put in was built and run, and the row names the runs
that fail on it. Eight answers for one port in one cycle, the widest write
into the entries, is reached by no run (five at most).

.. list-table::
   :header-rows: 1
   :widths: 5 9 30 28 28

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - none
     - An entry keeps its answer flags from its last use until the
       allocation register writes it, a cycle after issue. With the buffer
       empty, an event issued in cycle c takes the head entry, which in
       cycle c+1 still shows both answers in. If the head could leave then,
       the previous response would go out again for the new event.
     - None needed. The head leaves only while a written entry is
       outstanding, and entries are written in order, so the oldest written
       entry is the head.
     - ``test=reorder`` (40 single events 15 cycles apart after every entry
       has been used), passes. With the head gated by the entry count
       instead, it fails, and so do ten of the twelve other runs.
   * - R2
     - none
     - Pairs of lookups keep six ops queued in banks w0 and e0, then one
       insert a cycle goes out on w0 or e0. Its other answer comes six
       cycles before the one from the busy bank. The combiner sends nothing
       for such a pair, so the entry must set its pending flags when the
       second record is stored, and the head must wait for them. With one
       such pair done every cycle, up to nine entries owe messages at once
       and the lowest index wraps past older entries.
     - None needed.
     - ``test=reorder``, passes: inserts of both ports split this way, then
       every bucket filled until FULL, a delete and a second insert of each
       key. A copy that never sets the pending flags hangs in it and in ten
       other runs. A copy whose head leaves before its messages are taken
       fails it, ``test=peak``, ``test=workload``, ``test=timers`` and
       ``test=tmostall``.
   * - R3
     - none
     - For a split pair the holding register decides the insert from the two
       stored records: loads 2 and 2 go west, 3 and 2 east, a full bucket
       (MISS, load 4) loses to any reservation, and a hit on one side gives
       EXISTS and a release to the other. A wrong comparison commits the key
       to the wrong side, which shows only in later FULL answers.
     - None needed.
     - ``test=reorder``, passes: 14 load cases (0 to 4 on each side, key
       present or not) with either answer late, and each bucket then filled
       by inserts that can only go to it. A copy in which a tie goes east
       fails it, ``test=opcodes also=rob_east``, ``test=tables``,
       ``test=tmostall`` and ``test=mixed``.
   * - R4
     - none
     - ``tcp_rsp_ready`` is held low with 0, 6 or 14 TCP lookups waiting. A
       TCP insert K is split (its west answer late), then the RDMA port
       sends a lookup of K, an insert and an update on K's buckets. If the
       holding register waited for the response port or the head, K's
       commit or release would stay in the buffer, and the RDMA events would
       wait in the bank for the TCP port.
     - None needed. The holding register takes owed messages whatever the
       head and the response port do.
     - ``test=reorder``, passes: it waits for the other port's responses
       while the insert's port stays stalled (both ways round), and fails
       after 2,000 cycles. A copy that loads the holding register only while
       the response register can move fails it and passes every other run.
   * - R5
     - none
     - A split pair's message is offered to a bank in the cycle in which a
       same-cycle pair of the same port sends its own message to that bank
       on the same lane. The offer must wait a cycle, not be lost.
     - None needed.
     - ``test=reorder``, passes, and it reaches the case in two cycles. A
       copy that drops the waiting offer hangs in it, ``test=peak``,
       ``test=workload`` and ``test=timers``.
   * - R6
     - none
     - A split INSERT whose first answer is RESERVED and second HIT must
       answer EXISTS with the record, so the later slice must overwrite the
       insert context. With HIT first and RESERVED second the slice must
       stay. A late REFUSED answer gives RANGE with the record.
     - None needed.
     - ``test=reorder``, passes: every opcode and an ARM with d = 16383 on
       split pairs, with the hit on the late and on the early side. Copies
       that take the slice from the first answer only, or from a RESERVED
       answer as well, fail every run.
   * - R7
     - none
     - The head moves into a staging register that a stalled response
       register still holds, with ``rsp_ready`` low in random cycles. A
       release that does not wait for the staging register overwrites it and
       loses a response.
     - None needed.
     - ``test=reorder`` with random stalls of 50% on both ports while entries
       owe messages, passes. A copy without the wait fails it,
       ``test=tables``, ``test=backpressure also=older_odd`` and
       ``test=mixed``. ``test=peak`` still takes 2.000 events a cycle, so the
       staging cycle adds no bubble.
   * - R8
     - none
     - ``rst_n`` is asserted in cycle 4, 6 and so on to 30 of a stream of
       split pairs, in every second round with the TCP port held low. The
       holding register, the pending flags and the staging and response
       registers hold work for the old table. Any that survives the reset
       sends a message to a cleared pending-insert slot or a response that
       no event is waiting for.
     - None needed.
     - ``test=reorder``, passes: the same keys and buckets again after each
       reset. Copies without the reset of the holding register, of the
       pending flags or of the staging register fail it, and of the other
       runs only ``test=resets`` fails, from its random start state.
   * - R9
     - none
     - With its port stalled, the 16th entry is allocated while the head
       still owes messages. Issue on that port must stop until an entry
       leaves, and no entry may be written twice.
     - None needed.
     - ``test=reorder`` (14 lookups, three pairs of lookups and the split
       insert fill all 18 places of the stalled port), passes, as do
       ``test=tables`` and ``older_odd``. A copy that never reports the
       buffer full overflows in it and in ten other runs.
   * - R10
     - minor
     - The holding register takes the lowest entry index that owes
       messages, not the oldest entry. After the index wraps, an older entry
       at a high index waits behind younger ones, and while it is the head
       its port waits too. In ``test=reorder`` one entry waited 33 cycles for
       its messages with nine entries owing. A copy that takes the oldest
       owing entry first waited 22 cycles at most in the same run.
     - None yet: the RTL is frozen, and the finding stays open. The fix is
       to take the oldest owing entry first, counted from the head. Order
       and responses are not affected, only how long a bucket stays held.
     - ``test=reorder`` reaches the case and passes. The specification gives
       no bound for an event that waits for a bucket held by an older
       insert in this case, so no run can fail on it.

Review of the list manager change
=================================

The list manager's change for timeout lateness (row C8) was reviewed before
it entered the RTL, from the interface specification, the bank
micro-architecture, the change's description and a prototype, apart from
its design. The review worked concrete cases through the prototype by hand
and on the bench. It found no timeout that left early, was lost or
repeated, and no deadlock, but the stated bound failed in four ways (T1 to
T4). The change was revised and reviewed a second time, again apart from
its design (T7 to T11). Each fault that the bench can show has a run of its
own, listed in the verification plan.

.. list-table::
   :header-rows: 1
   :widths: 5 9 30 28 28

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - T1
     - serious
     - A lookup stream at one op per cycle to one bank, every fourth op on
       the bucket of a record that is due, keeps that bucket in flight at
       every reserved slot of the list manager. The expiry's read waited
       737 reserved slots, and the timeout left 2,960 cycles after its tick
       with n = 0, while no timer job could run. The RTL before the change
       fails the same way.
     - A pass takes the lock of each bucket it is about to read in the
       cycle before it enters its access (a move's own lock in IDLE, an
       expiry's in EXPIRE_HEAD, the neighbour locks in UNLINK_DECIDE and
       LINK_WAIT), so no new op on it issues and the pass misses at most
       one reserved slot. An assertion checks that no pass waits past its
       second reserved slot.
     - ``test=tmostarve`` (the stream in all four alignments) passes, with
       timeouts 13 to 16 cycles after their tick. It fails on the RTL
       before the change and on the first version of the change (2,960 to
       2,964 cycles).
   * - T2
     - moderate
     - The step check is registered, so in the cycle in which the due arm
       finishes it still holds the step, and the next queued job starts
       although the wheel has credit. The step then waits for six jobs, not
       five (204 cycles, not 170). The same one-cycle gap opened after a
       fast step taken in IDLE (34 of bank w0's 87 job starts in
       ``test=workload``).
     - The running arm leaves the step check in its last write cycle, and
       the wheel's turn ignores the pause after a step and a fast step in
       progress, so no job starts while a step is owed and the wheel has
       credit. The assertion written for this follows from the start
       condition itself and cannot fail, so the bench run below is the
       check.
     - ``test=tmohold`` passes (worst 105 and 144 cycles after the tick
       with n = 1, bound 328). It fails against
       the first version's bound of 110 + 44n on the first version (117
       cycles with n = 0) and on the RTL before the change (173 cycles).
   * - T3
     - moderate
     - The first version's bound excused two cases by adding four to n (an
       arm still queued when the pointer reaches the tick before its
       deadline, and a job on a record that is due), which the testbench
       cannot see, so a legal run failed its check. A stream of DISARMs of
       due records ahead of a timeout could also hold the walk without
       limit.
     - An expiry gives way only to a job on its record whose op was applied
       before the record fell due; later jobs find the record disarmed, as
       the specification's Ordering section allows. Both cases then come
       from at most five jobs and fit in the bound's constant term, and the
       bound has no exception.
     - ``test=tmohold`` (re-arms ahead of a due arm, and DISARMs of due
       records around their tick behind a full job queue) passes. The
       pipeline model's run without the claim fails.
   * - T4
     - moderate
     - Wheel work once started runs to its end, and the unsigned credit
       never repaid the overrun, so a 15-cycle job bought the wheel up to 22
       cycles and jobs got about one turn in 37 cycles during a cascade,
       below a west bank's one timer job in 34 cycles.
     - The credit is signed (7 bits, -23 to 63): the jobs get the overrun
       back before the wheel's next turn.
     - A scratch cascade of 120 records under one short job every 8 cycles
       gave jobs 1,633 cycles to the wheel's 1,631 (1,119 to 1,631 before).
       ``test=tmocascade`` (104 records) passes and reports the job rate;
       the specification gives the share, not a rate, so no run asserts a
       floor.
   * - T5
     - minor
     - The bound's text counted records in n, the testbench moves and
       expiries, so eleven records that move and then expire gave about 680
       cycles against 550 by the text.
     - n counts moves and expiries, the timeout's own move included.
     - The bound runs above.
   * - T6
     - minor
     - The depth of the step check left out the ARM target adder in front
       of it, and two sentences of the text were wrong.
     - Text corrected. The bank's placed timing is in run 026.
     - Run 026, bank placement and sign-off.
   * - T7
     - moderate
     - The testbench counted as moved every record armed before a wrap and
       due in the next revolution. Arms due 1 to 255 ticks ahead now go
       straight to the fine wheel, so twelve records armed at fine tick 250
       with a delay of 10 were checked with n = 11 instead of 0, and a
       timeout up to 528 cycles over the bound would have passed.
     - The testbench counts a record as moved only when its delay is at
       least 256 less the 24-tick window. A record moved behind a longer
       backlog is then left out, and its timeouts fail the check rather
       than pass a looser one.
     - Every bound run passes with the tighter count; the reviewer's case
       gives n = 0 for the first timeout (47 cycles, bound 280). Not yet
       run against an RTL copy that delays the expiry.
   * - T8
     - minor
     - n is defined from the last time the bank owed no wheel work, which
       cannot be seen at the pins. The testbench counts it over the 24
       ticks before the deadline instead, which fails a legal run whose
       cascade keeps the wheel busy longer than that.
     - None in the RTL. The specification now counts n from a tick that
       the ports show (tick S). The verification plan states how the
       testbench counts n over the 24 ticks up to the deadline instead and
       where that count differs from the specification's.
     - ``test=tmolong``: 120 records moved by one wrap keep bank w2's
       wheel busy for about 98 ticks before the first timeout. With n
       counted from the core reset, which is never below the
       specification's n and equals it here, all 120 timeouts pass (least
       margin 5,105 cycles). With the 24-tick window the run fails 15 of
       them, the first 935 cycles after its tick against a bound of 280
       with n = 0. The other runs keep the window, so their n stays an
       approximation.
   * - T9
     - minor
     - "The deadline had been reached" can mean the bank's time or its
       pointer. With a backlog of three, a DISARM applied at bank time T of
       a record due at T is answered and the timeout still leaves.
     - The specification says the bank's time, which is what the RTL and
       the testbench use.
     - ``test=tmohold``.
   * - T10
     - minor
     - The RTL's assertion that no record expires before a job applied
       ahead of its deadline compares over a 4,096-tick window, so a record
       armed 16,000 ticks ahead and disarmed 10 ticks later would read as
       reached, and an early expiry of it would not be flagged.
     - The assertion no longer works from the bank time. A simulation-only
       block of the list manager counts ticks without a wrap and notes, at
       every job push, whether the count had passed the record's deadline
       since its last ARM. Synthesis defines ``SYNTHESIS`` and never reads
       the block. The bank's netlist before mapping is the same cell for
       cell, and the mapped netlist (21,769 standard cells against 21,836,
       since ABC's result depends on the order of its input) was proved
       equivalent to the one before (run 027). The give-way logic itself is
       exact across the wrap. The bank with this change was built to GDS
       and signed off again (run 028, trial T10, 4 threads: SIGNOFF PASS,
       setup +2.3 ps at SS, hold +8.0 ps at FF).
     - Run 027: ``test=tmofar`` passes. On an RTL copy whose expiry writes
       the way next to its record, the run fails on this assertion, while
       the copy with the old window check passes the whole run. With the
       far ARM's delay cut from 16,000 to 100 ticks, the old check also
       fails.
   * - T11
     - minor
     - The worked example for n = 0 cannot happen as written (at most two
       jobs are queued behind a job that starts after an idle manager); the
       reachable worst case is 260 cycles, and the idle-start job is 43
       cycles, not 44.
     - None needed: both figures are conservative, so the bound stands.
     - By the state sequences.

Defects found on the laid-out design
====================================

These defects were found after the design had been laid out, by working
cases through the interface specification, the RTL and the constraints. All
five were mended at their causes in one change. Run 031 laid out and signed
off the bank on it, and took the top only through its clock tree and global
route; run 032 routed the top to GDS on that bank and did not sign it off.

.. list-table::
   :header-rows: 1
   :widths: 5 9 30 28 28

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - D1
     - serious
     - With ``tmo_ready`` low, the timeout (K, 3) waits at the port. At bank
       time 4 an ARM of K with d = 16,382 is accepted and given deadline
       (4 + 16,382 + 1) mod 16,384 = 3, and the waiting timeout then leaves
       after that answer. A consumer that compares deadlines takes it for the
       new timer's expiry and later drops the real one as a repeat. The same
       holds for any re-arm with d = 16,383 - (t - D) while the old timeout
       waits, and for DELETE, INSERT and ARM of the key.
     - Each bank keeps the deadlines of its timeouts until the port has sent
       them (``exp_left`` from the timeout unit) and refuses an ARM when
       ``a + d + 1 > 16383``, with ``a`` the age of the oldest waiting
       deadline, or every ARM once that age reaches 16,383. The
       specification's RANGE row and Ordering table state the rule.
     - ``test=tmorearm``: re-arms at a = 1, 2 and 40 ticks, alone and after
       DELETE and INSERT; RANGE at the aliasing delay, OK one tick less,
       (K, 3) exactly once. It fails on the RTL before the change.
       ``test=tmoblock``: every ARM of the bank refused from a = 16,383 until
       the timeouts have left, and the four cycles after a transfer.
   * - D2
     - serious
     - The master drives ``reg_req`` and the fields from one ``reg_clk``
       edge, and the fields reach their pins 2.5 ns after ``reg_req``, inside
       their 4 ns budget. The core used them at the third ``clk`` edge after
       the first that saw ``reg_req``, so a write of ``TICK_PERIOD`` was done
       as a read of ``ID``, and the next read returned the write's fields.
       The constraints gave the fields no input delay, so no timing check
       saw the skew.
     - A four-flop shift register behind the request synchronizer moves the
       access to the sixth edge, at least 6 ns after ``reg_req`` reached its
       pin. The constraints hold each field's path inside to 1 ns, which
       with the 4 ns budget settles it 1 ns before that edge.
     - ``test=regskew``: fields up to 4 ns after ``reg_req`` and the
       reverse, at eight phases of ``reg_clk`` against ``clk``, every write
       read back. It fails on the RTL before the change.
   * - D3
     - serious
     - Case A: a read is in its access cycle and ``rst_n`` falls so that the
       core reset reaches ``access = request & ~ack & rst_n`` within the
       setup and hold window of the next edge. ``ack`` and the read data,
       which the core reset does not clear, can then take the access in part
       or go metastable, and ``reg_ack`` can rise with mixed data. Case B:
       ``reg_rst_n`` alone falls into the synchronous reset of the request
       synchronizer, whose output drives the clock gate and data select of
       ``CONTROL`` and ``TICK_PERIOD``, which that reset must leave alone,
       so ``TICK_PERIOD`` can be written in part. The same pattern held at
       every clock gate enable and port handshake that used a synchronizer's
       output.
     - Every reset synchronizer passes its asynchronously cleared stages
       through two plain flops, and the domain takes its reset from the
       second of them. The asynchronous edge then stops at the first plain
       flop, which is a synchronizer stage, and every other flop, gate
       enable and output sees the reset change just after a clock edge.
     - A two-state simulation cannot show it. ``make reset-reach`` times
       the top's synthesized netlist in the functional mode, with the clear
       arcs followed, and fails if a reset pin reaches any endpoint outside
       a reset synchronizer. On the netlist before the change ``rst_n``
       reached 740 such endpoints (among them the read data flops
       ``u_regs/rdata``) and ``reg_rst_n`` 37. On run 031's netlist each
       reaches only its synchronizers' stage clears, their second stage and
       the first plain flop (4 and 8 endpoints), and the check passes.
   * - D4
     - serious
     - ``rst_n`` alone, while the engines and the completion block keep
       running: the event ports' ready and the response and timeout ports'
       valid fell at any point of the cycle, so a neighbour's flops could see
       one transfer both done and not done. The constraints hid these paths
       behind a false path whose reason, that the neighbours are reset with
       the block, no document asked of the chip.
     - With D3's synchronizers, ready and valid fall just after the second or
       third ``clk`` edge after the pin falls and the logic behind them is
       reset one edge later, so a transfer up to then is taken by logic not
       yet in reset. The false path stays only where ``scan_mode`` bypasses
       the synchronizers (shift mode and the flow), for the tester holds the
       resets steady there. The specification and the integration notes
       state the edges.
     - ``test=resetedge``: ``rst_n`` 0.2, 0.5 and 0.8 ns after an edge in
       mid-traffic and ``reg_rst_n`` 2, 5 and 8 ns after a ``reg_clk`` edge,
       failing on any handshake output, data output or ``reg_ack`` that
       changes off its clock edge. It fails on the RTL before the change.
   * - D5
     - moderate
     - Shift mode held ``scan_en`` at 1, and OpenSTA passes no clock edge
       through an ICG whose SE is held at 1, so no flop behind a clock gate
       had a timing path in shift mode at either level, and sign-off's shift
       checks left them out.
     - Shift mode holds the scan flops' SE pins at 1 instead and leaves the
       gates' SE on ``scan_en``, which is timed as an input with the scan
       ports' 2 ns budget.
     - The bank's placed database of run 031 in shift mode: with the old
       constraints 2,614 endpoints are unconstrained and an op queue entry's
       SI has no path; with the new ones none is unconstrained, and the same
       SI has 9,880 ps of setup and 40.8 ps of hold slack (ideal clocks).
       The bank's sign-off in shift mode in run 031.

Defects found after the mends
=============================

Two more defects were found on the mended RTL by working cases through the
interface specification. Both were mended at their causes in one change,
which changes the timer architecture, and that change was reviewed as the
plan was (section Review of the timer changes).

.. list-table::
   :header-rows: 1
   :widths: 5 9 30 28 28

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - D6
     - serious
     - D1's limit counted only the bank's own waiting timeouts. Key K is
       armed in ``u_bank_w2`` with deadline 3, expires, and its timeout waits
       behind a stalled ``tmo_ready``. DELETE K, INSERT M into K's old
       bucket, and INSERT K, which goes east into ``u_bank_e0``. There, at
       time 5, an ARM of K with d = 16,381 is accepted with deadline 3, and
       the waiting (K, 3) then leaves after that answer. A key deleted while
       its record is due but not yet expired can do the same, since the
       expiry may still pick the record up after the DELETE. The banks also
       kept separate times once one of them had dropped ticks, so a
       deadline from one bank could not be compared with another's.
     - The banks share one time: a bank with a nearly full backlog holds
       the ticks of every bank. Each bank shows its live deadline (the older
       of its oldest waiting deadline and its pointer time), the spine sends
       each bank the oldest of the other subtable, and the bank refuses an
       ARM whose deadline would reach it. The specification's RANGE row,
       ARM rule, Ordering row and ``TICK_LOST`` state the rule.
     - ``test=tmomove``: the case above, RANGE at d = 16,381 and OK at
       16,380, (K, 3) leaving exactly once. It fails on the RTL before the
       change. The case of a record due but not yet expired needs an
       expiry to start between a DELETE's answer and its job, which the
       ports cannot time, and rests on the argument in the bank
       micro-architecture, section Bank time and ARM.
   * - D7
     - serious
     - On a table whose records are all armed, every ARM, DISARM and DELETE
       of the measurement mix is a timer job, about one in 18 cycles per
       bank at 1.5 events per cycle. The list manager took a re-arm in 18
       cycles and an unlink in 14 on average, so its job queue filled and
       the banks held those ops at their queue heads. 6,000 records armed
       2,000 to 9,999 ticks ahead gave 1.325 to 1.370 events per cycle.
     - The manager goes ahead of the commit and the queue head and holds
       the head while it waits for a slot, decides on read data as they
       leave the SRAM, runs passes on one way in back-to-back slots, and
       reads an unarmed record together with its new list's head. A job
       takes at most 28 cycles, and the timeout bound was derived again from
       the new counts (180 + 34n, within 280 + 48n). A job queue of six
       entries gained 0.01 events per cycle and cost 0.8 points of the
       bank's utilization, so it stays at four.
     - ``test=armedload``: the case above, failing below 1.5 events per
       cycle. It fails on the RTL before the change.

Review of the timer changes
===========================

The shared time, the limit by the other subtable and the list manager's
new arbitration and access engine were reviewed like the plan, by working
cases through the plan, the bank and spine documents and the RTL. The four
findings of that review were fixed in the documents, and row S5, which came
from the top's layout, in the RTL. The review found the rule against a
stale deadline sound for moves between subtables, records due but not yet
expired, held ticks, the delay of the other subtable's figures and ages
near 16,383, and the new job counts and timeout bound right.

.. list-table::
   :header-rows: 1
   :widths: 5 9 30 28 28

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - S1
     - moderate
     - 1,500 records armed into one coarse slot, and 200 INSERT and LOOKUP
       pairs on fresh keys during its cascade at time 256: 12 lookups take
       more than 20 cycles, the worst 26, since the list manager goes ahead
       of the commit and the lookup. The specification promised 20 cycles
       on otherwise idle ports.
     - The 20-cycle bound is stated for banks whose list managers have no
       work, and the specification says that the manager's work can add to
       it. The requirement's latency bound is the uncontended one, 13
       cycles, which stays at 9.
     - ``test=latency`` for the idle case. No run checks a figure for the
       case during a cascade, since none is stated.
   * - S2
     - minor
     - With ``TICK_PERIOD`` 0 and a bank that cannot step, three ticks past
       the gate still reach the bank after its backlog has reached 4,090,
       not two as the documents said, and the specification did not say
       which ticks are dropped.
     - The documents give three ticks and the cycles from which ticks are
       held. A backlog stays at 4,093 or below, as stated.
     - The list manager's assertion that no bank drops a tick at a full
       backlog, in every run.
   * - S3
     - minor
     - An UPDATE issued just before a pass sequence starts to wait can write
       back in the middle of it, so its passes are not always granted in
       consecutive slots as the bank document said.
     - The sentence now says what the 28-cycle count uses, that the last
       pass is granted at most two slots late.
     - By the state sequences.
   * - S4
     - minor
     - The specification said that the other subtable's figures reach an
       ARM up to 12 cycles late. The path is five edges, and every ARM is
       applied at least five cycles after its acceptance.
     - The specification states the delay in cycles before the ARM is
       applied (six since row S5).
     - ``test=tmomove`` checks both sides of the limit in a steady state.
   * - S5
     - major
     - Found in layout (run 034). The banks' ``live_deadline`` outputs are
       registered in the bank and again at the spine's entry to
       ``u_timebase``, with one cycle of wire between them. The spine's
       registers were placed in the band at the south edge, up to about
       430 um from a row-3 bank's pins, and the top's global route ends at
       -239.4 ps on them. Placing ``u_timebase`` near the banks moved the
       miss into its own age compare, which takes the whole cycle, and
       registering each bank's age instead moved the tick and the
       subtraction into the input path (run 035).
     - The spine registers each bank's ``live_deadline`` and ``live_block``
       twice, first on the way from the bank and then at the compare. The
       figures reach an ARM six edges after the bank's state, at most one
       cycle before the ARM's acceptance, and the specification says so.
       Live deadlines only move forward, and a record armed after the
       figures were taken gets a deadline after its bank's pointer time,
       so the older figures refuse more, never less. At ``TICK_PERIOD`` 0
       up to six ticks pass in the delay, inside the 16 ticks of
       ``live_block``'s margin, so the age of 16,367 stays.
     - The lag checks of ``test=tmomove``, ``tmonext``, ``tmoage`` and
       ``tmotwin`` (verification plan), which fail on the RTL before the
       change. At the top, with the first registers of every row boxed
       halfway to the band, neither register stage is among the 20 worst
       paths after the clock tree, and the age compare into
       ``other_deadline`` meets with 0.1 ps to spare (run 037, trial T4a);
       the global route and sign-off are still to run.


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
     - Bench ``test=resets`` from a random start state. The four-state Icarus run of the finding is not yet a project script.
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
       skew script. Not run yet: the top is placed but not routed.
   * - B2
     - serious as raised
     - Partition answer pins seemed to have only 320 ps inside against
       insertion plus clock-to-output.
     - None, for the same reason: inside the partition an output needs
       clock-to-output and a buffer.
     - Partition port budgets in sign-off timing at SS; flat timing from
       ``u_bank_e3`` to R0. Not run yet: needs the routed levels.
   * - B3
     - moderate
     - A trunk split at channel 1/2 reached rows 1 and 2 at 54 um and rows
       0 and 3 at 162 um, about 44 ps of skew.
     - An H: first split at channel 1/2, second splits at channels 0/1
       and 2/3, every row tap 162 um from the first split.
     - Top clock tree report (eight partition clock pins within 10 ps) and
       the skew script. Not run yet: the top clock tree is later work.
   * - B4
     - moderate
     - A 6 um half strip has 218 M5 and M7 tracks against about 290 wires.
     - Long runs on M7 over the inner 50 um of each column, turning into
       the strip through the row channels; M3 used in the strip; lane and
       answer pins in the south part of the partition edge.
     - Top global route with all eight partitions, no overflow in the strip
       or channels. Not run yet.
   * - B5
     - minor
     - The trunk's band leg was planned on M7, which runs only north and
       south.
     - Band leg on M6.
     - Layer check on clock nets. Not run yet.
   * - B6
     - minor
     - Run-time SRAM Liberty copies without internal power still carry
       128.9 uW of leakage each.
     - Leakage removed from the copies as well.
     - The flow's Liberty copy step; partition power report (2.0, 1.2 and
       0.6 mW per macro) not run yet.
   * - B7
     - minor
     - A reorder-buffer entry with two answer fields and four-way write
       selects nearly fills the spine's estimate.
     - One answer field per entry, overwritten with the response after
       pairing. To meet the clock at placement the entry now keeps a 10-bit
       record of each side's answer and one slice, and the response is
       formed in a staging register at the head (spine micro-architecture,
       section Reorder buffers). This change has not had a review of its
       own; the testbench and the mutants cover it.
     - First synthesis cell count of the spine: 29,400 cells (two reorder buffers of about 10,100 cells each, since all eight banks can answer one port in a cycle), and 29,672 after the timing changes of run 007, against the estimate of 15,000. The finding's fix is in; the estimate is missed.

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
     - Top IR-drop run with the partition's figure. Not run yet: needs the
       routed partition.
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
     - Run 017: band overflow 2 instead of 3,399 at the first global
       route; insertion and skew across both levels from the top's clock
       tree report and the flat clock check.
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
       52f9681: 2,092 instead of run 019's 2,867. Not yet taken to a
       detailed route;
       its worst setup at global route (-500.5 ps) is response station R0,
       which the shoulders push away from the strip.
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
       on M2 and M3.

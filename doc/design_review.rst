Zircon-REDM design review
=========================

Before design work the plan was checked against the requirements by working concrete cases through
it and recomputing its budgets. Each row below is a fault shown by a failing case, with the fix that
went into the plan and the interface specification, or the reason for none, and the testbench run
or check that covers it. R1 to R14 come from that review and C1 to C6 from a second reading of the
plan after the fixes. P1 to P7 come from a reading of the replanned channel budget (the plan,
section Channel budget) against the requirements and the architecture before it was built. Run names are those of the top-level testbench. The
results are those of the bench runs under ``signoff run --only bench`` and of the CI checks at the
commit named in the README.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 27 23 10

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - R1
     - Two users on every PRB with a grid word read every cycle. Four queue words go to banks 0 to 3
       in the cycle that the egress reads bank 1, and if the read yields two users take about 3,930
       cycles, while if the write waits the seven-cycle bound of the scoreboard is broken.
     - serious
     - The read has priority, and a write that meets it waits one cycle in its bank's holding
       register and lands in the seventh cycle. ``OUTPUT_BANKS`` stays at 8, because with four
       banks every write group covers the bank being read.
     - Runs workload (two users on every PRB, ``mu2_symbol_cycles``) and backpressure (random
       gaps on ``egr_tready``). RTL assertions in the output queue that no bank is read and
       written in one cycle, that no word is lost and that no bank write comes more than seven
       cycles after its grid read.
     - workload and backpressure pass; no assertion fired
   * - R2
     - Three users on PRBs 0 to 9 of a data symbol. Grid word 0 gives six queue words to a write
       stage of four, and the walk stalls only on queue space, so words are lost or written late.
     - serious
     - The arbiter writes up to eight words per cycle, one per bank. The sequencer never reads grid
       words in consecutive cycles whose queue words add up to more than eight.
     - Run overlap (three and four users on the same PRBs, in data and DMRS symbols, every word
       checked against the reference model). RTL assertions in the output queue.
     - overlap passes
   * - R3
     - ``egr_tready`` falls while about four beats are still on their way from the partitions, with
       only the egress register to hold them. Popping only against that register gives one beat
       per round trip, about 19,700 cycles for two users.
     - serious
     - The stall buffer sits in the top and covers the pop-to-data round trip. Pops are sent
       against its credit, and the partition has no egress FIFO. Its data entries stand in a
       slice beside each partition, its tag entries beside the egress register.
     - Run backpressure (``egr_tready`` low for 1, 2, 5 and 100 cycles and for a long hold in
       mid-symbol, two users, every beat checked exactly once).
     - backpressure passes
   * - R4
     - With synchronous resets only, ``trst_n`` pulsed with ``tck`` stopped leaves the TAP where it
       was, a random MBIST start at power-up can run March C- over traffic, and
       ``ing{i}_tready`` stays high for two or three cycles after ``rst_n`` falls.
     - serious
     - Each pin forces its synchronizer into reset asynchronously and the ready outputs are gated
       by the synchronizer output. ``trst_n`` clears the TAP controller and instruction register
       directly, and the TAP's MBIST start is gated off in Test-Logic-Reset.
     - Four-state reset simulation with each clock stopped during its reset. Run reset_core
       (ingress offered in the first cycle after each reset). Run reset_tap
       (``trst_n`` pulsed with ``tck`` stopped, instruction register loaded from the first
       ``tck`` edge). Sign-off timing for recovery and removal on the reset pins.
     - reset_tap and the four-state check pass; recovery and removal not timed yet
   * - R5
     - N_ID 500 and 501, DMRS in symbols 2 and 11, and ``ctl_rst_n`` pulsed in symbol 5. Symbol 11
       is despread with N_ID 0, and nothing flags it.
     - serious
     - The scrambling identities and the carrier offset are copied into the core with the table at
       commit and change only at a slot boundary.
     - Run reset_ctl (control reset between the two DMRS symbols of a slot, non-zero identities,
       pilots checked against the reference model).
     - reset_ctl passes
   * - R6
     - A pilot (1 + j)/sqrt(2) through a flat channel arrives at 45 degrees, and a swap with a sign
       change keeps it there. Every port's estimate is then rotated.
     - serious
     - Multiply by the conjugate, I' = aI + bQ and Q' = aQ - bI, then form the cover sums and
       scale as in the interface specification, section DMRS pilots.
     - Runs overlap (four users on ports 0 to 3 with flat channels) and workload (pilots through
       flat channels), every pilot checked against the reference model.
     - workload and overlap pass, pilots exact
   * - R7
     - Users A and B on every PRB, both on port 0, with n_SCID 0 and 1. Stripping each pilot once
       before the crossbar gives B the channel of A plus a scrambled copy of its own.
     - serious
     - The splitter strips every pilot for both n_SCID values, and each covering user takes the
       result of its own n_SCID through the crossbar.
     - Run overlap (A and B on port 0 with n_SCID 0 and 1 and different channels).
     - overlap passes
   * - R8
     - At the cell figure of the sign-off limits a partition of 170 by 130 um would be far above
       54% utilization, and the cell check would still pass.
     - serious
     - None. The cell figure is only a ceiling on synthesis. The outline is held by the measured
       utilization of the placed partition and by the die area that joins the limits at RTL
       freeze.
     - Placed-partition floorplan check in CI.
     - placed partition at 53.8%, check passes
   * - R9
     - The Gold sequence counts from common resource block 0. With the carrier starting at CRB N,
       a skip of 1,600 alone misaligns every pilot.
     - minor
     - A carrier-offset register, committed with the table, and a skip of 1,600 + 12N.
     - Run overlap (carrier offset 3) and the other runs (carrier offset 0).
     - overlap passes (N = 3)
   * - R10
     - The north channel was named as a fallback but left out of the floorplan, and the die height
       added up to 284 um against 296.
     - minor
     - The north channel is listed, and the back-row egress can climb to it over its partition on
       M7 with no new partition pins.
     - Top's global-route congestion map at the column 2/3 cut.
     - passes at the cut: in the rebuild from a clean checkout (global-route stage of commit
       d0f99d8), 434 nets cross it in the south channel (79.6% mean, 85.7% peak use of its gcells)
       and 380 in the middle one (71.8%, 85.3%), against about 750 tracks each, with the stall
       buffer's slices placed beside the egress register; the north channel is not needed. The
       top's global route as a whole still overflows on 90,146 gcell edges, most of them single
       wires over the front-row partitions (back-row ingress and the slices' egress bits), and
       the detailed route left 150,702 markers (run record "Top clock tree and global route",
       section Rebuild from a clean checkout; ``runs/zircon_redm_congestion.png``)
   * - R11
     - The SRAMs have every pin on one long edge, and banks in a row along the north edge cannot
       face their pins to the logic. Four grid banks turned R90 need 336 um of a 170 um edge.
     - minor
     - Facing pairs standing upright with a pin channel between them, the grid at the north-west
       and the queue at the north-east.
     - Placed-partition floorplan check in CI (macro placement and orientation).
     - macro placement check passes
   * - R12
     - A divided ``ctl_clk`` in shift clocks a control flop on every second pulse and breaks every
       chain that passes through it.
     - minor
     - The chip's clock controller passes the scan clock to ``ctl_clk`` undivided while
       ``scan_en`` is high (the integration notes, section Test-mode clocking), and the shift
       constraints time ``ctl_clk`` at the shift period.
     - Scan shift simulation with every clock at the shift rate.
     - 32 of 32 chains shift on the final netlists of both levels (``make gate-scan`` on a
       netlist written from the top's global-route database, byte-identical to ``final.v``, with the
       partition's ``final.v``; rebuild from a clean checkout)
   * - R13
     - Error counters on ``ctl_clk`` miss one-cycle core events that fall between its edges.
     - minor
     - The counters count in the core and are read synchronously from ``ctl_clk``.
     - Run malformed (two short symbols ending in adjacent cycles, counters checked).
     - malformed passes
   * - R14
     - A 16-cycle list broadcast in front of a walk takes most of the margin on the single-user
       symbol time.
     - minor
     - A newly active list is broadcast as soon as the previous walk ends, during the ingress of
       the slot's first symbol.
     - Run table_change (``su_symbol_cycles`` across table changes at slot boundaries).
     - table_change passes, su_symbol_cycles 1,669
   * - C1
     - A core reset in mid-symbol leaves the streams cut at different beats, and the walk could
       pair symbols wrongly or hang.
     - serious
     - The beat count drops a short or long symbol, so the tail after the reset arrives as a short
       symbol. A walk starts only when all eight streams hold a complete symbol with the same slot
       and symbol, and older ones are dropped (the interface specification, section Ingress).
     - Run reset_core.
     - reset_core passes
   * - C2
     - A transition test that passed the undivided clock to ``ctl_clk`` during capture would run
       the control domain at twice its signed-off rate.
     - serious
     - ``ctl_clk`` is undivided only while ``scan_en`` is high, and capture is timed with the
       divided clock (the integration notes, section Test-mode clocking).
     - Sign-off timing in capture mode. Scan shift simulation.
     - the top's first whole sign-off run timed capture with the divided clock: setup -631 ps and
       hold -460 ps at SS, the same paths as in func, on the first detailed route (listed in
       ``signoff/pending``); scan shift passes on the final netlists
   * - C3
     - A core reset during the list broadcast leaves the partitions' list copies mixed or empty.
     - serious
     - After every core reset the active table is sorted and broadcast again before the first
       walk.
     - Run reset_core.
     - reset_core passes
   * - C4
     - Taking the egress tags from the partitions' run records needs a store of 512 or more
       records in the top.
     - serious
     - The egress merge forms each beat's tag by stepping through the active sorted list in pop
       order. The partitions' per-cycle write counts are compared only to raise the mismatch
       status.
     - Runs workload and backpressure.
     - workload and backpressure pass
   * - C5
     - The skew between the ``clk`` and ``ctl_clk`` pins was neither limited nor in sign-off. A
       chip clock tree could break the control-to-core paths unseen.
     - serious
     - A skew limit in the integration notes, section Clocks, and the same amount added to the
       setup and hold uncertainty between the two clocks in every mode in which both run.
     - Sign-off timing.
     - SDC carries the allowance; the top's first whole sign-off run timed it and fails setup
       (-631 ps) and hold (-460 ps) on the first detailed route, ``ctl_clk`` paths among them
       (CSR read data, table shift paths), with the pin skew between the two clocks' port
       registers over its bound (listed in ``signoff/pending``)
   * - C6
     - A table change could retag beats of the previous slot that are still queued.
     - serious
     - A committed table takes effect only when no walk runs and the egress has sent every beat
       walked so far, so each beat is tagged with the table its symbol was walked with.
     - Run table_change.
     - table_change passes
   * - P1
     - The first replan interleaved the die pins of a column's two ingress streams, so that stream
       2c+1 no longer lay east of stream 2c. The fronthaul decompressor abuts the block and cannot
       reorder them.
     - serious
     - Each stream keeps its own span: the front stream over the west half of the partition pins
       that both feed, the back stream over the east half, in the partition's pin order. Bits step
       up to 27 um in a channel, 70 tracks at most.
     - The pin order file written by the floorplan stage.
     - ingress 0 to 7 west to east, each bus bit-ascending, in the trial floorplan of the replan
   * - P2
     - With the ingress under the partitions, 539 egress pins at 0.192 um from ingress 7 end at
       770.5 um, past the die's usable 767.0 um.
     - serious
     - The egress takes 0.144 um (three M5 tracks) and ends at 745.6 um.
     - The floorplan stage's own check on the south edge.
     - passes in the trial floorplan
   * - P3
     - Slices beside their partitions had missed setup by up to 73 ps (pointer copies 650 um from
       the egress merge), and the replan placed them there again with no timing budget.
     - serious
     - The slices stay with the timing-driven placer. Only the channel stages are placed by query.
     - Placed timing of the top.
     - placed setup +50.0 ps and hold +21.6 ps in trial 1 (run record "Top route replan, first
       trials")
   * - P4
     - Fixing about 6,300 flops by query repeated the fence trial that made the global placer
       diverge.
     - moderate
     - Only the 2,112 stage flops are placed by query, in the nine channel rows next to each
       partition's pins.
     - The global placement's overflow and wire length.
     - the trial global placement converged (see the run record of the replan)
   * - P5
     - The M7 capacity over a partition left out the spacing beside the supply strap pairs, and
       the straight-line rule ignored crossings that fall on a strap or between M5 and M7 tracks.
     - moderate
     - 2,383 tracks over a partition and 722 over an ingress span. A crossing takes the nearest
       free M7 track and makes its offset in the channel.
     - Global route overflow.
     - passes at global route: with the back-row pins off the strap spans and the partitions
       taken as CORE cells by the global router, which had blocked M7 over them, no vertical
       overflow is left (17 units on M5 and M7) in the release rebuild's global route of commit
       519d6a6 (run record "Top route replan, first trials", section Second trials)
   * - P6
     - The south channel at column 3 carries about 390 tracks against a planning figure of 380,
       and the north channel fallback would make the gather about 1,100 um long.
     - moderate
     - Each row's bits take their own channel: the back row's slices stand east of the egress
       pins, so that the south channel west of the pins carries only the front row's bits, and
       both output registers stand under their pins (the plan, section Channel budget). Room
       for the registers beside the pins and a place for stream 4's slice are not found yet.
     - Global route overflow and channel use at the column 2/3 cut.
     - open: the release rebuild's global route of commit 21406f4 overflows on 12,645 gcell
       edges in column 3 between x = 600 and 700 um. Trial global routes of placements on the
       release partition, without a clock tree (run record "Top route replan, first trials",
       section Third trials): 4,475 edges with the back row's slices in the east channel (trial
       13), 4,376 with one of them in the north channel (trial 18), 7,901 to 47,501 with eight
       other arrangements. The stages of commit 3588afa (trial 13's arrangement) gave 23,543
       edges at the global-route stage, under the egress pins where the clock tree and hold
       buffers had filled the rows, with placed setup
       +15.87 ps (an ingress crossing of stream 1, as in the rebuild's +16.92 ps) and hold
       +24.62 ps, so the arrangement was taken out again. The same stages with room left for
       the registers in the east channel (trial 19) gave 47,060. With the partition's south
       band of M6 opened to the top (commit acbb71f) the release placement of commit a1dc705
       routes globally with 249 units over (16 gcells at the ingress pins of streams 6 and 7),
       against 11,376 without it (run record "Top route replan, first trials", section The M6
       band over the partitions). Detailed route and sign-off on that partition are not run yet.
   * - P7
     - Hold on the ingress crossings: inputs are timed from the top's mean register arrival, a
       partition's flops were up to 48.9 ps later at FF, and buffers can stand only at a
       crossing's ends.
     - moderate
     - The partitions' flops are balanced to the top's at FF as well as SS (the plan, section
       Clock tree).
     - Sign-off hold at FF.
     - open

Rebuild on the repaired RTL
===========================

Both levels were built again from an empty ``build/`` on a fresh clone, the partition at commit
b399541 (its stitch stage again at deda674) and the top at commit 7c35e9a (the same with the back-
row ingress step of the placement
stage), ``make top-route`` and then ``make top-eco`` at ``NUM_CORES=8``.

Partition
---------

The partition's RTL and scripts are those of the band's rebuild, and every figure came out the
same: no router marker, and after the ECO setup +26.91 ps at SS, hold +14.47 ps at FF, no pin over
the slew limit (route step 17 minutes). The partition's stitch stage ran again under the new
stitch script and wrote the same database, so its later stages found their inputs unchanged.

Top through the tree stage
--------------------------

The stitch stage puts a lockup latch between each head flop and its partition's ``scan_in`` pin::

    32 segments, 11576 flops, 360 to 361 a segment, 71 lockup latches

That is 32 entry latches, 32 exit latches and seven at clock changes. The first tree stage gave
setup -141.95 ps at SS and hold -69.37 ps (2,822 hold buffers). Only 15 endpoints missed setup,
14 of them back-row ingress pins. The worst, ``ing7_tdata[44]`` to ``u_stream7`` at -131.95 ps,
went from its port at x = 656 um through a wire buffer that placement had legalized into the
north channel at (595.0, 302.7) and back down to the pin at (639.4, 162.5), three long wires of
65 to 76 ps each.

The placement stage now gives each of the 556 back-row ingress inputs one ``BUFx16f`` beside its
port, driving the M7 wire straight to the partition pin, with the nets and the buffer kept from
later repairs (commit 7c35e9a). The tree stage then reads:

.. list-table::
   :header-rows: 1

   * - Figure
     - First
     - With the ingress step
   * - Setup at SS
     - -141.95 ps
     - -48.62 ps
   * - Hold at FF
     - -69.37 ps
     - -69.21 ps
   * - Hold buffers
     - 2,822
     - 2,813
   * - ``core_clk`` port registers from the mean
     - 
     - 23.8 ps at most, bound 45.2 ps
   * - ``ctl_clk`` port registers from the mean
     - 
     - 20.2 ps at most, bound 90.4 ps

The one setup miss left is a scan path timed in func mode: the exit latch ``scan_lockup_4_1``
(on ``core_clk``, open while it is low) into the first ``ctl_clk`` flop of segment 4 in
``u_table``, 250 um away, with half a ``clk`` period and a branch 177 ps later at the latch than
at the flop. The global route leaves 33 congested gcell edges, all at the south-east corner
under the egress and ``ing6`` pins.

Route
-----

The detailed route took 48 minutes at twelve threads and seven passes to no marker (27,512,
3,289, 2,285, 67, 8, 7 and 0), with no antenna violation.

ECO
---

On the extracted route, before the ECO, setup is -95.80 ps at SS and hold -102.44 ps at FF, with
131 pins over the slew limit at SS (worst 660.20 ps at ``u_egress.g_slot[1].beat[33]``). The clock
balance step found the routed tree 763.9 to 888.5 ps for the top's ``core_clk`` flops and 777.4
to 818.9 ps for the partitions, and added 176 delay buffers, after which setup read -126.67 ps
and hold -61.75 ps. The repair step (11 minutes) added 2,062 cells and left hold at -2.27 ps and
setup at -50.99 ps in its own timer. The route step then stopped::

    eco.tcl: 17154 markers after the incremental pass on 3941 stripped nets
    eco.tcl: detailed route failed: eco.tcl: 17154 markers after the incremental pass, over 11823, so it has routed far more than the repair changed

That bound was three markers a net, from the partition. The step was run again by itself on the
repair's database with a bound of six (commit 251640f): it kept the route's wires (the pass
followed the first one's figures exactly) and went on, but its second pass, which rips up only
the nets at markers, had 11,899 markers left at nine tenths after 31 minutes, where the route
stage's second pass had taken 27,512 to 3,289 in 19. It was stopped.

The route step at the top now strips every signal net in its first router session and keeps
the wires of the clock tree (the nets that the tree stage marked as clock nets) and of the
back-row ingress nets, 3,065 nets in all, marked fixed for the router, which then runs its own
schedule as in the route stage (commit 251640f). A first try that stripped the
signal nets but kept the stepped passes left 28,740 markers after the first pass and 19,960 at
two fifths of the second after 15 minutes, and was stopped too. The router's own schedule took::

    28,740   2,784   1,403   47   0 markers           (five passes, 64 minutes at 12 threads)
    eco.tcl: nets_stripped 54067
    eco.tcl: nets_rerouted 42396
    eco.tcl: other_nets_rewired 49

The 49 nets that the router rewired though they were kept fixed are clock nets under clock gates.
No cell of the route moved or went, 2,062 were added and 81 resized (36 of those moved). The
router's standalone checker, which the stage keeps for the record only, reads 865 markers on the
route before the ECO and 940 after. On the new route's extraction:

.. list-table::
   :header-rows: 1

   * - Figure
     - Route, before the ECO
     - After the ECO
   * - Setup at SS
     - -95.80 ps
     - -158.61 ps
   * - Hold at FF
     - -102.44 ps
     - -14.89 ps
   * - Pins over the slew limit at SS
     - 131 (worst 660.20 ps)
     - 66 (worst 831.83 ps, ``wire19336/A``)

Hold is nearly repaired, but setup is worse than on the route. The worst path,
``g_channel[3].u_slice.read[1]`` to ``u_egress.g_slot[0].beat[379]``, loses 172.5 ps on one wire
(57.6 fF behind a ``BUFx16f``, 520 ps of slew at ``place13835/A``) that the new route laid longer
than the repair's estimate, and its capture branch is 94.8 ps earlier than its launch branch.
Of the 557 setup endpoints below zero at SS, 448 are ``egr_tdata`` ports behind
``u_egress.head``; at FF the worst hold paths are the input ports ``scan_in[14]`` (-28.90 ps)
and ``ing4_tdata`` into ``u_stream4`` (-25.77 ps). These figures come from a timing session on
``eco.odb`` with ``eco_after.spef`` (the final stage reads the same: setup -158.61 ps, hold
-28.90 ps over both corners and the test controls held). The ECO has no second round yet.

The route step was run by itself on the repair step's database of the stage run before, and the
stamps of both levels' ECO stages were then written for the committed script, so that ``make``
went on to the final stage. The script's change does not act at the partition (its first-pass
bound only grew), whose ECO was not run again in this clone; a rebuild from an empty ``build/``
runs both.

Final stage and supply pins
---------------------------

Sign-off's grid check on the first final database found 1,112 supply pins on no net: the 556
back-row ingress drivers that the placement stage adds and keeps from repairs, which
``global_connect`` leaves alone. The final stage now ties them too and stops if any supply pin
is left on no net (commit c009641); the count read 1112 on the first final database and 0
on the second.

Scan
----

``make handoff`` ran the chain check on the final netlists::

    32 chains, 48304 of 48304 scan flops, 1508 to 1510 a chain, 71 lockup latches
    SCAN CHAINS PASS

Every partition crossing has its latch: each chain enters its partition through
``scan_lockup_<chain>_0`` after its head flop, and leaves it through an exit latch. The same check
was run on a netlist written from the route's database (before the ECO), where it passed, and on
a copy of that netlist with chain 5's entry latch removed (its output net joined to its input
net), where it failed::

    scan_chains: chain 5 enters u_stream1 without a lockup latch after its head flop
    SCAN CHAINS FAIL

``make entry-crossings`` (``flow/entry_crossings.tcl``, commit 59aec0d) times the 32 entry
crossings in the shift mode on the flat hierarchy of the final netlists with their extractions,
at each corner in a session of its own: from the head flop to the latch, and from the latch
through the partition's ``scan_in`` pin to its first scan flop. Worst hold over the 32::

    entry_crossings.tcl: 32 crossings with a lockup latch at SS in shift, worst hold 126.38 ps
    entry_crossings.tcl: 32 crossings with a lockup latch at FF in shift, worst hold 61.76 ps

The worst of each corner is on the head flop's side; from the latch to the first flop the hold
slack is above 5,000 ps, half the 10 ns shift period. On the route's netlist and extraction the
figures were 112.40 ps and 51.73 ps, and with chain 5's entry latch removed the check failed on
``u_stream1/scan_in[1]`` (driven by a repeater, not a latch).

``make gate-scan`` shifted a pattern through all 32 chains of the final netlists as the hand-off
chain map gives them (Icarus: compile 436 s, run 2,976 s)::

    cells checked after 1510 edges: 32 of 32 chains hold their pattern
    SCAN-SHIFT PASS: 32 of 32 chains

Sign-off
--------

The top's whole run, ``signoff run signoff/zircon_redm.toml -j 12`` on the final stage of commit
c009641 (48 minutes to its last check, drc)::

    SIGNOFF FAIL zircon_redm (not signed off): 21 passed; failed: equiv, rtl, ir, drc, lvs, clocks,
    levels, record; open: slack, electrical; not applicable: frozen, antenna, rebuilt

- equiv and rtl failed on the 32 partition ``scan_in`` pins alone ("unmatched macros"): the
  entry latch that drives each of them is only in the final netlist. The configuration now holds
  ``redm_stream/scan_in`` low in the functional comparison, as the partition reads it only in
  shift (commit e6e95ad); ``--only equiv,rtl`` with it: both pass, 6 of 6 items each.
- lvs, drc and clocks failed only on their pending rows, under which nothing failed: lvs finds
  no short, drc finds no marker in the 500 of 2,496 windows that the deck drew, and the
  ``core_clk`` port skew is within its bound. Those rows are removed.
- ir failed only on its pending row too, but it ran before the partition's own run in this build
  (levels, below), so no partition counted at its own run's power, and its figure does not stand.
  With that power, under the limits before commit 11889c5, the top missed (1.96% on both nets),
  and the row came back; under the current limits it passes (run record "Clean rebuild of the
  second ECO round").
- levels: no run of the partition had judged this GDS in this build. The partition's whole run
  there, ``signoff run signoff/redm_stream.toml -j 12``, ended ``SIGNOFF PASS redm_stream: 29
  passed``, and the top's ``--only levels`` then passed.
- record: ``runs/signoff.csv`` holds the top's figures of an older run (cell area 8,691.6 against
  8,889.8 um2 here, core and die areas of the layout before the corrected abstract).
- slack, open: setup -158.61 ps at SS in every mode but shift (92 endpoints in func), output setup
  -33.36 ps (149 of 615 ports), hold -14.89 ps at FF (112 endpoints) and -4.59 ps at TT (5).
- electrical, open: 66 pins over the slew limit at SS, 43 at TT, 42 at FF (worst ``wire19336/A``,
  831.8 ps), and 494 ports meet logic with no buffer between (``csr_awvalid``, ``ing0_tdata[0]``
  and 492 more), which is not traced yet.
- Passed: lock, size, placement, structure, design, grid (after the supply-pin fix), bench,
  crossings, coverage, macros, parasitics, corners, power, gatesim (24 of 24), routing, mutants,
  exceptions, constrained, sdc, goals, faults.

Not run on this rebuild: ``make gate-mbist``, ``gate-mbist-fault``, ``gate-reset``,
``gate-reset-fault``, ``gate-scan-bad-maps``, ``check-targets``, ``flat-sta`` and ``ir-split``.

Second ECO round
----------------

``make top-eco2`` (commit 816bcc8) runs ``flow/eco.tcl`` again with ``ECO_ROUND=2`` on the first
round's routed database and its own extraction, and the final stage now reads its ``eco2.odb``.
The first round's sections above describe the final stage of commit c009641, on ``eco.odb``. This
round was run in the same clone; ``flow/eco.tcl`` had changed only by the round's names and the
calls below, so the stamps of both levels' first ECO stages were written again for the committed
script (``make`` then went on without running them), and a rebuild from an empty ``build/`` runs
them.

What the round adds at the top (``flow/zircon_redm/eco_second.tcl``):

- Port buffers: each port that met logic or a partition pin gets a ``BUFx4_ASAP7_75t_R`` at the
  port, which the round's legalization places (its loads behind it for an input, between the gate
  and the port for an output). It buffered 495 ports: 484 front-row ingress inputs that went
  straight to a partition pin, the eight ``ing*_tready`` outputs behind an ``AND2x2``, and three
  inputs into gates and two into flops. Sign-off's electrical check had counted 494 of them on the
  first round's final stage; the 495th is not traced.
- Crossing nets: on the first round's route, 31 of the 33 nets over the slew limit ran 143 um up
  a column channel on M3 or M5 between the south and the middle channel (the first round's
  incremental global route had seen none of the route's other wires and took the lowest free
  layer). A net whose pins lie on both sides of a partition row and whose global route runs at
  least 20 um in a column segment on M2 to M6 is made anew with the same pins and globally routed
  alone on M6 and M7. Before that, on the first round's database with the same repairs left out,
  a region adjustment of 0.99 on M3 and M5 in the column segments kept 119 of 198 such nets in the
  columns, and one of 1.0 had not finished its global route after 20 minutes.

Repair step (15 minutes): 495 port buffers, 55 clock delay buffers from the balance step (after
which setup read -182.20 ps at SS and hold -13.20 ps at FF), 38 slew buffers and 7 resized cells,
12 drivers upsized for loads, 554 hold buffers at 524 endpoints, and a setup repair that left
-79.31 ps in the round's own timer (hold +2.70 ps); 1,152 cells added and 135 resized in all, and
176 crossing nets renewed. Route step: the router's own schedule on every signal net, as in the
first round, to no marker (30,113, then 1,926 at the third pass, 167, 45, 39, 37 and on to 0), 94
minutes at 12 threads; no cell of the first round moved; 354 kept nets rewired.

.. list-table:: Own timer on each round's extracted route
   :header-rows: 1

   * - Figure
     - First round (``eco.odb``)
     - Second round (``eco2.odb``)
   * - Setup at SS
     - -158.61 ps
     - -339.19 ps
   * - Hold at FF
     - -14.89 ps
     - -10.42 ps
   * - Pins over the slew limit at SS
     - 66 (worst 831.83 ps)
     - 58 (worst 1,004.03 ps, ``place16651/A``)
   * - Worst output setup at SS (``egr_tdata``)
     - -67.4 ps
     - -11.3 ps

The renewed nets made it worse: 23 of the 25 nets over the slew limit at SS are renewed nets, and
the worst setup path, ``g_channel[1].u_capture.q[73]`` to ``u_egress.g_slot[0].beat[311]``, loses
326.3 ps on ``net13537_m7``, which runs 332 um on M6 and 184 um on M7 (on the first round's
route: 106 um of M5, 42 of M6, 42 of M7 and 15 of M4). Of the 176 renewed nets, 42 are longer
than 250 um. M6 has tracks only in the channels and over the southernmost 25.5 um of a partition,
so the horizontal legs went round. The global route already showed it: on the first round's
database, renewing the same nets and routing them on M6 and M7 gave 41 of 172 nets guides over
300 um (mean 277 um); on M4 to M7, 18 over 300 um (mean 209 um), with none on M2 or M3. The round
was not judged at global route before its detailed route; that comparison was made afterwards.

The final stage ran on ``eco2.odb`` (picture ``runs/zircon_redm_eco2_final.png``), and then
``signoff run signoff/zircon_redm.toml --only timing,placement,grid,routing,equiv,structure -j
12`` with its own ``--out`` (26 minutes; drc, lvs, ir, the function checks and the rest not
run)::

    SIGNOFF FAIL zircon_redm (not signed off): 9 passed; failed: routing, clocks; open: slack, electrical

- electrical: the port buffer item passes (0 ports meet logic with no buffer or pad between);
  slew is over the limit at 58 pins at SS, 48 at TT and 46 at FF in every mode (worst
  ``place16651/A``, 1,004 ps); capacitance passes.
- slack: setup -339.19 ps at SS (146 of 24,991 endpoints), -127.12 ps at TT (20), -21.95 ps at FF
  (1, ``g_channel[7].u_capture.q[16]`` to ``u_errors.mismatch``); output setup -21.99 ps (12 of
  615, ``u_egress.head`` to ``egr_tdata[86]``); hold -10.42 ps at FF (36 endpoints) and -0.61 ps
  at TT (1), ``u_mbist.fail_seen[0]`` to the SI pin of ``u_gold1.operand_nid[15]``.
- routing: one spacing marker and one end-of-line keep-out marker on M4 between VDD and
  ``net15621`` at (574.024, 9.435) um, which the router's own count did not report (it ended at
  0); on the first round's route this check passed.
- clocks failed only on the clone's older pending row for clocks, which this repository no longer
  has; its 55 other items passed.
- Passed: placement, structure, equiv (6 of 6), grid, parasitics, corners, exceptions,
  constrained, sdc.

# Zircon-REDM

Zircon-REDM is the uplink resource-element demapper of a 5G NR base-station baseband chip. It takes
eight receive streams of one 30 kHz carrier (3,276 subcarriers), reads the resource elements that a
16-entry allocation table selects, strips and despreads the type-1 DMRS pilots, and hands the
detector each user's data and pilots, two subcarriers of all eight streams in each 512-bit beat.
It is built in ASAP7 at 904.2 ps (1,105.92 MHz) as one hardened partition, `redm_stream`, placed
eight times, and a top level, `zircon_redm`, with 96 SRAM macros in all.

![Routed top zircon_redm with the partitions' M6 band](runs/zircon_redm_route_band.png)

The picture is the top's route with the partition's M6 band, the first that the router leaves
with no marker: the eight partitions in two rows, the channels between them, and the M7 wires
that take the ingress of the back row over the front one. It comes from the final stage's own
commands run on the route before any ECO (run record "Rebuild with the partition's M6 band",
section Sign-off on the route itself); `runs/zircon_redm_final.png` is the release rebuild's
route before the band and `runs/redm_stream_final.png` the routed partition.

The specification is in `doc/interface.rst` (ports, registers, beat order, resets) and
`doc/plan.rst` (architecture, floorplan, clocking, derived sizes); `doc/integration.rst` says what
the chip must provide, `doc/design_review.rst` keeps the review table, `doc/verification.rst` the
test plan and `doc/budgets.rst` the timing budgets.

## Status

The partition `redm_stream` is signed off: its whole sign-off run with `--record` on the clean
rebuild of commit 7b4051b, under the configuration and limits of commit 11889c5, is SIGNOFF PASS,
27 checks passed and the record written (run record "Clean rebuild of the second ECO round"). The
top `zircon_redm` is not signed off, so the block is not ready for release, and release 1.0 is
not recorded yet. The top's whole run with `--record` on the same rebuild ends SIGNOFF OPEN: 27
checks pass, ir and routing among them, and slack and electrical stay open in `signoff/pending`
(setup -363.95 ps at SS, hold -5.11 ps at FF, 76 pins over the slew limit).

![Final layout of the top on the clean rebuild](runs/zircon_redm_clean_final.png)

The newest figures come from the clean rebuild of commit 7b4051b: both levels from an empty
`build/` on a fresh clone, every stage in that clone, by `make -j2 top-final handoff NUM_CORES=8`,
then the partition's whole sign-off run and the top's, both with `--record`, under the
configuration and limits of commit 11889c5 (run record "Clean rebuild of the second ECO round").
`runs/signoff.csv` holds the figures of those two runs. Three earlier rebuilds stand behind the
figures that name them. The rebuild on the repaired RTL is both levels from an empty `build/`
on a clone, the partition's stages of commit b399541 (stitch stage at deda674), the top's through
the route of commit 7c35e9a, the top's ECO of commit 251640f and final stage and hand-off of
commit c009641, and then the top's second ECO round and final stage of commit 816bcc8, whose
hand-off has not been written again (run record "Rebuild on the repaired RTL"). The release rebuild is a clean clone on an empty
`build/`: the partition's stages through the route of commit 21406f4, its ECO, final stage and
views of commit 8260481, and the top's stages of commit 1121335 on the partition's views from its
route, through its final stage and `make handoff`. The rebuild with the M6 band is `make -j2
signoff` on a fresh clone of commit b3a7eb5, with the release rebuild's partition stages through
the clock tree kept because their inputs are unchanged: partition route, ECO, final stage, views
and sign-off, and the top through its global route. Its top's detailed route was stopped in its
second pass, because the die pins had changed (commit dbdb676), and the top's stages from its
floorplan ran again at that commit on the same partition. That clone, moved to commit 0e55dfd
(documents only), ran the top's route again with every earlier stage unchanged, to no router
marker; its first ECO stopped in its route step, and the ECO of commit b434e66, which balances
the clock tree again on the route, ran on the same route (below). Each figure names the run and
the commit that made it.

Since the last state of this README:

- The partition's locked limits no longer add the requirements' 2.5 mW and 1.0 mW to each SRAM's
  Liberty power (commit 11889c5), so sign-off counts each macro once, at its Liberty power (3.11
  mW a macro at the workload, no less than the requirements' figure). On the clean rebuild of
  commit 7b4051b the partition draws 49.09 mW (67.09 mW under the earlier limits) and the block
  420.07 mW (564.07 mW), and the top's static drop passes: 1.6221% on VDD and 1.4362% on VSS
  against 1.8%, where the same layout read 1.9567% and 1.9579%. `make ir-split` passes there at
  2.567% at 1.25 times peak against 3%. The drop row has left `signoff/pending` (plan, section
  Power and IR drop).
- `runs/signoff.csv` holds both levels' figures from the `--record` runs on that clean rebuild:
  for the top cells 9,037.76 um2, core 239,785 um2 and die 242,133 um2, where it held those of an
  older layout before; the record row has left `signoff/pending`. A clean `make signoff` of
  commit 7b4051b run elsewhere read 9,016.1 um2 of top cells, within the record's 2%.
- Sign-off's routing passes on the clean rebuild's final stage, so the routing row, written for the
  two M4 markers that the earlier rebuild's second ECO round left between VDD and a signal net, has
  left `signoff/pending`.
- The top has a second ECO round, `make top-eco2` (commit 816bcc8), on the first round's routed
  database, and the final stage reads its database. It put a buffer at the 495 ports that met a
  gate or a partition pin (484 of them front-row ingress inputs), repaired slew, hold and setup
  again on the extraction, and gave the 176 nets that crossed the front row up a column channel
  on M3 or M5 a global route of their own on M6 and M7. Its route reached no marker (94 minutes
  at twelve threads). `signoff run --only timing,placement,grid,routing,equiv,structure` on its
  final stage: the port buffer rule passes, output setup misses by 21.99 ps on 12 of 615 ports
  (from 33.36 ps on 149) and hold by 10.42 ps at FF (from 14.89 ps), but setup misses by 339.19
  ps at SS on 146 endpoints, routing finds two M4 markers that the router did not count, and 58
  pins are over the slew limit (worst 1,004 ps): 23 of the 25
  nets behind them are renewed crossing nets whose horizontal legs went round on M6, which has
  tracks only in the channels and over a partition's southern band (`net13537_m7`: 332 um of M6
  and 184 um of M7, where the first round's route had 205 um in all). The global route already
  showed those detours; it was not read before the detailed route (run record "Rebuild on the
  repaired RTL", section Second ECO round).
- Four RTL defects of the top are mended, each with a bench step that failed before: tags past
  eight covering allocations, a commit lost to a core reset in the cycle before it took effect,
  ``STATUS`` with the new bank and ``PENDING`` set, and the core reset reaching the control
  port's read data asynchronously (run record "RTL repairs after the first clean route"). Each
  scan chain now enters its partition through a lockup latch after its head flop, and the chain
  check holds that crossing again. These change the top from its synthesis on, so the top's
  layout figures below that name an earlier commit are of the RTL before them.
- Rebuild on the repaired RTL (both levels from an empty `build/`, top stages of commit 7c35e9a,
  its ECO of commit 251640f and final stage of commit c009641): the partition gave exactly its
  recorded figures. The top's stitch stage put 71 lockup latches in the chains (32 at the
  partition entries). Each back-row ingress input is one strong buffer beside its port driving the
  wire straight to its partition pin, which took the tree stage's setup from -141.95 to -48.62 ps
  at SS. The detailed route reached no marker in seven passes. The ECO balanced the routed tree
  (176 delay buffers) and repaired hold (2,062 cells); its route step, which had stalled on the
  repair's nets routed into the kept wires, now routes every signal net again with the clock
  tree's wires kept fixed, and reached no marker in five passes (64 minutes at twelve threads).
  After it: setup -158.61 ps at SS, hold -14.89 ps at FF, 66 slew pins at SS, against -95.80 ps,
  -102.44 ps and 131 on the route. The final stage now ties the supply pins of the back-row
  ingress drivers, which `global_connect` had left on no net (1,112 pins, found by sign-off's grid
  check). The chain check passes on the final netlists with every partition crossing behind a
  latch, the 32 entry crossings hold in shift at both corners (`make entry-crossings`, worst
  126.38 ps at SS and 61.76 ps at FF). On this layout sign-off's routing passes, and its lvs (no
  short), drc (no marker in the 500 windows drawn) and clocks fail only on their pending rows,
  under which nothing failed, so the rows went; its slack and electrical stay open
  (run record "Rebuild on the repaired RTL"). Its ir ran before the partition's own run in that
  build, so it did not count the partitions at their own run's power.
- The top's functional comparison (equiv and rtl) holds each partition's `scan_in` low: the entry
  latch before it is only in the final netlist, and the partition reads it only in shift. Both
  checks then pass on the final netlist, where they had failed on those 32 inputs alone.
- The top's ECO balances the clock tree again on the extracted route before it repairs anything.
  On the clean route the south channel's trunk came out up to 99 ps later than the tree stage's
  estimate and the middle channel's up to 45 ps earlier, because the router took the trunk onto
  M4 and M6 with detours. 142 delay buffers brought the partitions' flops from 820.5 to 923.2 ps
  to 920.8 to 935.9 ps, hold at FF from -107.65 to -69.94 ps and setup at SS from -205.91 to
  -160.51 ps. The top repairs hold to 5 ps above the bound instead of 15 ps, since 7,914 shift
  endpoints lay just under 15 ps and only 717 below zero, and the route step's first-pass bound
  scales with the nets that it strips. The repair then added 2,490 cells and stripped 4,890 nets
  (19,530 before), with hold +5.00 ps and setup -89.35 ps on its estimate, and the route step took
  the 11,665 markers of its first pass to 6 in four passes. Its second router session met pins
  without an access point on untouched nets twice, and its third start's first pass left 115
  markers; it was stopped there to give the machine to the rebuild on the corrected abstract
  (below), so the ECO has no figures after its route (run record "Rebuild
  with the partition's M6 band", section The clock tree balanced again in the ECO).
- Rerun under the new ECO script, the partition's ECO gave the same figures, netlist and views as
  its recorded run.
- The five lvs shorts and the drc marker on the top's first clean route come from the partition's
  abstract. Its blockages, written from the placed partition, stopped 1.08 um short of the east
  and north die edges, where the partition's router later put wires, and the top's router ran
  its own over them (141 top nets overlap partition metal). The abstract now blocks M1 to M6 out
  to the die edge (M6 from 37.548 um), and `make check-abstract` holds the partition's GDS to its
  abstract. A trial that widened the blockages in a copy of the old tree database gave 83 gcell
  edges of global-route overflow against 55; the top rebuilt on the new abstract gives 47 (below).
  The rebuilt top has not reached sign-off yet (run record "LVS shorts
  of the top's first clean route").
- The top routes to no router marker for the first time: with the partition's M6 band and the
  0.024 um die pins, the detailed route took eight passes (24,804, 3,075, 2,065, 53, 11, 10, 10
  and 0 markers) in 89 minutes at twelve threads, and no antenna violation is left. Sign-off has
  not judged it yet. On its extraction, before the ECO, setup is -205.91 ps at SS (egress ports
  -145.51 ps on 368 endpoints, ingress to the back row -203.20 ps), hold -107.65 ps at FF and
  219 pins over the slew limit at SS (run record "Rebuild with the partition's M6 band", sections
  Top route to no marker and Timing on the route).
- Sign-off's routing check passes on that route (the routing row has left `signoff/pending`), and
  its lvs traces 5 shorts through the GDS's metal where the first route had 404, all on nets that
  cross the front row, and its drc finds 1 marker (V2 spacing) in the windows drawn, where the
  first route had 9,367 (same record, section Sign-off on the route itself).
- The top's ECO on that route brought hold to +15.0 ps with 9,800 hold buffers and setup only to
  -111.48 ps, and its route step's incremental pass left 36,343 markers, so the stage stopped (it
  stops beyond 2,000). The hold comes from a routed clock tree far from the tree stage's estimate
  (trunk hops of 85 ps against 37 ps), and the setup from the egress and ingress port paths; both
  go back to the tree and port stages before the route (same record, section The top's ECO on
  the route).
- The top's final stage reads the ECO's database, as the partition's does, and the ECO's
  load-driver step now takes an output port over the slew limit as a load.

- The partition leaves M6 free over its south band, up to 37.576 um, and its abstract opens the
  band to the top, which can now run horizontal wires over the partitions beside its channels. The
  top's global route fell from 11,376 gcell edges of overflow to 55 (13 gcells at the ingress pins
  of streams 6 and 7), and the partition still routes to no marker (plan, section Channel budget;
  run records "Top route replan, first trials", section The M6 band over the partitions, and
  "Rebuild with the partition's M6 band").
- The ECO's repair step upsizes the driver of every load within 10% of the slew limit, since a
  buffer added in the same step is judged on estimated wires (one pin ended 0.8 ps over). The
  partition's ECO then leaves no pin over the limit, with hold +14.47 ps at FF.
- The top's detailed route runs on to at most 20 passes now that the global route is nearly
  clean. A trial on the band's first global route went from 26,981 markers after the first pass
  to 5,913 after the second, 1,791 of them `Rect Only` on M5 (run record "Rebuild with the
  partition's M6 band", section Top). Those stand on the top's south die pins, which were 0.032
  um wide and are now 0.024 um, the M5 wire width, as the partition's are. With the new pins the
  first pass left 24,804 markers and no `Rect Only` marker, and the second 3,075 (commit dbdb676).
- The top's gate-level bench misses from two random starts are traced to the two-state random
  starts of sign-off's run, in which the partition's RTL reset flop never sees its clear fall. The
  top's configuration now gives the partition its final netlist as its model, so the top's
  gate-level runs simulate the block as built, and sign-off's gatesim passed 24 of 24 on the
  release rebuild's netlists from all four starts; the `tool:` row is gone. The four-state reset
  check, which requires every partition's reset low with the clock stopped, stays (`make
  gate-reset`, `gate-reset-fault`; run record "Top gate-level bench from random starts", section
  The partition's netlist as its model).
- `make signoff` runs the top's sign-off and our own checks side by side after the partition's run.

| Target | Required | Measured | Run |
|---|---|---|---|
| Full-band symbol, one user | 1,700 cycles | 1,669 | `signoff run --only design,bench`, run table_change, unchanged from commit 8382e6e to this state |
| Full-band symbol, two users on every PRB | 3,400 cycles | 3,307 | same, run workload |
| MBIST, all 96 macros | 20,000 cycles | 7,698 on RTL, 8,186 through the TAP on gate-level netlists (upper bounds, polled); a fault in two macros reports exactly those two | same, run mbist_csr; `make gate-mbist` and `gate-mbist-fault` playing the hand-off sequence on the final netlists of the release rebuild (partition of commit 21406f4, top stages of commit 1121335), run record "Release rebuild" |
| Bench runs | 12 at most, 40 s | 12 runs, 17.0 s of simulation, with the steps that catch the four RTL repairs | `--only lock,design,bench,mutants,coverage` at commit a5af92d, run record "RTL repairs after the first clean route" |
| Mutants caught, partition | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 | `--only mutants,coverage` on the partition's configuration at commit 1e5fc55 |
| Mutants caught, top | 26 of 30, 14 of 20 | 26 of 30, 18 of 20 | same run at commit a5af92d |
| RTL coverage, lines and branches | 90% | partition 99.85% and 99.10% (commit 1e5fc55), top 99.36% and 95.85% (commit a5af92d) | same runs |
| Gate-level bench, partition | passes | 24 of 24 items (synthesized and final netlists, all four starts) | recorded partition run on the rebuild with the M6 band (commit b3a7eb5) |
| Gate-level bench, top | passes | 24 of 24 items: 12 runs on the synthesized and on the final netlist of the release rebuild from all four starts, with the partition's final netlist as its model; without that model every run on the final netlist failed from two random starts, in the partition's RTL reset flop (run record "Top gate-level bench from random starts") | `signoff run signoff/zircon_redm.toml --only gatesim` on the release rebuild (top stages of commit 1121335, partition of commit 8260481) with the configuration of this commit |
| Top against its RTL (rtl check) | no register differs | repaired RTL's final netlist: rtl and equiv pass, 6 of 6 items each, with each partition's `scan_in` held in functional mode; release rebuild's final netlist passed before the entry latches | `signoff run --only equiv,rtl` on that rebuild with the configuration of commit e6e95ad; release rebuild as in the gate-level bench row |
| Partition cells at first synthesis | planned 24,000, limit 48,000 | 29,178 | `make stream-synth` at commit c683788, run record "Cells at first synthesis" |
| Top cells at first synthesis | planned 18,000, limit 36,000 | 43,065 (43,363 at commit e7ed082) | `make top-synth`, run record "Cells at first synthesis" |
| Partition utilization | 54% | 54.06% on the final database of the rebuild with the M6 band (commit b3a7eb5), outline 179.712 x 138.24 um (24,843 um2, goal 25,300); 54.04% on the release rebuild | `check_targets.py` for the partition on that database; `make check-targets` on the release rebuild |
| Partition routed, extracted (SS and FF) | met at both corners | the rebuild with the M6 band (commit b3a7eb5), after the ECO: no router marker, setup +26.91 ps at SS, hold +14.47 ps at FF, no pin over the slew limit (worst 277.27 ps); before the ECO setup +26.96 ps, hold +6.89 ps, 2 slew pins (321.21 ps). Release rebuild after its ECO: setup +22.53 ps, hold +12.43 ps | `make stream-route`, `stream-eco` and `stream-final` in that rebuild; run record "Rebuild with the partition's M6 band" |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks pass and the record written (slack 96 of 96, electrical 25 of 25, gatesim 24 of 24, rtl, equiv, routing, drc, lvs, power 49.09 mW, ir 0.432% VDD and 0.320% VSS, clocks, mutants); the rebuild with the M6 band (commit b3a7eb5) passed 28 checks under the earlier limits (67.09 mW), and the release rebuild's partition (commit 8260481) also passed with `--release`, which has not run since | `signoff run signoff/redm_stream.toml --record -j 8` on the clean rebuild of commit 7b4051b with the configuration of commit 11889c5; figures in `runs/signoff.csv`; run record "Clean rebuild of the second ECO round" |
| Partition electrical and hold ECO | no slew miss, hold met at FF, route kept | on the band's route: pins over the slew limit at SS from 2 (321.21 ps) to 0 (worst 277.27 ps), hold at FF from +6.89 to +14.47 ps, setup +26.91 ps at SS; 161 cells added, 5 resized, 849 nets rerouted, 520 of them by the router alone; one router session, no marker. On the release route (commit 0cd940a): 39 slew pins to 0, hold -6.51 to +12.43 ps | `make stream-eco` in the rebuild with the M6 band (commit b3a7eb5); run records "Rebuild with the partition's M6 band" and "Partition electrical and hold ECO" |
| Placed setup WNS at SS, top | -45 ps or better | release rebuild: -16.15 ps after stitching (+16.92 ps placed before the head flops); +50.0 ps, hold +21.6 ps in the replan trials | placement and stitch stages of commit 3670d28 in the release rebuild; run record "Release rebuild" |
| Top clock tree at placement | port skew within 5% and 10% of the periods, clock slew 60 ps at TT | rebuild with the M6 band (commit b3a7eb5) at SS: port registers within 33.2 ps of the mean for `core_clk` (none over 45.2 ps) and 21.3 ps for `ctl_clk`, clock slew 49.9 ps, partition flops 16.0 ps after the top's; setup -103.87 ps, hold -58.98 ps, 2,842 hold buffers. Release rebuild at SS: `core_clk` 822.3 ps mean, 97.1 ps spread; port registers within 62.9 ps of the mean for `core_clk` (2 of 1,160 over the 45.2 ps bound) and 36.0 ps for `ctl_clk`; clock slew 48.3 ps; partition flops 13.0 ps after the top's; hold repair at its limit (2,845 buffers), setup -124.44 ps, hold -72.16 ps. Routed, sign-off reads `core_clk` port skew 146.8 ps (1,126 of 1,145 over); `ctl_clk` port skew and clock slew pass | `make top-cts` in both rebuilds, `build/zircon_redm/clock_SS.rpt`; `make top-cts` in the release rebuild (commits 3670d28 and 1121335, the same figures), `build/zircon_redm/clock_SS.rpt`; sign-off as in the gate-level bench row |
| Scan chains | 32, within 1%, lockups at crossings | repaired RTL's rebuild (top stages of commit 7c35e9a): 32 chains of 1,508 to 1,510 flops (48,304), 71 lockup latches, every partition crossing behind one (32 entries, 32 exits) and seven at clock changes; the chain check fails on that route's netlist with chain 5's entry latch removed. Shift hold of the 32 entry crossings, flat on the final netlists: worst 126.38 ps at SS and 61.76 ps at FF, head flop to latch and latch to the partition's first flop | `flow/scan_chains.py` in `make handoff` on that rebuild's final netlists; `make entry-crossings` there; run record "Rebuild on the repaired RTL", section Scan |
| Scan shift simulation, every chain | passes | repaired RTL's rebuild: 32 of 32 at the shift rate on the final netlists, with the entry and exit latches, every cell of the chain map holding its bit after one load (Icarus, 49.6 minutes of run). Release rebuild before the entry latches: 32 of 32; a map with two chains swapped fails on exactly those two chains (793 of 1,510 cells wrong in each), and one with a cell renamed fails to compile on that cell | `make gate-scan` on that rebuild's final netlists (top final stage of commit c009641), run record "Rebuild on the repaired RTL", section Scan; `make gate-scan` and `gate-scan-bad-maps` on the release rebuild (top stages of commit 1121335), run record "Release rebuild" |
| Four-state reset check | no control output unknown, every partition's reset low with the clock stopped | passes on RTL and on the final netlists of the release rebuild; fails with the partition's reset clear tied off in its netlist, and on RTL with that flop cleared only on the clock | `make ci-reset` at commit 25ed748 and 0eded23; `make gate-reset` on the release rebuild; partition resets and `make gate-reset-fault` on the release rebuild's final netlists, run record "Top gate-level bench from random starts" |
| SLVT share | 28% at most | partition 9.66% (the rebuild with the M6 band (commit b3a7eb5)), top 9.89% routed (release rebuild) | `check_targets.py` and `make check-targets` |
| Hold buffer area | under 8% of cell area | partition 6.88% (band), top 2.35% routed (release rebuild) | same |
| Top channel width | 12 um at most | every channel at 12 um or less (east 11.616 um, north 10.560 um) | same |
| Top global route, whole die | no overflow | the rebuild with the M6 band (commit b3a7eb5): 55 gcell edges, 13 gcells at the ingress pins of streams 6 and 7; release rebuild without the band: 11,254, nearly all in column 3 | `make top-global-route` in both rebuilds; run records "Rebuild with the partition's M6 band" and "Top route replan, first trials" |
| Top routed | no router markers | clean rebuild of commit 7b4051b: route stage 0 markers in eight passes (59 minutes at eight threads), first ECO round's route step 0 (74 minutes), second round's 0 (82 minutes); sign-off's routing passes on its final stage, lvs finds no short and drc no marker in the 500 of 2,496 windows drawn. Repaired RTL's rebuild: route stage 0 markers in seven passes (48 minutes at twelve threads), ECO route step 0 markers in five (64 minutes); the second ECO round's route step 0 markers by the router's count (94 minutes), but sign-off's routing finds two M4 markers between VDD and `net15621` on its final stage; on the first round's final stage sign-off's routing passes, lvs finds no short and drc no marker in the 500 of 2,496 windows drawn. Earlier: the band's route 0 markers (lvs 5 shorts, drc 1 marker, from the old abstract); release rebuild without the band 20,932 markers | `make -j2 top-final handoff` and the top's whole sign-off run on the clean rebuild (run record "Clean rebuild of the second ECO round"); `make top-route`, `top-eco`, `top-final` on the repaired RTL's rebuild and its whole sign-off run (run record "Rebuild on the repaired RTL"); run records "Rebuild with the partition's M6 band" and "Release rebuild" for the earlier ones |
| Flat timing, both levels' final netlists and SPEF | met | SS: setup -440.2 ps, hold -193.2 ps; FF: setup -216.9 ps, hold -201.7 ps (func) | `make flat-sta` on the release rebuild (partition before the ECO, top stages of commit 1121335) |
| Top static IR drop at SS | 1.8% (3% in all, at 1.25 times peak) | 1.6221% VDD (10.2 mV at a clock leaf buffer in the south channel), 1.4362% VSS (9.05 mV at `u_stream7`) at 420.07 mW, each partition at its own run's 49.09 mW; IR split: partition 0.432%, top 1.622%, both levels at 1.25 times peak 2.567%. The same layout under the earlier limits, which counted each SRAM's required power on top of its Liberty power: 1.9567% VDD and 1.9579% VSS at 564.07 mW; a clean `make signoff` of commit 7b4051b elsewhere read 1.9568% and 1.9641% under those limits | the top's whole run with `--record` on the clean rebuild of commit 7b4051b, after the partition's, with the configuration of commit 11889c5, then `make ir-split` there; the earlier figures from the same runs with the limits of commit 7b4051b (run record "Clean rebuild of the second ECO round") |
| Top sign-off | SIGNOFF PASS | SIGNOFF OPEN on the clean rebuild of commit 7b4051b: 27 checks pass (ir, routing, lvs, drc, gatesim 24 of 24, equiv, rtl, levels, power, clocks, mutants, faults among them), the record written; slack open (setup -363.95 ps at SS on 131 endpoints and -134.17 ps at TT on 28, output setup -20.58 ps on 27 ports, hold -5.11 ps at FF on 2) and electrical open (76 pins over the slew limit at SS, worst 1,216 ps; 2 pins over the capacitance limit, worst 98.92 fF). Earlier, SIGNOFF FAIL on the repaired RTL's rebuild: 21 checks pass; slack and electrical open; equiv and rtl failed on 32 partition `scan_in` pins and pass (6 of 6 each) with the configuration of commit e6e95ad; lvs, drc and clocks failed only on pending rows that nothing failed under (removed); ir ran before the partition's own run, without its power; levels passed once the partition's own run there had passed (SIGNOFF PASS, 29 checks); record fails on the older figures in `runs/signoff.csv` | `signoff run signoff/zircon_redm.toml --record -j 10` on the clean rebuild with the configuration of commit 11889c5 (run record "Clean rebuild of the second ECO round"); `signoff run signoff/zircon_redm.toml -j 12` on the repaired RTL's rebuild at commit c009641, then `--only equiv,rtl` and `--only levels`, each with its own `--out`; run record "Rebuild on the repaired RTL", section Sign-off |
| Top after the second ECO round, repaired RTL's rebuild | SIGNOFF PASS | not whole-run; `--only timing,placement,grid,routing,equiv,structure`: port buffers pass (495 buffered), setup -339.19 ps at SS (146 endpoints), output setup -21.99 ps (12 ports), hold -10.42 ps at FF (36), 58 slew pins at SS, routing 2 markers; placement, structure, equiv, grid, parasitics, corners, exceptions, constrained and sdc pass | that run on the rebuild's final stage of commit 816bcc8 (`make top-eco2`, `top-final`); run record "Rebuild on the repaired RTL", section Second ECO round |

## Closed and open

Closed in this state of the repository:

- the specification, the reference model (`model/`, self-checks in `model/tests`) and the vectors
  it writes (`tests/cases/`, generated by `python3 model/gen_cases.py`), with the two behaviours
  that it had left open now settled;
- the RTL of both levels at full size, with the changes above since the freeze, each with its
  failing check;
- the partition `redm_stream`, signed off (SIGNOFF PASS) on the clean rebuild of commit 7b4051b
  under the limits of commit 11889c5, earlier with its M6 band on the rebuild of commit b3a7eb5,
  and before the band (SIGNOFF PASS, also with `--release`) on the release rebuild;
- the top's static drop within its 1.8% share and the IR split within 3% at 1.25 times peak, on
  the clean rebuild of commit 7b4051b, with each partition at its own run's power;
- the top-level testbench (`tb/`), twelve runs that pass at both levels, the gate-level runs of
  the partition and of the top's synthesized netlist, and mutants and coverage at both levels,
  which CI runs;
- constraints by mode and level, ORFS synthesis, and our own floorplan, power grid, placement,
  scan stitching, clock-tree, route, ECO, final and view stages at both levels, which took both
  levels to GDS and `make handoff` through every hand-off file in the release rebuild;
- scan stitching with each chain entering its partition through a head flop that the RTL holds
  and an entry lockup latch, and the chain report, which requires both (passes on the repaired
  RTL's final netlists);
- gate-level simulations of scan shift, MBIST through the TAP and the four-state reset check
  (`make gate-scan`, `gate-mbist`, `gate-reset`, `gate-reset-fault`), and the target checks,
  flat timing and IR split scripts (`make check-targets`, `flat-sta`, `ir-split`), each seen to
  fail on a bad input;
- the tester's chain map and MBIST sequence, written from the netlists and played as they
  are by `make gate-scan` and `gate-mbist`, with a wrong map and a fault run that must fail and
  report the planted macros (`make gate-scan-bad-maps`, `gate-mbist-fault`; run record "Hand-off
  and test views").

Open (each miss of the newest sign-off runs stands in `signoff/pending`; for both levels those
are the `--record` runs on the clean rebuild of commit 7b4051b):

- The top is not signed off. Its whole sign-off run on the clean rebuild leaves slack and
  electrical open: setup -363.95 ps at SS (131 endpoints, `g_channel[6].u_capture.q[85]` to
  `u_walk.walk_running`) and -134.17 ps at TT, output setup -20.58 ps on 27 ports, hold -5.11 ps
  at FF on 2 endpoints, 76 pins over the slew limit at SS (worst 1,216 ps) and 2 over the
  capacitance limit; the nets behind them were not traced on this rebuild. In the ECO's own timer
  the first round there ended at setup -181.15 ps and the second at -363.95 ps. On the repaired
  RTL's rebuild the second ECO round (commit 816bcc8) mended the port buffer rule, output setup
  mostly and hold, but its renewed crossing nets, whose horizontal legs went round on M6, made
  setup worse (-339.19 ps from -158.61 ps) with 58 slew pins (run record "Rebuild on the
  repaired RTL", section Second ECO round). Next: route the crossing nets on M4 to M7 in place of M6 and M7 (on the first
  round's database their global route then had 18 of 172 nets over 300 um, against 41), judged at
  global route before a detailed route, or leave them unrenewed and repair them as any other net.
  The capture branch of the egress slots stays about 95 ps earlier than the slices' launch
  branch. The ingress of the back row cannot meet the budgets' 100 ps from the south edge with
  repeaters, since no cell can stand over the front row: on the band's route the path from
  `ing7_tdata[82]` to `u_stream7` took 393 ps, 200.7 ps of it on one wire over the front row; that
  needs a change to the plan (pins, a register in the middle channel, or the partition's inner
  budget), which has not been made.
- The top's layout does not repeat from one clean build to another: the clean checkout of commit
  7b4051b run elsewhere read 9,016.1 um2 of top cells against 9,037.76 um2 here, and the earlier
  rebuild of the same flow here, which mixed stages of several commits, left two M4 markers that
  this one does not have. Its thread count is not known, and the stages' hash includes
  `NUM_CORES`. A build that reaches another layout can miss the record's 2% (18 ps of slack) or
  meet routing markers with no pending row. The cause has not been traced.
- Release 1.0: the top must pass its whole run; then a clean rebuild of that commit with both
  sign-off runs, `--release` and `--record`, and our own scripts (`make signoff`).
  `gate-mbist`, `gate-reset` and `gate-reset-fault`, `check-targets` and `flat-sta` have not run
  on the repaired RTL's final netlists; `ir-split` has run on the clean rebuild.

## Build and test

The tools are those of the machine: `signoff` (the project's sign-off, which judges every check),
OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus
Verilog, KLayout and Python 3 with pytest. `.ci/run` installs pytest and Xvfb where they are
missing.

- Test command (what CI runs): `make ci`. It runs the model's self-checks, `signoff run
  --only lock,design,bench,mutants,coverage` at both levels, the partition's flow through placement with
  its constraint, macro and supply checks, `signoff run --early` at both levels, the floorplan
  check and the four-state reset check. The two function runs take one lane and the other steps a
  second, which run side by side on three quarters and a quarter of `NUM_CORES` (12 in `.ci/run`).
  On a fresh clone of commit 09a85fb with an empty HOME and `NUM_CORES=3`, `.ci/run` passed every
  step in 38.4 minutes beside a top route on twelve threads. On a fresh clone of commit 1ee13f2
  with `NUM_CORES=4` it passed in 23.0 minutes on a machine that ran the top's ECO beside it (35.6 minutes at commit
  b3a7eb5 beside a route, 18.0 minutes at commit 46f6e2c on a quieter one). On a fresh clone of
  commit 11889c5 with an empty HOME and `NUM_CORES=4` it passed in 21.9 minutes beside the top's
  sign-off run at ten jobs. The top's function run
  (mutants 1,058 s) is the longest step. Without a built partition the top's function and early
  runs take the partition's RTL as its model (`-D stream_model=...`). CI's default of twelve cores
  has not been timed.
- Partition: `make stream` (synthesis, scan swap, floorplan, power grid, placement, picture),
  then `make stream-stitch`, `stream-cts`, `stream-route`, `stream-eco`, `stream-final` and
  `stream-abstract`. The ECO repairs slew and hold on the extracted route and routes again the nets
  that it changed, and the final stage reads its database.
  Each stage reruns only when the content of its inputs changes.
- Top: `make top` through placement (its global placement is a stage of its own,
  `top-global-place`), then `make top-stitch`, `top-cts`, `top-global-route`, `top-route`,
  `top-eco`, `top-final` and `handoff`. The top's ECO balances the clock tree on the extracted
  route, repairs slew, hold and setup, and routes every signal net again with the tree's wires
  kept; the final stage reads its database.
- Own checks on the final databases and netlists: `make check-targets`, `flat-sta`, `ir-split`,
  `entry-crossings` (shift timing of the 32 chain entries, flat, at SS and FF), `gate-scan`,
  `gate-scan-bad-maps`, `gate-mbist`, `gate-mbist-fault`, `gate-reset`, `gate-reset-fault`, and
  `python3 flow/scan_chains.py --top TOP.v --partition PARTITION.v` for the chain report. The
  gate-level targets take other netlists through `TOP_NETLIST` and `STREAM_NETLIST`, and write the
  chain map and MBIST sequence that they play with `make chain-map` and `mbist-sequence`.
- Everything: `make signoff` rebuilds both levels from a clean checkout to GDS and the hand-off
  views, runs the partition's `signoff` run, and then the top's run and our own checks side by
  side. It takes hours (the release rebuild's partition stages took about three with the ECO, the
  top's about three, its detailed route 103 minutes of them) and runs outside CI. `make -j2
  signoff` lets the top's synthesis to grid run beside the partition's route.
- Bench alone: `signoff run signoff/zircon_redm.toml --only lock,design,bench -D stream_model=rtl/stream/redm_stream.sv --out build/signoff/bench` (without a built partition the top takes its RTL as the partition's model).

`build/` holds every result and is never committed.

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

The partition `redm_stream` is signed off at commit b3a7eb5: its recorded whole sign-off run on
the rebuild with its M6 band is SIGNOFF PASS, 28 checks (run record "Rebuild with the partition's
M6 band"). The top `zircon_redm` is not signed off, so the block is not ready for release, and
release 1.0 is not recorded yet.

Two rebuilds stand behind the figures below. The release rebuild is a clean clone on an empty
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

- Four RTL defects of the top are mended, each with a bench step that failed before: tags past
  eight covering allocations, a commit lost to a core reset in the cycle before it took effect,
  ``STATUS`` with the new bank and ``PENDING`` set, and the core reset reaching the control
  port's read data asynchronously (run record "RTL repairs after the first clean route"). Each
  scan chain now enters its partition through a lockup latch after its head flop, and the chain
  check holds that crossing again. These change the top from its synthesis on, so the top's
  layout figures below that name an earlier commit are of the RTL before them.
- Rebuild on the repaired RTL (both levels from an empty ``build/``, top stages of commit
  7c35e9a): the partition gave exactly its recorded figures. The top's stitch stage put 71 lockup
  latches in the chains (32 at the partition entries). Each back-row ingress input is now one
  strong buffer beside its port driving the wire straight to its partition pin, which took the
  tree stage's setup from -141.95 to -48.62 ps at SS (hold -69.21 ps at FF, port registers within
  23.8 ps of the mean). The global route left 33 congested gcell edges and the detailed route no
  marker in seven passes. Its ECO balanced the routed tree (176 delay buffers) and repaired hold
  to -2.27 ps and setup to -50.99 ps in its own timer, but its route step stopped at 17,154
  markers on 3,941 stripped nets, so this rebuild has no final stage, hand-off or sign-off (run
  record "Rebuild on the repaired RTL").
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
- Sign-off adds the locked `macro_mw` to the power that each macro's Liberty already gives, so each
  partition counts 55.44 mW of macros against the requirements' 18 mW. The top's static drop miss
  (1.99% against 1.8%) rests on that power; at the requirements' figure it would scale to about
  0.93% (plan, section Power and IR drop; not run).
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
| Top against its RTL (rtl check) | no register differs | final netlist of the release rebuild: the check passes (6 of 7 items; the seventh was the pending row that nothing failed under any more, now gone); synthesized netlist: 11,646 of 11,647 registers proved, the last settled by random runs | same run; run record "Top netlist against the RTL" for the synthesized netlist |
| Partition cells at first synthesis | planned 24,000, limit 48,000 | 29,178 | `make stream-synth` at commit c683788, run record "Cells at first synthesis" |
| Top cells at first synthesis | planned 18,000, limit 36,000 | 43,065 (43,363 at commit e7ed082) | `make top-synth`, run record "Cells at first synthesis" |
| Partition utilization | 54% | 54.06% on the final database of the rebuild with the M6 band (commit b3a7eb5), outline 179.712 x 138.24 um (24,843 um2, goal 25,300); 54.04% on the release rebuild | `check_targets.py` for the partition on that database; `make check-targets` on the release rebuild |
| Partition routed, extracted (SS and FF) | met at both corners | the rebuild with the M6 band (commit b3a7eb5), after the ECO: no router marker, setup +26.91 ps at SS, hold +14.47 ps at FF, no pin over the slew limit (worst 277.27 ps); before the ECO setup +26.96 ps, hold +6.89 ps, 2 slew pins (321.21 ps). Release rebuild after its ECO: setup +22.53 ps, hold +12.43 ps | `make stream-route`, `stream-eco` and `stream-final` in that rebuild; run record "Rebuild with the partition's M6 band" |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks pass (slack 96 of 96, electrical 25 of 25, gatesim 24 of 24, rtl, equiv, routing, drc, lvs, ir 0.432%, clocks, mutants); the release rebuild's partition (commit 8260481) also passed with `--release`, which has not run on the band's | `signoff run signoff/redm_stream.toml --record` on the rebuild with the M6 band (commit b3a7eb5); figures in `runs/signoff.csv`; run record "Rebuild with the partition's M6 band" |
| Partition electrical and hold ECO | no slew miss, hold met at FF, route kept | on the band's route: pins over the slew limit at SS from 2 (321.21 ps) to 0 (worst 277.27 ps), hold at FF from +6.89 to +14.47 ps, setup +26.91 ps at SS; 161 cells added, 5 resized, 849 nets rerouted, 520 of them by the router alone; one router session, no marker. On the release route (commit 0cd940a): 39 slew pins to 0, hold -6.51 to +12.43 ps | `make stream-eco` in the rebuild with the M6 band (commit b3a7eb5); run records "Rebuild with the partition's M6 band" and "Partition electrical and hold ECO" |
| Placed setup WNS at SS, top | -45 ps or better | release rebuild: -16.15 ps after stitching (+16.92 ps placed before the head flops); +50.0 ps, hold +21.6 ps in the replan trials | placement and stitch stages of commit 3670d28 in the release rebuild; run record "Release rebuild" |
| Top clock tree at placement | port skew within 5% and 10% of the periods, clock slew 60 ps at TT | rebuild with the M6 band (commit b3a7eb5) at SS: port registers within 33.2 ps of the mean for `core_clk` (none over 45.2 ps) and 21.3 ps for `ctl_clk`, clock slew 49.9 ps, partition flops 16.0 ps after the top's; setup -103.87 ps, hold -58.98 ps, 2,842 hold buffers. Release rebuild at SS: `core_clk` 822.3 ps mean, 97.1 ps spread; port registers within 62.9 ps of the mean for `core_clk` (2 of 1,160 over the 45.2 ps bound) and 36.0 ps for `ctl_clk`; clock slew 48.3 ps; partition flops 13.0 ps after the top's; hold repair at its limit (2,845 buffers), setup -124.44 ps, hold -72.16 ps. Routed, sign-off reads `core_clk` port skew 146.8 ps (1,126 of 1,145 over); `ctl_clk` port skew and clock slew pass | `make top-cts` in both rebuilds, `build/zircon_redm/clock_SS.rpt`; `make top-cts` in the release rebuild (commits 3670d28 and 1121335, the same figures), `build/zircon_redm/clock_SS.rpt`; sign-off as in the gate-level bench row |
| Scan chains | 32, within 1%, lockups at crossings | not shown on a layout yet: the stitch stage now puts a lockup latch between each head flop and its partition (70 latches planned) and the chain check requires it, but no top has been stitched with it. Release rebuild before the entry latches: 32 chains of 1,508 to 1,510 flops, 38 latches, none at the 32 entries (target missed there) | `flow/scan_chains.py --map` in `make handoff` on the release rebuild's final netlists (top stages of commit 1121335); run record "Top scan inputs: head flops" |
| Scan shift simulation, every chain | passes | 32 of 32 at the shift rate on the final netlists of the release rebuild, every cell of the chain map holding its bit after one load; a map with two chains swapped fails on exactly those two chains (793 of 1,510 cells wrong in each), and one with a cell renamed fails to compile on that cell | `make gate-scan` and `gate-scan-bad-maps` on the release rebuild (top stages of commit 1121335), run record "Release rebuild" |
| Four-state reset check | no control output unknown, every partition's reset low with the clock stopped | passes on RTL and on the final netlists of the release rebuild; fails with the partition's reset clear tied off in its netlist, and on RTL with that flop cleared only on the clock | `make ci-reset` at commit 25ed748 and 0eded23; `make gate-reset` on the release rebuild; partition resets and `make gate-reset-fault` on the release rebuild's final netlists, run record "Top gate-level bench from random starts" |
| SLVT share | 28% at most | partition 9.66% (the rebuild with the M6 band (commit b3a7eb5)), top 9.89% routed (release rebuild) | `check_targets.py` and `make check-targets` |
| Hold buffer area | under 8% of cell area | partition 6.88% (band), top 2.35% routed (release rebuild) | same |
| Top channel width | 12 um at most | every channel at 12 um or less (east 11.616 um, north 10.560 um) | same |
| Top global route, whole die | no overflow | the rebuild with the M6 band (commit b3a7eb5): 55 gcell edges, 13 gcells at the ingress pins of streams 6 and 7; release rebuild without the band: 11,254, nearly all in column 3 | `make top-global-route` in both rebuilds; run records "Rebuild with the partition's M6 band" and "Top route replan, first trials" |
| Top routed | no router markers | rebuild with the M6 band and 0.024 um die pins: 0 markers after eight passes (89 minutes at twelve threads); sign-off's routing check passes on it, its lvs finds 5 shorts (404 on the first route) and its drc 1 marker (9,367); release rebuild without the band: 20,932 markers after two passes, sign-off's routing check lists 19,759 | `make top-route` on the band's clone at commit 0e55dfd (top stages from the floorplan of commit dbdb676); `signoff run --only routing,antenna,lvs,drc` on the final stage's commands run on that route, run record "Rebuild with the partition's M6 band", sections Top route to no marker and Sign-off on the route itself; `make top-route` in the release rebuild (commit 1121335) |
| Flat timing, both levels' final netlists and SPEF | met | SS: setup -440.2 ps, hold -193.2 ps; FF: setup -216.9 ps, hold -201.7 ps (func) | `make flat-sta` on the release rebuild (partition before the ECO, top stages of commit 1121335) |
| Top static IR drop at SS | 1.8% (3% in all, at 1.25 times peak) | sign-off on the routed top: 1.99% VDD, 1.96% VSS at 563.62 mW; IR split: partition 0.432%, both levels at 1.25 times peak 3.028% | `signoff run --only power,ir` on the release rebuild (commit 1121335, feed points of its grid stage); `make ir-split` |
| Top sign-off | SIGNOFF PASS | not signed off. Run without drc, lvs and the function checks on the release rebuild: 13 checks pass (size, placement, structure, grid, equiv, crossings, macros, power, parasitics, corners, sdc, constrained, exceptions); routing, slack, electrical, clocks and ir open on their pending rows; gatesim fails (pending row added after the run) and rtl fails only on its pending row, which nothing failed under and which is gone | `signoff run signoff/zircon_redm.toml --only ...` at commit 1121335 in the release clone; run record "Release rebuild" |

## Closed and open

Closed in this state of the repository:

- the specification, the reference model (`model/`, self-checks in `model/tests`) and the vectors
  it writes (`tests/cases/`, generated by `python3 model/gen_cases.py`), with the two behaviours
  that it had left open now settled;
- the RTL of both levels at full size, with the changes above since the freeze, each with its
  failing check;
- the partition `redm_stream`, signed off (SIGNOFF PASS) with its M6 band on the rebuild of
  commit b3a7eb5, and before the band (SIGNOFF PASS, also with `--release`) on the release
  rebuild;
- the top-level testbench (`tb/`), twelve runs that pass at both levels, the gate-level runs of
  the partition and of the top's synthesized netlist, and mutants and coverage at both levels,
  which CI runs;
- constraints by mode and level, ORFS synthesis, and our own floorplan, power grid, placement,
  scan stitching, clock-tree, route, ECO, final and view stages at both levels, which took both
  levels to GDS and `make handoff` through every hand-off file in the release rebuild;
- scan stitching with each chain entering its partition through a head flop that the RTL holds,
  and the chain report, which requires it;
- gate-level simulations of scan shift, MBIST through the TAP and the four-state reset check
  (`make gate-scan`, `gate-mbist`, `gate-reset`, `gate-reset-fault`), and the target checks,
  flat timing and IR split scripts (`make check-targets`, `flat-sta`, `ir-split`), each seen to
  fail on a bad input;
- the tester's chain map and MBIST sequence, written from the netlists and played as they
  are by `make gate-scan` and `gate-mbist`, with a wrong map and a fault run that must fail and
  report the planted macros (`make gate-scan-bad-maps`, `gate-mbist-fault`; run record "Hand-off
  and test views").

Open (each miss of the last whole runs stands in `signoff/pending`):

- The repaired RTL and the entry latches have no signed-off layout yet. Their rebuild routed the
  top to no marker, but its ECO stopped in the route step (17,154 markers on 3,941 stripped nets),
  so the final stage, `make handoff`, the chain check and scan shift simulation on its final
  netlists, the shift hold of the 32 entry crossings and the top's sign-off have not run on it.
  The func-mode path from the exit latch of chain 4 into a `ctl_clk` flop of `u_table` misses
  setup by 48.62 ps at the tree stage.
- The top is not signed off. With the partition's M6 band its global route leaves 55 gcell edges
  of overflow at the ingress pins of streams 6 and 7 (11,254 without the band, in column 3), and
  its detailed route now ends with no router marker (commit dbdb676's stages, run again at commit
  0e55dfd). Sign-off's routing check passes on it; its lvs finds 5 shorts and its drc 1 marker
  (V2 spacing, in the 500 of 2,496 windows that the deck drew; 9,367 on the first route), all of
  them top wires over partition metal in the margins that the old abstract left open. The
  corrected abstract changes the top's inputs from its synthesis on, so the top must be built
  again on it. That rebuild (`make top-eco` on a clone of commit 09a85fb with the band's
  partition stages, whose ECO, final stage and views came out unchanged) reached the detailed
  route: its tree stage gives the same figures as before the fix (setup -103.87 ps, hold -58.98
  ps, 2,842 hold buffers), and its global route leaves 47 gcell edges of overflow (55 before). Electrical and the clocks' `core_clk` port skew
  stand open on the release rebuild's figures (416 slew pins at SS, 146.8 ps port skew); on the
  band's route before the ECO 219 pins are over the slew limit at SS.
- The top's timing. On the band's route before the ECO: setup -205.91 ps at SS, where the egress
  registers reach their ports 145.51 ps late (a weak output gate on a long wire, and registers
  clocked after the mean) and the ingress ports reach the back row's partitions up to 203.20 ps
  late; hold -107.65 ps at FF; 219 slew pins at SS. The first ECO needed 9,800 hold buffers and
  its incremental route stopped at 36,343 markers. The ECO now balances the clock on the route
  and repairs hold to 5 ps (above), which leaves setup at -89.35 ps in the repair's own timer. A
  separate timer session on the repaired database (new nets estimated, the rest extracted) puts
  the worst at the egress outputs, -133.79 ps on 237 `egr_tdata` ports and -149.77 ps on
  `egr_tvalid`, where the head register's select fans out to 72 gates over a long wire and each
  AOI21x1 drives the wire to its port, and then paths into `u_stream3` (-71.22 ps), `u_csr`
  (-69.45 ps) and `u_stream1` (-54.84 ps), grouped by endpoint only. The egress needs its output gates and select tree
  sized for the port wires before the route. The ingress of the back row cannot meet the
  budgets' 100 ps from the south edge with repeaters, since no cell can stand over the front
  row: on the route the path from `ing7_tdata[82]` to `u_stream7` takes 393 ps, 200.7 ps of it
  on one wire over the front row. That needs a change to the plan (pins, a register in the
  middle channel, or the partition's inner budget), which has not been made.
  The release rebuild's routed top read setup -403.46 ps and hold
  -201.69 ps (flat SS setup -440.2 ps, hold -193.2 ps), on detours round the overflow.
- The top's static drop: 1.99% on VDD against 1.8% (sign-off on the release rebuild's routed top),
  and 3.03% against 3% for both levels at 1.25 times peak. The power that sign-off judges it at
  counts each macro's Liberty power and the locked `macro_mw` together (plan, section Power and IR
  drop).
- Release 1.0: a rebuild of commit dbdb676 or later, on the partition of the band's rebuild, must
  finish the top's route, final stage, `make handoff`, both sign-off runs and our own scripts
  (`make signoff` reruns only what changed), and the top must pass. `gate-reset-fault` and the
  top's drc and lvs have not run on release netlists and GDS.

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
  b3a7eb5 beside a route, 18.0 minutes at commit 46f6e2c on a quieter one). The top's function run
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
  `top-final` and `handoff`. The top's final stage reads its route: `top-eco` runs only as its
  own target, and stops on a route with more than 2,000 markers after its first pass.
- Own checks on the final databases and netlists: `make check-targets`, `flat-sta`, `ir-split`,
  `gate-scan`, `gate-scan-bad-maps`, `gate-mbist`, `gate-mbist-fault`, `gate-reset`,
  `gate-reset-fault`, and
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

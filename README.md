# Zircon-REDM

Zircon-REDM is the uplink resource-element demapper of a 5G NR base-station baseband chip. It takes
eight receive streams of one 30 kHz carrier (3,276 subcarriers), reads the resource elements that a
16-entry allocation table selects, strips and despreads the type-1 DMRS pilots, and hands the
detector each user's data and pilots, two subcarriers of all eight streams in each 512-bit beat.
It is built in ASAP7 at 904.2 ps (1,105.92 MHz) as one hardened partition, `redm_stream`, placed
eight times, and a top level, `zircon_redm`, with 96 SRAM macros in all.

![Routed partition redm_stream](runs/redm_stream_final.png)

The specification is in `doc/interface.rst` (ports, registers, beat order, resets) and
`doc/plan.rst` (architecture, floorplan, clocking, derived sizes); `doc/integration.rst` says what
the chip must provide, `doc/design_review.rst` keeps the review table, `doc/verification.rst` the
test plan and `doc/budgets.rst` the timing budgets.

## Status

Nothing is signed off. Neither level has reached SIGNOFF PASS, and the block is not ready for
release.

The release rebuild is a clean clone on an empty `build/`, made with `make` on eight threads for
the partition and four for the top (run record "Release rebuild"). The partition ran with the
stages of commit 21406f4 through its final stage and views. Its route has no router marker, and
its figures are the same, to the last digit, as those of the same commit's rebuild on an earlier
machine (setup +22.34 ps at SS, hold -6.51 ps at FF, 39 pins over the 320 ps slew limit). The top
ran with the stages of commit 3670d28, which adds the scan head flops, through global route and
into its detailed route. Each figure below names the run and the commit that made it.

Since the last state of this README:

- Scan: each chain now passes one head flop in the channel under its partition before it enters
  it (run record "Top scan inputs: head flops"). The path from the west `scan_in` pins to the east
  partitions had missed func setup by 322 ps after the clock tree and now meets it by 57 ps.
- ECO: `flow/eco.tcl` (`make stream-eco`, `top-eco`) repairs the release route's slew and hold
  misses with the unchanged cells locked (39 slew pins to 1, hold -6.51 to +13.80 ps), but its
  route step stops with 135 router markers, so the final stages still read `route.odb` (run record
  "Partition electrical and hold ECO").
- Hand-off: the chain map and MBIST sequence are written from the netlists and played as they are
  by the gate-level runs, the top's views are written one corner a session, and the merged GDS is
  checked (run record "Hand-off and test views"). `make handoff` has not run whole.
- Top route plan: ten further trials of the gather at column 3 (run record "Top route replan, first
  trials", section Third trials). The best cut the overflow to 4,475 gcell edges on a placement without a
  clock tree, but 23,543 once the clock tree and hold buffers filled the channel, so none was
  kept.
- The top's clock tree names its trunk nets apart from its buffers, because Icarus refused the
  netlist (90 names shared). The release rebuild's top ran before this change.

| Target | Required | Measured | Run |
|---|---|---|---|
| Full-band symbol, one user | 1,700 cycles | 1,669 | `signoff run --only design,bench`, run table_change, unchanged from commit 8382e6e to this state |
| Full-band symbol, two users on every PRB | 3,400 cycles | 3,307 | same, run workload |
| MBIST, all 96 macros | 20,000 cycles | 7,698 on RTL, 8,186 through the TAP on gate-level netlists (upper bounds, polled); a fault in two macros reports exactly those two | same, run mbist_csr; `make gate-mbist` and `gate-mbist-fault` playing the hand-off sequence on the release rebuild's final partition and stitched top at commit 21406f4, run record "Hand-off and test views" (8,186 also on the final netlists of the rebuild, commit 4395e53) |
| Bench runs | 12 at most, 40 s | 12 runs, 15.7 s of simulation (the run malformed now takes every dropped counter past its saturation) | `--only bench` at commit f692623 |
| Mutants caught, partition | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 | `--only mutants,coverage` on the partition's configuration at commit 1e5fc55 |
| Mutants caught, top | 26 of 30, 14 of 20 | 26 of 30, 18 of 20 (25 of 30 with the packed arrays before malformed reached the saturation) | `--only mutants,coverage` at commit 1e5fc55 |
| RTL coverage, lines and branches | 90% | partition 99.85% and 99.10%, top 99.35% and 95.67% | same runs |
| Gate-level bench, partition | passes | 20 of 20 (synthesized and final netlists, four seeds each) | whole partition run at commit 8382e6e |
| Gate-level bench, top | passes | 24 of 24 items: all 12 runs from all four starts on the synthesized netlist and on a placed and stitched stand-in for the final one (0 of 20 in the rebuild) | `--only gatesim` at commit 9e40852 (test plan, `doc/verification.rst`) |
| Top against its RTL (rtl check) | no register differs | synthesized netlist: 11,646 of 11,647 registers proved, the last settled by random runs; stitched stand-in: none differ, 26 undecided (286 differed in the rebuild) | `--only rtl` on the packed RTL, run record "Top netlist against the RTL" |
| Partition cells at first synthesis | planned 24,000, limit 48,000 | 29,178 | `make stream-synth` at commit c683788, run record "Cells at first synthesis" |
| Top cells at first synthesis | planned 18,000, limit 36,000 | 43,065 (43,363 at commit e7ed082) | `make top-synth`, run record "Cells at first synthesis" |
| Partition utilization | 54% | 54.30% routed in the sixth run, outline 180.144 x 138.24 um (24,903 um2, goal 25,300); 56.03% in the rebuild | `flow/check_targets.py` on the sixth run (stages of commit 5d3b058), run record "Partition clock tree and routing", section Sixth route |
| Partition routed, extracted (SS and FF) | met at both corners | release rebuild: no router marker, setup +22.34 ps at SS, hold -6.51 ps at FF (queue bank 0 write data), the same figures as the same commit on an earlier machine; the sixth run had setup -8.96 ps, hold -15.75 ps | `make stream-final` in the release rebuild (stages of commit 21406f4), run record "Release rebuild" |
| Partition sign-off | SIGNOFF PASS | release rebuild, recorded: SIGNOFF OPEN, 26 checks pass (gatesim 24 of 24, rtl, equiv, routing, drc, lvs, ir, clocks, mutants among them); slack open (hold -6.51 ps at FF) and electrical open (39 slew pins), each in `signoff/pending` | `signoff run signoff/redm_stream.toml --record` at commit 768025c on the release partition (stages of commit 21406f4); figures in `runs/signoff.csv`; run record "Release rebuild" |
| Partition electrical and hold ECO | no slew miss, hold met at FF, route kept | on the release route: pins over the slew limit at SS from 39 (653.86 ps) to 1 (330.32 ps), hold at FF from -6.51 to +13.80 ps, setup +23.41 ps at SS; 141 cells added, 8 resized, 690 nets rerouted, 399 of them by the router alone; the router left 135 markers that its later passes did not work on, so the stage failed and wrote no `eco.odb`. Sign-off on a hand copy of that routed database: routing, drc and lvs pass, slack fails only on its pending row (nothing fails under it), electrical open on `_33870_/B` (330.3 ps) | `make -o stream-route stream-eco` at commits be2e58d and fc8aec5 on a copy of the release rebuild's route (commit 21406f4); `signoff run --only slack,electrical,routing,drc,lvs,antenna`; run record "Partition electrical and hold ECO" |
| Placed setup WNS at SS, top | -45 ps or better | release rebuild: -16.15 ps after stitching (+16.92 ps placed before the head flops); +50.0 ps, hold +21.6 ps in the replan trials | placement and stitch stages of commit 3670d28 in the release rebuild; run record "Release rebuild" |
| Top clock tree at placement | port skew within 5% and 10% of the periods, clock slew 60 ps at TT | release rebuild at SS: `core_clk` 822.3 ps mean, 97.1 ps spread; port registers within 62.9 ps of the mean for `core_clk` (2 of 1,160 over the 45.2 ps bound) and 36.0 ps for `ctl_clk`; clock slew 46.5 ps at TT; partition flops 13.0 ps after the top's; 259 delay buffers; hold repair at its limit (2,845 buffers), setup -124.44 ps, hold -72.16 ps | `make top-cts` in the release rebuild (commit 3670d28), `build/zircon_redm/clock_SS.rpt`; run record "Release rebuild" |
| Scan chains | 32, within 1%, lockups at crossings | 32 chains of 1,508 to 1,510 flops, 38 lockup latches, each entering its partition through its head flop (1,507 to 1,509 and 39 latches before the head flops) | `flow/scan_chains.py --map` on the clock-tree netlist of the top stages of commit 3670d28 with the release partition; run record "Top scan inputs: head flops" |
| Scan shift simulation, every chain | passes | 32 of 32 at the shift rate, every cell of the chain map holding its bit after one load; a map with two chains swapped or a cell renamed fails | `make gate-scan` and `gate-scan-bad-maps` on the same netlists, run record "Hand-off and test views" |
| Four-state reset check | no control output unknown | passes on RTL | `make ci-reset` at commit 25ed748 and 0eded23 |
| SLVT share | 28% at most | partition 9.67%, top 7.18% routed | `make check-targets` on the rebuild |
| Hold buffer area | under 8% of cell area | partition 7.23%, top 2.34% routed | same |
| Top channel width | 12 um at most | every channel at 12 um or less (east 11.616 um, north 10.560 um) | same |
| Top global route, whole die | no overflow | release rebuild: 11,272 gcell edges, nearly all in column 3 (12,645 at commit 21406f4); best trial 4,475 without a clock tree, 23,543 through the stages | `make top-global-route` in the release rebuild (commit 3670d28); run record "Top route replan, first trials", section Third trials |
| Top routed, first pass | no router markers | 150,702 markers after two router passes | `make top-route` in the rebuild (stage of commit 3bf33ec) |
| Flat timing, both levels' final netlists and SPEF | met | SS: setup -592.2 ps, hold -460.0 ps; FF: setup -439.0 ps, hold -466.1 ps (func) | `make flat-sta` on the rebuild |
| Top static IR drop at SS | 1.8% | sign-off on the rebuild's grid: 6.96% VDD, 6.83% VSS at 560.49 mW; the new grid, estimated before routing: 2.09% and 2.12% | `signoff run --only power,ir` on the rebuild (commit be8284e); run record "Top power grid and static drop" |
| Top sign-off | SIGNOFF PASS | SIGNOFF FAIL in the rebuild: 18 checks pass; every miss in `signoff/pending` | `signoff run signoff/zircon_redm.toml --record` on the rebuild (configuration of commit 7329997); figures in `runs/signoff.csv` |

## Closed and open

Closed in this state of the repository:

- the specification, the reference model (`model/`, self-checks in `model/tests`) and the vectors
  it writes (`tests/cases/`, generated by `python3 model/gen_cases.py`), with the two behaviours
  that it had left open now settled;
- the RTL of both levels at full size, with the changes above since the freeze, each with its
  failing check;
- the top-level testbench (`tb/`), twelve runs that pass at both levels, the gate-level runs of
  both levels (the top's on its synthesized netlist and on a placed, stitched stand-in for the
  final one), and mutants and coverage at both levels, which CI runs;
- constraints by mode and level, ORFS synthesis, and our own floorplan, power grid, placement,
  scan stitching, clock-tree, route, final and view stages at both levels, which took both levels
  to GDS and the hand-off views in the rebuild;
- scan stitching with each chain entering its partition through a head flop that the RTL holds,
  and the chain report, which requires it;
- gate-level simulations of scan shift, MBIST through the TAP and the four-state reset check
  (`make gate-scan`, `gate-mbist`, `gate-reset`), and the target checks, flat timing and IR split
  scripts (`make check-targets`, `flat-sta`, `ir-split`), each seen to fail on a bad input;
- the tester's chain map and MBIST sequence, written from the netlists and played as they
  are by `make gate-scan` and `gate-mbist`, with a wrong map and a fault run that must fail and
  report the planted macros (`make gate-scan-bad-maps`, `gate-mbist-fault`; run record "Hand-off
  and test views").

Open (each miss of the last whole runs stands in `signoff/pending`):

- The partition is not signed off. In the release rebuild it misses hold at FF by 6.51 ps and
  has 39 pins over the slew limit. The ECO stage repairs both on the routed database, but its
  route step leaves 135 router markers that the router's later passes do not work on, so it is
  not in the chain yet. A second router session with the nets at those markers stripped cleared
  them in a scratch run, and that restart is the stage's next change. The stage also rewires 399
  nets that it did not strip.
- The top's global route overflows on 11,272 gcell edges in column 3, where the egress
  registers, the stall buffer's slices and their gather, stream 6's stages and the ingress pins of
  streams 6 and 7 share the south channel. The plan, section Channel budget, now gives the column
  3 budget by group and two limits that no trial met (about 150 um2 more room beside the egress
  pins, and a place for stream 4's slice). The detailed route of the release rebuild ran on that
  overflow.
- The top's timing: ingress paths across the front partitions into the back row miss setup by up
  to 124 ps at the clock-tree stage, hold repair stops at its limit of 2,845 buffers, and two
  `core_clk` port registers lie 62.9 ps from the mean against 45.2 ps.
- The top's static drop: the grid reads about 2.1% against 1.8% before routing, from an estimate.
- The top's final netlist of the release rebuild shares 90 names between nets and instances,
  which Icarus refuses, so the gate-level runs on it cannot compile. The clock-tree stage now
  names them apart (commit abe40f7), and the next top rebuild takes the change.
- `make handoff` has not run whole, and the test-team runs have run on stand-ins for the top's
  final netlist (run record "Hand-off and test views").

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
  On a fresh clone of commit 46f6e2c with an empty HOME and `NUM_CORES=4`, `.ci/run` passed every
  step in 18.0 minutes, against 23.5 minutes with the steps one after another at commit a501e92,
  both on a machine shared with other runs. The top's function run (14.3 minutes) is the longest
  step. CI's default of twelve cores has not been timed.
- Partition: `make stream` (synthesis, scan swap, floorplan, power grid, placement, picture),
  then `make stream-stitch`, `stream-cts`, `stream-route`, `stream-eco`, `stream-final` and
  `stream-abstract`. The ECO repairs slew and hold on the extracted route and routes again the nets
  that it changed; until its route step passes, the final stage reads `route.odb` and the ECO runs
  only as its own target.
  Each stage reruns only when the content of its inputs changes.
- Top: `make top` through placement (its global placement is a stage of its own,
  `top-global-place`), then `make top-stitch`, `top-cts`, `top-global-route`, `top-route`,
  `top-eco`, `top-final` and `handoff`.
- Own checks on the final databases and netlists: `make check-targets`, `flat-sta`, `ir-split`,
  `gate-scan`, `gate-scan-bad-maps`, `gate-mbist`, `gate-mbist-fault`, `gate-reset`, and
  `python3 flow/scan_chains.py --top TOP.v --partition PARTITION.v` for the chain report. The
  gate-level targets take other netlists through `TOP_NETLIST` and `STREAM_NETLIST`, and write the
  chain map and MBIST sequence that they play with `make chain-map` and `mbist-sequence`.
- Everything: `make signoff` rebuilds both levels from a clean checkout to GDS and the hand-off
  views, runs `signoff` on both and then our own checks; it takes hours (the rebuild's stages took
  about four, the top's detailed route 91 minutes of them) and runs outside CI.
- Bench alone: `signoff run signoff/zircon_redm.toml --only lock,design,bench --out build/signoff/bench`.

`build/` holds every result and is never committed.

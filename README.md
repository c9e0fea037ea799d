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

The RTL was frozen at commit 6646f27 (run record "RTL freeze"). Both levels were then rebuilt from
an empty `build/` with `make` to GDS and the hand-off views (the rebuild: the partition with the
stages of commit 6108a49, the top with the global-route stage of commit d0f99d8 and the final stage
of commit 4395e53). The partition's recorded whole sign-off run of that rebuild is SIGNOFF OPEN and
the top's SIGNOFF FAIL. Nothing is signed off.

Since the rebuild, this state of the repository has changed the RTL, the top's route plan, its
clock tree and power grid, and the partition's floorplan, pins, clock tree and grid. No level has
been rebuilt from a clean checkout since, and no whole sign-off run has read these changes. The
figures of this state come from runs of single checks and of the flow's stages on copies of the
rebuild's databases, each named below.

- RTL, each change with its failing check: every partition's reset comes from a stage cleared with
  the core synchronizer, and the partition's registered reset is cleared with its pin (the top's
  gate-level runs all stopped at the first edge); the walk takes the smaller of two sequence numbers
  exactly 140 apart as older, and the tag generator marks a pilot value single where its allocation
  is first served at an odd offset (the two behaviours that the specification had left open, now
  settled in `doc/interface.rst`, each with a directed run); the top's register arrays are packed,
  so that synthesis keeps their flop names and the RTL comparison holds.
- Top: a replanned channel budget (the plan, section Channel budget, read against the requirements
  before it was built, findings P1 to P7 in `doc/design_review.rst`): ingress pins over the
  partition pins that they feed and the channel stages placed by query beside their partitions.
  Its trials cleared the global route's overflow over columns 0 to 2 and moved it into column 3,
  where the egress register and the stall buffer's slices meet; the total did not fall (run
  record "Top route replan, first trials"). A new clock tree (run record "Top clock tree rebuilt") and a
  new power grid (run record "Top power grid and static drop") are in, judged at placement and
  by a pre-route estimate.
- Scan: each chain now enters its partition straight from its `scan_in` port, as the RTL joins
  them, and the top's own flops follow the partition's `scan_out`.
- Partition: outline from the routed growth, narrower south-edge pins, a clock branch for each SRAM
  and a denser grid, with every stage on eight threads (run record "Partition clock tree and
  routing", section Sixth route).

Each figure below names the run and the commit that made it.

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
| Partition routed, extracted (SS and FF) | met at both corners | sixth run: no router marker after seven passes, setup -8.96 ps at SS, hold -15.75 ps at FF (queue banks clocked up to 50 ps late after routing); rebuild: setup +22.47 ps, hold +5.85 ps, 48 markers | `make stream-final` in the sixth run (stages of commit 5d3b058) and in the rebuild (stages of commit 6108a49) |
| Partition sign-off | SIGNOFF PASS | sixth run, not recorded: routing, drc and ir (0.35% VDD, 0.38% VSS) pass, slack fails (as above), electrical open (2 pins at 321.5 ps), 23 checks pass; the run read the pending list before its cleared rows were taken out, so its verdict was SIGNOFF FAIL. Rebuild, recorded: SIGNOFF OPEN | `signoff run signoff/redm_stream.toml` on the sixth run; `--record` on the rebuild (commit d2ff647), figures in `runs/signoff.csv` |
| Partition electrical and hold ECO | no slew miss, hold met at FF, route kept | on the release route: pins over the slew limit at SS from 39 (653.86 ps) to 1 (330.32 ps), hold at FF from -6.51 to +13.80 ps, setup +23.41 ps at SS; 141 cells added, 8 resized, 690 nets rerouted, 399 of them by the router alone; the router left 135 markers that its later passes did not work on, so the stage failed and wrote no `eco.odb`. Sign-off on a hand copy of that routed database: routing, drc and lvs pass, slack fails only on its pending row (nothing fails under it), electrical open on `_33870_/B` (330.3 ps) | `make -o stream-route stream-eco` at commits be2e58d and fc8aec5 on a copy of the release rebuild's route (commit 21406f4); `signoff run --only slack,electrical,routing,drc,lvs,antenna`; run record "Partition electrical and hold ECO" |
| Placed setup WNS at SS, top | -45 ps or better | +50.0 ps, hold +21.6 ps with the replan (-23.25 ps in the rebuild) | stages of commit 721d1a2 by hand on the rebuild's netlist, run record "Top route replan, first trials" |
| Top clock tree at placement | port skew within 5% and 10% of the periods, clock slew 60 ps at TT | `core_clk` 739.3 ps mean, 67.3 ps spread at SS; port registers within 21.0 ps (`core_clk`) and 40.1 ps (`ctl_clk`) of the mean; clock slew 47.3 ps at TT; partitions -1.8 to +15.4 ps after the top's flops at SS to FF; 271 delay buffers (645); hold repair at its limit (2,770 buffers), setup -196.8 ps, hold -90.2 ps | the clock-tree stage of commit e8c4ccc on the rebuild's placement, run record "Top clock tree rebuilt" |
| Scan chains | 32, within 1%, lockups at crossings | 32 chains of 1,507 to 1,509 flops, 39 lockup latches, each entering its partition from its port (72 latches in the rebuild) | `flow/scan_chains.py --map` on the release rebuild's final partition and stitched top at commit 21406f4, run record "Hand-off and test views" |
| Scan shift simulation, every chain | passes | 32 of 32 at the shift rate, every cell of the chain map holding its bit after one load; a map with two chains swapped or a cell renamed fails | `make gate-scan` and `gate-scan-bad-maps` on the same netlists, run record "Hand-off and test views" |
| Four-state reset check | no control output unknown | passes on RTL | `make ci-reset` at commit 25ed748 and 0eded23 |
| SLVT share | 28% at most | partition 9.67%, top 7.18% routed | `make check-targets` on the rebuild |
| Hold buffer area | under 8% of cell area | partition 7.23%, top 2.34% routed | same |
| Top channel width | 12 um at most | every channel at 12 um or less (east 11.616 um, north 10.560 um) | same |
| Top global route, whole die | no overflow | 99,434 gcell edges with the replan and the other changes of this state (110,629 with the replan alone; 90,146 in the rebuild, spread over every column), nearly all over column 3 and in the M7 strap columns over the front row | stages of commit 0eded23 by hand, run record "Top route replan, first trials" |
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
- scan stitching with the partitions entered from their ports (equiv agrees at the 32 partition
  `scan_in` pins on a stitched stand-in) and the chain report;
- gate-level simulations of scan shift, MBIST through the TAP and the four-state reset check
  (`make gate-scan`, `gate-mbist`, `gate-reset`), and the target checks, flat timing and IR split
  scripts (`make check-targets`, `flat-sta`, `ir-split`), each seen to fail on a bad input;
- the tester's chain map and MBIST sequence, written from the final netlists and played as they
  are by `make gate-scan` and `gate-mbist`, with a wrong map and a fault run that must fail and
  report the planted macros (`make gate-scan-bad-maps`, `gate-mbist-fault`; run record "Hand-off
  and test views").

Open (each miss of the last whole runs stands in `signoff/pending`):

- Nothing of this state has been through a clean rebuild and a whole sign-off run; that is the
  next run, and its figures replace the rebuild's.
- The top's global route. The replan cleared columns 0 to 2 but not column 3, where the egress
  register, the slices of the stall buffer, stream 6's stages and the crossings of ingress 7 share
  the south channel; about a seventh of the back-row crossings also fall on the M7 strap pairs.
  No detailed route has run on the replan.
- The top's timing and clocks: the new tree meets its skew and slew bounds at placement, but hold
  repair stops at its limit, and the restitched chains miss setup in the functional modes by up to
  106 ps at the `scan_in` pins of streams 6 and 7, about 0.8 mm from the west pins.
- The top's static drop: the new grid reads about 2.1% against 1.8% before routing; the rest comes
  from each partition's current entering at the middle of its supply bars, which the partition's
  abstract would have to spread.
- The partition's sixth run cleared its routing, drc and IR misses but misses timing after the
  route (setup -8.96 ps, hold -15.75 ps): the queue banks' clock branches, balanced on placement
  estimates, are routed round the SRAMs and arrive up to 50 ps late. Two runs agree byte for byte
  through the clock-tree stage, and a second route from that database gave a byte-identical
  routed database. The top's floorplan
  grows with the new outline to 780.192 x 311.040 um (242,669 um2, goal 247,000), so far only in a
  trial up to global route (107,348 gcell edges of overflow, the same two places).
- The ECO stage between route and final (`make stream-eco`, `top-eco`) is in the flow, but on the
  release route the router leaves 135 markers that its later passes do not work on, so the stage
  fails and `make stream-final` (and with it `make signoff`) stops there until it passes. A
  second router session with the nets at those markers stripped cleared them in a scratch run,
  which the stage does not do yet. It also rewires 399 nets that it did not strip. The top's ECO
  has not run.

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

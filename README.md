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

The partition `redm_stream` is signed off: its recorded whole sign-off run on the release
rebuild's final database is SIGNOFF PASS, 28 checks (commit 8260481, run record "Release
rebuild", section Sign-off). The top `zircon_redm` is not signed off, so the
block is not ready for release.

The release rebuild is a clean clone on an empty `build/`, made with `make` on eight threads for
the partition and four for the top (twelve for the top's detailed route). The partition's stages
through the route are those of commit 21406f4, and its ECO, final stage and views those of commit
8260481. The top ran with the stages of commit 1121335 (clock tree onwards) on the partition's
views from its route, through its final stage and `make handoff`. Each figure below names the run
and the commit that made it.

Since the last state of this README:

- ECO: the route step starts the router in sessions of its own, and a session that leaves markers
  is followed by one on the nets named at them. The repair gives the driver of a load that the
  extracted wires still take over the slew limit twice its drive. On the release route the stage
  now passes: no router marker, no pin over the slew limit (worst 317.31 ps), hold +12.43 ps at FF
  (run record "Partition electrical and hold ECO", section Router sessions). The partition's final
  stage reads its database.
- The top ran through its final stage and `make handoff` on the release rebuild. Its route keeps the
  global route's overflow (11,254 gcell edges) and left 20,932 router markers. `make handoff` wrote
  every hand-off file in 13 minutes. The top's scripts ran on its final netlists: MBIST through the
  TAP passes on all 96 macros in 8,186 cycles, and scan shift on all 32 chains. The top's sign-off
  run without drc is open or failing on routing, slack, electrical, clocks, ir and gatesim (below).
- The plan's shift-mode counts now come from the release rebuild's top (3,886 of 11,573 SI pins
  timed in the flow's shift mode).

| Target | Required | Measured | Run |
|---|---|---|---|
| Full-band symbol, one user | 1,700 cycles | 1,669 | `signoff run --only design,bench`, run table_change, unchanged from commit 8382e6e to this state |
| Full-band symbol, two users on every PRB | 3,400 cycles | 3,307 | same, run workload |
| MBIST, all 96 macros | 20,000 cycles | 7,698 on RTL, 8,186 through the TAP on gate-level netlists (upper bounds, polled); a fault in two macros reports exactly those two | same, run mbist_csr; `make gate-mbist` and `gate-mbist-fault` playing the hand-off sequence on the final netlists of the release rebuild (partition of commit 21406f4, top stages of commit 1121335), run record "Release rebuild" |
| Bench runs | 12 at most, 40 s | 12 runs, 15.7 s of simulation (the run malformed now takes every dropped counter past its saturation) | `--only bench` at commit f692623 |
| Mutants caught, partition | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 | `--only mutants,coverage` on the partition's configuration at commit 1e5fc55 |
| Mutants caught, top | 26 of 30, 14 of 20 | 26 of 30, 18 of 20 (25 of 30 with the packed arrays before malformed reached the saturation) | `--only mutants,coverage` at commit 1e5fc55 |
| RTL coverage, lines and branches | 90% | partition 99.85% and 99.10%, top 99.35% and 95.67% | same runs |
| Gate-level bench, partition | passes | 24 of 24 items (synthesized and final netlists, all four starts) | recorded partition run at commit 8260481 |
| Gate-level bench, top | passes | synthesized netlist: 12 of 12 runs from all four starts; final netlist of the release rebuild: 12 of 12 from all ones and one random start, every run fails from the other two random starts at the first clock edge, on the out-queue check of `u_stream6` from the first and of `u_stream5` from the second. Traced to the two-state random starts, which leave a partition's RTL reset flop without a clear edge (a `tool:` row in `signoff/pending`, run record "Top gate-level bench from random starts") | `signoff run signoff/zircon_redm.toml --only ...` without drc on the release rebuild (top stages of commit 1121335), run record "Release rebuild" |
| Top against its RTL (rtl check) | no register differs | final netlist of the release rebuild: the check passes (6 of 7 items; the seventh was the pending row that nothing failed under any more, now gone); synthesized netlist: 11,646 of 11,647 registers proved, the last settled by random runs | same run; run record "Top netlist against the RTL" for the synthesized netlist |
| Partition cells at first synthesis | planned 24,000, limit 48,000 | 29,178 | `make stream-synth` at commit c683788, run record "Cells at first synthesis" |
| Top cells at first synthesis | planned 18,000, limit 36,000 | 43,065 (43,363 at commit e7ed082) | `make top-synth`, run record "Cells at first synthesis" |
| Partition utilization | 54% | 54.04% on the release rebuild's final database after the ECO, outline 179.712 x 138.24 um (24,843 um2, goal 25,300) | `make check-targets` on the release rebuild (partition at commit 8260481) |
| Partition routed, extracted (SS and FF) | met at both corners | release rebuild after the ECO: no router marker, setup +22.53 ps at SS, hold +12.43 ps at FF, no pin over the slew limit (worst 317.31 ps); before the ECO setup +22.34 ps, hold -6.51 ps, 39 slew pins | `make stream-final` at commit 8260481 on the release route (stages of commit 21406f4), run record "Release rebuild" |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks pass (slack 96 of 96, electrical 25 of 25, gatesim 24 of 24, rtl, equiv, routing, drc, lvs, ir 0.432%, clocks, mutants); `--release` also SIGNOFF PASS, 29 checks | `signoff run signoff/redm_stream.toml --record` and `--release` at commit 8260481 on the release rebuild; figures in `runs/signoff.csv`; run record "Release rebuild" |
| Partition electrical and hold ECO | no slew miss, hold met at FF, route kept | on the release route: pins over the slew limit at SS from 39 (653.86 ps) to 0 (worst 317.31 ps), hold at FF from -6.51 to +12.43 ps, setup +22.53 ps at SS; 141 cells added, 10 resized, 1,190 nets rerouted, 812 of them by the router alone; two router sessions, no marker | `make stream-eco` at commit 0cd940a on the release route (commit 21406f4); run record "Partition electrical and hold ECO", section Router sessions |
| Placed setup WNS at SS, top | -45 ps or better | release rebuild: -16.15 ps after stitching (+16.92 ps placed before the head flops); +50.0 ps, hold +21.6 ps in the replan trials | placement and stitch stages of commit 3670d28 in the release rebuild; run record "Release rebuild" |
| Top clock tree at placement | port skew within 5% and 10% of the periods, clock slew 60 ps at TT | release rebuild at SS: `core_clk` 822.3 ps mean, 97.1 ps spread; port registers within 62.9 ps of the mean for `core_clk` (2 of 1,160 over the 45.2 ps bound) and 36.0 ps for `ctl_clk`; clock slew 48.3 ps; partition flops 13.0 ps after the top's; hold repair at its limit (2,845 buffers), setup -124.44 ps, hold -72.16 ps. Routed, sign-off reads `core_clk` port skew 146.8 ps (1,126 of 1,145 over); `ctl_clk` port skew and clock slew pass | `make top-cts` in the release rebuild (commits 3670d28 and 1121335, the same figures), `build/zircon_redm/clock_SS.rpt`; sign-off as in the gate-level bench row |
| Scan chains | 32, within 1%, lockups at crossings | 32 chains of 1,508 to 1,510 flops, 38 lockup latches, each entering its partition through its head flop | `flow/scan_chains.py --map` in `make handoff` on the release rebuild's final netlists (top stages of commit 1121335); run record "Top scan inputs: head flops" |
| Scan shift simulation, every chain | passes | 32 of 32 at the shift rate on the final netlists of the release rebuild, every cell of the chain map holding its bit after one load; a map with two chains swapped or a cell renamed failed on the earlier stand-ins (not yet run on the final netlists) | `make gate-scan` on the release rebuild (top stages of commit 1121335), run record "Release rebuild"; `gate-scan-bad-maps` in run record "Hand-off and test views" |
| Four-state reset check | no control output unknown, every partition's reset low with the clock stopped | passes on RTL and on the final netlists of the release rebuild; fails with the partition's reset clear tied off in its netlist, and on RTL with that flop cleared only on the clock | `make ci-reset` at commit 25ed748 and 0eded23; `make gate-reset` on the release rebuild; partition resets and `make gate-reset-fault` on the release rebuild's final netlists, run record "Top gate-level bench from random starts" |
| SLVT share | 28% at most | partition 9.68%, top 9.89% routed | `make check-targets` on the release rebuild |
| Hold buffer area | under 8% of cell area | partition 6.81%, top 2.35% routed | same |
| Top channel width | 12 um at most | every channel at 12 um or less (east 11.616 um, north 10.560 um) | same |
| Top global route, whole die | no overflow | release rebuild: 11,254 gcell edges, nearly all in column 3 (11,272 at commit 3670d28); best trial 4,475 without a clock tree, 23,543 through the stages | `make top-global-route` in the release rebuild (commit 1121335); run record "Top route replan, first trials", section Third trials |
| Top routed | no router markers | 20,932 markers after the route stage's two router passes; sign-off's routing check lists 19,759 | `make top-route` in the release rebuild (commit 1121335) |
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
- the partition `redm_stream`, signed off (SIGNOFF PASS, and with `--release`) on the release
  rebuild through its ECO stage;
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

- The top is not signed off. Its global route overflows on 11,254 gcell edges in column 3, where
  the egress registers, the stall buffer's slices and their gather, stream 6's stages and the
  ingress pins of streams 6 and 7 share the south channel. The plan, section Channel budget, gives
  the column 3 budget by group and two limits that no trial met (about 150 um2 more room beside
  the egress pins, and a place for stream 4's slice). The detailed route runs on that overflow and
  leaves 20,932 router markers, and the top's routing, drc, lvs, electrical (416 slew pins at SS)
  and the clocks' `core_clk` port skew (146.8 ps routed) follow from it.
- The top's timing on the release rebuild: setup -403.46 ps and hold -201.69 ps after the route
  (flat SS setup -440.2 ps, hold -193.2 ps). At the clock-tree stage ingress paths across the front
  partitions into the back row miss setup by up to 124 ps, and hold repair stops at its limit of
  2,845 buffers.
- The top's static drop: 1.99% on VDD against 1.8% (sign-off on the routed top), and 3.03%
  against 3% for both levels at 1.25 times peak.
- The top's gate-level bench on its final netlist fails from two of the four starts, at the first
  clock edge, on a partition check in `u_stream6` or `u_stream5`. Those starts put the core reset
  synchronizer in reset from the start, so no partition reset pin ever falls, and the partition's
  RTL reset flop keeps its start value. The synthesized netlist fails the same way from another
  start. The four-state reset check stands in (a `tool:` row in `signoff/pending`, run record "Top
  gate-level bench from random starts").
- The top ran on the partition's views from before the ECO; the release needs the top again on
  the views of commit 8260481, and a top that passes.
- `gate-scan-bad-maps` and the top's drc and lvs have not run on the release rebuild's netlists
  and GDS.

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
  views, runs `signoff` on both and then our own checks; it takes hours (the release rebuild's
  partition stages took about three with the ECO, the top's about three, its detailed
  route 103 minutes of them) and runs outside CI.
- Bench alone: `signoff run signoff/zircon_redm.toml --only lock,design,bench --out build/signoff/bench`.

`build/` holds every result and is never committed.

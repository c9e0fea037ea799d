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

The RTL is frozen at commit 6646f27 (run record "RTL freeze"). Both levels were rebuilt from an
empty `build/` with `make` and have reached GDS and the hand-off views (`make handoff`): the
partition with the stages of commit 6108a49, the top with the global-route stage of commit d0f99d8
and the final stage of commit 4395e53 (the rebuild). The partition's recorded whole sign-off run
is SIGNOFF OPEN, every miss in `signoff/pending`: routing and drc markers at pins of its south
edge, slew and IR drop. The top is placed at -23.25 ps, its clock tree is built on placed trunks
along the channels, and its global route, which still overflows over the partitions, was taken
through two detailed-route passes to a first GDS with 150,702 router markers. The top's recorded
whole sign-off run is SIGNOFF FAIL: 18 checks pass, and every miss now stands in `signoff/pending`
(the run read that list before the top's rows were added). Our own scripts ran on the final
netlists of both levels. Nothing is signed off. Each figure below names the run and the commit that made it.

| Target | Required | Measured | Run |
|---|---|---|---|
| Full-band symbol, one user | 1,700 cycles | 1,669 | `signoff run --only design,bench` at commit 8382e6e, run table_change |
| Full-band symbol, two users on every PRB | 3,400 cycles | 3,307 | same, run workload |
| MBIST, all 96 macros | 20,000 cycles | 7,698 on RTL, 8,186 on the final netlists through the TAP (upper bounds, polled) | same, run mbist_csr; `make gate-mbist` on the final netlists of the rebuild (commit 4395e53) |
| Bench runs | 12 at most, 40 s | 10 runs, about 7 s of simulation | same |
| Mutants caught, partition | 26 of 30, 14 of 20 | 27 of 30, 17 of 20 | whole partition run at commit 8382e6e |
| Mutants caught, top | 26 of 30, 14 of 20 | 26 of 30, 18 of 20 | `--only mutants` at commit 6646f27; the same in the top's whole run of the rebuild |
| RTL coverage, lines and branches | 90% | partition 99.8% and 99.1%, top 99.3% and 95.6% | whole partition run at commit 8382e6e; top `--only coverage` at commit 2b697f5 and the top's whole run of the rebuild |
| Gate-level bench, partition | passes | 20 of 20 (synthesized and final netlists, four seeds each) | whole partition run at commit 8382e6e |
| Partition cells at first synthesis | planned 24,000, limit 48,000 | 29,178 | `make stream-synth` at commit c683788, run record "Cells at first synthesis" |
| Top cells at first synthesis | planned 18,000, limit 36,000 | 43,065 (43,363 at commit e7ed082) | `make top-synth`, run record "Cells at first synthesis" |
| Partition utilization | 54% | 56.03% routed (missed, over the 2-point band) | `flow/check_targets.py` on the final database of the rebuild (partition stages of commit 6108a49) |
| Partition routed, extracted (SS and FF) | met at both corners | setup +22.47 ps, hold +5.85 ps; the router ended at 48 markers at pins of the south edge | `make stream-final` in the rebuild (stages of commit 6108a49), run record "Partition clock tree and routing", section Fifth route |
| Partition sign-off | SIGNOFF PASS | SIGNOFF OPEN: 23 checks pass; routing (36 markers) and drc (8 'M5 may not bend') at pins of the south edge, electrical (9 pins, worst 520 ps against 320 ps) and ir (0.84% VDD, 0.99% VSS against 0.6%) open, all in `signoff/pending` | `signoff run signoff/redm_stream.toml --record` on the rebuild (commit d2ff647); figures in `runs/signoff.csv` |
| Partition clock tree at SS, routed | | 210.9 to 327.2 ps at the registers (116.3 ps skew), 255.9 to 291.1 ps at the SRAMs | `clock_final_SS.rpt` of the rebuild |
| Placed setup WNS at SS, top | -45 ps or better | -23.25 ps, hold +22.04 ps | `make top-place` in the rebuild (stages of commit 6108a49), run record "Top clock tree and global route", last section |
| Top clock tree at SS | | 851.9 ps mean, 116.5 ps spread at the top's flops; partitions +31.0 ps after them; `ctl_clk` 395.9 ps spread; setup -194.5 ps, hold -241.3 ps after repair and legalization | `make top-cts` in the rebuild (stage of commit 33aeefa), the plan, section Clock tree |
| Scan chains | 32, within 1%, lockups at crossings | 32 chains of 1,508 to 1,509 flops, 72 lockup latches | `make scan-chains` on the final netlists of the rebuild |
| Scan shift simulation, every chain | passes | 32 of 32 at the shift rate | `make gate-scan` on a netlist of the top's global-route database, byte-identical to its `final.v`, with the partition's `final.v` (rebuild) |
| Four-state reset check | no control output unknown | passes on RTL and on the final netlists | `make ci-reset`; `make gate-reset` on the same netlists as the scan shift |
| SLVT share | 28% at most | partition 9.67%, top 7.18% routed | `make check-targets` on the rebuild |
| Hold buffer area | under 8% of cell area | partition 7.23%, top 2.34% routed | same |
| Top channel width | 12 um at most | every channel at 12 um or less (east 11.616 um, north 10.560 um) | same |
| Top global route at the column 2/3 cut (R10) | fits | south 434 nets, 79.6% mean and 85.7% peak gcell use; middle 380 nets, 71.8% and 85.3%; north none | `make top-global-route` in the rebuild (stage of commit d0f99d8); run record "Top clock tree and global route", `runs/zircon_redm_congestion.png` |
| Top global route, whole die | no overflow | 90,146 gcell edges of overflow (148,366 with the macro extension), most of them single wires over the front-row partitions | same |
| Top routed, first pass | no router markers | 150,702 markers after two router passes (91 minutes at twelve threads), two thirds of them on M6, V6 and M7 | `make top-route` in the rebuild (stage of commit 3bf33ec), run record "Top clock tree and global route", last section |
| Flat timing, both levels' final netlists and SPEF | met | SS: setup -592.2 ps, hold -460.0 ps; FF: setup -439.0 ps, hold -466.1 ps (func) | `make flat-sta` on the rebuild |
| Top static IR drop at SS | 1.8% | VDD 6.43%, VSS 6.22% (0.568 W) by an own stand-in analysis, since removed: sign-off's ir check judges the top once its locked limits no longer name the SRAMs' power | `make ir-top` on the rebuild (commit bbf5232) |
| Top sign-off | SIGNOFF PASS | SIGNOFF FAIL: 18 checks pass; gatesim (0 of 20), equiv and rtl (scan pins; 286 registers against the RTL), routing (67,515 markers), drc (9,367), lvs (404 shorts), slack (setup -631 ps, hold -460 ps), clocks (port skew), electrical (1,492 slew pins) fail, power and ir stop on the locked SRAM powers, levels open; every miss in `signoff/pending` | `signoff run signoff/zircon_redm.toml --record` on the rebuild (configuration of commit 7329997), 98 minutes; run record "Top clock tree and global route", last section; figures in `runs/signoff.csv` |

## Closed and open

Closed in this state of the repository:

- the specification, the reference model (`model/`, self-checks in `model/tests`) and the vectors
  it writes (`tests/cases/`, generated by `python3 model/gen_cases.py`);
- the RTL of both levels at full size, frozen at commit 6646f27, with the egress stall buffer's data
  entries in eight slices beside the partitions;
- the top-level testbench (`tb/`), ten runs that pass at both levels, the gate-level runs of the
  partition, and mutants and coverage at both levels, which CI runs from the freeze on;
- constraints by mode and level, ORFS synthesis, and our own floorplan, power grid, placement,
  scan stitching, clock-tree, route, final and view stages at both levels;
- both levels to GDS and the hand-off views from `make` on an empty `build/` (`make handoff`),
  with recorded whole sign-off runs of the partition (SIGNOFF OPEN) and of the top (SIGNOFF FAIL,
  its misses added to `signoff/pending` after the run);
- scan stitching at both levels in placement order (`flow/scan_stitch.tcl`) and the chain report
  (`flow/scan_chains.py`);
- gate-level simulations of scan shift, MBIST through the TAP and the four-state reset check
  (`make gate-scan`, `gate-mbist`, `gate-reset`), and the target checks, flat timing and IR split
  scripts (`make check-targets`, `flat-sta`, `ir-split`), each seen to fail on a bad input; all
  but the IR split ran on the final netlists of the rebuild.

Open:

- The top's route is a first pass. Its global route overflows on 90,146 gcell edges, most of them
  single wires over the front-row partitions: back-row ingress bits from the south edge and the
  stall buffer's egress bits from the middle channel down to the egress register, where only M7
  runs upright and its straps leave gcell columns without capacity (the cut between columns 2
  and 3 fits). Two detailed-route passes left 150,702 markers, and the route stage's comment says
  one pass where `-droute_end_iter 1` runs two. The global route has to be made clean before
  detailed routing can converge (run record "Top clock tree and global route", section Rebuild
  from a clean checkout).
- The top's timing is far from met: flat timing reads setup -592.2 ps and hold -460.0 ps at SS,
  sign-off -631 ps and -460 ps, with 1,492 pins over the slew limit, from the detours of the
  unconverged route, the back-row ingress and the `ctl_clk` tree's 396 ps spread (hold on its shift
  paths). The top's flops sit about 850 ps down the tree, so 645 delay buffers balance the
  partitions (the plan, section Clock tree).
- The top's sign-off misses stand in `signoff/pending`, among them: every gate-level run stops at
  the first clock edge on an output-queue assertion in the partition's RTL, because each
  partition's reset passes a channel pipeline flop without reset, which holds its power-up value
  (1 under random starts) for the first cycle;
  the RTL-to-netlist comparison differs on 286 registers of the tag generator, the CSR read value
  and the egress flight tags (not yet traced); the partitions' scan_in pins differ because the
  chains are stitched after synthesis; LVS finds 404 shorts from the route.
- The top's power and static drop have not yet been judged by `signoff`. The locked limits no
  longer give the SRAMs' power at this level, where each partition counts with its own run's power,
  so the check can now run; the last figure, from an own stand-in analysis that has since been
  removed (commit bbf5232), was 6.43% on VDD and 6.22% on VSS at SS against the top's 1.8%.
- The partition's routing (36) and drc (8) markers at pins of its south edge, its slew (9 pins,
  worst 520 ps) and its IR drop (0.84% and 0.99% against 0.6%) stand in `signoff/pending`, and its
  utilization (56.03%) misses its target. The rebuild did not repeat the fourth route (48 router
  markers against 26, from the same scripts and synthesis).
- The top's gate-level run of `mbist_csr` could not pass once the top was stitched: its
  scan-enable load check raises `scan_en` in functional mode, which shifts the top's own chains.
- `make ci` is above the 20-minute aim: `.ci/run` on a fresh clone of commit 6108a49 with an empty
  HOME and `NUM_CORES=4` passed every step in 27.6 minutes, sharing the machine with the
  partition's route stage. The top's mutants took about 12 minutes of a run at commit 364cfce.

## Build and test

The tools are those of the machine: `signoff` (the project's sign-off, which judges every check),
OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus
Verilog, KLayout and Python 3 with pytest. `.ci/run` installs pytest and Xvfb where they are
missing.

- Test command (what CI runs): `make ci`. It runs the model's self-checks, `signoff run
  --only lock,design,bench,mutants,coverage` at both levels, the partition's flow through placement with
  its constraint, macro and supply checks, `signoff run --early` at both levels, the floorplan
  check and the four-state reset check.
- Partition: `make stream` (synthesis, scan swap, floorplan, power grid, placement, picture),
  then `make stream-stitch`, `stream-cts`, `stream-route`, `stream-final` and `stream-abstract`.
  Each stage reruns only when the content of its inputs changes.
- Top: `make top` through placement (its global placement is a stage of its own,
  `top-global-place`), then `make top-stitch`, `top-cts`, `top-global-route`, `top-route`,
  `top-final` and `handoff`.
- Own checks on the final databases and netlists: `make check-targets`, `flat-sta`, `ir-split`,
  `gate-scan`, `gate-mbist`, `gate-reset`, and `python3 flow/scan_chains.py --top TOP.v
  --partition PARTITION.v` for the chain report.
- Everything: `make signoff` rebuilds both levels from a clean checkout to GDS and the hand-off
  views, runs `signoff` on both and then our own checks; it takes hours (the rebuild's stages took
  about four, the top's detailed route 91 minutes of them) and runs outside CI.
- Bench alone: `signoff run signoff/zircon_redm.toml --only lock,design,bench --out build/signoff/bench`.

`build/` holds every result and is never committed.

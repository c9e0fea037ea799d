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

The RTL is frozen at commit 6646f27 (run record "RTL freeze"). The partition is routed without a
router marker, and its whole sign-off run is OPEN on two pending items: three pins over the slew
limit and the static IR drop. The top is placed with the stall buffer in slices beside the
partitions, stitched and clock-tree built. Its global route holds the egress cut between columns
2 and 3 with room to spare, but overflows over the partitions, so the top has no routed database,
GDS or whole sign-off run yet. Nothing is signed off. Each figure below names the run and the
commit that made it.

| Target | Required | Measured | Run |
|---|---|---|---|
| Full-band symbol, one user | 1,700 cycles | 1,669 | `signoff run --only design,bench` at commit 8382e6e, run table_change |
| Full-band symbol, two users on every PRB | 3,400 cycles | 3,307 | same, run workload |
| MBIST, all 96 macros | 20,000 cycles | 7,698 on RTL, 8,186 on the stitched netlist through the TAP (upper bounds, polled) | same, run mbist_csr; `make gate-mbist` on the netlists of commit 39645f7 |
| Bench runs | 12 at most, 40 s | 10 runs, about 7 s of simulation | same |
| Mutants caught, partition | 26 of 30, 14 of 20 | 27 of 30, 17 of 20 | whole partition run at commit 8382e6e |
| Mutants caught, top | 26 of 30, 14 of 20 | 26 of 30, 18 of 20 | `--only mutants` at commit 6646f27 |
| RTL coverage, lines and branches | 90% | partition 99.8% and 99.1%, top 99.3% and 95.6% | whole partition run at commit 8382e6e; top `--only coverage` at commit 2b697f5 |
| Gate-level bench, partition | passes | 20 of 20 (synthesized and final netlists, four seeds each) | whole partition run at commit 8382e6e |
| Partition cells at first synthesis | planned 24,000, limit 48,000 | 29,178 | `make stream-synth` at commit c683788, run record "Cells at first synthesis" |
| Top cells at first synthesis | planned 18,000, limit 36,000 | 43,065 (43,363 at commit e7ed082) | `make top-synth`, run record "Cells at first synthesis" |
| Partition utilization | 54% | 56.07% routed (missed, over the 2-point band) | `flow/check_targets.py` on the final database of commit 6646f27 |
| Partition routed, extracted (SS and FF) | met at both corners | setup +27.1 ps, hold +5.7 ps, no router marker | `make stream-final` with the stages of commit 6646f27, run record "Partition clock tree and routing", section Third route |
| Partition sign-off | SIGNOFF PASS | SIGNOFF OPEN: 25 checks pass; electrical (3 pins at 426 ps against 320 ps) and ir (0.84% VDD, 1.12% VSS against 0.6%) pending | `signoff run signoff/redm_stream.toml --record` at commit 8382e6e; figures in `runs/signoff.csv` |
| Partition clock tree at SS, routed | | 211 to 299 ps at the registers (88.2 ps skew), 257 to 291 ps at the SRAMs | `clock_final_SS.rpt` of the same run |
| Placed setup WNS at SS, top | -45 ps or better | -72.6 ps, TNS -1,247 ps, hold +23.2 ps (slice pointer copies and egress output registers) | `make top-place` at commit 2b697f5 |
| Top clock tree at SS | | 1,047 ps mean, 342 ps spread at the top's flops; setup -287 ps and hold -269 ps after repair | `make top-cts` at commit 2b697f5, the plan, section Clock tree |
| Scan chains | 32, within 1%, lockups at crossings | 32 chains of 1,506 to 1,507 flops, 72 lockup latches | `flow/scan_chains.py` on the stitched netlists of commit d59dfd9 |
| Scan shift simulation, every chain | passes | 32 of 32 at the shift rate | `make gate-scan` on the stitched top and the partition's tree netlist (commit 39645f7) |
| Four-state reset check | no control output unknown | passes on RTL and on the stitched netlists | `make ci-reset`, `make gate-reset` |
| SLVT share | 28% at most | partition 9.6% routed | `flow/check_targets.py` |
| Hold buffer area | under 8% of cell area | partition 7.6% routed | same |
| Top channel width | 12 um at most | east 11.616 um, north 10.560 um | `flow/zircon_redm/floorplan.tcl` at commit 6646f27 |
| Top global route at the column 2/3 cut (R10) | fits | south 359 nets, 76% mean and 80% peak gcell use; middle 129 nets; north none | `make top-route` (global route, ten rounds) on the clock-tree database of commit 2b697f5 with the route stage of commit 89026bb; run record "Top clock tree and global route", `runs/zircon_redm_congestion.png` |
| Top global route, whole die | no overflow | 378,380 gcell edges of overflow, almost all over the partitions | same |
| Top routing, DRC, LVS, IR, power | see the requirements | not run | |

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
- the partition to GDS with no router marker and a recorded whole sign-off run, OPEN on the two
  items in `signoff/pending`;
- scan stitching at both levels in placement order (`flow/scan_stitch.tcl`) and the chain report
  (`flow/scan_chains.py`);
- gate-level simulations of scan shift, MBIST through the TAP and the four-state reset check
  (`make gate-scan`, `gate-mbist`, `gate-reset`), and the target checks, flat timing and IR split
  scripts (`make check-targets`, `flat-sta`, `ir-split`), each seen to fail on a bad input.

Open:

- The top has no routed database, GDS or whole sign-off run yet. Its global route fits at the
  column 2/3 cut but overflows over the partitions: cells halfway up two column channels were
  joined straight across a partition. Placement blockages over the column channels made the
  global placer diverge and were not kept; the cells must be kept out of the column channels in
  another way. The detailed router, started on the present guides, stopped in pin access on
  `bist_busy` of the two partitions in column 0 (DRT-0073).
- The top's clock tree spreads over 342 ps at its flops, and after repair setup is -287 ps (the scan
  hops into the partitions of columns 2 and 3, the egress output registers) and hold -269 ps (shift
  paths between branches, the ports' flops); hold repair stops at its limit of a tenth more
  instances.
- The partition's slew (one net, 426 ps) and IR drop (0.84% and 1.12% against 0.6%) stand in
  `signoff/pending`; both need another partition run. Its utilization is 56.07%, 0.07 points over
  the band, since the 15 ps hold margin added 836 hold buffers.
- Flat timing, the IR split and the gate-level runs have not run on final netlists of both levels,
  since the top has none yet.
- The top's gate-level run of `mbist_csr` cannot pass once the top is stitched: its scan-enable
  load check raises `scan_en` in functional mode, which shifts the top's own chains.
- `make ci` is above the 20-minute aim. `.ci/run` on a fresh clone of commit 27fc88e with an empty
  HOME on 4 cores stopped after 24.6 minutes at the floorplan check, which still asked for abutted
  queue banks; with the check of commit 230e37c the remaining steps passed in 7.0 minutes, about
  32 minutes in all. The top's mutants take 12 of them.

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
- Bench alone: `signoff run signoff/zircon_redm.toml --only lock,design,bench --out build/signoff/bench`.

`build/` holds every result and is never committed.

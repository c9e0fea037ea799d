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

The RTL is frozen at commit 6646f27 (run record "RTL freeze"). The partition is routed a fourth
time, with M6 kept free along its pin edge so that the top can reach its pins; its recorded whole
sign-off run (commit ddfa9c1's stages) is FAIL on routing and drc at eight pins of that edge, and
OPEN on slew and IR drop, all four in `signoff/pending`. Its final stage now takes the strip's
routing obstruction off, which leaves 18 of the 26 routing markers. The top's column channels lose
their rows before global placement, and the top now places at -39.3 ps. Its clock tree and global
route ran on that placement with the stages of commit ba99da3, and one detailed-route pass left
435,077 violations after 60 minutes; no routed database of the top was kept. The clock-tree stage
was then rebuilt with placed trunks along the channels, which on a copy of the same database cut
the spread of the top's flops from 479.7 to 117.9 ps. No whole sign-off run of the top has been made, and
nothing is signed off. Each figure below names the run and the commit that made it.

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
| Partition utilization | 54% | 56.22% routed (missed, over the 2-point band) | `flow/check_targets.py` on the final database of the fourth route (stages of commit ddfa9c1) |
| Partition routed, extracted (SS and FF) | met at both corners | setup +20.6 ps, hold +0.6 ps; 26 router markers at eight pins, 18 once the final stage takes the strip's routing obstruction off | `make stream-final` with the stages of commit ddfa9c1, run record "Partition clock tree and routing", section Fourth route; the 18 from `signoff run --only routing,drc` with the final stage of commit ba99da3 |
| Partition sign-off | SIGNOFF PASS | SIGNOFF FAIL: 23 checks pass; routing (26 markers) and drc (2 'M5 may not bend') fail at eight pins of the south edge, electrical (17 pins, worst 665 ps against 320 ps) and ir (0.84% VDD, 1.05% VSS against 0.6%) open; all four now in `signoff/pending` | `signoff run signoff/redm_stream.toml --record` on the fourth route (stages of commit ddfa9c1); figures in `runs/signoff.csv` |
| Partition clock tree at SS, routed | | 211 to 299 ps at the registers (88.2 ps skew), 257 to 291 ps at the SRAMs | `clock_final_SS.rpt` of the same run |
| Placed setup WNS at SS, top | -45 ps or better | -39.3 ps, TNS -61.5 ps, hold +22.0 ps, with the column channels' rows removed before global placement (two endpoints, the back-row ingress into `u_stream5`) | `make top-place` at commit dbfbd04, run record "Top placement", last section |
| Top clock tree at SS | | 1,070 ps mean, 479.7 ps spread at the top's flops; setup -483.8 ps and hold -473.7 ps after repair and legalization | `make top-cts` with the stages of commit ba99da3, run record "Top clock tree and global route", last sections |
| Scan chains | 32, within 1%, lockups at crossings | 32 chains of 1,506 to 1,507 flops, 72 lockup latches | `flow/scan_chains.py` on the stitched netlists of commit d59dfd9 |
| Scan shift simulation, every chain | passes | 32 of 32 at the shift rate | `make gate-scan` on the stitched top and the partition's tree netlist (commit 39645f7) |
| Four-state reset check | no control output unknown | passes on RTL and on the stitched netlists | `make ci-reset`, `make gate-reset` |
| SLVT share | 28% at most | partition 9.49% routed | `flow/check_targets.py`, fourth route |
| Hold buffer area | under 8% of cell area | partition 8.22% routed (missed) | same |
| Top channel width | 12 um at most | east 11.616 um, north 10.560 um | `flow/zircon_redm/floorplan.tcl` at commit 6646f27 |
| Top global route at the column 2/3 cut (R10) | fits | south 450 nets, 77.7% mean and 85.7% peak gcell use; middle 392 nets, 72.0% and 77.8%; north none | `make top-global-route` with the stages of commit ba99da3; run record "Top clock tree and global route", `runs/zircon_redm_congestion.png` |
| Top global route, whole die | no overflow | 146,727 gcell edges of overflow, most of them single wires over the partitions (378,380 before the column channels lost their rows) | same |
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
- the partition to GDS, with an M6 strip along its pin edge for the top's access, and a recorded
  whole sign-off run, FAIL on routing and drc at eight pins and OPEN on slew and IR drop, all four
  listed in `signoff/pending`;
- scan stitching at both levels in placement order (`flow/scan_stitch.tcl`) and the chain report
  (`flow/scan_chains.py`);
- gate-level simulations of scan shift, MBIST through the TAP and the four-state reset check
  (`make gate-scan`, `gate-mbist`, `gate-reset`), and the target checks, flat timing and IR split
  scripts (`make check-targets`, `flat-sta`, `ir-split`), each seen to fail on a bad input.

Open:

- The top has no routed database, GDS or whole sign-off run. Its global route overflows on
  146,727 gcell edges over the whole die, most of them single wires over the partitions along the
  columns of the M7 straps and back-row ingress jogs (the cut between columns 2 and 3 fits), and
  one detailed-route pass took 60 minutes at twelve threads and left 435,077 violations, so the
  route stage now stops after that pass. The global route has to be made clean before detailed
  routing can converge (run record "Top clock tree and global route").
- The global route was judged on the clock tree of commit ba99da3's stage (setup -483.8 ps, hold
  -473.7 ps, 479.7 ps spread at the top's flops). The new tree stage (commit 33aeefa) has been run
  only on a copy: 117.9 ps of spread, setup -232.6 ps (TNS -1,831 ps), hold -165.0 ps at SS, with
  950 delay buffers in front of the partitions' pins because the top's flops sit about 1,000 ps
  down the tree. Its trunks, balancing and hold repair are open (run record "Top clock tree and
  global route", section Clock trunks along the channels).
- Without the gather fences, which made the placer diverge once the column channels had no rows,
  the stall buffer's slices sit beside the egress register, and 450 and 392 nets cross the cut
  between columns 2 and 3 (359 and 129 with the fences).
- The partition's routing and drc misses at eight pins of its south edge (the router's patches
  where it joins a pin from its inner end, beside the new M6 strip), its slew (17 pins, worst 665
  ps) and its IR drop (0.84% and 1.05% against 0.6%) stand in `signoff/pending`. Its utilization
  (56.22%) and hold buffer area (8.22%) miss their targets. The fourth route is worse than the third
  on all of these; the cause of its hold at global route (-136.7 ps before repair) has not been
  looked into.
- Flat timing, the IR split, the chain report and the gate-level runs have not run on a final
  netlist of the top, since it has none yet. On a netlist of the top written from its global-route
  database, the four-state reset check passed and the chain report found 32 chains with no problem.
- The top's gate-level run of `mbist_csr` cannot pass once the top is stitched: its scan-enable
  load check raises `scan_en` in functional mode, which shifts the top's own chains.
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
- Bench alone: `signoff run signoff/zircon_redm.toml --only lock,design,bench --out build/signoff/bench`.

`build/` holds every result and is never committed.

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

The RTL is complete and placed at the real clock at both levels. The partition is routed, with six
router markers left, and has its first GDS. The top has its scan chains and a first clock tree in a
scratch run, but is not routed. There is no whole sign-off run, and the design is not signed off. Each figure below names the run and the commit that made it.

| Target | Required | Measured | Run |
|---|---|---|---|
| Full-band symbol, one user | 1,700 cycles | 1,669 | `signoff run --only design,bench` at commit e7ed082, run table_change |
| Full-band symbol, two users on every PRB | 3,400 cycles | 3,307 | same, run workload |
| MBIST, all 96 macros | 20,000 cycles | 7,698 on RTL, 8,186 on the stitched netlist through the TAP (upper bounds, polled) | same, run mbist_csr; `make gate-mbist` on the netlists of commit 39645f7 |
| Bench runs | 12 at most, 40 s | 10 runs, about 7 s of simulation | same |
| Mutants caught, partition | 26 of 30, 14 of 20 | 27 of 30, 17 of 20 | `.ci/run` on a fresh clone of commit 39645f7 |
| Mutants caught, top | 26 of 30, 14 of 20 | 26 of 30, 18 of 20 | same, and `--only mutants` at commit e7ed082 |
| RTL coverage, lines and branches | 90% | partition 99.8% and 99.1%, top 99.3% and 95.6% | `--only coverage`, partition at commit 2f33615, top at commit 6068272 |
| Partition cells at first synthesis | planned 24,000, limit 48,000 | 29,178 | `make stream-synth` at commit c683788, run record "Cells at first synthesis" |
| Top cells at first synthesis | planned 18,000, limit 36,000 | 43,065 (43,363 at commit e7ed082) | `make top-synth`, run record "Cells at first synthesis" |
| Partition utilization | 54% | 53.8% placed, 55.8% routed | `flow/check_floorplan.py` in CI; `flow/check_targets.py` on the final database |
| Placed setup WNS at SS, partition | -45 ps or better | +48.9 ps, TNS 0 | `make stream-place`, run record "Partition placement: timing repair" |
| Placed setup WNS at SS, top | -45 ps or better | +38.0 ps, TNS 0, hold +22.2 ps (+43.8 ps with the placed partition's models) | `make top-place` at commit caf90d2 with models written by hand from the partition's clock-tree database, and at commit a4fb0c8; run table "Flow runs" |
| Partition after clock tree and global route (SS and FF) | met at both corners | setup +8.9 ps, hold +10.0 ps, no overflow | `make stream-route` at commit 4b1aab3, run record "Partition clock tree and routing" |
| Partition routed, extracted (SS and FF) | met at both corners | setup +29.5 ps, hold +6.1 ps, 6 router markers (M4 spacing at the queue bank joints) | `make stream-final` with the stages of commit 4b1aab3, run record "Partition clock tree and routing" |
| Partition clock tree at SS | | 37.5 ps register skew, 260 ps insertion | `make stream-cts`, the plan, section Clock tree |
| Scan chains | 32, within 1%, lockups at crossings | 32 chains of 1,506 to 1,507 flops, 72 lockup latches | `flow/scan_chains.py` on the stitched netlists of commit d59dfd9 |
| Scan shift simulation, every chain | passes | 32 of 32 at the shift rate | `make gate-scan` on the stitched top and the partition's tree netlist |
| Four-state reset check | no control output unknown | passes on RTL and on the stitched netlists | `make ci-reset`, `make gate-reset` |
| SLVT share | 28% at most | partition 9.9% routed, top 4.5% placed | `flow/check_targets.py` |
| Hold buffer area | under 8% of cell area | partition 6.4% routed | same |
| Top channel width | 12 um at most | east 12.048 um, north 12.720 um (missed) | same, on the placed top |
| Sign-off timing, routed partition | every mode at both corners | slack 72 of 72 pass (setup +29.5 ps, hold +6.1 ps); slew 35 pins over 320 ps | `signoff run --only timing` on the final partition, run record "Partition clock tree and routing" |
| Sign-off layout, routed partition | clean | placement, grid, macros pass; routing 6 markers | `signoff run --only placement,macros,grid,routing,antenna` |
| Top routing, DRC, LVS, IR, power; partition DRC, LVS, IR | see the requirements | not run | |

## Closed and open

Closed in this state of the repository:

- the specification, the reference model (`model/`, self-checks in `model/tests`) and the vectors
  it writes (`tests/cases/`, generated by `python3 model/gen_cases.py`);
- the RTL of both levels at full size, with RTL assertions on the output queue's bank conflicts and
  holding registers, and the egress merge's two output registers, which keep `egr_tready` off the
  wide enables;
- the top-level testbench (`tb/`), ten runs that pass under `signoff run --only lock,design,bench`
  at both levels, with the partition tested where it stands, and mutants at both levels;
- constraints by mode and level, ORFS synthesis, and our own floorplan, power grid and placement
  stages, with both levels placed within the target at SS;
- scan stitching at both levels in placement order (`flow/scan_stitch.tcl`), with each top segment
  looped from the west pins to its partition and back so that every scan hop meets the core period,
  and the chain report (`flow/scan_chains.py`);
- the partition's clock tree (SRAM clock pins hung on the register tree) and its repair after
  global route at both corners;
- gate-level simulations of scan shift, MBIST through the TAP and the four-state reset check
  (`make gate-scan`, `gate-mbist`, `gate-reset`), and the target checks, flat timing and IR split
  scripts (`make check-targets`, `flat-sta`, `ir-split`), each seen to fail on a bad input.

Open:

- The top cannot be routed on this floorplan. 1,308 nets cross the column 2/3 cut, against about
  1,000 usable horizontal tracks in the south and middle channels, where the plan counted about
  292 (run record "Top clock tree and global route"). The egress gather and its channel budget must be replanned
  before the top's global route can be judged (review case R10).
- The top's clock tree ran only in a scratch folder on timing models of the placed partition, with
  1,274 ps of insertion and 363 ps of spread. It has to be built again on the routed partition's
  models.
- The partition's route leaves 6 M4 spacing markers where stacked queue banks abut, and 35 pins
  over the slew limit; both stand in `signoff/pending`.
- The top's east and north channels are 12.048 and 12.720 um wide, because the die is rounded up
  to the placement grid.
- The top has no final netlist, SPEF or GDS, so flat timing, the IR split and the gate-level runs
  have not run on final netlists, and no whole `signoff run` has been made at either level.
- `signoff run --early` passes on the stitched partition, and fails on the stitched top only on the
  32 exit lockup latches, whose D pins are unconstrained because the partition models in use were
  written from an unstitched scratch database (run table "Flow runs").
- RTL freeze is not declared, because the egress gather may change with the floorplan.
- `make ci` is above the 20-minute aim: `.ci/run` passed on a fresh clone of commit 39645f7 in
  1,719 s on 5 cores while other runs shared the machine (39 minutes at commit 02eb461). The top's
  early run now reads its synthesized netlist, which keeps the top's placement out of CI.

## Build and test

The tools are those of the machine: `signoff` (the project's sign-off, which judges every check),
OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus
Verilog, KLayout and Python 3 with pytest. `.ci/run` installs pytest and Xvfb where they are
missing.

- Test command (what CI runs): `make ci`. It runs the model's self-checks, `signoff run
  --only lock,design,bench,mutants` at both levels, the partition's flow through placement with
  its constraint, macro and supply checks, `signoff run --early` at both levels, the floorplan
  check and the four-state reset check.
- Partition: `make stream` (synthesis, scan swap, floorplan, power grid, placement, picture),
  then `make stream-stitch`, `stream-cts`, `stream-route`, `stream-final` and `stream-abstract`.
  Each stage reruns only when the content of its inputs changes.
- Top: `make top` through placement, then `make top-stitch`, `top-cts`, `top-route`,
  `top-final` and `handoff`.
- Own checks on the final databases and netlists: `make check-targets`, `flat-sta`, `ir-split`,
  `gate-scan`, `gate-mbist`, `gate-reset`, and `python3 flow/scan_chains.py --top TOP.v
  --partition PARTITION.v` for the chain report.
- Bench alone: `signoff run signoff/zircon_redm.toml --only lock,design,bench --out build/signoff/bench`.

`build/` holds every result and is never committed.

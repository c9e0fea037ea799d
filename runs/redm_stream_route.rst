Partition clock tree and routing
===============================

These are the first runs of ``redm_stream`` past placement: ``make stream-cts``, ``make
stream-route`` and ``make stream-final`` on the stitched partition (4,592 registers, 12 SRAMs,
177.1 x 136.1 um). Slack is in ps, from OpenROAD with the slow and fast corners loaded together
(the worse of the two is given) and the derates of the constraints.

Clock tree
----------

The tree and the figures of each corner are described in the plan, section Clock tree. Three
points cost a run each:

- With both corners loaded, the tree builder stopped on its dummy loads::

      [ERROR CTS-0118] No phyiscal master cell found for dummy cell INVx5_ASAP7_75t_L.

  The tree is built with ``-dont_use_dummy_load``.
- Moving late clock gates and the SRAM buffers up the tree, one level at a time while they came
  closer, brought them in but slowed the ungated registers on their new nets. On the unstitched
  placement, register skew at SS was 47.7 ps with the stock gates, 52.8 ps with gates and SRAMs
  moved, 55.0 ps with only the SRAMs moved and 38.0 ps with only the early gates buffered, which
  the stage keeps.
- An SRAM's clock buffer beside its driver, rather than at the SRAM pin, left the long wire and
  the 25 fF pin on a ``BUFx8`` and clocked the grid banks 83 ps late. At the pin, the same buffer
  gives +38 ps.

After the tree, timing repair met setup with 27.4 ps and hold with 8.7 ps and added 2,779 hold
buffers for 1,182 hold endpoints, most of them SRAM inputs. Read again with one corner loaded at a
time, as sign-off reads it, the tree stage's database gives:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Worst hold endpoint
   * - SS
     - 27.39
     - 0
     - 20.93
     -
   * - FF
     - 199.64
     - 0
     - 4.85
     - ``u_ingress.seq_head_tag[7]`` SI, then ``u_sequencer.gold_in[4]`` from ``gold_bits``

The two-corner session read FF hold 4 ps better than the FF session does, so the 10 ps margin for
flat timing at the top is not all there.

Global route
------------

Signals are routed on M2 to M6 with a 25% derate on every layer. The first global route had no
overflow, at 19% usage::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              408964        102117           24.97%             0 /  0 /  0
    M3              535413        152881           28.55%             0 /  0 /  0
    M4              412881         52401           12.69%             0 /  0 /  0
    M5              485604         72302           14.89%             0 /  0 /  0
    M6              390914         53467           13.68%             0 /  0 /  0
    Total          2233776        433168           19.39%             0 /  0 /  0

Setup read -20.06 ps (TNS -32.6 ps) and hold -20.58 ps on the global-route parasitics.

Repair after global route
-------------------------

The first version repaired once (electrical, setup, then hold), legalized and routed the changed
nets again. Before legalization setup had no violation with 15 ps of margin, and after it::

    [INFO RSZ-0032] Inserted 966 hold buffers.
    max displacement           18.8 u
    worst slack max -4.90
    worst slack min 0.79
    u_out_queue.g_bank[2].u_sram.u_ram/wd_in[49] (fakeram7_128x64) 1104.94 1109.84   -4.90 (VIOLATED)
    wire5613/A                            320.00  553.45 -233.45 (VIOLATED)

The 966 hold buffers went mostly into the 10 um pin channels between the SRAM pairs, and
legalization moved some of them by up to 18.8 um. Six nets came out of the reroute with slews up to
553 ps (limit 320), and the SRAM write data behind them lost setup.

The stage now runs two rounds of repair, each legalized and routed again. The second round finds
the six slew misses and 66 hold endpoints, and puts in 8 and 67 buffers::

    [INFO RSZ-0034] Found 6 slew violations.
    [INFO RSZ-0038] Inserted 8 buffers in 6 nets.
    [INFO RSZ-0046] Found 66 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 67 hold buffers.
    worst slack max 8.90
    worst slack min 10.00

.. list-table::
   :header-rows: 1

   * - Figure at global route
     - Before repair
     - One round
     - Two rounds
   * - Setup WNS (ps)
     - -20.06
     - -4.90
     - 8.90
   * - Setup TNS (ps)
     - -32.64
     - -5.55
     - 0
   * - Hold WNS (ps)
     - -20.58
     - 0.79
     - 10.00
   * - Slew violations
     - 71
     - 6
     - 0
   * - Hold buffers added
     -
     - 966
     - 1,033

Detailed route
--------------

The router ran on 8 threads, with a peak of 15.4 GB, on a machine shared with other routing runs.
Its marker count fell quickly and then stalled::

    [INFO DRT-0199]   Number of violations = 10989.    (pass 0, 17.8 min)
    [INFO DRT-0199]   Number of violations = 1604.     (pass 1, 17.5 min)
    [INFO DRT-0199]   Number of violations = 972.      (pass 2, 11.9 min)
    [INFO DRT-0199]   Number of violations = 27.       (pass 3, 3.9 min)
    [INFO DRT-0199]   Number of violations = 11.
    [INFO DRT-0199]   Number of violations = 6.        (pass 6, then every pass to 21)

The last fifteen passes took three to five minutes each and left the same six markers, so the run
was stopped after 79 minutes. The stage writes its database only after the router ends, so there is
no routed database, no marker report and no final stage yet. The six markers have not been seen, and
their place (SRAM pin access, supply vias or cell pins) is the first question for the next run.

The stage now writes the database before detailed routing (``global_route.odb``) and bounds the
router at 12 passes. A stalled router then still writes ``route.odb`` and its markers. The check
counts the marker lines of the router's report and fails on a missing report. It was shown to fail
on a report with two markers and on a missing report, and to pass on an empty one. So that a dirty
database still reaches the final stage, GDS and sign-off, markers are now printed with their count
instead of stopping the stage. Sign-off's routing check judges them, and an ECO stage is to clear
them.

Second route
------------

The stage ran again from the rebuilt tree, whose figures equal the first (setup +27.39 ps, hold
+8.70 ps), on 10 threads while other runs shared the machine. Global route again had no overflow
(19.4% usage), and after the two repair rounds setup read +7.81 ps, TNS 0 and hold +10.02 ps. The
router's first passes::

    [INFO DRT-0199]   Number of violations = 10626.
    [INFO DRT-0199]   Number of violations = 1523.
    [INFO DRT-0199]   Number of violations = 953.

The router then held 7 and 6 markers through its last passes and stopped at the bound of 12,
after about 70 minutes::

    route.tcl: 6 routing violations in build/redm_stream/route_drc.rpt

All six are M4 spacing markers of 24 nm, at x = 149.30 um and 159.32 um, where the two facing
columns of queue banks have their pin edges, and at y = 70.18, 91.78 and 113.38 um, where one bank
of a column abuts the next. The banks are stacked without a gap, so their M4 pins or obstructions
meet a wire at each joint. A small gap between stacked banks in the floorplan, or an ECO on these
six places, is the next step.

The final stage then filled the rows (293,713 fill and decap cells), extracted the parasitics and
streamed the GDS with the SRAMs as empty cells. On the extracted parasitics, with SS and FF in one
session, setup reads +29.48 ps (TNS 0) and hold +6.11 ps. ``flow/check_targets.py`` on the final
database::

    SLVT share of cells        at most 28.00%            9.88%, 3265 of 33060                      pass
    hold buffer area           under 8.00% of cell area  6.35%, 3882 buffers, 283.0 of 4454.4 um2  pass
    utilization                54.00% within 2 points    55.78%, 13069.5 of 23430.6 um2            pass

The routed partition is shown in ``redm_stream_final.png``.

Sign-off on the routed partition
--------------------------------

We ran ``signoff run signoff/redm_stream.toml`` with ``--only timing`` and with ``--only
placement,macros,grid,routing,antenna`` on the final database. Every mode at every corner meets
setup and hold on the extracted parasitics, and clocks, port budgets and constraints pass::

    PASS  slack        72 of 72 items passed, 221 s
    FAIL  electrical   13 of 25 items passed, 220 s
            fail slew/func/SS: 35 pins over; worst _50373_/B2 0.3647 ns (at most 0.32)
    PASS  clocks       20 of 20 items passed, 555 s
    PASS  sdc          38 of 38 items passed, 556 s
    figures: period_ns=0.9042 setup_slack_ns=0.02948 hold_slack_ns=0.006105
    PASS  placement    4 of 4 items passed, 39 s
    PASS  grid         7 of 7 items passed, 69 s
    FAIL  routing      5 of 6 items passed, 498 s
            fail rules/Metal_Spacing/M4: 6 in routing/violations.txt

The slew misses come from wires that the router lengthened after the last electrical repair, which
runs before detailed routing. Both misses stand in the pending list. Function, logic, power, IR,
DRC and LVS were not run on the partition.

Third route, with the queue banks apart
---------------------------------------

Three changes went into the stages: the stacked queue banks stand 0.288 um (six M4 tracks) apart,
the route stage repairs slew with a 15% margin, and its hold margin is 15 ps. The whole partition
was rebuilt from the floorplan on 8 threads, at commit 6646f27 for the flow. After the tree,
setup read +26.01 ps and hold +8.75 ps; after the two repair rounds at global route, +10.39 ps and
+15.01 ps. The router reached no marker in seven passes and 59 minutes::

    [INFO DRT-0199]   Number of violations = 11090.
    [INFO DRT-0199]   Number of violations = 1658.
    [INFO DRT-0199]   Number of violations = 1119.
    [INFO DRT-0199]   Number of violations = 60.
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 0.

On the extracted parasitics, with SS and FF in one session, setup reads +27.06 ps and hold +5.71
ps (at a grid SRAM's address pin). Three pins are over the 320 ps slew limit, all on one net
(``_31008_``, worst 426 ps), against 35 pins up to 365 ps before: the margin cleared the many small
misses but not this route. The clock report on the extracted database (``clock_final_SS.rpt``)
reads 211 to 299 ps of insertion at the 4,592 registers (88.2 ps of skew) and 257 to 291 ps at the
SRAMs. ``flow/check_targets.py`` on the final database::

    SLVT share of cells        at most 28.00%            9.60%, 3259 of 33943                      pass
    hold buffer area           under 8.00% of cell area  7.60%, 4718 buffers, 343.9 of 4522.7 um2  pass
    utilization                54.00% within 2 points    56.07%, 13137.9 of 23430.6 um2            FAIL

The larger hold margin added 836 hold buffers and took the utilization 0.07 points over its
band; this stands as a miss.

An electrical ECO stage on the routed database was tried for the three pins. Its repair resized
one cell and moved one, and only two nets lost their wires, but the router then started from its
first pass over the whole partition (457,655 violations at 30% of the first pass), which would
have taken as long as the route itself. The run was stopped and the stage was not kept; the slew
miss stands in the pending list.

Whole sign-off run on the third route
-------------------------------------

``signoff run signoff/redm_stream.toml`` (every check, 13 minutes) on the final database::

    PASS  design, equiv, bench, coverage, mutants, rtl, size
    PASS  placement, macros, grid, drc, lvs, power, parasitics, corners
    PASS  slack 72 of 72, clocks, sdc, constrained, exceptions
    OPEN  electrical   21 of 25 items passed
            fail slew/func/SS: 3 pins over; worst hold6165/A 0.4262 ns (at most 0.32)
    FAIL  structure    5 of 6 items passed
            fail unread_input: seq_list_data[0], seq_list_data[1], seq_list_data[2], seq_list_data[3], test_mode
    FAIL  gatesim      18 of 20 items passed
            fail synth/test=mbist_csr,...: ERROR step 19: read of 0x008 gave 00000008, expected 00000018
            fail final/test=mbist_csr,...: redm_gold.sv:164: Assertion failed in zircon_redm_tb.dut.u_gold0
    FAIL  routing      6 of 7 items passed
            fail pending/rules/Metal_Spacing/M4: nothing fails under the pending row: remove the row
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 0.84222 % (at most 0.6), 5.31 mV at clkbuf_0_clk_regs (94.662, 66.15)
            fail drop/VSS: 1.1189 % (at most 0.6), 7.05 mV at clkbuf_5_22__f_clk_regs (129.87, 47.52)
    ERROR record       runs/signoff.csv has no row for redm_stream
    figures: setup_slack_ns=0.027057 hold_slack_ns=0.005709 power_mw=66.875 cell_area_um2=4522.7

What each miss was and what was done:

- The M4 markers are gone, so their pending row was removed.
- The unread inputs are bits 3:0 of a list entry (the allocation index, which only the top's tag
  generator reads) and ``test_mode`` (the partition's reset arrives synchronized); both are now
  listed under ``[[allow]]`` with their reason.
- In the gate-level runs on the synthesized netlist the stuck-bit fault of the ``mbist_csr`` run
  was never injected. The SRAM model chose its instance by the end of its path, and sign-off's
  flattened netlist names the grid bank ``u_stream2.u_u_grid.g_bank[1].u_sram.u_ram``. The models
  now match the partition's name anywhere before the rest of the path and skip the marks of
  escaped names.
- On the final netlist the same run stopped on the Gold generator's assertion (a credit with no
  word outstanding) at 7,480 ns, at every seed, with or without the fault. The run raises
  ``scan_en`` for eight cycles in functional mode to check that the open clock gates load
  ``csr_wdata``. In the stitched partitions this also shifts the chains, and the first shift edge
  loads a 1 into every partition's ``gold_credit`` flop from its chain neighbour. The interface
  specification allows ``scan_en`` only in test mode, so this is no design fault. The bench now
  holds ``rst_n`` low from two cycles before the pulse to two cycles after it, and the model
  takes the pulse as a core reset. The control registers that the check reads are on the control
  reset, so the check is unchanged. Once the top is stitched, the same pulse also shifts the
  top's table and control flops, so this check can only hold on the RTL and the top's
  gate-level run of it will need another answer.
- With both changes the gate-level runs pass, 20 of 20 (``--only gatesim``).
- The IR drop is over the partition's share and stands in the pending list with its cause: the
  grid has M5 and M6 straps 0.12 and 0.288 um wide at a 5.4 um pitch over the M1 and M2 rails.
- The record row is written by a whole run with ``--record``.

Recorded whole run
------------------

With those fixes in, ``signoff run signoff/redm_stream.toml --record`` at commit 8382e6e (13
minutes) wrote the partition's figures to ``signoff.csv`` beside this record::

    PASS  lock, size, structure, design, equiv, bench, coverage, mutants, rtl, gatesim (20 of 20)
    PASS  placement, macros, grid, routing, drc, lvs, power, parasitics, corners
    PASS  slack (72 of 72), clocks, sdc, constrained, exceptions
    OPEN  electrical   21 of 25 items passed   (3 pins over the slew limit, pending)
    OPEN  ir           0 of 2 items passed     (0.84% on VDD, 1.12% on VSS against 0.6%, pending)
    SIGNOFF OPEN redm_stream (not signed off): 25 passed; open: ir, electrical

The partition is therefore not signed off: both open items need another partition run, the slew
net a route that does not lengthen it and the IR drop a denser grid.

Not run or not checked
----------------------

- The final stage (fill, DEF, netlist, extraction, GDS), the views and sign-off need a routed
  database. The final stage and the GDS command were run on a copy of the tree stage's database in
  the scratch folder: fill (297,217 filler cells in the three flavours, since single-flavour filler
  stopped with DPL-0050), the database, DEF and netlist were written, the GDS was streamed with the
  two SRAMs empty, and extraction found no wire, as expected. The reports on the extracted
  parasitics and the clock report with a SPEF have not run.
- The clock report fails on a database without a tree (``clk drives 2893 pins directly``) and
  with a skew limit below the measured skew.
- The timing figures above are OpenROAD's with both corners in one session. Sign-off's, one corner
  at a time on extracted parasitics, are still to come.

Fourth route, with an access strip for the top
----------------------------------------------

The top's detailed router found no access point on the partition's pins (run record "Top clock
tree and global route", section Pin access of the partitions). The route stage now lays a routing
blockage on M6 below 0.28 um along the south edge, where the pins are, so that the top can reach
each M5 pin by a via from M6 and another up to M7; the abstract's M6 blockage starts at 0.3 um.
Only the route stage and those after it ran again, on the clock-tree database of the third route
(commit 32be747 for the flow, 8 threads, sharing the machine with the top's stages).

A first try with the strip up to 0.3 um left 26 markers, among them the partition's own via pads
at 0.32 um too close to the strip. With the strip up to 0.28 um the router again came down to 26
markers and held there (12 passes)::

    [INFO DRT-0199]   Number of violations = 11695.
    [INFO DRT-0199]   Number of violations = 2160.
    ...
    [INFO DRT-0199]   Number of violations = 31.
    [INFO DRT-0199]   Number of violations = 26.
    [INFO DRT-0199]   Number of violations = 26.

They all stand at eight pins of the south edge (x = 120.8 to 140.8 um), where the router joins a
pin from its inner end: 8 M6 spacing markers between a via pad at 0.32 um and the strip, which has
no shape in the layout, 8 M5 spacing markers and 9 ``Rect Only`` markers on M5 patches at the pin's
end, and one V5 cut spacing marker.

At global route, before repair, setup read -7.00 ps and hold -136.71 ps; after the two repair
rounds +10.39 ps and -10.78 ps, with 241 hold buffers more in the second round. On the extracted
parasitics (``final.log``): setup +20.64 ps, hold +0.58 ps, and 17 pins over the 320 ps slew limit,
the worst 665 ps (``_33500_/A2``, ``hold6482/A``, ``_33407_/A2``, ``hold7898/A``), against three
pins at 426 ps on the third route. ``flow/check_targets.py`` on the final database::

    SLVT share of cells        at most 28.00%            9.49%, 3264 of 34386                      pass
    hold buffer area           under 8.00% of cell area  8.22%, 5140 buffers, 374.7 of 4557.8 um2  FAIL
    utilization                54.00% within 2 points    56.22%, 13173.0 of 23430.6 um2            FAIL

This route is worse than the third on every electrical and hold figure, and the cause of the hold
at global route (-136.71 ps before repair) has not been looked into. It is kept because the top
cannot be routed to the third route's pins at all. Its timing views were written from it, one
corner per session.

Whole sign-off run on the fourth route
--------------------------------------

``signoff run signoff/redm_stream.toml --record -j 6`` (28 minutes, sharing the machine with the
top's clock-tree stage) on the fourth route's final database wrote the figures in ``signoff.csv``
beside this record::

    PASS  lock, size, structure, design, equiv, bench, coverage, mutants, rtl, gatesim (20 of 20)
    PASS  placement, macros, grid, lvs, power, parasitics, corners
    PASS  slack (72 of 72), clocks, sdc, constrained, exceptions, crossings
    FAIL  routing      5 of 9 items passed   (the 26 markers at eight pins)
    FAIL  drc          3 of 4 items passed   (M5.AUX.3 'M5 may not bend', 2 at (134.64, 0.38))
    OPEN  electrical   13 of 25 items passed (17 pins over the slew limit at SS)
    OPEN  ir           0 of 2 items passed   (0.84% on VDD, 1.05% on VSS against 0.6%)
    SIGNOFF FAIL redm_stream (not signed off): 23 passed; failed: routing, drc; open: ir, electrical

The routing and drc misses were then added to ``signoff/pending`` with their cause, and the
electrical row was brought up to this route's figures; the run has not been repeated with them.

Fifth route, from a clean checkout
----------------------------------

Every stage of the partition was run again from an empty ``build/`` with the stages of commit
6108a49, whose partition scripts are those of the fourth route but for the final stage's removal of
the strip's obstruction (``make -j2 top-final NUM_CORES=4``, partition stages at eight threads,
sharing the machine with the top's early stages and a CI run). Synthesis gave the same 29,178
cells, but the route did not repeat the fourth: the router ended its passes at 48 markers
(``route.log``, last passes 117, 103, 76, 48), against 26. On the extracted parasitics
(``final.log``) setup is +22.47 ps and hold +5.85 ps. ``flow/check_targets.py`` on the final
database::

    SLVT share of cells                           at most 28.00%            9.67%, 3262 of 33748                      pass
    hold buffer area                              under 8.00% of cell area  7.23%, 4476 buffers, 326.3 of 4512.7 um2  pass
    utilization, cells, taps and SRAMs over core  54.00% within 2 points    56.03%, 13127.9 of 23430.6 um2            FAIL

The clock report on the extracted database (``clock_final_SS.rpt``) has the registers at 210.9 to
327.2 ps (116.3 ps of skew) and the SRAMs at 255.9 to 291.1 ps, against 88.2 ps of register skew on
the fourth route.

``signoff run signoff/redm_stream.toml --record -j 8`` (20 minutes) on this final database wrote the
figures in ``signoff.csv`` beside this record::

    PASS  lock, size, structure, design, equiv, bench, coverage, mutants, rtl, gatesim (20 of 20)
    PASS  placement, macros, grid, lvs, power, parasitics, corners
    PASS  slack (72 of 72), clocks, sdc, constrained, exceptions, crossings
    OPEN  routing      5 of 7 items passed   (M5 spacing 12, Rect Only 24, at pins of the south edge)
    OPEN  drc          3 of 4 items passed   (M5.AUX.3 'M5 may not bend', 8 at y = 0.38 um)
    OPEN  electrical   17 of 25 items passed (9 pins over the slew limit at SS, worst 520 ps; 2 at TT)
    OPEN  ir           0 of 2 items passed   (0.84% on VDD, 0.99% on VSS against 0.6%)
    SIGNOFF OPEN redm_stream (not signed off): 23 passed; open: routing, ir, drc, electrical

Every miss is of a kind already in ``signoff/pending``, whose rows now carry this run's figures. The
partition's views for the top were written from this route, one corner per session.

Sixth route: pin access, outline, SRAM clock branches and grid
---------------------------------------------------------------

Five changes went into one run from the floorplan stage, with the stages of commit 5d3b058 (the
synthesized netlist is that of the rebuild, byte for byte but for the source paths in its
attributes).

- Pins. The south-edge pins were 0.032 um wide on M5, whose wire width is 0.024 um and whose
  width table has nothing between 0.024 and 0.12 um. A pin that wide takes the 0.072 um spacing of
  wide metal, and where the router's via of M5's own width meets it the shape is no longer a
  rectangle. The router's markers of the rebuild (``route_drc.rpt``) show both, at the inner end
  of the pins::

      violation type: Metal Spacing
          srcs: net:seq_list_data[10]
          bbox = (119.9760, 0.3090) - (120.0440, 0.3840) on Layer M5
      violation type: Metal Spacing
          srcs: obstruction:  net:seq_list_data[10]
          bbox = (119.9410, 0.2800) - (120.0830, 0.3200) on Layer M6

  The first is a 0.068 um gap from the pin to the wire on the second track, under the 0.072 um of
  wide metal. The second is the via pad on the M6 track at 0.336 um, 0.04 um above the access
  strip, within M6's corner spacing. Each pin is now 0.024 um wide and 0.48 um long, on its M5
  track, and the strip ends at 0.328 um, over the track at 0.336 um, so that the partition's via
  lands on the track at 0.4 um, inside the pin and 0.056 um from the strip.
- Outline. The core is sized from the routed growth of the rebuild (the plan, section Derived
  sizes): 180.144 x 138.24 um, 24,903 um2 of die, against 177.12 x 136.08 um. Every pin moved
  1.488 um east with the middle of the edge.
- SRAM clock. Each SRAM clock pin has a branch of its own, balanced at SS to the registers' mean
  (the plan, section Partition tree).
- Grid. The M5 straps stand at 2.7 um instead of 5.4 um (the plan, section Partition grid).
- Threads. Every OpenROAD stage of the partition runs on eight threads, written into its command.

Repeatability
^^^^^^^^^^^^^

The run was started twice at the same time, in this worktree's build folder and in a second copy
of the committed tree with its own build folder, both from the floorplan stage. Synthesis ran again
in the second copy, because its command names the folder, and gave a byte-identical ``synth.odb``.
The databases of the floorplan, grid, placement and scan-stitch stages were byte-identical in the
two folders, and so were the stage hashes.

The tree stage was not. Its first version sorted the clock gates by their database handles, which
name memory addresses, and destroyed the nets of each trial branch in that order too, which decides
the slots of the objects made after them. With both sorted by name and destroyed in the branch's
own order (commit 7977944), the two tree databases still differed in two instances, both repeaters
of an SRAM branch standing in line, which the mirroring step turned R0 in one run and MY in the
other (``optimize_mirroring`` gains nothing either way on them). With the branch buffers fixed
once they are legalized (commit 5d3b058), the two ``cts.odb`` came out byte-identical
(``647e1464...``), and both route stages started from it.

The machine then carried a load of 28 on 15 cores. The second route was lowered in priority and,
at 40% of its first pass after 15 minutes, stopped so that the first could reach sign-off in time.
Route agreement (marker counts, final slack and a hash of the final DEF) was therefore not shown
by that pair. Later, on a quiet machine, the route stage ran again at eight threads on a copy of
the sixth run's tree database, with the same route script. Its seven router passes left 11,942, 1,680,
1,261, 39, 2, 2 and 0 markers, exactly as the sixth run's did (``DRT-0199``), and its
``route.odb`` is byte-identical to the sixth run's (SHA-1 ``26150827bcd1ce49...``), after 81
minutes. The final stage was not run on it, since its input is the same database.

Tree stage
^^^^^^^^^^

Every SRAM branch ended within 3.7 ps of the registers' mean at SS (269.3 ps at that point), the
first two grid banks on the trunk (``clk_regs`` and ``clknet_0_clk_regs``, through four and five
``BUFx12f``), the other two and the queue banks on the second and third levels. The tree stage's report after repair (``clock_cts_*``)
and the hold repair:

.. list-table::
   :header-rows: 1

   * - Tree stage, SS
     - Rebuild
     - This run
   * - Register mean, skew
     - 265.9 ps, 55.3 ps
     - 266.4 ps, 36.3 ps
   * - SRAM arrivals
     - 278.3 to 314.3 ps
     - 266.1 to 273.3 ps
   * - Hold buffers of the tree stage
     - 2,422
     - 2,266
   * - Setup, hold (two corners)
     - +27.39 ps, +8.70 ps
     - +23.19 ps, +8.43 ps

The same branch code on the rebuild's own placement put in 2,139 hold buffers against 2,422. Most
of the hold repair stays on the SRAM inputs, which need 50 ps of hold at every corner in any case.

Global route
^^^^^^^^^^^^

Global route had no overflow (19.7% usage). M5 lost 4% of its resource to the denser straps
(467,277 against 485,604) and its use rose from 14.9% to 15.4%. The two repair rounds read::

    worst slack max -179.12     worst slack min -137.75     (before repair)
    [INFO RSZ-0032] Inserted 25 hold buffers.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    worst slack max -94.23      worst slack min -24.84      (first round)
    [INFO RSZ-0032] Inserted 373 hold buffers.
    worst slack max 13.19       worst slack min -14.38      (second round)

against -33.36 and -36.40 ps before repair and +11.15 and +11.93 ps after it in the rebuild. The
setup miss before repair came from 131 slew violations on long nets, which the first electrical
repair cleared. The hold miss before repair was on the scan inputs of queue bank 3's capture
registers, and the first round's hold repair stopped at 25 buffers; why it stopped there was not
traced. The last miss is at the SRAMs' write data::

    u_out_queue.g_bank[3].u_sram.u_ram/wd_in[28] (fakeram7_128x64)  265.96  251.58  -14.38 (VIOLATED)

and its cause is the SRAM branches. Read on the global routes of the database before detailed
routing, the registers' mean is 274.4 ps at SS, and the SRAM clocks stand at 273.1 ps (grid bank
0), 308.5 ps (queue bank 3) and 328.6 ps (queue bank 6). The queue banks' branches run from a
tree net west of the queue columns across the west column to their pins in the channel between
the columns, and the global router takes those nets round or over the SRAMs: the net from
``sram_clkbuf_151`` to ``sram_clkbuf_153`` of queue bank 3 has 26 M4 and 24 M5 guides for 31.5 um
and adds 41 ps at FF. The balancing, done on placement estimates, does not see that. Branches
that reach the channel from its open south end, or a balance on global-route parasitics, are the
next step.

Detailed route and final stage
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The router reached no marker in seven passes, in 82 minutes on eight threads under a load of 20
to 28::

    [INFO DRT-0199]   Number of violations = 11942.
    [INFO DRT-0199]   Number of violations = 1680.
    [INFO DRT-0199]   Number of violations = 1261.
    [INFO DRT-0199]   Number of violations = 39.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 0.
    route.tcl: 0 routing violations in build/redm_stream/route_drc.rpt

On the extracted parasitics (``final.log``, SS and FF in one session) timing is missed::

    worst slack max -8.96
    worst slack min -15.75
    u_dmrs.lane_difference[3][15]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1088.25 1097.21   -8.96 (VIOLATED)
    u_out_queue.g_bank[3].u_sram.u_ram/wd_in[36] (fakeram7_128x64)  249.69  233.94  -15.75 (VIOLATED)

Two pins are over the slew limit by 1.5 ps (``_30748_/B``, ``_33183_/A2``, 321 ps). The clock
report on the extracted database (``clock_final_SS.rpt``) has the registers at 245.1 ps on average
(54.8 ps of skew) and the grid banks at 241.1 to 247.2 ps, within 4 ps of that mean, but the queue
banks at 249.9 to 294.9 ps, up to 50 ps late, as at global route. The hold miss at queue bank 3's
write data follows from its clock, and the setup miss in the DMRS splitter from the route.
``flow/check_targets.py`` on the final database::

    SLVT share of cells                           at most 28.00%            9.67%, 3281 of 33947                      pass
    hold buffer area                              under 8.00% of cell area  7.49%, 4657 buffers, 339.5 of 4534.4 um2  pass
    utilization, cells, taps and SRAMs over core  54.00% within 2 points    54.30%, 13150.9 of 24220.1 um2            pass

Whole sign-off run on the sixth route
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``signoff run signoff/redm_stream.toml -j 6 --out build/signoff/redm_stream`` (28 minutes, without
``--record``) on the final database of commit 5d3b058's stages read the pending list as it stood
before this run's rows were changed::

    PASS  lock, size, structure, design, equiv, bench, coverage, mutants, rtl, gatesim (20 of 20)
    PASS  placement, macros, grid, lvs, power, parasitics, corners, goals
    PASS  clocks, sdc, constrained, exceptions, crossings
    FAIL  routing      6 of 7 items passed   (only: nothing fails under the pending row, remove it)
    FAIL  ir           2 of 3 items passed   (only: nothing fails under the pending row, remove it)
    FAIL  drc          3 of 4 items passed   (only: nothing fails under the pending row M5.AUX.3)
    FAIL  slack        65 of 72 items passed
            fail setup/func/SS: -0.008958 ns (at least 0), u_grid.capture_bank[0]$_DFF_P_/QN to u_dmrs.lane_difference[3][15]$_DFF_P_/D; 4 of 10337 endpoints miss
            fail hold/func/FF: -0.015748 ns (at least 0), u_out_queue.g_bank[3].capture_data[36]$_DFF_P_/QN to u_out_queue.g_bank[3].u_sram.u_ram/wd_in[36]; 38 of 10337 endpoints miss
    OPEN  electrical   21 of 25 items passed (2 pins at 321.5 ps against 320 ps)
    FAIL  record       12 of 17 items passed (figures moved from the recorded row)
    SIGNOFF FAIL redm_stream (not signed off): 23 passed; failed: routing, ir, drc, slack, record; open: electrical

The static drop is 0.35% on VDD (at queue bank 6) and 0.38% on VSS (at ``sram_clkbuf_179``) at
67.2 mW. The drc deck ran on 54 of the die's 266 windows, as it samples. The routing, IR and drc
rows of the pending list were then removed, the slew row was brought to this run's figures, and a
slack row now names the misses and their cause. The run has not been repeated with the new list.
The record row is written by a whole run with ``--record``.

.. list-table:: Rebuild (stages of commit 6108a49) and this run (stages of commit 5d3b058)
   :header-rows: 1

   * - Figure
     - Rebuild
     - Sixth run
   * - Outline
     - 177.12 x 136.08 um, 24,102 um2
     - 180.144 x 138.24 um, 24,903 um2
   * - Utilization, routed
     - 56.03%
     - 54.30%
   * - Router markers, last pass
     - 48 (36 in sign-off's check)
     - 0
   * - drc, M5.AUX.3
     - 8
     - 0
   * - Static drop, VDD and VSS
     - 0.84%, 0.99%
     - 0.35%, 0.38%
   * - SRAM clocks after routing, SS
     - 255.9 to 291.1 ps, registers 246.9 ps
     - 241.1 to 294.9 ps, registers 245.1 ps
   * - Hold buffers, routed
     - 4,476
     - 4,657
   * - Slew, pins over 320 ps
     - 9, worst 520 ps
     - 2, worst 321.5 ps
   * - Setup, hold (sign-off, SS and FF)
     - +22.47 ps, +5.85 ps
     - -8.96 ps, -15.75 ps

Not run or not checked: the second route of the agreement pair (stopped, see Repeatability); the
partition's views (``make stream-abstract``) were written from this route but not read by the top;
sign-off has not run again with the changed pending list. The cause of the first repair round's
stop at 25 hold buffers, and of the setup miss in the DMRS splitter, has not been traced.

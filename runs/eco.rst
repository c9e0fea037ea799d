Partition electrical and hold ECO
=================================

The route stage repairs slew and hold on global-route parasitics, and the extracted route then
misses both. On the release route of commit 21406f4 the final stage read 39 pins over the 320 ps
slew limit at SS (up to 653.86 ps at ``_36596_/A2``) and hold -6.51 ps at FF (the write data of
queue bank 0), with setup +22.34 ps at SS. ``make stream-eco`` repairs these on the routed
database and writes ``eco.odb``, and ``make top-eco`` runs the same script (``flow/eco.tcl``) on the
top's route. Since the stage passed on the partition (section Router sessions below), the
partition's final stage reads ``eco.odb``. The top's final stage still reads its route, whose
markers the stage cannot clear.

The stage
---------

The stage runs in OpenROAD sessions, each of which writes its own database, so that a failed
route can be started again from the placed database: a repair session, and a route step that
starts the router in sessions of its own.

Repair step (``ECO_STEP=repair``):

- The routed database is read in a session of its own, which writes its DEF, runs the router's
  checker on it and extracts it, since extraction rewrites the wires that it reads. The repair
  session reads that SPEF at SS and FF, after a placement estimate, so that only the nets that
  the repair changes are estimated again.
- With the test controls free, ``repair_design -slew_margin 10`` and ``repair_timing -hold
  -hold_margin 15 -setup_margin 10 -skip_buffer_removal`` run inside an incremental global route.
- Between the two, each load that the extracted wires still take over the slew limit has its
  driver sized to at least twice its drive strength in its own family, once. ``repair_design``
  judges a net by its driver's output, so a long wire behind a small driver stays over the limit
  at its load.
  A hold endpoint that repair leaves gets a ``BUFx2_ASAP7_75t_R`` of its own through
  ``insert_buffer -load_pins`` where setup at SS has 40 ps to spare. Setup repair runs only if
  setup at SS has gone below zero.
- Every cell that the repair left alone is LOCKED for ``detailed_placement`` and PLACED again
  after it.
- A net loses its wires when its pins changed or a cell on it was added, moved or resized. The
  step writes ``eco_placed.odb``, the route's cells with their masters and places
  (``eco_cells.txt``) and the stripped nets.

Route step (``ECO_STEP=route``):

- Each start of the router runs in a session of its own. The first reads the placed database.
  If it leaves markers, the next reads its routed database with the signal nets named at the
  markers stripped, three sessions at most. Within one session the marker passes stopped working
  on 135 markers, and a new session cleared them.
- The router's passes are stepped (``-single_step_dr``). The first, in incremental mode, keeps
  every wire and routes the nets without one. Later passes rip up the nets at markers or near
  them, with worker size, offset and marker cost changing from pass to pass, until no marker is
  left or six passes bring no fewer.
- A pin without an access point (DRT-1231) or a net that the passes leave open (DRT-0206) on a
  net that the repair did not touch costs that net its wires, and the router runs again, four
  times at most.
- The routed database is checked against the route's cells. The step stops if a cell is gone or
  if a cell that kept its master has moved.
- The routes are compared with the route stage's, net by net, in the two DEFs. The database is
  extracted again for the figures after, which go to ``eco.rpt``. The stage fails if the router's
  count or its report has a marker, or if a signal net with two or more pins has no wire. Only
  then is ``eco_routed.odb`` renamed to ``eco.odb``.

Runs on the release route
-------------------------

Both runs read a copy of the release rebuild's partition databases (commit 21406f4, route stage
with no router marker), with ``make -o stream-route stream-eco`` on eight threads and the
machine's load at 11 to 16.

The repair step took 4 to 6 minutes and gave the same result in both runs. ``repair_design``
found 18 nets over the slew margin, resized 8 cells and added 4 buffers. Hold repair read 128
endpoints and inserted 137 buffers (``BUFx2_ASAP7_75t_R``, counted from the database), after which
hold read +15.00 ps on the repair's estimates and no endpoint was left for ``insert_buffer``.
Legalization moved 7 of the 8 resized cells. 290 nets lost their wires.

In both runs the router then stopped twice on pin access at flops beside new buffers, on nets
that the repair had not touched::

    [ERROR DRT-1231] Pin u_dmrs.values\[59\]$_DFF_P_/SE does not have access point
    [ERROR DRT-1231] Pin u_crossbar.g_pending\[0\].pending_value\[0\]$_DFF_P_/D does not have access point

Each of those nets lost its wires too, and the third start of the router got through. Each start
costs pin access again, about 5 minutes here. The incremental pass took 10 minutes and ended at
695 markers.

First run (commit be2e58d). The marker passes were all of one kind (rip-up at markers, worker size
7) at offsets 0, -2, -5, -1, -3 and -4. The first two brought the markers to 269 and 135, in 12
minutes and 1 minute. From the third on the router ran no worker at all (no elapsed time, 135
markers), so the stage stopped after four passes that brought no fewer::

    eco.tcl: 135 markers after a marker pass at offset -2
    eco.tcl: 135 markers after a marker pass at offset -5
    ...
    Error: eco.tcl, 568 eco.tcl: the router left 135 markers, listed in build/redm_stream/eco_drc.rpt

On a small block the same stall had ended when a pass of another kind or worker size followed, so
the second run (commit fc8aec5) alternated rip-up at markers (mode 0) and near them (mode 2),
worker sizes 7 and 14, and doubled the marker cost every second pass. It repeated the first run
exactly up to the second marker pass (the same cells, the same two DRT-1231 stops, 695, 269 and
135 markers, and a byte-identical marker report), and then none of the six later passes ran a
worker either. The stage failed in the same way after 6 minutes of repair and 49 of routing, and
wrote no ``eco.odb``.

The 135 markers are 66 shorts, 40 spacing markers, 28 end-of-line markers and one cut short, on
M1 to M6. Most lie between a rerouted net and an SRAM's read data, a clock net or a rail, for
example::

    violation type: Metal Spacing
    	srcs: net:net2591 net:VSS
    	bbox = (106.7040, 39.9770) - (106.7220, 39.9910) on Layer M3

``net2591`` is one of the two nets that lost their wires after DRT-1231. We have not found why the
router runs no worker on these markers, and this build does not print its reason. A restart of
the router in the same session, with the nets at the markers stripped, was tried on the small
block and is not in the stage: each restart kept the previous start's shapes and added 3 markers.

A new session does clear them. A scratch script read the second run's ``eco_routed.odb``, took
the wires off the 114 signal nets named at the 135 markers and ran the same stepped router on
eight threads. It ended with no marker and no open net::

    RESTART step 7 0 3 8 0 8 0.95 3 true -> 602 in 1155 s
    RESTART step 7 0 8 8 32 16 0.95 0 false -> 179 in 1050 s
    RESTART step 7 -2 8 8 32 16 0.95 0 false -> 3 in 136 s
    RESTART step 7 -5 8 8 32 16 0.95 0 false -> 0 in 8 s

That database has not been through the final stage or sign-off, and its rerouted nets were not
counted. A route step that starts a second session of its own on the nets at stuck markers is the
next change to the stage.

.. list-table:: Partition figures before and after the ECO (both runs gave the same), extracted
   parasitics, ps
   :header-rows: 1

   * - Figure
     - Before (``route.odb``)
     - After (``eco_routed.odb``, not kept as ``eco.odb``)
   * - Pins over the slew or capacitance limit, SS
     - 39 (worst 653.86 at ``_36596_/A2``)
     - 1 (330.32 at ``_33870_/B``)
   * - Pins over the limit, FF
     - 23 (worst 392.77 at ``_34188_/B``)
     - 0 (worst 251.24)
   * - Setup WNS, SS and FF
     - +22.34, +173.16
     - +23.41, +172.12
   * - Hold WNS, SS and FF
     - +32.00, -6.51
     - +32.48, +13.80
   * - Hold WNS at FF, test controls free
     - -6.51
     - +13.80
   * - Cells added, removed, resized, moved
     -
     - 141, 0, 8, 7
   * - Nets stripped, rerouted, rerouted without being stripped
     -
     - 292, 690, 399
   * - Router markers
     - 0
     - 135
   * - Checker markers (``drt::check_drc`` on the database)
     - 414
     - 412
   * - Stage time, repair and route steps, minutes
     -
     - 4 and 40 (first run), 6 and 49 (second)

The repair met its electrical and hold aims on the extracted routes but for one pin. ``_33870_/B``
was at 335.81 ps before and is at 330.32 ps after, and why the repair left it over the limit has
not been traced. The frozen figures of the stage are those of ``eco.rpt`` above: 141 cells
added, 8 resized and 690 nets rerouted, 399 of them by the router's marker passes alone.

Router sessions
---------------

The route step then started each router run in an OpenROAD session of its own, with a further
session on the nets named at the markers wherever one left markers. Both runs below read the same
release route (commit 21406f4) in the release clone with ``make stream-eco`` on eight threads,
beside the top's detailed route on twelve.

Third run (route step of commit 0cd940a, repair step without the rule for loads). The repair and
the first router session repeated the second run: the same two DRT-1231 stops, 695, 269 and then
135 markers on every later pass::

    eco.tcl: 135 markers after a pass in mode 2, size 7, offset 0
    eco.tcl: router session 1 left 135 markers
    eco.tcl: 114 nets at the last session's markers lose their wires: _02032_ _02038_ ...
    eco.tcl: 602 markers after the incremental pass
    eco.tcl: 179 markers after a pass in mode 0, size 7, offset 0
    eco.tcl: 3 markers after a pass in mode 0, size 7, offset -2
    eco.tcl: 0 markers after a pass in mode 0, size 7, offset -5
    eco.tcl: router session 2 left 0 markers

The stage passed (85 minutes of routing). Hold at FF was +11.48 ps and setup at SS +23.51 ps, but
``_33870_/B`` stayed over the slew limit at 331.31 ps. Its net, ``net6630``, runs 23 um from
``hold6631`` (a ``BUFx2_ASAP7_75t_R`` that the route stage had added) and carries 28.7 fF of
wire. The buffer's own output read 242.81 ps, under the 288 ps that ``repair_design`` aims at with
its 10% margin, so the repair never saw the net: it judges the driver's slew, and the wire adds the
rest at the load.

Fourth run (commit 0cd940a). The repair step now gives the driver of each load that the extracted
wires still take over the limit twice its drive strength, once. It resized two hold buffers::

    eco.tcl: hold6631 from BUFx2_ASAP7_75t_R to BUFx4_ASAP7_75t_R for the load _33870_/B
    eco.tcl: hold6802 from BUFx2_ASAP7_75t_R to BUFx4_ASAP7_75t_R for the load _34143_/B

The first router session stopped at 154 markers, and the second, on 126 stripped nets, went from
709 to 249, 2 and 0 markers. The stage passed and wrote ``eco.odb`` in 6 minutes of repair and 81
of routing. Its figures (``eco.rpt``) are those of the last column below.

.. list-table:: Partition figures of the runs with router sessions, extracted parasitics, ps
   :header-rows: 1

   * - Figure
     - Before (``route.odb``)
     - Third run
     - Fourth run (``eco.odb``)
   * - Pins over the slew or capacitance limit, SS
     - 39 (worst 653.86 at ``_36596_/A2``)
     - 1 (331.31 at ``_33870_/B``)
     - 0 (worst 317.31 at ``hold6659/A``)
   * - Pins over the limit, FF
     - 23 (worst 392.77)
     - 0 (worst 251.24)
     - 0 (worst 251.24)
   * - Setup WNS, SS and FF
     - +22.34, +173.16
     - +23.51, +173.23
     - +22.53, +173.07
   * - Hold WNS, SS and FF
     - +32.00, -6.51
     - +32.67, +11.48
     - +32.56, +12.43
   * - Hold WNS at FF, test controls free
     - -6.51
     - +11.48
     - +12.43
   * - Cells added, removed, resized, moved
     -
     - 141, 0, 8, 7
     - 141, 0, 10, 9
   * - Nets stripped (repair, DRT-1231 and markers), rerouted, rerouted without being stripped
     -
     - 369, 1,063, 698
     - 382, 1,190, 812
   * - Router markers, router sessions
     - 0
     - 0, 2
     - 0, 2
   * - Checker markers (``drt::check_drc`` on the database)
     - 414
     - 418
     - 429
   * - Repair and route minutes
     -
     - 4 and 85
     - 6 and 81

The frozen figures of the stage are those of the fourth run: 141 cells added, 10 resized and
1,190 nets rerouted, 812 of them by the router's marker passes and its second session alone, so
the second session takes up far more of the route than the repair changed. The worst slew after
the ECO, 317.31 ps, is 2.69 ps under the limit.

Sign-off on the routed database, by hand
----------------------------------------

To see what sign-off makes of the repair, the second run's ``eco_routed.odb`` was copied by hand
to ``eco.odb`` in the scratch build folder, and ``make -o stream-route -o stream-eco
stream-abstract`` ran the final stage and the views on it. The final stage read the same figures
as the ECO (setup +23.41 ps, hold +13.80 ps, ``_33870_/B`` at 330.32 ps). Then ``signoff run
signoff/redm_stream.toml --only slack,electrical,routing,drc,lvs,antenna -j 4 --out
build/signoff/eco`` gave::

    N/A   antenna      the kit has no antenna rules
    PASS  lvs          7 of 7 items passed, 170 s
    OPEN  electrical   21 of 25 items passed, 946 s
    FAIL  slack        96 of 97 items passed, 948 s
            fail pending/*: nothing fails under the pending row redm_stream:slack: remove the row
    PASS  routing      6 of 6 items passed, 1277 s
    PASS  drc          3 of 3 items passed, 2243 s
    figures: wire_length_um=2.5321e+05 period_ns=0.9042 setup_slack_ns=0.023407 hold_slack_ns=0.013803
    SIGNOFF FAIL redm_stream (not signed off): 3 passed; failed: slack; open: electrical; not applicable: antenna; ...

Setup, hold and the other slacks pass in every mode at both corners. The one item that fails is the
pending row on the partition's slack, which nothing fails under on this database. We left the row
in, because it stands for the flow's database, and the flow has no ``eco.odb`` yet. Electrical is
open on ``_33870_/B`` (330.3 ps at SS) in all four modes. Sign-off's routing check finds no
violation, open or short in the database that still holds the router's 135 markers, and the
kit's deck (51 of 252 windows) and LVS pass on its GDS. The stage keeps to its rule and fails on
any router marker, so this database is not the flow's.

Broken inputs
-------------

Each of the stage's own stops was seen once on a broken database written by
``tests/eco_broken_input.tcl`` (``BROKEN_FROM``, ``BROKEN_TO``, ``BROKEN_INST``, ``BROKEN_KIND``),
with the stage pointed at a scratch folder by ``STREAM_BUILD``:

- ``moved``: ``_30000_`` (``OA21x2_ASAP7_75t_L``, which the repair left alone) two sites east in a
  copy of the partition's ``eco_placed.odb``. The route step stopped at once::

      Error: eco.tcl, 369 eco.tcl: 1 cells that the repair left alone moved: {_30000_ (56700 42120 R0 to 56808 42120 R0)}

- ``blocked`` and ``unrouted`` together: an M2 and M3 obstruction over one cell and the wires and
  guides taken off another cell's output net. A route step on the partition costs about 40
  minutes, so this one ran on a small routed block of the platform (the flow's ``gcd`` example,
  with our stage, corners and a scratch SDC), where the whole stage takes two minutes. The router
  left 3 markers at the obstruction and routed nothing for the net without guides, without a
  DRT-0206 of its own, and the stage failed on both::

      Error: eco.tcl, 568 eco.tcl: the router left 3 markers, listed in both/eco_drc.rpt; 1 nets have no wire: _132_

Not run or not checked
----------------------

- The hand sign-off run above read the second run's database. The flow's ``eco.odb`` of the
  fourth run goes through the final stage and the partition's recorded sign-off run (run record
  "Release rebuild").
- Why the router's marker passes stop running workers with 135 markers left within one session is
  not known. The stage works round it with a new session, which costs another pin-access pass
  and a full incremental pass (about 30 minutes here).
- The top's ECO (``make top-eco``) has not run. The top's route in the release rebuild left 20,932
  markers, more than the stage's limit of 2,000 after its incremental pass.
- The rule for loads over the limit sizes a driver once and does not judge the result, which only
  the route step's extraction can; a load that stays over the limit shows in ``eco.rpt`` and in
  sign-off. The 2.69 ps left under the limit at ``hold6659/A`` is not a margin that the stage
  aims at.
- Nets that the stage did not strip are rerouted by the router's marker passes and its later
  sessions (812 in the fourth run). The router has no way to hold a net's wires, so the stage
  reports them (``other_nets_rewired``, names in ``eco.log``) but does not stop on them. Holding
  them would need the held nets turned into special nets in a scratch session and the new routes
  spliced back.
- A net left partly open is caught only by the router's own closing check (DRT-0206). The stage's
  own check finds only nets without any wire.
- The router's checker run alone on a database reports markers that the router does not count
  (414 on the release route, which the router left clean, and 5 on the small block), so those
  counts are recorded and not judged.
- Pin access on untouched flops beside the new buffers failed twice in each run, and each retry
  costs a full pin-access pass.
- Sign-off's ``frozen`` check was not run: the partition's configuration names no start database.

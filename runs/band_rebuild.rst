Rebuild with the partition's M6 band
====================================

The partition now leaves M6 free over its south band, up to 37.576 um, and its abstract opens the
band to the top (commit acbb71f; run record "Top route replan, first trials", section The M6 band
over the partitions). That changes the partition from its route onwards, and the top from its
synthesis, which reads the placed abstract.

We ran ``make -j2 signoff NUM_CORES=8`` on a fresh clone of commit acbb71f, with the build folder
seeded with the release rebuild's partition stages. ``flow/stage.sh`` reran every stage whose
command or input content had changed, so the partition's synthesis, scan swap, floorplan, grid,
placement, stitching and clock tree were kept (each reported ``inputs unchanged``), and its
abstract and route ran again, as did the top's synthesis to grid. The run was stopped after the
first ECO (below), the clone moved to commit b3a7eb5, and the same command started again. It
kept every stage before the ECO, whose inputs were the same at that commit, and reran the ECO,
the final stage, the views and the top from its global placement.

Partition
---------

The route stage routed to no marker in 47 minutes at eight threads, against 65 minutes on the
release route. The partition reaches its pins on M5 from the north now, and its M6 below the band
moved to M2 to M5.

The first ECO run (commit acbb71f) left one pin 0.8 ps over the slew limit::

    eco.tcl: worst_slew_after_SS 320.80 wire6855/A
    wire6855/A                            320.00  320.80   -0.80 (VIOLATED)

``wire6855`` is a buffer that ``repair_design`` added in the same step. The step's search for
loads that wires take over the limit read it on estimated wires at 319.05 ps, under the limit,
so its driver kept its size, and the routed wire then read 320.80 ps. The repair step now gives
twice the drive to the driver of each load within 10% of the limit (commit b3a7eb5). It upsized
five drivers here (``_34098_`` INVx2 to INVx4 for ``wire6855/A``, and four more), and the route
step's extraction found no pin over the limit.

.. list-table:: Partition after its route and ECO, extracted, test controls held
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release route (commit 21406f4), after ECO (8260481)
     - Band route, before ECO
     - Band route, after ECO (b3a7eb5)
   * - Router markers
     - 0
     - 0
     - 0
   * - Pins over the slew limit at SS
     - 0 (before the ECO 39, worst 653.86 ps)
     - 2 (worst 321.21 ps)
     - 0 (worst 277.27 ps)
   * - Setup at SS
     - +22.53 ps
     - +26.96 ps
     - +26.91 ps
   * - Hold at FF
     - +12.43 ps
     - +6.89 ps
     - +14.47 ps
   * - Cells added, resized by the ECO
     - 141, 10
     -
     - 161, 5
   * - Nets rerouted by the ECO (by the router alone)
     - 1,190 (812)
     -
     - 849 (520)
   * - ECO repair and route minutes
     - 6 and 81
     -
     - 5 and 41

The ECO's router session left no marker, so one session sufficed. ``check_targets.py`` on the
final database: SLVT 9.66% (3,193 of 33,045 cells), hold buffers 6.88% of cell area (4,197
buffers), utilization 54.06% of the core.
``runs/redm_stream_final.png`` is the picture of this rebuild's final partition.

Partition sign-off
------------------

``signoff run signoff/redm_stream.toml -j 4 --record`` on the clone of commit b3a7eb5, with its own
output folder, while the top's stages ran (38 minutes)::

    PASS  electrical   25 of 25 items passed, 886 s
    PASS  slack        96 of 96 items passed, 888 s
    PASS  routing      6 of 6 items passed, 753 s
    PASS  drc          3 of 3 items passed, 2101 s
    PASS  mutants      2 of 2 items passed, 2251 s
    SIGNOFF PASS redm_stream: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +26.91 ps, hold +14.47 ps, 67.09 mW, static drop 0.432% (2.72 mV), die area 24,843 um2
against the goal of 25,300 um2. ``runs/signoff.csv`` is this run's. The mutant check names the
same five survivors as before, which no test has yet been written to catch. ``make signoff`` runs
the partition's sign-off again into its default folder before the top's, which the top's levels
check reads. ``--release`` was not run on this partition.

Top
---

With the partition's views of this rebuild, the top's clock-tree stage read setup -103.87 ps and
hold -58.98 ps at its end, with 2,842 hold buffers (-123.69 ps and -82.92 ps on the release
rebuild's views). The global route overflowed on 55 gcell edges, 13 gcells in the report, all in
the south channel at the ingress pins of streams 6 and 7::

    M2             1294718        326392           25.21%             1 /  0 /  4
    M4             1253519        343121           27.37%             2 /  0 / 46
    M6             1597402        280125           17.54%             1 /  0 /  5
    Total         10963143       1597079           14.57%             4 /  0 / 55

The detailed route (twelve threads, at most 20 passes) was still running when this record was
written. A trial of the same route script at five threads, on the band's first global route (249
edges over, run record "Top route replan, first trials"), ran two passes before it was stopped
to free the machine for the rebuild's route::

    [INFO DRT-0199]   Number of violations = 26981.
    [INFO DRT-0199]   Number of violations = 5913.

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
    CutSpcTbl            0      0      0      0     71      0     28      0     60      0      4
    EOL                  0    207      0     26      0     53      0      3      0      2      0
    Metal Spacing        7     46      0    421      0     78      0    425      0      2      0
    Recheck              2    548      0    387      0     47      0      1      0      0      0
    Rect Only            0      0      0      0      0      0      0   1791      0      0      0      0
    Short                0    110      1     80      0     65      0      1      0      5      0
    eolKeepOut           0    972      0     96      0    214      0    154      0      6      0

.. list-table:: Top detailed route, markers after each pass
   :header-rows: 1
   :widths: 34 22 22 22

   * - Route
     - After the first pass
     - After the second
     - M6, V6 and M7 after the second
   * - Release rebuild, without the band (twelve threads)
     - 56,445
     - 20,932
     - 9,657
   * - Trial with the band (five threads)
     - 26,981
     - 5,913
     - 19
   * - Rebuild with the band (twelve threads)
     - 26,920 (1,725 Rect Only on M5), in 39 minutes
     - stopped at 70% of the pass, 11,296
     -
   * - Same, die pins 0.024 um wide (commit dbdb676, twelve threads), first attempt
     - 24,804 (no Rect Only, M5 metal spacing 21 against 448), in 41 minutes
     - 3,075, in 40 minutes (stopped in the third pass)
     - 12
   * - Same inputs, run again from the start (commit 0e55dfd, twelve threads)
     - 24,804, in 38 minutes
     - 3,075, in 36 minutes; then 2,065, 53, 11, 10, 10 and 0 after the eighth pass
     - 0 at the end

The band takes away nearly all markers on the layers by which the top crosses and runs along the
partitions. What remains lies on M2 to M5. The ``Rect Only`` markers on M5 rose between the
passes in both routes (1,515 to 1,818 without the band, 1,467 to 1,791 with it), while every
other kind fell. The release rebuild's marker report places all 1,818 of them on the top's own
south pins, within 0.41 um of the die edge, for example::

    violation type: Rect Only
        srcs: net:ing0_tdata[10]
        bbox = (49.2480, 0.3600) - (49.2720, 0.4080) on Layer M5

These pins were M5 shapes 0.032 um wide, outside M5's width table, and each via that the router
dropped onto a pin's end made a bent shape, as at the partition's pins before their width went
to 0.024 um (plan, section Partition pins). The top's south pins are 0.024 um wide from commit
dbdb676, and the top's stages from its floorplan ran again on that commit, on this rebuild's
partition, in a fresh clone seeded with this rebuild's partition stages (all of them unchanged).
Its clock tree read the same -103.87 ps and -58.98 ps, its global route 55 gcell edges, and the
first pass of its detailed route left no ``Rect Only`` marker::

    [INFO DRT-0199]   Number of violations = 24804.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    192      0     63      0    126      0     91      0
    EOL                  0   1125      0    197      0    185      0     18      0     19      0      0
    Metal Spacing       27    547      0    958      0    309      0     21      0     25      0      5
    Recheck             10   4008      0   2995      0    787      0    257      0     65      0      4
    Short                0   2354     85    798     24    666     21    403     24    331      6     49
    eolKeepOut           0   6159      0    698      0    890      0    183      0     78      0      1

The rebuild of commit b3a7eb5 stopped its own route in the second pass to give this one the
machine. The trial's passes took 78 and 93 minutes.

Top route to no marker
~~~~~~~~~~~~~~~~~~~~~~

The route of commit dbdb676 was stopped in its third pass. Later the same
clone moved to commit 0e55dfd, which changed only documents, and ``make top-route NUM_CORES=8``
found every stage before the route unchanged and ran the route again from the global route's
database. Its first two passes repeated the first attempt's marker counts exactly (24,804 and
3,075), as they should at a fixed thread count. The later passes took the rest away::

    [INFO DRT-0199]   Number of violations = 24804.
    [INFO DRT-0199]   Number of violations = 3075.
    [INFO DRT-0199]   Number of violations = 2065.
    [INFO DRT-0199]   Number of violations = 53.
    [INFO DRT-0199]   Number of violations = 11.
    [INFO DRT-0199]   Number of violations = 10.
    [INFO DRT-0199]   Number of violations = 10.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 15:38:34, elapsed time = 01:29:04, memory = 11602.20 (MB), peak = 15902.18 (MB)
    [INFO ANT-0001] Found 0 pin violations.
    route.tcl: 0 routing violations in build/zircon_redm/route_drc.rpt

This is the first route of the top that the router leaves clean: 89 minutes of detailed routing
at twelve threads, eight passes, after 4 minutes of pin access. Sign-off's routing, drc and lvs
checks have not yet judged it.

Timing on the route
~~~~~~~~~~~~~~~~~~~

The ECO stage's extraction of this route gives, before any repair (``eco.log``)::

    eco.tcl: electrical_misses_before_SS 219
    eco.tcl: worst_slew_before_SS 695.92 u_csr.u_nid0_gate.u_icg/ENA
    eco.tcl: setup_before_SS -205.91
    eco.tcl: hold_before_SS -82.39
    eco.tcl: electrical_misses_before_FF 181
    eco.tcl: setup_before_FF -22.13
    eco.tcl: hold_before_FF -107.65

We grouped the 596 setup endpoints below zero at SS in func, on the same database and
extraction (one worst path for each endpoint):

.. list-table::
   :header-rows: 1

   * - Paths
     - Endpoints
     - Worst (ps)
   * - Egress registers to ``egr_tdata``, ``egr_tuser``, ``egr_tvalid`` and ``egr_tlast``
     - 368
     - -145.51
   * - Ingress ports to the partitions' ingress pins (``u_stream7``, ``u_stream3``,
       ``u_stream5``, ``u_stream1``)
     - 59
     - -203.20 (``u_stream7``)
   * - Top registers on ``core_clk`` (error counters, walk, channel stages, egress slots, MBIST
       result)
     - 135
     - -119.46
   * - Crossings between ``core_clk`` and ``ctl_clk`` (CSR read data, table bank scan inputs,
       walk handshakes)
     - 34
     - -82.89

The worst egress path runs from ``u_egress.head`` through a BUFx24 with 72 loads to an AOI21x1
that drives a long wire to the port (245.53 ps in that cell alone), and its register's clock
arrives 37 ps after the mean of the top's registers. The worst ingress paths cross the front row
to the back row, where no buffer can stand over a partition. The first attempt of the ECO stopped
at an output port over the slew limit (``csr_rdata[30]``), which the step that upsizes the
drivers of loads near the limit did not expect at a port; the step now takes an output port as a
load and finds its driver through the database's net (commits 0ce5b34 and 7206eae). The
partition's ECO stage reads the same script, so ``make`` runs the partition's ECO, final stage and
views again after these commits. The partition's ports were never such loads, so its result
should not change, but that has not been run yet; the top's ECO ran with ``make top-eco -o
top-route``, which keeps the route and the stages before it as they are.

The top's ECO on the route
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make top-eco -o top-route NUM_CORES=8`` at commit 7206eae on that route. The repair step took
25 minutes at four threads::

    [INFO RSZ-0038] Inserted 158 buffers in 141 nets.
    eco.tcl: drivers_upsized_for_loads 21
    [INFO RSZ-0046] Found 7915 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -107.654 | -14215.500 | g_channel[6].u_slice.g_entry[6].stored[60]$_DFF_P_/SI
        final |       0 |    1124 |            0 |    +0.3% |  15.002 |   0.000 | g_channel[7].u_slice.g_entry[0].stored[6]$_DFF_P_/SI
    [INFO RSZ-0094] Found 632 endpoints with setup violations.
    [WARNING RSZ-0062] Unable to repair all setup violations.
    worst slack max -111.48
    worst slack min -9.87

The step lists 9,980 added cells, 9,800 of them hold buffers (the resizer's own line counts
1,124), 155 slew buffers, 22 setup buffers and 3 load-slew buffers, and 195 resized cells;
19,530 nets lost their wires. The route step's incremental pass then left 36,343 markers, and the
stage stopped, as it must beyond 2,000, since such a pass no longer keeps the route::

    eco.tcl: 36343 markers after the incremental pass
    stage build/zircon_redm/eco: failed, see build/zircon_redm/eco.log

So this ECO is not the way to close the top. Hold needs nearly 10,000 buffers because the routed
clock tree is far from the estimate that the tree stage balanced: the scan-shift paths between
the channel slices (``g_channel[*].u_slice`` to the next slice's ``SI``) miss hold by up to
107.65 ps at FF, where the tree stage read -58.98 ps, and the trunk hops that the tree stage put
at 37 ps each take 85 ps on the route (``clk_trunk_south_hop1`` and ``hop2``). Setup is left at
-111.48 ps by the egress and ingress paths above, which no resizing in the channels mends. Both
go back to the clock tree and the port paths, before the route: the trunk sized for its routed
wire, the slices' shift paths given their hold margin at the tree stage, the egress output gates
sized for the wire to the port, and the back row's ingress given a repeater in the middle
channel. None of that has been built yet.

Sign-off on the route itself
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

To have sign-off judge the clean route while the ECO is not settled, the top's final stage's own
commands (``flow/zircon_redm/final.tcl``, the GDS merge and the picture) ran outside ``make`` on a
copy of ``route.odb`` in a folder of its own (``TOP_DIR=build/zircon_redm_trial``), and sign-off
ran on that final database and GDS with a copy of the top's configuration whose ``[files]`` name
that folder: ``signoff run --only routing,antenna,lvs,drc -j 12`` (commit 426fa12)::

    N/A   antenna      the kit has no antenna rules
    FAIL  routing      6 of 7 items passed, 821 s
            fail pending/*: nothing fails under the pending row zircon_redm:routing: remove the row
    OPEN  lvs          6 of 7 items passed, 1051 s
            fail shorts: 5 shorts: _30284_ to _30305_ to _36015_ to net12543, _28194_ to _28376_ to
            net17805 to net17863, _37407_ to g_channel[3].u_slice.head_data[9] to net12626 to net13265,
            net12497 to net13733 to net13739 to net13751, net18558 to the inside of u_stream7

Sign-off's routing check finds nothing on the top's route, and the routing row has left
``signoff/pending``. LVS traces 5 shorts through the GDS's metal where the first route had 404.
At least two touch the ingress of ``u_stream7``: ``net12497`` is its ``ing_tdata[125]``, and
``net18558`` runs from ``wire18559`` to ``wire12512``, the buffer of its ``ing_tdata[111]`` in
the east channel, and meets metal inside the partition. The router reported no marker on any of
them. The other three, and the ingress net, are nets that cross the front row on their way to
the back row or the north edge (``net12543`` from y = 1.8 to 162.5 um at x = 366 to 467 um,
``net13265`` at x = 568 um from y = 9.9 to 153.0 um, ``net17863`` at x = 182 um from the middle
channel to the north), so the shorts lie where the top's M7 crosses the partitions; they have not
been traced further. The drc check ended after 3,322 s::

    OPEN  drc          3 of 4 items passed, 3322 s
            fail rule/V2.S.1: 1 of 'Min. spacing between V2 instances on parallel M3 tracks, if they are
            not aligned with each other : 27nm' at (422.14, 149.72) in zircon_redm; stock blocks have none
            note: the deck ran on 500 of the die's 2496 windows; --seed draws others

One marker in the windows drawn, where the first route had 9,367; the run's verdict was
``SIGNOFF FAIL`` only because of the routing row. The picture ``runs/zircon_redm_route_band.png``
is this trial's.

The clock tree balanced again in the ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We measured the trunk on the route against the tree stage's estimate, with the same timer
session on both databases (arrival at the input of each trunk buffer at SS, in ps):

.. list-table::
   :header-rows: 1

   * - Trunk buffer
     - Estimate
     - Route
   * - ``clk_trunk_south_hop1``
     - 224.0
     - 224.1
   * - ``clk_trunk_middle_hop1``
     - 168.3
     - 135.8
   * - ``clk_trunk_south_584``
     - 461.0
     - 486.2
   * - ``clk_partition_u_stream6``
     - 519.0
     - 592.4
   * - ``clk_trunk_south_633`` (a tap)
     - 681.9
     - 781.2
   * - ``clk_trunk_north_146`` (a tap)
     - 757.7
     - 731.3

The extracted wire is close to the estimate per micron (``clk_trunk_south_hop1_y``: 2,157 ohm and
34.9 fF over 146 um, against 2,470 ohm and 22 fF estimated on 128 um of M5), but the router took
the trunk onto M4 and M6 with detours: ``clk_trunk_south_584_y`` has 192 um of M6, 54 um of M7 and
49 um of M5 for loads 97 um either side, and its far loads see 216 ps of slew against 75 ps
estimated. The south channel's taps came out 20 to 99 ps late and the middle and north channels'
up to 45 ps early, so the top's flops spread from 789.7 to 920.0 ps and the partitions' from 820.5
to 923.2 ps. A tree stage that only estimates cannot see this, so the ECO now measures it.

``flow/zircon_redm/clock_balance.tcl`` runs first in the ECO's repair step at the top. It pads
the partitions' trunk buffers, then the taps and then the branches with BUFx4 delay buffers up to
the latest group (923.2 ps), as the tree stage did on the estimate, and every other net keeps its
extracted wires. A first version stepped each pin by its own change and overshot one partition
by 55 ps, because a buffer in front of one branch lightens the trunk and speeds up the others;
the step is now the delay measured across the buffers themselves. After it the constraints are
read again, since the port budgets count from the mean register arrival. From ``eco.log``::

    clock_balance.tcl: core_clk top flops on the route, 10172 sinks, 789.7 to 920.0 ps, mean 862.4 ps
    clock_balance.tcl: partition flops on the route, 8 sinks, 820.5 to 923.2 ps, mean 864.3 ps
    clock_balance.tcl: partition flops after partitions, 8 sinks, 920.8 to 935.9 ps, mean 930.6 ps
    clock_balance.tcl: core_clk top flops after branches, 10172 sinks, 875.9 to 961.7 ps, mean 914.7 ps
    clock_balance.tcl: 142 delay buffers in all
    eco.tcl: setup_balanced_SS -160.51
    eco.tcl: hold_balanced_FF -69.94

The balance alone took hold at FF from -107.65 to -69.94 ps and setup at SS from -205.91 to
-160.51 ps. It does not make the 9,800 hold buffers go, though: at FF only 717 endpoints missed
hold before it (554 after), but 7,914 lay under the repair's 15 ps margin, nearly all of them the
channel slices' and the egress's own shift paths, a few ps under 15 ps all along the channels. The
top's ECO therefore repairs hold to 5 ps above the sign-off bound, which already carries 8 ps of
uncertainty and the 5% derate; the partition keeps 15 ps. With both changes (commit 0072772) the
repair step took 16 minutes::

    [INFO RSZ-0046] Found 1479 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1435 hold buffers.
    [WARNING RSZ-0062] Unable to repair all setup violations.
    worst slack max -89.35
    worst slack min 5.00
    eco.tcl: 4890 nets lose their wires

It added 2,490 cells (2,185 BUFx2, of which the resizer's own line counts 1,435, as it counted
1,124 of 9,800 before; 142 delay buffers; slew and setup buffers) and resized 138, and 4,890 nets
lost their wires, against 19,530. The route step's first pass left 8,713 markers at four fifths
of the pass, over the stage's bound of 2,000, so it was stopped: the earlier attempt's 36,343 on
19,530 nets was the same two markers a net, which the later passes are there to clear. The bound
now scales with the nets stripped, three a net and at least 2,000 (commit b434e66), and the route
step ran again by itself on the repair step's database (the make stage's second command, outside
make, since the repair step's script and database are unchanged)::

    eco.tcl: 11665 markers after the incremental pass on 4890 stripped nets

The later passes cleared them as the full route's did, each pass that found work in the die's
many small workers taking up to 70 minutes at twelve threads::

    eco.tcl: 5687 markers after a pass in mode 0, size 7, offset 0
    eco.tcl: 72 markers after a pass in mode 0, size 7, offset -2
    eco.tcl: 7 markers after a pass in mode 0, size 7, offset -5
    eco.tcl: 6 markers after a pass in mode 2, size 7, offset -1
    eco.tcl: router session 1 left 6 markers
    eco.tcl: 3 nets at the last session's markers lose their wires: net15309 net13221 net17286
    eco.tcl: detailed route failed: DRT-1231
    eco.tcl: 1 untouched nets stopped the router and are routed again: net18409
    [ERROR DRT-1231] Pin g_channel\[0\].u_slice.g_entry\[4\].stored\[33\]$_DFF_P_/SE does not have access point
    eco.tcl: 1 untouched nets stopped the router and are routed again: net18278

Six passes on 6 markers changed nothing, so the stage's second router session took the three nets
at the markers up again; its first start stopped on a pin without an access point on a net that
the repair had not touched, which the stage strips and routes again as it did on the partition, and the next start stopped
the same way on a flop's scan enable in the channel slices. Each start takes about 20 minutes
for its first pass, and the stage allows four. The third start's first pass left 115 markers::

    eco.tcl: 115 markers after the incremental pass on 4893 stripped nets

Its next pass had run 32 minutes beside the rebuild's detailed route when we stopped it, to give
the machine to that route: the corrected abstract (run record "LVS shorts of the top's first
clean route") means this route will not be signed off, and the ECO has to run again on the
rebuild.
A separate timer session on the repair step's database (the new nets estimated from placement,
every other net on its extraction) grouped the 331 setup endpoints below zero at SS by endpoint:
the egress outputs lead, -133.79 ps on 237 ``egr_tdata`` ports and -149.77 ps on ``egr_tvalid``,
then pins of ``u_stream3`` (-71.22 ps), ``u_csr`` (-69.45 ps) and ``u_stream1`` (-54.84 ps). The
egress paths are the ones traced above on the route: the head register's select on a BUFx24 with
72 loads over a long wire, and an AOI21x1 that drives each port's wire.

So the ECO's figures after the route, the top's final stage and sign-off on it are not in this
record.

The partition's ECO, final stage and views ran again under the ECO script of commit 0072772 in
the rebuild of commit b3a7eb5: its figures, final netlist and Liberty views are identical to the
recorded ones, and the final stage and views found their inputs unchanged.

Not run on this rebuild: ``make handoff``, the top's whole sign-off run, our own scripts on its
final netlists, and ``--release`` at either level.

Continuous integration
----------------------

``.ci/run`` on a fresh clone of commit b3a7eb5 with an empty HOME and ``NUM_CORES=4`` passed every
step in 2,135 s, on a machine that ran the partition's ECO and a top route beside it.

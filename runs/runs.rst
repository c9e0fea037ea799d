Flow runs
=========

Each row is one run of a flow stage. Timing is at SS with ideal clocks, the derates of the
constraints and wire RC from placement. Overflow is the global placer's final figure. No run has
been routed yet, so there is no DRC count. Area is OpenROAD's design area (cells, taps and macros)
and its utilization of the core.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area
   * - ``redm_stream`` placement, first (commit ``9df24fd``)
     - detailed placement
     - -17.75
     - -33.95
     - -7.48
     - 0.099
     - not routed
     - 12,616 um2, 54%
   * - ``redm_stream`` placement with timing repair
     - detailed placement
     - 48.90
     - 0
     - -7.48
     - 0.099
     - not routed
     - 12,616 um2, 54%
   * - ``zircon_redm`` power grid, M9 pitch 10 um
     - stopped in pdngen (PDN-0175)
     -
     -
     -
     -
     -
     -
   * - ``zircon_redm`` power grid, offset to strap edge
     - grid built, bumps off their straps
     -
     -
     -
     -
     -
     -
   * - ``zircon_redm`` power grid, offset to strap centre
     - grid built, every bump on a strap of its net
     -
     -
     -
     -
     -
     -
   * - ``zircon_redm`` placement, 43,065 cells
     - detailed placement, stopped at the group report
     -
     -
     -
     - 0.100
     - not routed
     -
   * - ``zircon_redm`` placement, 40,579 cells
     - detailed placement
     - -266.89
     - -63,692
     - 15.10
     - 0.100
     - not routed
     - 200,311 um2, 85%
   * - ``zircon_redm`` placement, 40,579 cells, egress register and reset regions
     - detailed placement
     - -436.67
     - -106,660
     - 18.27
     - 0.100
     - not routed
     - 200,601 um2, 85%
   * - ``zircon_redm`` placement, 40,821 cells
     - detailed placement
     - -284.30
     - -86,436
     - 16.39
     - 0.098
     - not routed
     - 200,339 um2, 85%
   * - ``zircon_redm`` placement, 40,821 cells, synchronizer regions
     - detailed placement
     - -651.72
     - -200,697
     - 18.73
     - 0.098
     - not routed
     - 200,749 um2, 85%
   * - ``zircon_redm`` placement, 40,821 cells, synchronizers moved after global placement
     - detailed placement
     - -271.06
     - -86,035
     - 16.39
     - 0.098
     - not routed
     - 200,348 um2, 85%
   * - ``zircon_redm`` placement, 41,956 cells, channel stages kept, timing repair, no region (scratch)
     - detailed placement
     - -157.44
     - -41,616
     - 21.64
     - 0.099
     - not routed
     - 200,572 um2, 85%
   * - ``zircon_redm`` placement, 41,956 cells, channel stages kept, timing repair, egress region
     - stopped in detailed placement after 11 minutes
     -
     -
     -
     - 0.098
     - not routed
     -
   * - ``zircon_redm`` placement, 41,956 cells, channel stages kept, timing repair (stage)
     - detailed placement
     - -157.44
     - -41,616
     - 21.64
     - 0.099
     - not routed
     - 200,572 um2, 85%
   * - ``zircon_redm`` clock tree, partitions on the tree builder's macro tree (scratch)
     - stopped in the ``ctl_clk`` balance, ``core_clk`` at 9,737 ps
     -
     -
     -
     -
     - not routed
     -
   * - ``zircon_redm`` clock tree, partitions on a trunk of their own, before repair (scratch)
     - tree built and balanced
     - -461.16
     - -25,726
     - -350.41
     -
     - not routed
     -
   * - ``zircon_redm`` clock tree, partitions on a trunk of their own, after repair (scratch)
     - stopped in hold repair at its buffer limit
     - -304.19
     - -5,221
     - -311.63
     -
     - not routed
     -
   * - ``zircon_redm`` global route on the tree before repair, 30 rounds (scratch)
     - stopped by the run's time limit at round 19
     -
     -
     -
     -
     - not routed
     -
   * - ``zircon_redm`` global route on the tree before repair, 5 rounds (scratch)
     - stopped by hand after 46 rounds
     -
     -
     -
     -
     - not routed
     -

   * - ``zircon_redm`` placement, 43,363 cells, output registers taking turns
     - detailed placement
     - 43.81
     - 0
     - 21.52
     - 0.099
     - not routed
     - 200,968 um2, 85%
   * - ``zircon_redm`` placement, 43,363 cells, tie cells per load
     - detailed placement
     - 43.81
     - 0
     - 21.52
     - 0.099
     - not routed
     - 200,970 um2, 85%
   * - ``redm_stream`` clock tree, first tree (scratch, unstitched placement)
     - tree, repair, detailed placement
     - 23.72
     - 0
     - 8.52
     -
     - not routed
     - 12,936 um2, 55%
   * - ``redm_stream`` clock tree, late gates and SRAMs moved up the tree (scratch, unstitched)
     - tree, repair, detailed placement
     - 31.92
     - 0
     - 9.21
     -
     - not routed
     - 12,909 um2, 55%
   * - ``redm_stream`` clock tree (stage)
     - tree, repair, detailed placement
     - 27.39
     - 0
     - 8.70
     -
     - not routed
     - 12,967 um2, 55%
   * - ``redm_stream`` routing, one repair round
     - global route and repair, stopped at the router's options (DRT-0509)
     - -4.90
     - -5.55
     - 0.79
     - 0
     - not routed
     -
   * - ``redm_stream`` routing, two repair rounds
     - detailed route, stopped by hand at pass 21
     - 8.90
     - 0
     - 10.00
     - 0
     - 6 (router's count)
     -
   * - ``redm_stream`` routing, second run, router bounded at 12 passes
     - detailed route, 12 passes
     - 7.81 (global route)
     - 0
     - 10.02 (global route)
     - 0
     - 6
     -
   * - ``redm_stream`` final stage (fill, extraction, GDS)
     - final database and GDS
     - 29.48
     - 0
     - 6.11
     - 0
     - 6
     - 13,070 um2, 56%
   * - ``zircon_redm`` placement, partition models from the partition's clock tree
     - detailed placement
     - 37.99
     - 0
     - 22.19
     - 0.099
     - not routed
     - 200,964 um2, 85%
   * - ``zircon_redm`` scan stitching, segments looped out to the partitions and back
     - stitched, repaired, legalized
     - 44.81
     - 0
     - 22.19
     -
     - not routed
     - 201,043 um2, 86%
   * - ``redm_stream`` scan stitching
     - stitched, repaired, legalized
     - 47.27
     - 0
     - -7.48
     -
     - not routed
     -
   * - ``zircon_redm`` global route, replan trial 1: pins over the partition pins, stages by query
       (scratch)
     - global route
     - +50.0 (placed)
     -
     - +21.6 (placed)
     - 110,629 gcell edges
     - not routed
     -
   * - ``zircon_redm`` global route, replan trial 3: with the new RTL, stitching, grid and tree
       (scratch)
     - global route
     - +45.8 (placed)
     -
     - +21.6 (placed)
     - 99,434 gcell edges
     - not routed
     -
   * - ``zircon_redm`` global route, replan trial 4: with the partition's sixth run (scratch)
     - global route
     - +45.1 (placed)
     -
     - +21.9 (placed)
     - 107,348 gcell edges
     - not routed
     - die 242,669 um2
   * - ``zircon_redm`` global route, replan trial 2: slices halfway to the egress (scratch)
     - global route
     - +17.5 (placed)
     -
     - +22.9 (placed)
     - 159,909 gcell edges
     - not routed
     -
   * - ``zircon_redm`` clock tree rebuilt, on the rebuild's placement (scratch)
     - clock tree, repaired
     - -196.8
     -
     - -90.2
     -
     - not routed
     -
   * - hand-off and test views, release rebuild's final partition and stitched top (scratch)
     - chain map, MBIST sequence, gate-level runs
     -
     -
     -
     -
     - not routed
   * - ``redm_stream`` ECO on the release route (``make stream-eco``, commits be2e58d and fc8aec5)
     - repair (141 cells added, 8 resized) and legalization; route stopped with 135 markers
     - +23.41
     - 0
     - +13.80
     -
     - 135 (router's count)
     -
   * - ``redm_stream`` ECO on the release route with router sessions (``make stream-eco``, commit 0cd940a)
     - repair (141 cells added, 10 resized), two router sessions, ``eco.odb``
     - +22.53
     - 0
     - +12.43
     -
     - 0 (router's count)
     -
   * - ``redm_stream`` final on the ECO's database, release rebuild (commit 8260481)
     - final, views, sign-off (SIGNOFF PASS)
     - +22.53
     - 0
     - +12.43
     -
     - 0 (drc passes)
     - sign-off's cell area 4,450.2 um2, utilization 54.04%
   * - ``zircon_redm`` release rebuild, top stages of commit 1121335
     - route (two router passes), final, hand-off
     - -403.46
     - -73,312.06
     - -201.69
     - 11,254 gcell edges
     - 20,932 (router's count)
     - sign-off's cell area 8,830 um2
   * - ``redm_stream`` with the M6 band, route, ECO and final stage (commits acbb71f and b3a7eb5)
     - final, views
     - +26.91
     - 0
     - +14.47
     -
     - 0 (router's count)
     - utilization 54.06%
   * - ``zircon_redm`` global route with the partition's M6 band open (scratch, stages of commit a1dc705, abstract of commit acbb71f)
     - clock tree, global route
     - -123.69
     - -2,094.96
     - -82.92
     - 249 gcell edges (11,376 without the band)
     - not routed
     - as the release placement
The first top placement ran on the netlist of commit ``9df24fd`` and stopped after detailed
placement, because the group report's pattern did not match the escaped names of the channel
stages, so it wrote no database and no timing. The later runs are on newer netlists, as the RTL
changed in between. The last two are on the netlist that keeps the eight broadcast stages apart and
registers the control port. The scratch run without a region wrote to a folder of its own, and the
stage then gave the same figures.

``make ci`` passed from an empty build folder in 2,332 s on 8 cores. About a third of that is the two
function runs (mutants took 141 s and 457 s), and the rest is both levels through placement and the
two early runs (about 90 s and 170 s). That run placed the top with the synchronizer regions. The
stage that replaced them takes about the same time.

The top's last placement reads timing models written from the partition's clock-tree database
(``clk`` pin 18.8 fF, 254 ps of insertion at SS) instead of the placed partition's, whose ``clk``
pin carried the whole unbuffered net (1,658 fF). Those models came from a scratch run of the
partition's view script on that database, since ``make stream-abstract`` writes them only from the
routed partition, so a rebuild from a clean checkout gives the top the routed partition's models.
The scratch database behind them had not been stitched, so the models have no arcs on the
partition's scan pins, and ``signoff run --early`` on the stitched top fails its constrained check
on the D pins of the 32 exit lockup latches (``scan_lockup_*_1`` and the like, unconstrained in every
mode). Models written the same way from the stage's stitched tree database have the arcs
(``clk`` to ``scan_out[0]`` 429 ps at SS).
The stitching rows are from ``make top-stitch`` and ``make stream-stitch``, with placement wire
estimates and ideal clocks.

The clock-tree and global-route rows are scratch runs of the top's stages on a copy of the stitched
top, with the timing models of the placed partition. Their timing is with propagated clocks, SS and
FF loaded together and placement wire estimates, so it does not compare with the rows above. The
third clock-tree row's hold repair is stopped by its buffer limit, and the stage now goes on from
there. Neither global route ended, so they have no overflow figure.

The partition's clock tree and routing runs load the SS and FF corners together and give the worse
of the two, with propagated clocks. Their timing is from placement wire RC after the tree and from
global-route parasitics after routing, and their overflow is the global router's. The router's
count is the markers it still held when the run was stopped, and no marker report was written.

The hand-off row has no timing of its own. It wrote the chain map and the MBIST sequence from the
release rebuild's netlists and ran the gate-level tests on them.

The ECO row reads the stage's own extraction of its routed database, SS and FF loaded together,
with the worse of the two given for setup and hold at FF with the test controls free.

The rows of the ECO with router sessions, the partition's final stage on its database and the
top's release rebuild read extracted parasitics and propagated clocks: setup at SS and hold at FF,
both levels' views at the top. The top's TNS is its final stage's setup TNS at SS.

The replan's global-route rows ran the top's stages by hand on the rebuild's synthesized netlist in
a scratch build folder, with the clock tree of the rebuild; their timing is the placement stage's
at SS. The rebuilt clock tree ran on the rebuild's stitched placement, and its timing is that of
the clock-tree stage after repair at SS.

Records of the runs that decided something:

- Partition placement: timing repair
- Partition clock tree and routing
- Top power grid and bumps
- Top placement
- Top clock tree and global route
- Top netlist against the RTL
- Top power grid and static drop
- Top clock tree rebuilt
- Top route replan, first trials
- Partition electrical and hold ECO
- Top scan inputs: head flops
- Hand-off and test views
- Release rebuild
- Rebuild with the partition's M6 band

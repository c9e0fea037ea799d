Top placement
=============

The top ``zircon_redm`` is placed from the netlist of ``make top-synth``, with the eight partitions
as fixed macros on the power grid of the previous stage and timed by their SS abstract. The stage
runs timing-driven global placement at a density of 0.6, ``repair_design`` with the case analysis
on ``scan_en`` and ``test_mode`` lifted, ``repair_timing`` with a setup margin of 45 ps, and
detailed placement. Figures are at SS with ideal clocks and placement wire estimates.

The cells stay in the channels without blockages of their own, because the partitions are fixed
macros over cut rows. The stage fails if any cell overlaps a partition, and none has. It also prints
where each group of flops landed against the box that the floorplan intends for it
(``report_group``).

The RTL changed twice while we placed, so the runs below are on three netlists: 43,065 cells
(commit ``9df24fd``), 40,579 cells, and 40,821 cells, which adds a reset synchronizer for each
ingress column and one for the egress port.

First placement
---------------

The run on 40,579 cells came out at -266.89 ps (TNS -63,692 ps, hold +15.10 ps), with 38 slew
violations left. The worst path ended at ``egr_tvalid``. It started at the core reset synchronizer
in the control cluster and crossed the die to the AND gate that qualifies the egress valid::

     1    0.55   31.96   80.15   80.15 v u_core_reset_sync.u_stage2/QN (DFFASRHQNx1_ASAP7_75t_R)
     1    4.18   33.23  103.89  577.85 v _65255_/Y (AND2x2_ASAP7_75t_R)
     1   15.28   31.60   80.24  694.84 v place3394/Y (BUFx6f_ASAP7_75t_L)
                                 -266.89   slack (VIOLATED)

The egress port leaves 429 ps inside the block, and ``ing6_tready`` and ``ing7_tready`` failed the
same way by 115 ps. The next endpoints were ``u_egress.credit_used`` (-183 ps) and all 536 bits of
``u_egress.out_beat`` (-156 ps). Their paths start at ``egr_tready``, which arrives 450 ps into the
cycle, and fan out to register bits spread over 300 um. ``u_csr.csr_rdata`` missed by 177 ps on
``ctl_clk``, from the table's bank register in the core clock domain.

.. list-table:: Groups in the first placement
   :header-rows: 1

   * - Group
     - Flops
     - In its box
     - Centre (um)
     - Intended box
   * - control cluster (table, sorter, Gold, walk, CSR, TAP, MBIST, errors)
     - 2,593
     - 73.5%
     - (183.6, 60.4)
     - west of the second column
   * - egress register ``u_egress.out_beat``
     - 536
     - 34.0%
     - (624.5, 47.6)
     - south channel under column 3
   * - stall buffer ``u_egress.g_entry``
     - 4,296
     - 73.6%
     - (623.2, 49.2)
     - east of column 2
   * - tag generator
     - 1,064
     - 0%
     - (331.2, 21.0)
     - east of column 2
   * - broadcast stage (merged, in ``g_channel[7].u_down``)
     - 59
     - 0%
     - (269.7, 47.0)
     - channel beside partition 7
   * - partition 0 gather stage ``g_channel[0].u_up``
     - 102
     - 2%
     - (434.2, 30.4)
     - channel beside partition 0

The control cluster lands where the floorplan puts it. The others do not:

- The egress register spreads from the south channel into the column 2/3 channel and the middle
  channel, up to 156 um north of its pins.
- The tag generator sits between columns 1 and 2, pulled west by the table.
- Synthesis merged the eight broadcast stages, whose inputs are equal except the drop bit, into one
  set of 59 flops in ``g_channel[7].u_down``. Each other channel keeps one flop, so there is no
  stage per channel to place.
- The gather stages of the west partitions are pulled east towards the egress merge (partition 0's
  at x = 434 um, 245 um from its partition).

Exclusive regions
-----------------

We then gave two groups exclusive regions, located by query from the pins that they serve: the
egress register with the 538 cells that drive the ``egr_*`` outputs (lower 24 rows of the south
channel under the egress pins), and the two stages of the core reset synchronizer (middle of the
south channel). Both landed in their regions, and every other path got worse:

.. list-table::
   :header-rows: 1

   * - Worst slack (ps), 40,579 cells
     - No regions
     - Two regions
   * - ``egr_tvalid``
     - -266.89
     - -436.67
   * - ``ing*_tready`` failing
     - 2 (-115.10)
     - 6 (-298.89)
   * - ``u_egress.out_beat``
     - -155.94
     - -220.03
   * - ``u_egress.credit_used``
     - -183.16
     - -278.19
   * - ``u_csr.csr_rdata``
     - -176.87
     - -250.31
   * - Setup WNS, TNS
     - -266.89, -63,692
     - -436.67, -106,660
   * - Buffers from ``repair_design``
     - 620
     - 1,203

The synchronizer's stages moved, but the gates between its second stage and ``core_sync_n``
stayed in the west, so its output ran to the middle, back west and out again. The egress register
was packed under its pins, and the stall buffer that feeds it moved north (centre from y = 49 to
65 um). We removed both regions.

Reset synchronizers beside the pins
-----------------------------------

The RTL then gave each ingress column and the egress port a synchronizer of its own, meant to sit
beside its pins. Without any help from the flow, all five landed with the control cluster at
x = 195 um, and ``egr_tvalid`` missed by 284 ps (run on 40,821 cells, WNS -284.30 ps, TNS
-86,436 ps).

We gave each one an exclusive region of 8 rows under its pins, holding the two stages and every
gate whose loads lie wholly in the group (found by tracing back from the port drivers): six cells
for each ingress column and five for the egress. They landed in their regions, and their ports
were met (``ing*_tready`` +313 ps, ``egr_tvalid`` -5.58 ps). But regions change the global
placement as a whole: it places each region in a pass of its own, the final ``repair_design``
needed 3,162 buffers instead of 645, 111 slew violations were left instead of 26, and the big
clusters spread further (``u_egress.out_beat`` -488 ps, ``u_csr.csr_rdata`` -652 ps, WNS
-651.72 ps, TNS -200,697 ps).

The stage now leaves global placement alone and moves each synchronizer group, found the same way,
to the bottom row under its pins after global placement, where detailed placement legalizes it.
Global placement then comes out as in the run without help (413 iterations, overflow 0.098), and
the groups hold 8 to 14 cells, because the timing-driven passes have added buffers inside the
cones by then::

    moved u_ingress_reset_sync0: 8 cells to (54.42, 1.08)
    moved u_ingress_reset_sync3: 14 cells to (621.78, 1.08)
    moved u_egress_reset_sync: 11 cells to (740.61, 1.08)

.. list-table::
   :header-rows: 1

   * - Worst slack (ps), 40,821 cells
     - No help
     - Regions
     - Moved after global placement
   * - ``egr_tvalid``
     - -284.30
     - -5.58
     - 21.49
   * - ``ing*_tready``, worst of eight
     - -69.07
     - 313.15
     - 246.48
   * - ``u_egress.credit_used``
     - -270.34
     - -198.42
     - -271.06
   * - ``u_egress.out_beat``
     - -194.35
     - -488.04
     - -194.49
   * - ``u_csr.csr_rdata``
     - -177.47
     - -651.72
     - -177.47
   * - Setup WNS, TNS
     - -284.30, -86,436
     - -651.72, -200,697
     - -271.06, -86,035
   * - Hold WNS
     - 16.39
     - 18.73
     - 16.39
   * - Buffers from the final ``repair_design``
     - 645
     - 3,162
     - 683
   * - Slew violations left
     - 26
     - 111
     - 39

This was the placement of commit ``643fd88``. No port failed its budget. Of the 656 failing
endpoints, 551 were in the egress merge (536 bits of ``u_egress.out_beat`` at -194 ps,
``credit_used`` at -271 ps), 77 in the MBIST sequencer (``u_mbist.result`` at -48 ps), 14 were bits
of ``u_csr.csr_rdata`` (-177 ps on ``ctl_clk``), and 14 were registers of the walk control.

Broadcast stages kept apart
---------------------------

The ``always_ff`` block of ``redm_pipe`` now carries a ``keep`` attribute. The slang frontend puts
it on the flop cell that the block infers, and Yosys does not merge cells that carry it, so each of
the 24 channel stages keeps its own flops: 60 in every ``g_channel[p].u_down`` and 102 in every
``u_up`` and ``u_capture``. We checked the alternatives on a two-instance case first:

- ``keep`` on the register variable keeps the wire, but the flops are still merged.
- ``keep_hierarchy`` on the module is not carried by the slang frontend.
- ``SYNTH_KEEP_MODULES`` would need the per-instance module names that slang makes
  (``redm_pipe$zircon_redm.g_channel[0].u_down``), and it leaves hierarchy in the netlist.

The attribute also stops synthesis from dropping unused bits of a stage, but every bit is used.
The netlist of this run also has the registered control port of commit ``ef5f3ef``.

Egress region
-------------

We gave the egress merge an inclusive region before global placement. Its members were every flop
of ``u_egress`` and ``u_egress_reset_sync``, and every gate or capture flop whose loads lie wholly
in the group, found by tracing back from those flops as the reset synchronizer moves do. The trace
has to ignore a flop's load on its own SI pin, because the scan stage ties each SI to the flop's
own QN until the chains are stitched. Without that no capture flop joined (15,837 cells). With it
the group held 16,861 cells, among them the 512 capture flops of ``out_data``. The region had four
boxes: the south channel east of the ingress 7 pins, the channels on both sides of column 3 up to
the middle channel, and the middle channel under column 3. The rows in it hold 5,176 um2 (the
fixed area of the top-level pass grows by that much) for 3,117 um2 of cells, so the region was 60%
used, at the target density. The tag generator and the broadcast and gather stages stayed out of
it, so that the stages can sit beside their partitions and the long hop is from ``u_up`` to
``u_capture``.

Timing repair
-------------

``repair_timing -setup -setup_margin 45`` now runs after the final ``repair_design``, followed by
detailed placement, mirroring, the placement check and ``global_connect`` as before. We ran it once
without the region and once with it, on the same netlist, with the timing printed before the
repair::

       Iter   | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   |   StTNS    |   EnTNS    |  Viol
    no region
           0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -215.697 |   -12874.5 |   -88757.0 |    586
        final |       0 |     494 |       12 |      7 |    35 |    +0.0% | -107.053 |   -12765.8 |   -41773.2 |    585
    region
           0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -183.938 |   -12890.6 |   -44400.1 |    596
        final |       0 |     465 |       19 |      6 |    56 |    +0.0% |  -66.581 |   -12774.2 |   -15965.4 |    595

Before the repair, ``repair_design`` had added 681 buffers without the region and 1,622 with it.

The region halved the TNS before repair and left ``repair_timing`` much less to do, but those
figures are from global placement. The region pass of the global placer spreads its cells over the
whole bounding box of the region (32,203 um2, reported as 9.7% used) and does not see partition 6
inside it. We read the global placement back:
9,105 of the 15,804 group cells sat over partition 6, 603 of them more than 20 um inside it::

    group cells 15804, over a partition 9105, more than 20 um inside 603

Detailed placement then has to carry all of them into the channel rows of the region, and it had
not finished after more than 11 minutes (``DPL-0005`` was its last line), so the run wrote no
database, no picture and no final timing. The timing above for the region is therefore not a
placement result.

The stage is left without the region. Rerun that way, it gave the same figures as the scratch run
without the region, and it writes ``build/zircon_redm/place.odb`` and the picture. The region
should come back in a form whose box holds no macro, for example one region for the east channel
and the south channel under the egress pins, with the stall buffer in a second one in the middle
channel, or with placement blockages over partition 6 for the region pass.

Result
------

.. list-table::
   :header-rows: 1

   * - Worst slack (ps)
     - Commit ``643fd88``
     - Stages kept, timing repair
   * - ``u_egress.credit_used``
     - -271.06
     - -157.44
   * - ``u_egress.out_beat``
     - -194.49
     - -106.83
   * - ``u_csr.csr_rdata`` (``ctl_clk``)
     - -177.47
     - -40.30
   * - ``egr_tvalid`` reset path (``u_egress_reset_sync``)
     - 122.48
     - 7.60
   * - Setup WNS, TNS
     - -271.06, -86,035
     - -157.44, -41,616
   * - Hold WNS
     - 16.39
     - 21.64
   * - Slew violations left
     - 39
     - 40

The target of -45 ps is not met. The worst path is still ``egr_tready`` into ``credit_used``: the
port arrives at 496 ps, and the credit register lies far from the egress pins, so a 29 fF wire
behind a BUFx12f costs 78 ps and the OR4x1 at its end 133 ps::

     3   29.00   23.33   78.33  760.00 v rebuffer13983/Y (BUFx12f_ASAP7_75t_SL)
     1    0.72   22.61  132.64  892.64 v _44529_/Y (OR4x1_ASAP7_75t_SL)
                               -157.44   slack (VIOLATED)

The 536 bits of ``out_beat`` miss by up to 107 ps on the same port through the load enable, still
spread from x = 455 to 762 um and up to y = 156 um. ``csr_rdata`` now misses by 40 ps, down from
177 ps with the registered control port. The two reset synchronizers at the east end have a slew of
more than 4 ns on the D pin of their first stage, which we have not looked at.

With the stages kept, the broadcast stages of partitions 1, 3, 5 and 7 land beside their
partitions (97 to 98% in their boxes), and those of 0, 2, 4 and 6 only in part (28 to 70%). The
gather stages of the west partitions are still pulled east (partition 0's centre at x = 418 um).

Output registers that take turns
--------------------------------

The egress paths could not be placed shorter, so we changed the RTL (commit ``e7ed082``). The
merge now presents its beats from two output registers that take turns. A free register loads from
the stall buffer or the arriving beat without looking at ``egr_tready``, so the port's ready steers
only the head pointer, the two valid flags and a registered accept, about ten flops in all, instead
of the load enable of 537 bits. The credit comes back one cycle after the accept, from that
register, and the merge holds ten credits for eight stall entries and two registers, which keeps
one beat a cycle (the bench's figures did not move). In the same commit the CSR registers the table
word on its own before the read mux and answers one ``ctl_clk`` cycle later, and the MBIST
sequencer registers the partition flags, which come from the capture register at the east end,
before the AND across partitions.

The top's synthesis then gave 43,363 cells. Placement met the setup target with margin. Before
``repair_timing`` the worst path was ``egr_tvalid`` at -32 ps, and the repair only resized cells::

       Iter   | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   |   StTNS    |   EnTNS    |  Viol
           0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -32.289 |   -12663.3 |     -800.0 |    575
        final |       0 |     340 |        5 |      0 |     6 |    +0.0% |   45.021 |   -12600.0 |        0.0 |      0

The two output registers sit under the egress pins (1,074 flops, 80% in the south channel under
column 3, centre y = 8.2 um), where the single register had spread up to 156 um north.

Tie cells
---------

The first run on this netlist left 25 slew violations, 22 of them on the reset synchronizers (up
to 3.87 ns at ``u_egress_reset_sync.u_stage1/D``). Synthesis leaves one ``TIEHIx1`` and one
``TIELOx1`` for the whole die, and since the synchronizers were moved under their pins, the east
ones hung on about 700 um of wire from the tie cell in the west. ``repair_tie_fanout`` after the
moves gives each load its own tie cell (36 high, 12 low), and three violations are left, the worst
at 375 ps against 320 ps on a gate output. Timing did not change.

.. list-table::
   :header-rows: 1

   * - Figure
     - Commit ``02eb461`` (41,956 cells)
     - Output registers (43,363 cells)
     - With tie cells
   * - Setup WNS, TNS (ps)
     - -157.44, -41,616
     - 43.81, 0
     - 43.81, 0
   * - ``u_egress.credit_used`` (ps)
     - -157.44
     - met
     - met
   * - Egress output register (ps)
     - -106.83
     - 40.27
     - 40.27
   * - ``u_csr.csr_rdata`` (``ctl_clk``, ps)
     - -40.30
     - met (``read_data_q`` 51.30)
     - met
   * - Worst port path (ps)
     - 7.60 (``egr_tvalid``)
     - 43.81 (``egr_tdata[428]``)
     - 43.81
   * - Hold WNS (ps)
     - 21.64
     - 21.52
     - 21.52
   * - Slew violations left
     - 40
     - 25
     - 3

The placement meets the target of -45 ps at SS with ideal clocks and placement wire estimates, with
every port budget in. The clock tree, routing and extraction are still to come.

Stall buffer in slices
----------------------

The top's global route could not be judged on that placement, because 1,308 nets crossed the
column 2/3 cut (run record "Top clock tree and global route"). The eight 537-bit stall entries of
the egress merge were one block of 4,296 flops, too large for the channel corner beside the egress
pins, so the placer spread it along the south channel and most gather bits crossed the cut several
times. Counted on the stitched placement of commit a4fb0c8, the nets with pins on both sides of the
cut were driven mostly by the capture registers (219), the stall entries (175) and the read
multiplexers between them (about 300).

At commit 6646f27 each partition's 64 bits of the stall buffer became a slice of their own
(``redm_gather_slice``) with registered copies of the merge's pointers, so that only the 64 bits
of the head beat leave a partition's channel. The bench and the mutant figures did not change.
On its own the split did not help: the placer pulled every slice towards the egress register,
slice 0 to x = 531 um. The global placement stage now fences each slice with its channel stages in
the channel under the partition's queue and broadcast pins, and stream 6's slice in the east
channel. The fences steer global placement only and are removed before repair and legalization.

.. list-table:: Top placement at SS, ideal clocks
   :header-rows: 1

   * - Run
     - Slices in their fence
     - Setup WNS (ps)
     - TNS (ps)
     - Worst endpoint
   * - slices, no fence
     - 0 to 43%
     - -324 (-88 without the scan placeholders)
     - -3,825
     - slot registers, ``egr_tdata``
   * - fence per slice, stream 6 under the egress pins
     - 100%
     - -88 without the placeholders
     - -13,000
     - slot registers, ``egr_tdata``, CSR read values
   * - fence for the merge with stream 6 (south and east channels)
     - 100%
     - -531 after repair
     -
     - ``egr_tdata``
   * - the same with the column 2/3 channel added
     - placer diverged (HPWL 2.3e6 to 2.0e7 um)
     -
     -
     -
   * - fence per slice, stream 6 in the east channel (commit 2b697f5)
     - 100%
     - -72.6
     - -1,247
     - ``g_channel[1].u_slice.empty``

The scan placeholders are the pre-stitch connections from ``scan_in`` straight into a partition
and from a partition to ``scan_out``. The stitch stage replaces them, so the placement stages now
leave the partitions' scan arcs untimed (``flow/zircon_redm/prestitch.tcl``); before that they
held the worst slack at up to -324 ps and took most of the repair.

On the kept placement the remaining misses are the slices' pointer copies in the back row of
column 0 (``empty`` at -72.6 ps, 650 um from the merge), the output registers under the egress pins
(-63.5 ps) and ``egr_tdata`` (-35.8 ps). Counted by the side of the cut that each pin lies on, and
leaving out nets with a pin in the column 2/3 channel, 297 nets must cross in the south channel, 111
in the middle one and 3 in the north one, against about 516 usable tracks in each.

Left open
---------

- The tag generator still lies between columns 1 and 2 (centre x = 367 um), and the gather stages
  of the west partitions are still pulled east. Neither fails timing now.
- Three slew violations remain after placement, left to the electrical repair after the tree.

Column channels kept free (commit 32be747)
------------------------------------------

The global route of the kept placement overflowed over the partitions (run record "Top clock tree
and global route"): cells halfway up two column channels were joined straight across the partition
between them. The placement stage now blocks the six column channel segments between the
horizontal channels after global placement, moves the cells there to the nearer horizontal
channel and removes the segments' rows. Figures from ``place.log`` of the stage, run on the global
placement of commit 2b697f5 with the partition views of the route that first kept M6 free along the
pin edge (the global placement stage was not rerun)::

    place.tcl: 12015 cells moved out of 6 column channel segments
    place.tcl: 3030 rows and 6060 tap and end cells removed from the column channel segments

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS at SS (ps)
     - TNS (ps)
   * - after timing repair, before the last legalization
     - -183.0
     - -26,442 (the repair table's StTNS)
   * - placed, legalized (reach 100 um across, 80 um up)
     - -710.4
     - -110,417
   * - hold
     - +23.5
     -

The moved cells are spread along their channel at 15% of its rows' area, about 175 um each way
for the 250 um2 that most segments held; at 40% and 20% the legalizer could not place 671 and 215
cells near the control cluster within 27 um, and with the cells left at the segments' ends it had
not finished after 15 minutes. The spreading and the last legalization, which takes the repair
buffers that landed over a partition's middle to a channel up to 68 um away, cost the placement
most of its slack. The worst path now runs from ``g_channel[1].u_slice.read[0]`` through the
egress merge's multiplexers, each driving a long wire (slews of 145 to 211 ps), to
``u_egress.g_slot[0].beat[305]`` at -710.4 ps. The merge and its repair buffers need a region of
their own in the south channel under columns 2 and 3 before global placement, so that nothing has
to be moved after it.

Column channels without rows before global placement (commit dbfbd04)
---------------------------------------------------------------------

The global placement stage now removes the rows of the six column channel segments, with their
3,030 rows and 6,060 tap and end cells, before it places anything, so that neither the placer nor
any later legalization finds a site there. The placement stage no longer moves cells out of the
segments. It repairs setup once more after the first legalization and legalizes again.

Each variant of global placement was run from the same power-grid database at four threads and
judged by whether the placer converged:

.. list-table::
   :header-rows: 1

   * - Variant
     - Result
   * - gather fences, column channels without rows, timing-driven, density 0.6
     - diverged (overflow 0.73, HPWL 1.9e7 um at iteration 900)
   * - the same at density 0.5
     - diverged (overflow 0.63, HPWL 1.9e7 um)
   * - the same, not timing-driven
     - diverged from iteration 400
   * - gather fences with rows everywhere, not timing-driven
     - diverged (overflow 0.73 at iteration 620)
   * - gather fences with rows, timing-driven, then a second pass with the fenced cells fixed and
       the rest placed again without column channel rows
     - first pass converged, second diverged from iteration 350
   * - the same, second pass from the first pass's positions without timing weights
     - second pass stopped with GPL-0305 (invalid step length) at overflow 0.28
   * - no fences, column channels without rows, not timing-driven
     - converged at overflow 0.099
   * - no fences, column channels without rows, timing-driven (kept)
     - converged at overflow 0.099 (iteration 390), HPWL 7.4e5 um

Without the fences the placer pulls the slices of the egress stall buffer towards the egress
register, as before the fences were introduced: slices 0 to 3 now sit between x = 430 and 566 um
and slices 4 to 7 under column 3 and in the east channel. Their write data then crosses the column
2/3 cut in place of their read data. The global route judges whether the cut still fits (R10).

Placed, from ``place.log`` of ``make top-place`` at commit dbfbd04:

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS at SS (ps)
     - TNS (ps)
   * - column channels cleared after global placement (commit ddfa9c1)
     - -710.4
     - -110,417
   * - after the first repair and legalization
     - -71.4
     -
   * - placed, legalized again (kept)
     - -39.3
     - -61.5
   * - hold
     - +22.0
     -

Two endpoints miss, both on the back-row ingress into ``u_stream5`` (``ing_tdata[120]`` at
-39.3 ps and ``ing_tdata[118]`` at -22.3 ps). Every other endpoint has at least 45 ps, the egress
outputs 45.7 ps. Electrical repair inserted 704 buffers in 146 nets, and the two setup repairs 12
and 4. The control cluster has 78.0% of its flops within its box at the west end, against 40.8%
before.

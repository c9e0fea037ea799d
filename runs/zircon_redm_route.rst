Top clock tree and global route
===============================

The top ``zircon_redm`` was taken from its stitched placement through the clock-tree stage and a
global route in scratch folders, with the timing models of the placed partition. Neither reached a
database that can be routed in detail, and no stage output was written to the build folder.

Clock tree
----------

The first tree left the partitions to the tree builder, which put their eight ``clk`` pins on a
macro tree of their own beside the register tree and balanced the two with delay buffers. The
partition models carry the whole unbuffered clock net on ``clk`` (1,658 fF) and an insertion delay
of 866 ps at SS, so the register tree was delayed to match and ``core_clk`` reached the top's flops
at a mean of 9,737 ps::

    cts.tcl: partition insertion at SS, rise 866.3 ps, fall 661.6 ps
    cts.tcl: mean arrival core_clk 9737.3 ps at 10027 flops, ctl_clk 367.1 ps at 1349 flops

With ``-no_insertion_delay`` the pins ended on the register tree's leaf nets, and a leaf buffer
behind a partition pin took 5,971 ps. A second run of the tree builder on the partition pins alone
stopped in its characterization (``CTS-0065``), again because of the pin capacitance.

The stage now takes the partition pins off ``clk`` while the tree builder runs and hangs them on a
trunk of its own, with a BUFx24 under each pin. It then balances the partitions against the top's
flops with BUFx4 delay buffers, and ``ctl_clk`` against ``core_clk``. A model whose ``clk`` pin
carries more than 50 fF has arcs from an ideal clock, so its 866 ps are not counted. The plan,
section Clock tree, gives the structure and the arrivals at each corner.

.. list-table::
   :header-rows: 1

   * - Tree (SS unless named)
     - Macro tree
     - Own trunk
   * - ``core_clk`` mean arrival at the top's flops
     - 9,737 ps
     - 1,274 ps
   * - ``core_clk`` spread at the top's flops
     -
     - 363 ps
   * - partitions after the top's flops, SS and FF
     -
     - -30 ps, +74 ps
   * - ``ctl_clk`` after ``core_clk``, SS and FF
     -
     - -14 ps, -69 ps
   * - delay buffers, partitions and ``ctl_clk``
     -
     - 81 and 32

Timing repair was then run on the tree, with SS and FF loaded and ``scan_en`` and ``test_mode``
free for hold::

       Iter   | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   |   StTNS    |   EnTNS    |  Viol
           0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -461.164 |   -37547.7 |   -25726.4 |   1179
        final |       0 |    2007 |      101 |     36 |    43 |    +0.0% | -304.192 |   -32930.8 |    -5221.0 |    259
    [INFO RSZ-0046] Found 10329 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -350.412 | -382279.875 | u_table.list_data[22]$_DFF_P_/SI
        final |       0 |    6138 |            0 |    +0.2% | -311.625 | -315498.469 | u_table.list_data[22]$_DFF_P_/SI
    [ERROR RSZ-0060] Max buffer count reached.

The worst setup endpoints are the SI pins of the stall buffer, whose shift paths cross between
clock branches, and hold fails where a port's flop or the next flop of a chain sits at the late
end of the 363 ps spread. The input delays count from the mean arrival, so ``scan_in[0]`` reaches
``u_table.list_data[22]`` 275 ps before its clock at FF. Hold repair cannot buy that back with
buffers: it stopped at its limit of a tenth more instances. The stage now reports the hold that is
left at that limit and goes on, so that sign-off judges it.

Global route
------------

The global route runs on the tree before timing repair, legalized, with signals on M2 to M7 and
the platform's derate of 0.25 on every layer. Horizontal wires can only use the channels, because
the partitions block M1 to M6 and M7 is vertical.

The first attempt ran on the tree before detailed placement, with clock buffers still stacked where
the tree builder had put them. FastRoute stopped at once (``GRT-0228``, a horizontal edge with a
usage of 3,401 against a limit of 3,300), and CUGR finished with 30,745 of 51,212 nets overflowing.
Once the tree was legalized FastRoute routed, but its rounds against overflow did not end. With
the stage's 30 rounds it was at round 19 after 50 minutes, when the scratch run's time limit
stopped it. With 5 rounds it kept starting new sets of rounds, taking the double-spacing rule off 45
clock nets on the way (``GRT-0273``), and we stopped it after 46 rounds and 51 minutes. Neither run
wrote a heat map, so there is no congestion picture and no usage over capacity from the router at
the cut, and the stage has not reached detailed routing.

The cut between columns 2 and 3 lies at x = 573.36 um. The tracks that cross it, counted from the
technology's track grid and the supply wires of the grid stage, are:

.. list-table:: Horizontal tracks across the egress cut
   :header-rows: 1

   * - Channel
     - M2, free of supply
     - M4
     - M6, free of supply
     - Free in all
     - After the 0.25 derate
   * - south
     - 270 of 311
     - 250
     - 168 of 188
     - 688
     - 516
   * - middle
     - 267 of 311
     - 250
     - 165 of 187
     - 682
     - 511
   * - north
     - 285 of 329
     - 265
     - 178 of 198
     - 728
     - 546

1,308 nets of the placed top have pins on both sides of the cut, and each must cross it in one of
the three channels. That is 127% of the derated tracks of the south and middle channels together
and 83% with the north channel added, against the plan's figure of about 292 crossing tracks. The
gather of three partitions' queue words is only part of it: the broadcast and Gold bits to the
partitions of column 3, the scan links, the repair buffers on the long nets and the clock trunks
cross there too.

The only guides at the cut come from the CUGR attempt on the tree before legalization, with 30,745
nets overflowing, and show only where the demand goes: 488 nets cross in the south channel and 479
in the middle one, with M4 full there (248 and 237 of 250 tracks), and 65 in the north channel.

Judgement
---------

The egress cut does not fit in the south and middle channels, and the north channel, the planned
relief, is needed before the top can route at all. Moving the back-row gather (4 x 64 bits) there
takes about 256 nets off the two lower channels, which brings them to about 102% of their derated
tracks, still without the local wiring of the cells in those channels. The count at the cut should
be split by source (gather, broadcast, Gold, scan, repair buffers) before the next placement, and
each group given a channel, with the router's usage at the cut judged on that placement.

Not checked: the router's usage over capacity at the cut, detailed routing, antennas, fill, the
final views and sign-off timing, which had no routed database to read.

Global route on the sliced placement
------------------------------------

With the stall buffer in slices and the slices fenced in their channels (commits 6646f27 and
2b697f5), the top was stitched and its tree built by the stages (clock figures in the plan,
section Clock tree). The route stage's global route then ran its congestion rounds for an hour
without ending: each set of rounds ended with overflow, after which the router took the
double-spacing rule off another batch of the 370 clock nets that carry one (``GRT-0273``) and
began another set. We stopped it and ran the stage's global route in a scratch folder on the
stage's clock-tree database, with three congestion rounds and the clock nets' rules taken off
first. It ended in four minutes, and its judgement of the cut is::

    cut at x = 573.36 um, between columns 2 and 3
    channel    gcells   mean %    max %       M2       M4       M6     nets   tracks
    south          21     75.2     80.0  137/311  115/250   73/188      325      749
    middle         21     46.7     52.8   76/311   18/250   12/187      106      748
    north          18     34.6     48.6    0/273    0/220    0/165        0      658

.. list-table:: Nets across the column 2/3 cut
   :header-rows: 1

   * - Placement
     - South
     - Middle
     - North
   * - one stall buffer beside the egress register (commit a4fb0c8)
     - 488
     - 479
     - 65
   * - a slice beside each partition, fenced (commit 2b697f5)
     - 325
     - 106
     - 0

The first row counts the guides of a CUGR run with 30,745 nets overflowing, the second the
stage's own count of guides that cross the cut. The cut now holds with room to spare in both
lower channels, and the north channel is not needed.

The global route as a whole did not fit, though::

    M2             1174911        534497           45.49%            17 /  2 / 167723
    M3             1489662        595203           39.96%             2 /  9 / 161724
    Total          6229686       2021518           32.45%            61 / 21 / 452026

The overflow is not in the channels but over the partitions, where M2 to M6 have no capacity (the
white areas of ``zircon_redm_congestion.png``). Of the 20,000 congested edges in the report,
18,716 have a capacity of zero, and their nets join cells that stand halfway up two different
column channels at the same height. For example ``place12868`` at (386.8, 82.1) drives
``place12867`` at (569.8, 82.1), straight across stream 4, and ``load_slew16894`` at
(191.5, 39.4) drives the ``test_mode`` pins of six partitions. The placer and the repair
buffering treat such a wire as 183 um long, while the only real path runs down to the south
channel and back up, and the router did not find those detours.

Placement blockages over the three column channels, between the horizontal channels, were then
tried in the global placement stage. The placer diverged (overflow 1.14 and HPWL 1.6e7 um at
iteration 2,030, against 0.10 and 8.0e5 um without them), so they were not kept. The placement
has to keep those cells out of the column channels in another way, for example by fencing the
control cluster and the repair buffers of the broadcast nets into the horizontal channels, or the
router has to be given the detours.

The route stage now takes the clock nets' rules off before it starts and runs ten congestion
rounds, and it goes on to detailed routing with the overflow written down, so that the first pass
can reach a routed database. Its global route on the clock-tree database of commit 2b697f5 took
25 minutes and judged the cut as::

    channel    gcells   mean %    max %       M2       M4       M6     nets   tracks
    south          21     76.1     80.0  161/311  124/250   74/188      359      749
    middle         21     48.9     54.3   86/311   32/250   11/187      129      748
    north          18     34.6     48.6    0/273    0/220    0/165        0      658

with 378,380 gcell edges of overflow left over the partitions (M2 166,097, M3 97,273, M4 68,305).
``zircon_redm_congestion.png`` is this run's map.

The detailed router was then started on these guides, which cross the partitions on layers that
they block. It stopped in pin access, before its first pass::

    [ERROR DRT-0073] No access point for u_stream0/bist_busy (redm_stream).
    [ERROR DRT-0073] No access point for u_stream1/bist_busy (redm_stream).

``bist_busy`` is an M5 pin 32 nm wide at x = 147.31 um of the partition's south edge.

Pin access of the partitions
----------------------------

``pin_access`` alone reproduces the stop in two minutes, so the cause was looked for with it on
the global-route database, each change in a scratch copy:

.. list-table::
   :header-rows: 1

   * - Change
     - Result
   * - none; one thread instead of eight
     - stops on ``u_stream0/bist_busy`` and ``u_stream1/bist_busy``
   * - top supply wires removed; top cells within 20 um removed; guides removed; the two
       partitions moved by one M5 track; columns 0 and 3 swapped
     - the same two pins
   * - ``bist_busy`` moved to the end of the abstract
     - stops on ``bist_done``, now the first pin
   * - ``clk`` or ``test_mode`` moved to the front
     - stops on that pin
   * - M5 blockage opened below 0.6 um; M5 and M6 opened 0.1 um round the first pin
     - stops on the first pin
   * - M5 and M6 opened 0.5 um round the first pin (``test_mode``)
     - stops on the second pin
   * - M6 blockage opened below 0.3 um along the south edge (M4 and M5 closed)
     - every pin has access

The router stops at the first pin that has no access point, and which pin that is follows only
the order of the abstract: each of the four pins tried in first place failed, and with one of them
given room the next pin failed. The pins are alike, so none is taken to have had access. The
router does not reach a partition pin from the side through the M5 blockage, and the M6 blockage
covered every place for a via from above.
The routed partition uses M6 down to y = 0.08 um beside its pins, so the abstract could not simply
be opened there. The partition's route stage now keeps M6 free below 0.3 um along its south edge,
and reaches its pins from their inner end; the abstract's M6 blockage starts at 0.3 um. The top
then reaches each pin by a via from M6 onto it and another up to M7, which the partition leaves
free.

Top ports off the tracks
------------------------

The same run warned that 1,001 of the top's ports had no pin on the routing grid (``DRT-0421``):
the floorplan placed them at a pitch of 0.192 um from a start off the M5 and M4 tracks. It now
snaps the first pin of each edge to the next track; the pitches are whole multiples of the track
pitch, and the floorplan fails if they are not.

Clock tree on the placement with free column channels
-----------------------------------------------------

The clock-tree stage ran on the stitched placement of the last section of the run record "Top
placement" (stages of commit ddfa9c1, 4 threads), with the partition views of the partition's
route with the 0.3 um strip. Figures from ``cts.log``::

    cts.tcl: partition flops after the top's flops before balancing, ps: -335.7 -358.5 -224.9 -174.7 -136.0 -86.5 -78.7 -29.0
    cts.tcl: 81 delay buffers, partition flops from -0.6 to +17.3 ps after the top's flops
    cts.tcl: 13 delay buffers on ctl_clk, +9.7 ps after core_clk

After the tree setup read -649.8 ps (TNS -378,393 ps) and hold -232.7 ps; setup repair took setup
to -508.1 ps, at ``u_egress.g_slot[0].beat[312]``. Hold repair found 8,170 endpoints and stopped at
its limit of a tenth more instances, with 5,843 buffers, having taken the worst hold from -257.6 to
-233.7 ps and the total from -238,267 to -170,130 ps. The legalizer, allowed 80 um each way, then
ran for 30 minutes and found no site for 104 cells (repair buffers, and table and TAP flops of the
control cluster) in the crowded west ends of the horizontal channels (``DPL-0036``), so the stage
failed and wrote no database.

The hold buffers bought little: the misses come from the clock's spread at the top's flops, not
from short paths that a buffer can lengthen. The stage now stops hold repair at a twentieth more
instances, and was started again. The control cluster's channel ends also hold the cells moved
out of column channel 1; giving the cluster room of its own is part of the region work that the
egress merge needs (run record "Top placement").

With hold repair stopped at a twentieth more instances, the stage inserted 2,922 hold buffers
(worst hold again -233.7 ps, total -198,678 ps) and the legalizer, after 30 minutes, found no site
for 71 cells: 35 table flops, 9 error-counter flops, a TAP flop, a clock gate and a clock buffer
of the control cluster, and 20 repair buffers. The stage failed again. The cells beside the control
cluster have no room within 80 um once the tree's buffers and the repair's resizing are in, so the
legalizer's reach is now 200 um across and 150 um up, which takes in the empty north channel, and
the stage was started a third time.

The third run legalized every cell (55,403) in about 35 minutes, but the long moves took setup to
-1,328.5 ps (TNS -586,735 ps) and hold to -282.3 ps, both read by the stage after legalization
with placement parasitics. ``clock_SS.rpt`` of the stage::

    sinks                         count      min     mean      max   spread
    core_clk top flops            10155    649.3    873.0   1020.0    370.7
    ctl_clk top flops              1357    745.5    877.4   1094.2    348.7
    tck top flops                   130    263.6    283.9    365.5    101.9
    core_clk partition pins           8    649.6    665.0    685.0     35.4
    core_clk partition flops          8    938.7    954.1    974.1     35.4
    partition flops after top flops  +81.0 ps (mean)
    ctl_clk after core_clk           +4.4 ps (mean)

This database serves to judge the global route over the whole die; its timing is no basis for
routing in detail.

The global route stage then started on this database (ten congestion rounds). After its first
pass the router reported overflow and began its extra rounds; it was at the sixth of ten, about
26 minutes in, when this record was written, so the overflow over the whole die on the new
placement is not yet known.

The global route of that database was stopped with the session, in its ninth extra round, and
was not run again: the placement below replaced it.

Clock tree and global route on the rowless placement (commit ba99da3)
---------------------------------------------------------------------

The clock-tree stage ran on the stitched placement of the section "Column channels without rows
before global placement" of the run record "Top placement". On this database the tree builder's
latency balancing put a delay buffer at the head of ctl_clk beside the root buffer, so ctl_clk
drives two tree roots and the stage stopped on its check for one. The stage now pads every root of
ctl_clk by the same amount. Figures from ``cts.log`` and ``clock_SS.rpt``::

    cts.tcl: partition flops after the top's flops before balancing, ps: -342.3 -365.2 -231.5 -181.3 -142.6 -93.1 -85.3 -35.6
    cts.tcl: 81 delay buffers, partition flops from -7.0 to +10.9 ps after the top's flops
    cts.tcl: ctl_clk tree roots delaybuf_12_ctl_clk/A, clkbuf_0_ctl_clk/A
    cts.tcl: 60 delay buffers on ctl_clk, +185.2 ps after core_clk

    sinks                         count      min     mean      max   spread
    core_clk top flops            10155    918.0   1070.0   1397.7    479.7
    ctl_clk top flops              1355   1078.0   1128.1   1233.5    155.5
    core_clk partition flops          8    938.5    951.5    974.7     36.2
    partition flops after top flops  -118.5 ps (mean)
    ctl_clk after core_clk           +58.1 ps (mean)

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS at SS (ps)
     - Hold WNS (ps)
   * - tree built and balanced, before legalization
     - -247.8
     - -203.8
   * - after setup repair (120 buffers) and hold repair (2,779 buffers, stopped at its limit)
     -
     - -186.9
   * - legalized (reach 200 um across, 150 um up), stage result
     - -483.8 (TNS -225,699)
     - -473.7

Two faults show. Padding both ctl_clk roots overshot: six rounds left ctl_clk 185 ps after
core_clk before legalization. And the tree's buffers are placed before any legalization, 150 of
them over the partitions, so the last legalization moves them up to the nearest channel and
changes every arrival: the top's flops moved from balance with the partitions to 118.5 ps after
them, and their spread grew to 479.7 ps. The tree needs its buffers in the channels before it is
balanced. A tree with a placed trunk along each horizontal channel is being tried on a copy.

Global route, the same database, ``make top-global-route`` (FastRoute, ten extra rounds, 17
minutes at four threads)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1174973        411302           35.01%             7 /  1 / 47566
    M3             1489662        478938           32.15%             1 /  4 / 40784
    M4             1109887        405318           36.52%             5 /  1 / 21479
    M5             1074267        219842           20.46%             1 /  3 / 9778
    M6              698577        255176           36.53%            22 /  1 / 26353
    M7              701148         29199            4.16%             1 /  2 / 767
    Total          6248514       1799775           28.80%            37 / 12 / 146727

    cut at x = 573.36 um, between columns 2 and 3
    channel    gcells   mean %    max %       M2       M4       M6     nets   tracks
    south          21     77.7     85.7  240/311  141/250   69/188      450      749
    middle         21     72.0     77.8  222/311  103/250   67/187      392      748
    north          18     34.6     48.6    0/273    0/220    0/165        0      658

The overflow fell from 378,380 to 146,727 gcell edges. The cut itself fits: with the slices now
beside the egress register, 450 and 392 nets cross it against about 750 tracks in each channel,
against 359 and 129 with the slices fenced under their partitions. Of the first 20,000 entries of
the congestion report, 10,517 are vertical and 10,068 horizontal edges of zero capacity over the
partitions, most of them one or two wires where the router runs along the column of an M7 strap or
jogs a back-row ingress net (``ing7_tdata``, ``ing5_tdata``) across a front-row partition; 4,360
and 2,420 are horizontal edges of the south and middle channels. CUGR (``global_route
-use_cugr``, 2.4 minutes) left the same total, 147,271, and writes no congestion report, so the
stage's report count would read zero under it: the stage stays with FastRoute.

The congestion map, ``runs/zircon_redm_congestion.png``, is of this run.

Detailed route, first attempt
-----------------------------

The detailed router found access to every pin of the partitions and of the top. At eight threads
its first pass was 10% through, with 10,098 violations, after ten minutes. The route stage now
stops after three passes, so that the top reaches a routed database and GDS within a working
session; its markers go to sign-off.

Clock trunks along the channels
-------------------------------

The tree stage was reworked on copies of the stitched database of commit dbfbd04, each run at four
threads with ``TOP_DIR`` set to a scratch folder, the script otherwise as committed. A study of
the previous stage showed three causes of its spread:

- ``-balance_levels`` and ``-obstruction_aware`` are obsolete in this tree builder (``CTS-0132``,
  ``CTS-0128``) and did nothing.
- The tree builder moves each clock gate to the middle of its flops, which is mostly over a
  partition (31 of 144 gates), and the final legalization moved them back 70 to 83 um.
- H-tree branch points over the partitions: 156 tree buffers stood there, and the final
  legalization moved 130 of them more than 20 um (109.9 um at most).

The stage now builds a trunk of placed BUFx24 for ``clk`` and ``ctl_clk`` from a root in the west
channel to a leaf in the middle of each channel that holds sinks (south, middle, west and east),
by hops of about 128 um along the channels. Every sink goes on the leaf of its own channel, the
clock gates are held in place while the tree builder runs on the leaves, ``tck`` and each gated
net, and delay buffers go in front of every gate or register tree whose earliest flop is more than
110 ps ahead of its clock's latest flop, ahead of the partition and ``ctl_clk`` balancing.

.. list-table:: Whole stage at SS, read by ``clock_report.tcl`` and the stage's own reports
   :header-rows: 1

   * - Tree
     - ``core_clk`` top flops, mean and spread (ps)
     - ``ctl_clk`` spread (ps)
     - Setup WNS, TNS (ps)
     - Hold WNS (ps)
   * - stage of commit ba99da3 (routed below)
     - 1,070.0, 479.7
     - 155.5
     - -483.8, -225,699
     - -473.7
   * - trunks to two leaves, sinks split at the die's middle
     - 998.1, 392.7
     - 307.0
     - -357.2, -118,483
     - -332.9
   * - the same, clock cells legalized before the balancing
     - 997.0, 393.9
     - 307.2
     - -374.3, -144,200
     - -389.6
   * - trunks to a leaf in each channel (kept)
     - 1,004.5, 117.9
     - 257.5
     - -232.6, -1,831
     - -165.0

With two leaves the slices of streams 6 and 7 in the east channel hung on the south and middle
trees and came out up to 340 ps late (``g_channel[7].u_slice.empty`` at 1,337 ps). With a leaf of
their own the spread of the top's flops fell to 117.9 ps. The worst setup paths are now the
back-row ingress into ``u_stream5`` (-223.2 ps) and scan hops into the partitions (about -50 ps);
TNS fell from -225,699 to -1,831 ps.

Still open in the tree:

- The partitions' pins arrive about 450 ps before the top's flops, and 950 BUFx4 delay buffers in
  front of the partition pins (about 120 a pin) balance them. The top's flops sit at about 1,000
  ps, so a shallower tree at the top would save most of those buffers.
- 27 ``ctl_clk`` flops reach the port without passing a leaf, so their branch is padded at their
  own tree, and ``ctl_clk`` still spreads over 257.5 ps.
- Hold repair stops at its limit of a twentieth more instances (2,808 buffers) with -165.0 ps left.
- Only SS was measured on the copy. The routed database below uses the stage of commit ba99da3.

Rebuild from a clean checkout: tree, global route and detailed route
--------------------------------------------------------------------

Every stage of both levels was run again from an empty ``build/`` (``make top-final
NUM_CORES=4``), with the stages of commit 6108a49 up to the tree and the global-route stage of the
commit after it. The partition's new views (run record "Partition clock tree and routing",
section Fifth route) changed the top's placement: setup -23.25 ps, hold +22.04 ps at SS
(``place.log``).

Clock tree (``cts.log``, ``clock_SS.rpt``; the figures at all three corners are in the plan, section
Clock tree)::

    cts.tcl: clk trunk leaf clk_trunk_middle_384_154, 2217 sinks
    cts.tcl: clk trunk leaf clk_trunk_south_384_6, 1862 sinks
    cts.tcl: core_clk, 80 branches, 210 delay buffers in front of gates and register trees
    cts.tcl: ctl_clk, 72 branches, 361 delay buffers in front of gates and register trees
    cts.tcl: partition flops after the top's flops before balancing, ps: -295.3 -318.1 -184.5 -134.3 -95.6 -46.1 -38.3 11.4
    cts.tcl: 645 delay buffers, partition flops from -1.7 to +16.2 ps after the top's flops
    cts.tcl: hold buffers 2788

    sinks                         count      min     mean      max   spread
    core_clk top flops            10155    823.5    851.9    940.0    116.5
    ctl_clk top flops              1355    684.6    874.5   1080.6    395.9
    core_clk partition flops          8    869.0    882.8    908.9     39.9
    partition flops after top flops  +31.0 ps (mean)
    ctl_clk after core_clk           +22.7 ps (mean)

After repair and legalization setup is -194.53 ps (TNS -642.94 ps) and hold -241.30 ps at SS, the
design area 201,685 um2 (86% of the core). The worst setup path is the back-row ingress
``ing5_tdata[118]`` into ``u_stream5``: three BUFx16f repeaters of about 120 ps each carry it from
the south edge across the front row, and it reaches the pin with 353 ps of slew. Next come scan hops
into ``u_stream7`` and ``u_stream5`` (-47.05 ps and less). For 28 ``ctl_clk`` flops the padding
step's walk met no channel leaf (``branch of ctl_clk_trunk_root reaches a port``), and ``ctl_clk``
spreads over 396 ps; its cause has not been traced. In the final netlist 29 loads of ``ctl_clk``
hang on ``clonenet_1_ctl_clk_trunk_middle_384_154``, a copy of the middle leaf under a name that the
padding step does not look for.

Global route. The first run of the stage on this tree kept the macro extension of two gcells
(1.14 um) beside each partition, which takes about a fifth of each 12 um channel::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1175199        436156           37.11%             8 /  1 / 52384
    M3             1489662        531297           35.67%             1 /  5 / 40795
    M4             1109887        405792           36.56%             6 /  1 / 20470
    M5             1074267        209800           19.53%             1 /  3 / 7893
    M6              698577        243388           34.84%            22 /  1 / 25219
    M7              701148         22982            3.28%             1 /  3 / 1605
    Total          6248740       1849415           29.60%            39 / 14 / 148366

A trial on a copy of the same tree database without the extension (three threads, the script
otherwise as committed) gave 90,146, and the stage was run again without it at four threads, with
the same figures::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1279579        428132           33.46%             7 /  0 / 27932
    M3             1628543        453108           27.82%             1 /  4 / 25702
    M4             1230003        417670           33.96%             6 /  1 / 10305
    M5             1181566        209610           17.74%             1 /  2 / 3549
    M6              771657        247225           32.04%            22 /  1 / 22470
    M7              770412         29140            3.78%             0 /  2 / 188

    cut at x = 573.36 um, between columns 2 and 3
    channel    gcells   mean %    max %       M2       M4       M6     nets   tracks
    south          21     79.6     85.7  223/311  138/250   73/188      434      749
    middle         21     71.8     85.3  223/311   90/250   67/187      380      748
    north          18     34.6     48.6    0/273    0/220    0/165        0      658

The cut still fits (R10). Of the first 20,000 entries of the congestion report (the router writes
no more), 9,746 are vertical and 6,079 horizontal edges of zero capacity over the partitions, 565
more at the partitions' south edges, and 3,516 horizontal edges of the channels. The nets with the
most zero-capacity edges are the back-row ingress (``ing7_tdata`` 1,316 edges, ``ing5_tdata``
291, ``ing3_tdata`` 213) and ``egr_tuser``, and single nets with about 95 each: the egress beat
bits from the slices' repeaters in the middle channel (y = 150 um) down to the egress register at
x = 660 um, y = 6 um, and back-row ingress bits from repeaters in the south channel up to their
pins at y = 160 um. Both kinds cross a front-row partition, where only M7 runs upright and its
straps (0.544 um wide at a 10.8 um pitch, pairs 1.632 um wide) leave about one gcell column in
seven without capacity, and both jog sideways over the partitions' lower part, as the white areas
over ``u_stream6`` in ``runs/zircon_redm_congestion.png`` (this run) show. What is left to clear
them: the ingress of the back row enters from the south edge, and the slices' egress bits come down
over ``u_stream6``; routing both along the column channels, or giving the back row's ingress ports
a place on the north edge, and fewer M7 straps over the partitions, are the candidates. None was
tried.

Detailed route (``make top-route``, twelve threads). ``-droute_end_iter 1`` runs the first pass and
one repair pass, not the single pass that the stage's comment says: 44 and 47 minutes, 91 in all::

    [INFO DRT-0199]   Number of violations = 285425.
    [INFO DRT-0199]   Number of violations = 150702.

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0   1060      0    967      0   1131      0  10550      0
    EOL                  0    732      0    209      0    637      0     76      0    211      0     63
    Metal Spacing       18    404      0   1013      0    612      0   1060      0   2288      0    559
    Rect Only            0      0      0      0      0      0      0   1245      0      0      0      0
    Short                0   2862    407   2543    463   3468    522   2526    564  17411   8914  11525
    eolKeepOut           0   2884      0   1618      0   6666      0   4953      0  31631      0  26877

Two thirds of the markers are on M6, V6 and M7, the layers by which the top reaches the partitions'
pins and crosses the partitions. The stage's own count, 51,160, reads the router's report, which
holds at most 10,000 markers of a kind, so it falls short of the router's 150,702.

Final stage, hand-off and our own scripts
-----------------------------------------

The final stage (fill, extraction, GDS merge with the partition's GDS, picture) took five minutes;
its first run stopped on ``report_worst_slack -corner``, which this timer does not have, and the
reports now go by scene. The stream-out warns once per layer that it has no mapping for the
purpose ``SPNET``, but the top cell of ``final.gds`` holds 122 shapes on M9 and 61 on M8, which
only the grid uses. ``make handoff`` wrote the views. ``make power-sources`` found that the feed
points committed for sign-off were those of an older grid, and they were copied again from the grid
stage before the whole run.

The netlist written from the global-route database (with the final stage's net renames) is
byte-identical to ``final.v`` (``cmp``), so the gate-level runs below, started on it while the
router ran, are runs on the final netlists of both levels:

- ``make gate-scan``: ``SCAN-SHIFT PASS: 32 of 32 chains`` (Icarus, 57 minutes).
- ``make gate-mbist``: ``MBIST-GATE PASS: 96 of 96 macros, 8186 cycles`` (27 minutes).
- ``make gate-reset``: ``RESET-X PASS``.
- ``make scan-chains`` on ``final.v``: ``32 chains, 48268 of 48268 scan flops, 1508 to 1509 a
  chain, 72 lockup latches``, ``SCAN CHAINS PASS``.

``make check-targets``: the top passes all ten (SLVT 7.18%, 3,774 of 52,586 cells; hold buffers
2.34% of cell area, 2,788 buffers; every channel 12 um or less); the partition misses utilization
(56.03%).

``make flat-sta`` (both final netlists and SPEF, eleven minutes at three threads)::

    corner SS, mode func                 result
    setup WNS                            -592.2 ps
    setup TNS                         -285875.5 ps
    hold WNS                             -460.0 ps
    hold TNS                          -171897.6 ps
    corner FF, mode func                 result
    setup WNS                            -439.0 ps
    setup TNS                          -25569.2 ps
    hold WNS                             -466.1 ps
    hold TNS                          -248587.5 ps

The worst setup path at SS, ``u_table.list_data[14]`` to ``g_channel[4].u_down.q[32]``, runs
through seven repeaters and reaches the flop with 1,030 ps of slew after a detour of the
unconverged route; the worst hold paths are ``ctl_clk`` shift paths into the table
(``u_table.g_bank[0].g_entry[10].stored0[18]`` SI), where that tree spreads most.

Whole sign-off run of the top
-----------------------------

``signoff run signoff/zircon_redm.toml --record -j 10`` (98 minutes, drc 97 of them in 478
windows) on the final database of the rebuild, with the configuration of commit 7329997. A first
start of the run was stopped after its structure and crossings checks named the top's allowed
constant outputs, unread inputs and crossings as missing from the configuration; they were added
with their reasons, and the run began again. Its figures are in ``signoff.csv`` beside this
record::

    PASS  lock, size, placement, design, structure, grid, bench (15 of 15), crossings (14 of 14)
    PASS  coverage, macros, parasitics, corners, mutants, exceptions, constrained, sdc, goals, faults
    FAIL  gatesim      0 of 20   (every run stops at the first clock edge, output-queue assertion)
    FAIL  equiv        5 of 6    (the partitions' 32 scan_in pins, stitched after synthesis)
    FAIL  rtl          3 of 6    (egr_tuser[0], 286 registers differ, 10 undecided, the scan_in pins)
    ERROR power, ir              (macro_mw: fakeram_256x128 must be a macro of the layout)
    FAIL  electrical   0 of 31   (1,492 pins over the slew limit at SS, worst 1.413 ns)
    FAIL  slack        30 of 84  (setup -631 ps, hold -460 ps at SS in func)
    FAIL  lvs          6 of 7    (404 shorts, VDD to VSS among them)
    FAIL  routing      4 of 46   (67,515 markers)
    FAIL  clocks       26 of 55  (port skew 167 ps on core_clk, 195 ps on ctl_clk; clock slew 246 ps)
    FAIL  drc          3 of 29   (9,367 markers)
    OPEN  levels       0 of 1    (the partition's run is OPEN)
    SIGNOFF FAIL zircon_redm (not signed off): 18 passed; failed: gatesim, equiv, rtl, routing,
      power, ir, drc, lvs, slack, clocks, electrical; open: levels

The run read ``signoff/pending`` as it stood when it began, with no row for the top; each miss was
then added there with its figure and cause, and the run has not been repeated with them. Two of the
causes were read after the run:

- Each partition's ``rst_n`` is ``channel_rst_pipe``, a channel pipeline flop without reset behind
  the core reset synchronizer. At the first clock edge it still holds its power-up value, which is
  1 under the gate-level runs' random and all-ones starts, so the partition leaves reset for one
  cycle from a random state and its output queue's assertion fires.
- power and ir stop before any analysis: the locked limits give ``macro_mw`` for the two SRAMs,
  which the command wants to find as macros of the top's layout, and at this level they sit inside
  the partitions. These stand as ``tool:`` rows.

``make ir-split`` after the run: ``redm_stream: build/signoff/redm_stream/report.json, ir open,
66.87 mW``, then ``build/signoff/zircon_redm/report.json: no ir_drop_pct (ir status error)`` and
``FAIL ir_split``, so the split of the plan's drop between the levels is not judged.

Own IR analysis of the top
--------------------------

Since sign-off's ir check stops at this level, ``make ir-top`` (``flow/zircon_redm/ir_top.py``
with ``flow/zircon_redm/ir_top.tcl``) stands in: OpenROAD's static analysis of each net of the
final database at SS, fed at the grid stage's 135 feed points of the net (a 1.6 um source each on
its M9 strap), with M8 and M9 at the extraction rules' resistance and each partition at the 66.87
mW of its own sign-off run. Three minutes at two threads a net::

    partitions at 66.87 mW each, from build/signoff/redm_stream/report.json
    VDD: 135 feed points, 0.568 W, worst drop 40.50 mV, 6.43% (at most 1.8%)  FAIL
    VSS: 135 feed points, 0.568 W, worst drop 39.20 mV, 6.22% (at most 1.8%)  FAIL
    FAIL ir_top

It also failed on a feed-point file without points (``no M9 feed points for VDD``) and on a
missing partition report. A first trial with OpenROAD's own bump array (50 um pitch, 16 um bumps,
``-source_type BUMPS``) in place of the feed points read 3.12% on VDD; the stand-in keeps the feed
points that sign-off is given. Where in the grid the worst drop lies has not been read yet.

The locked limits were changed after this run: the top's ``[power]`` no longer names the SRAMs'
power, so sign-off's power and ir checks judge the top, each partition counting with its own run's
power. ``make ir-top`` and its scripts were removed, since they duplicate that check; the IR split
stays.

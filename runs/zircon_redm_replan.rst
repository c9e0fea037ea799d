Top route replan, first trials
==============================

The rebuilt top's global route (commit d0f99d8) overflowed on 90,146 gcell edges. We read the
router's congestion report (``global_route_congestion.rpt``) against the placement and found
three causes (the plan, section Channel budget): ingress pins packed into the west quarter of each
column, so that every ingress bit stepped 5 to 59 um along a channel; channel stages spread by the
placer over up to 350 um; and both horizontal channels at 80 to 110% of their capacity. The
replan puts each ingress pin over the span of the partition pins that it feeds and places each
partition's down, up and capture stages by query beside its pins.

The trials below ran the top's floorplan, grid, placement, stitching, clock-tree and global-route
stages of the branch on the synthesized netlist of the rebuild, with the placed partition of the
rebuild (177.12 x 136.08 um) and its routed timing models, at four threads. They were run by hand
in a scratch build folder, one stage after another, with the stage scripts of the branch; the
clock-tree and global-route scripts are those of commit 4395e53.

Where the overflow was
----------------------

The report lists every congested gcell with its capacity, use and nets. Over the partitions the
top has only M7, which runs north and south, so a horizontal edge there has capacity 0. In the
rebuild, the overflow over the front row lay over the ingress spans of all four columns, and its
nets were back-row ingress bits::

    violation type: Horizontal congestion
        srcs: net:_03760_ net:net15443 net:ing7_tdata[126]
        comment: capacity:0 usage:3 overflow:3
        bbox = (596.7900, 30.7800) - (597.3600, 31.3500) on Layer -

The vertical edges with capacity 0 over the front row are the gcell columns under the M7 supply
strap pairs. Back-row bits that cross in such a column overflow there.

Trials
------

.. list-table:: Global route of the top, overflow in gcell edges
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - Run
     - Total
     - M2
     - M3
     - M6
     - Placed setup (ps)
   * - Rebuild (pins packed, placer's stages and slices)
     - 90,146
     - 27,932
     - 25,702
     - 22,470
     - -23.25
   * - Trial 1: ingress pins over their partition pins, stages by query
     - 110,403
     - 22,768
     - 59,348
     - 5,608
     -
   * - Trial 1 again, with the committed scripts
     - 110,629
     - 22,911
     - 58,235
     - 5,312
     - +50.0 (hold +21.6)
   * - Trial 3: trial 1 on the RTL, scan stitching, power grid and clock tree of commit 0eded23
     - 99,434
     - 20,014
     - 57,074
     - 4,283
     - +45.8 (hold +21.6)
   * - Trial 4: trial 3 with the partition's sixth run (180.144 x 138.24 um)
     - 107,348
     - 20,666
     - 63,325
     - 1,576
     - +45.1 (hold +21.9)
   * - Trial 2: trial 1 and each slice halfway to the egress pins
     - 159,909
     - 48,859
     - 63,541
     - 9,706
     - +17.5

The rerun of trial 1 from the committed scripts came within 0.2% of the first, at the same four
threads. Where the small difference comes from was not traced.

Trial 1 cleared the overflow over columns 0 to 2 almost entirely. The overflow moved into column 3
and grew there: 8,484 of the 9,194 units of horizontal overflow over the front row lie between x
= 520 and 720 um, over stream 6, and 6,000 units of the south channel's overflow lie in the same
span. There the timing-driven placer had drawn every slice of the stall buffer (4,224 flops) to the
egress register (1,469 flops), beside stream 6's stages and the crossings of ingress 7. A further
5,000 units are vertical, over the front row in the gcell columns of the M7 straps, where
back-row bits cross.

Trial 2 spread the slices by query halfway between each partition and the egress pins. The pile at
column 3 shrank, but the 64-bit gather of each slice now ran both ways along the channels, and the
router's demand rose from 1.75 to 1.92 million gcell edges. The slices went back to the placer.

Trial 3 put the replan together with the other changes of this state: the synthesized netlist of
the new RTL, the chains that enter each partition from its port, the new power grid and the new
clock tree. The overflow kept the same two places. Of the units in the router's report, 10,810
are horizontal over the front row, 10,153 of them between x = 560 and 680 um (column 3), and
10,347 are vertical over the front row, almost all on back-row ingress nets (``ing7_tdata``
1,998, ``ing3_tdata`` 1,918, ``ing5_tdata`` 957, ``ing1_tdata`` 767) in the gcell columns of the
M7 strap pairs.

Trial 4 took the partition of its sixth run, whose outline follows its routed content, and its
timing models. The die grew to 780.192 x 311.040 um (242,669 um2, against the goal of at most
247,000 um2), with every channel still at 12 um or less. The overflow stayed where it was: 10,011
units horizontal over the front row, 8,551 of them between x = 560 and 720 um, and 10,580
vertical in the strap columns.

What is left
------------

- Column 3. The egress register, the slices and stream 6's stages need more room than the south
  channel has there. Candidates are the east channel for one of the two output registers, and
  the slices' pointer copies beside the egress merge.
- The M7 strap columns. About a seventh of the back-row crossings fall on a strap pair. Their die
  pins can skip the strap positions, which the top's new grid holds at the same place over every
  partition.
- The placement met setup in both trials (+50.0 ps with the stages by query, +17.5 ps with the
  slices halfway), against -23.25 ps in the rebuild. The clock tree and its hold repair were those
  of the rebuild.

No detailed route was run on either trial.

Second trials: the router's view of the partitions
--------------------------------------------------

These trials ran on the partition of the clean rebuild of commit a501e92 (179.712 x 138.24 um), with
timing models written from its placed database (ideal clocks, placement wires), and the top's
floorplan, grid, global placement and placement stages of the branch at four threads. The global
route ran on the placement database with the stage's own settings and ten rounds, without a clock
tree. All of them read the same synthesized netlist.

Trial 5 put the back-row ingress pins off the spans of the M7 strap pairs over the front partition
(2.4 um round each pair, 0.6 um clear), which the global placement stage now checks against the
grid's own shapes. It also placed every slice of the stall buffer by query: the front row's in the
middle channel and the back row's in the north channel. The overflow rose to 200,035 gcell edges
and the placement missed setup by 191 ps, on the slices' head beats and pointer copies, which had
to cross one or two partitions more.

Trial 6 kept the pins and left the slices to the placer: 88,006 edges, most of them vertical over
the front row on back-row ingress nets, though those nets no longer fall on the straps. The
router's guides for the 560 back-row ingress nets at mid-height of the front row were 259 on M3,
92 on M5 and 12 on M7, and the router's resource table gave M7 no more capacity than M6::

    Layer     Direction    Resources     Resources    Reduction (%)
    M6         Horizontal    1158308        786690          32.08%
    M7         Vertical      1169133        790640          32.37%

The partition's abstract obstructs M1 to M6 only. Removing its obstructions, its supply pins or
the top's M7 to M9 straps in a scratch session changed none of these figures. Setting the master's
type from BLOCK to CORE gave M7 3,961,383, with M2 to M6 unchanged, so the router blocks every
layer over an instance of a BLOCK master. The global-route stage now takes the partitions as CORE
cells while it routes and sets them back before it writes the database. On trial 6's placement the
overflow fell to 12,123 edges, with none left vertical and none outside column 3: 2,806 units in
the south channel and 5,866 horizontal over stream 6, between x = 600 and 700 um.

At x = 660 um in the south channel the guides of that route carry 190 nets from buffers into the
egress register, 130 buffer-to-buffer nets of the gather, 34 egress pin nets and about 60
ingress 6 and 7 nets, against about 360 usable tracks. Two trials moved the gather off that cut:

- Trial 7 placed the back row's slices by query in the middle channel over columns 2 and 3, so
  that their head beats could drop over stream 6 on M7. The overflow rose to 14,136 edges, now
  in the middle channel and over the back row too, and setup fell to -210.6 ps: the egress
  register spread north after its slices, and its slot select reached the output muxes over
  up to 500 um.
- Trial 8 added the egress register's 1,072 slot flops by query in the south channel under their
  pins. Setup came back to +45.9 ps, but the overflow rose to 35,839 edges, 10,425 units of it
  horizontal over stream 6, where the back row's head beats came down at other x than their
  register bits.

Both placements went back out of the stages. Trial 6 with the CORE setting is the state of the
scripts.

.. list-table:: Second trials, global route overflow in gcell edges
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - Run
     - Total
     - M2
     - M3
     - M6
     - Placed setup (ps)
   * - Trial 5: pins off the straps, every slice by query in the middle or north channel
     - 200,035
     - 25,167
     - 107,096
     - 6,559
     - -191.4 (hold +23.1)
   * - Trial 6: pins off the straps, slices with the placer
     - 88,006
     - 16,100
     - 52,992
     - 5,016
     - +48.7 (hold +22.1)
   * - Trial 6, partitions as CORE cells in the router
     - 12,123
     - 1,385
     - 0
     - 10,004
     - +48.7 (hold +22.1)
   * - Trial 7: as above, back row's slices in the middle channel over columns 2 and 3
     - 14,136
     - 1,789
     - 4
     - 11,290
     - -210.6 (hold +21.5)
   * - Trial 8: trial 7 and the egress register under its pins
     - 35,839
     - 4,115
     - 2
     - 28,509
     - +45.9 (hold +21.9)

The figures of trials 1 to 4 above came from the same router without the CORE setting, so their
vertical overflow in the strap columns and over the ingress spans came at least in part from M7
being closed to the router. The strap columns were not the only ones without capacity, as the
record said. What the detailed router did with the guides on blocked M3 and M5 in the rebuild's
first top route (150,702 markers) was not traced further.

Column 3 is left. The egress register, its 537 pins, stream 6's stages and the ingress pins of
streams 6 and 7 share about 180 um of south channel, and 512 bits of gather must reach the register
from the west or from above. The east channel beside the egress pins (the plan, section
Floorplan) holds no part of the register or the gather yet, and no trial has used it.

Third trials: the gather at column 3
------------------------------------

These trials ran on the release rebuild of commit 21406f4: its top floorplan and grid, and from
trial 12 on its partition abstract (179.712 x 138.24 um). Trials 9 to 11 ran before the abstract
was written, with timing models of the partition written from its clock-tree database with
placement parasitics. Each trial ran the global placement and placement stages of the branch at
four threads and then the global route on the placement database with the stage's own settings
(partitions as CORE cells, 25% layer adjustment, ten rounds), without a clock tree. The release
rebuild's own stages, on the scripts of trial 6, overflowed on 12,645 gcell edges at global route
and placed with setup +16.92 ps (an ingress crossing of stream 1) and hold +21.67 ps. Our rerun of
those scripts with the interim models gave 11,898 edges on its placement.

Where the overflow came from
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

We counted, for each net, the horizontal guides (M2, M4, M6) that cross a cut at a given x in a
channel, and named each net by the flops and ports that it joins through buffers and gates. In
the rerun of trial 6, 506 nets crossed the south channel at x = 660 um, against about 520 tracks
that the router gives a 12 um channel after the layer adjustment. The overflow report named the
same nets: the egress pin nets appeared in 8,782 of its congested gcells in the south channel,
and the head bits of the slices into the output registers came next. Three things loaded the cut
beyond what the front row's own bits need:

- The output registers and their gates spread from x = 611 to 776 um, so that 88 egress pin
  nets at x = 660 um and 144 at x = 700 um ran along the channel from their gates to pins up to
  100 um away (median 19 um).
- The back row's slices stood in the middle channel over columns 2 and 3, and 65 of their head
  bits came down over stream 4 or stream 6 and ran east in the south channel.
- The register's own select and gate nets, 81 at x = 660 um, because the register started
  west of the pins.

Over stream 6 the router then ran 110 nets horizontally on M6 between x = 600 and 700 um, where
the partition's obstructions leave no horizontal capacity, and 6,031 units of the overflow lie
there. The placement picture of column 3 shows the south channel full from x = 560 um to the die
edge, the middle channel full up to x = 680 um and sparse east of it, and in the east channel
only the slices of streams 6 and 7.

Trials
^^^^^^

- Trial 9 placed both output registers under their pins by query and spread the back row's
  slices over the middle channel of column 3, bit by bit in the order of their pins, so that each
  head bit could drop over stream 6 on M7 beside its pin. Each slice then spanned 180 um, and
  its pointer copies, clock gates and multiplexers joined flops over the whole span: up to 389
  of the slices' own nets crossed one cut of the middle channel, and an ingress 7 bit, whose
  buffers found no room there, missed setup by 32 ps.
- Trial 10 kept the registers under their pins and put the back row's slices in bands of the
  east channel, with their entries in the order of the netlist. The multiplexers, whose inputs
  lay in all eight entry rows of a band, went west into the middle channel, and the overflow moved
  to x = 740 to 767 um. The global placement of this trial spread the control cluster, and a
  status read on ``ctl_clk`` missed by 195 ps.
- Trial 11 placed only the registers under their pins. The front and back head bits then ran all
  the way to the pins, and the overflow rose to 16,101 edges.
- Trial 12 put the slices of streams 1, 3, 5, 6 and 7 in 48 um bands of the east channel, each
  bit's eight entries in neighbouring rows and 55% of the rows' length left free, and kept the
  registers under their pins. No back-row head bit ran in the south channel any more, but the
  placer drew stream 4's slice to x = 596 to 662 um.
- Trial 13 placed stream 4's slice by query in the middle channel over the egress pins (x = 686
  to 767 um), so that its head bits drop over stream 6. The overflow fell to 4,475 edges. Of the
  report's 695 congested gcells, those at x = 680 to 720 um held 719 of 810 units, in both
  channels and over both partitions of column 3, where the middle channel took stream 4's
  capture nets and multiplexers on top of the back row's capture nets. In the placement picture
  the middle channel of column 3 is sparse up to x = 686 um and full east of it, the south
  channel sparse from x = 600 to 680 um and full under the pins, and the east channel full over
  its whole height.
- Trials 14 and 15 also placed the gates between the registers and the pins by query, with
  stream 4's slice in the east channel or in the south channel under stream 4. The timing-driven
  global placement then buffered the pin nets away from those gates (19 um in the net that we
  traced), 137 to 224 egress pin nets crossed each cut between x = 720 and 760 um, and the
  overflow rose to 34,329 and 24,901 edges. The gates went back to the placer.
- Trial 16 moved stream 4's slice to x = 700 to 767 um with more room between its entries, and
  put the merge's tag entries and tags in flight in the lowest band of the east channel. Trial 17
  made only the first of these changes. Both overflowed more (13,412 and 7,901 edges), again
  horizontally at x = 680 to 720 um, in the middle channel and over both partitions, and
  both placements missed setup: trial 16 by 51 ps on status reads into ``ctl_clk`` from a spread
  control cluster, trial 17 by 71 ps on an ingress crossing of stream 5 whose buffer the
  repair had put 270 ps of wire from the partition pin.
- Trial 18 took stream 3's slice out of the east channel and into the north channel over the
  east end of the egress pins, so that its capture nets could climb over stream 3 and run along
  the empty north channel. The overflow came to 4,376 edges, with only 249 congested gcells left
  in the report, at x = 680 to 700 um and in column 0, but stream 3's head bits, now 300 um above
  their pins, missed setup by 4.45 ps.

.. list-table:: Third trials, global route overflow in gcell edges
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - Run
     - Total
     - M2
     - M4
     - M6
     - Placed setup (ps)
   * - Release rebuild, trial 6 scripts, global-route stage
     - 12,645
     - 1,821
     - 1,504
     - 9,303
     - +16.92 (hold +21.67)
   * - Trial 6 rerun, interim models
     - 11,898
     - 1,371
     - 646
     - 9,881
     - +47.68 (hold +21.74)
   * - Trial 9: registers under the pins, back slices spread by pin order (interim models)
     - 47,501
     - 5,645
     - 4,061
     - 37,650
     - -32.08 (hold +21.54)
   * - Trial 10: registers under the pins, back slices in the east channel (interim models)
     - 14,200
     - 1,368
     - 1,123
     - 11,665
     - -195.02 on ``ctl_clk``, +41.15 on ``core_clk`` (hold +23.87)
   * - Trial 11: registers under the pins only (interim models)
     - 16,101
     - 2,061
     - 1,768
     - 12,265
     - -11.83 (hold +21.78)
   * - Trial 12: registers under the pins, slices 1, 3, 5, 6 and 7 in east channel bands
     - 9,917
     - 1,442
     - 1,187
     - 7,272
     - +44.49 (hold +22.71)
   * - Trial 13: trial 12 and stream 4's slice in the middle channel over the egress pins
     - 4,475
     - 288
     - 156
     - 4,031
     - +46.55 (hold +23.30)
   * - Trial 14: trial 13 with stream 4's slice in the east channel, gates by query
     - 34,329
     - 4,458
     - 3,167
     - 26,424
     - -15.67 (hold +33.41)
   * - Trial 15: trial 13 with stream 4's slice under stream 4, gates by query
     - 24,901
     - 2,842
     - 2,353
     - 19,672
     - +41.65 (hold +23.90)
   * - Trial 16: trial 13, stream 4's slice at x = 700 um, tags in the east channel
     - 13,412
     - 1,857
     - 1,068
     - 10,469
     - -51.36 on ``ctl_clk``, +3.07 on ``core_clk`` (hold +25.31)
   * - Trial 17: trial 13, stream 4's slice at x = 700 um
     - 7,901
     - 1,020
     - 493
     - 6,386
     - -70.57 (hold +24.68)
   * - Trial 18: trial 13 with stream 3's slice in the north channel at x = 700 um
     - 4,376
     - 126
     - 83
     - 4,167
     - -4.45 (hold +25.70)
   * - Stages of commit 3588afa (trial 13's arrangement), global-route stage on the tree
     - 23,543
     - 3,158
     - 2,419
     - 17,907
     - +15.87 (hold +24.62)
   * - Trial 19: stages on trial 13 with the lowest east channel band left free
     - 47,060
     - 6,246
     - 4,704
     - 35,731
     - -27.94 (hold +22.62)

M3, M5 and M7 held at most 210 units in any trial. The nets across the south and middle channels
at column 3, by group, from the guides:

.. list-table:: Nets with a horizontal guide across the cut
   :header-rows: 1
   :widths: 34 11 11 11 11 11 11

   * - Group
     - South, x = 660, trial 6
     - South, x = 660, trial 13
     - South, x = 700, trial 6
     - South, x = 700, trial 13
     - Middle, x = 700, trial 6
     - Middle, x = 700, trial 13
   * - Front head bits (streams 0, 2, 4)
     - 96
     - 116
     - 59
     - 87
     - 0
     - 8
   * - Back head bits (streams 1, 3, 5, 7)
     - 65
     - 0
     - 47
     - 0
     - 23
     - 0
   * - Captures to slices elsewhere
     - 0
     - 0
     - 34
     - 38
     - 26
     - 259
   * - Egress pin nets
     - 88
     - 0
     - 144
     - 27
     - 0
     - 0
   * - Output registers' own nets
     - 81
     - 23
     - 58
     - 134
     - 0
     - 1
   * - Slices' own nets and pointers
     - 5
     - 8
     - 5
     - 7
     - 30
     - 70
   * - Merge and tags
     - 22
     - 63
     - 3
     - 5
     - 0
     - 0
   * - Ingress steps
     - 60
     - 79
     - 11
     - 6
     - 23
     - 8
   * - Returns, broadcast and the rest
     - 89
     - 99
     - 120
     - 127
     - 105
     - 98
   * - Total
     - 506
     - 388
     - 481
     - 431
     - 207
     - 444

The stages on trial 13's arrangement
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

We committed trial 13's global placement (commit 3588afa) and ran ``make -o stream-abstract
top-global-route`` at four threads on copies of the release rebuild's databases, which reran the
global placement, placement, stitching, clock-tree and global-route stages. The placement read::

    worst slack max 15.87
    worst slack min 24.62
    u_stream1/ing_tdata[34] (redm_stream)  751.31  735.44   15.87 (MET)
    u_egress.g_slot[0].beat[60]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  826.07  779.91   46.16 (MET)

The worst path is an ingress crossing of stream 1 in column 0, as in the release placement
(+16.92 ps), and the gather and egress paths start at +46.16 ps. The clock tree met its port
bounds (31.9 ps and 33.6 ps from the mean, bounds 45.2 and 90.4 ps) and inserted 2,833 hold
buffers, against 2,845 in the rebuild. Its worst setup path after the tree was ``scan_in[26]``
into stream 6 at -315.10 ps, the open item on the restitched chains, and its worst hold -53.69
ps. The rebuild's tree read -164.33 ps and -97.68 ps.

The global-route stage overflowed on 23,543 gcell edges (M2 3,158, M4 2,419, M6 17,907), nearly
twice the rebuild's 12,645. Its report (10,001 gcells, 14,633 units) puts the overflow under the
egress pins: 11,531 units at x = 700 to 780 um, in the south channel and horizontally over stream
6, most of it within 80 um of the partition's south edge, and 1,168 units at x = 100 to 200 um
in column 0. The nets named most often are repair and hold buffer nets, ``egr_tdata``, the
capture registers' outputs and the leaf clock nets of the output registers' and slices' clock
gates. The south channel east of x = 680 um held these cells:

.. list-table:: Cells in the south channel east of x = 680 um (um2)
   :header-rows: 1
   :widths: 40 15 15 15

   * - Cells
     - Rebuild, tree
     - Trial 13 arrangement, placed
     - Trial 13 arrangement, tree
   * - Netlist cells
     - 423
     - 623
     - 625
   * - Repair buffers
     - 142
     - 79
     - 81
   * - Clock tree
     - 19
     -
     - 26
   * - Hold buffers
     - 20 (277)
     -
     - 43 (589)
   * - Total (share of the rows)
     - 607 (57%)
     - 706 (67%)
     - 780 (74%)

Against trial 13's route, the nets across the south channel at x = 740 um rose from 434 to 511,
the output registers' own nets (with their leaf clock nets) from 134 to 243, and those across the
middle channel at x = 700 um from 444 to 485. The output registers under their pins took the rows
that the clock tree and hold repair needed there, and the trials, routed without a tree, could
not show it. The global placement went back to the arrangement of trial 6 (commit 223e3e8), and
later trials must be judged on the clock-tree database.

Trial 19 ran the same stages in a scratch folder on trial 13's arrangement with the slices one
band higher, so that the lowest band of the east channel was left to the registers' gates, tree
and hold buffers, and with less room between the register flops (they then ended at x = 763 um
instead of 772 um). The overflow doubled to 47,060 edges, 15,327 of the report's 16,639 units
over stream 6 and in the south channel at x = 600 to 800 um. Stream 3's slice, now 48 um higher,
left its head bits 3.22 ps of setup, and an ingress crossing of stream 7 missed by 27.94 ps.

What is left
^^^^^^^^^^^^

- Column 3 is still open. The plan, section Channel budget, gives what each channel must carry:
  the front row's bits in the south channel, the back row's in the middle channel or over the
  north, and nothing else west of the pins. Two limits are not met yet: room for the output
  registers beside the pins, with their tree and hold buffers (about 150 um2 beyond the rows
  under the pins), and a place for stream 4's slice whose capture nets load neither the south
  channel at x = 660 um nor the middle channel at x = 700 um.
- The north channel took stream 3's capture nets in trial 18 (the back row's capture nets across
  the middle channel at x = 700 um fell from 211 to 150) and is otherwise empty. It can take
  more of the back row's bits, if the head bits' 300 um to the pins can be timed.
- The ingress crossings and the control cluster's status reads missed setup in trials 9, 10, 16
  and 17 by up to 195 ps, from one global placement to the next, with no change near them.
  Their repair buffers stood far from both ends of the crossing. This was not traced further.
- The gates between the output registers and the pins, placed by query, were buffered away
  from them by the timing-driven global placement (trials 14 and 15). Why the placer's repair
  did so was not traced.

No detailed route was run in these trials.

The M6 band over the partitions
-------------------------------

Every trial above kept the top's horizontal wires in the channels, since the partition's abstract
blocked M6 from 0.3 um above its pin edge. The router's picture of the release rebuild shows its
overflow as horizontal wires laid over stream 6, where a horizontal edge has capacity 0. The
partition's release route used M6 little in its south 40 um, where the logic stands, against
about 3,500 um of M6 in each 10 um band over its macros::

    y (um)     0    10    20    30    40    50    60   ...  120   130
    M6 (um)  852    13    35   230  2888  2444  3497  ...  3161  1967

So the partition's route stage now keeps M6 free up to 37.576 um, and its abstract opens M6 to
the top up to 37.548 um (commit acbb71f). We judged the change at the top's global route first,
on the abstract alone: the top's stages of commit a1dc705 ran from synthesis through the global
route at six threads in a scratch build, with the partition's placed abstract carrying the band
and its release views (commit 8260481). The clock-tree stage read exactly what the release run of
the same commit at eight threads read (setup -123.69 ps, hold -82.92 ps, 2,845 hold buffers), so
the global route compares like with like.

.. list-table:: Top global route on the release placement, with and without the band
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - Without (commit a1dc705)
     - With the band
   * - Overflow, gcell edges
     - 11,376
     - 249
   * - Overflow on M2, M4 and M6
     - 1,607, 1,186 and 8,546
     - 5, 18 and 225
   * - M6 resources
     - 796,666
     - 1,597,402
   * - Wire length
     - 1,064,734 um
     - 1,030,236 um
   * - Congested gcells in the report
     -
     - 16

The 16 gcells left lie in the south channel at x = 649 to 688 um, within 9 um of the die edge,
at the ingress pins of streams 6 and 7 just west of the egress pins, each one or two units over.
The band carries the gather along the front row and beside the middle channel
(``runs/zircon_redm_congestion_band.png``, the stage's heat map: red is no horizontal capacity,
the striped bands are the partitions' south bands between their M6 supply bars).

Not run yet: the partition's route with the band (its M6 below 37.576 um now goes to M2 to M5,
and it joins its pins on M5 from the north), its ECO and sign-off, and the top's detailed route
on that partition. The release run of commit acbb71f does these in order.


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

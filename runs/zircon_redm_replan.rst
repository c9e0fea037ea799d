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

Top clock tree rebuilt
======================

These runs rebuilt the clock-tree stage of ``zircon_redm`` on the stitched placement of the rebuild
and the views of the routed partition, with the commands of ``make top-cts`` (``cts.tcl`` at four
threads, then ``clock_report.tcl`` at SS, TT and FF). The commands were run by hand in a worktree,
because the stage hashes hold the worktree's path and ``make`` would have redone synthesis there.
Slack is in ps from the stage's own session, with SS and FF loaded and the derates of the
constraints. The tree and its figures are described in the plan, section Clock tree.

The previous tree
-----------------

The previous stage (commit 33aeefa, in the rebuild) had a trunk to one leaf in the middle of each
channel, and the tree builder spread each leaf's sinks over up to 384 um of channel, nine levels
deep. The top's flops sat at 852 ps at SS with 117 ps of spread, and ``ctl_clk`` spread over 396 ps.
Branch padding then counted groups from the latest flop, and its walk up the tree stopped only at
the leaves it knew by name. In the final netlist 29 loads of ``ctl_clk`` hang on
``clonenet_1_ctl_clk_trunk_middle_384_154``, a copy of the middle leaf, and for 28 of them the walk
went on to the trunk's root, which it padded together with the whole clock::

    cts.tcl: branch of ctl_clk_trunk_root reaches a port
    cts.tcl: ctl_clk latest flop 760.7 ps, branches padded to 650.7 ps
    cts.tcl: ctl_clk, 72 branches, 361 delay buffers in front of gates and register trees
    cts.tcl: 645 delay buffers, partition flops from -1.7 to +16.2 ps after the top's flops

The table's gated clocks reached flops up to 160 um from their gates, with 197 ps of clock slew
at TT, and their late branches set the worst hold (-271 ps before repair).

What changed, run by run
------------------------

- Run 1. A balanced trunk along the channels to eight taps 96 um apart, and the partition pins on
  buffers beside the taps' parents. The trunk came out even (taps within 22 ps), but as built the
  partitions' flops were 802 ps and the top's flops 609 to 839 ps. Gated branches were 50 to
  270 ps after the ungated trees on their taps, because global placement had left some gates over
  100 um from their flops. Branch padding to the latest branch took 614 buffers and still aimed at
  919 ps, so we stopped the run.
- Run 2. Gates moved to the middle of their flops, and the partitions' flops taken as the target
  for every branch, within 20 ps, first by tap and then by branch. 403 delay buffers, top flops at
  795 ps with 39 ps of spread, but ``ctl_clk`` still spread over 168 ps, and the clock slew stayed
  at 197 ps on the same table flops.
- Run 3. SLVT trunk and delay buffers, side taps in the west and east channels, and tap padding
  set by the latest tenth of a tap's flops instead of its latest branch. One late table gate had
  left the other 63 on its tap to be padded one by one. 299 delay buffers, the whole tree 55 ps
  earlier, and the partitions' drift from SS to FF down from 23 ps to 18 ps.
- Run 4. Clock buffers over a partition moved to the nearest channel before the balance, and a
  BUFx8 for each group of clock pins over 50 ps of slew. Clock slew at TT fell from 196 ps at 29
  pins to 47 ps at most.
- Run 5. One or two sinks of a gate in another channel, more than 100 um away, put on a buffer of
  their own. A first try that allowed any number took 30 egress slot flops off their tree. As
  built they came 35 ps after the latest of the other flops, and we stopped that try. With at
  most two, three stray sinks left the trees of two table gates and a slice gate, and the worst
  hold before repair went from -152 ps to -113 ps.
- Run 6. Run 5 repeated with the scripts of commit ec4bc39, whose changes from run 5 are in
  comments only. It gave the same figures. A first try stopped on a garbled variable name in
  ``cts.tcl``, because the script's comments were edited while it ran.
- Run 7, stopped after the balance. ``ctl_clk``'s taps padded until its mean met ``core_clk``'s
  within 5 ps. One BUFx4 is 22 ps at SS, so the 9 ps that ``ctl_clk`` lay before ``core_clk``
  became 13 ps after it, and the step was not kept.

The log of run 6::

    cts.tcl: 1 sinks of u_table.g_bank\[0\].g_entry\[10\].u_gate0.u_icg on a buffer of their own
    cts.tcl: 8 clock buffers moved off the partitions
    cts.tcl: 7 buffers at pins of 6 clock nets over 50 ps of slew, 24 pins over it now
    cts.tcl: core_clk top flops as built, 10155 sinks, 521.4 to 754.0 ps, mean 623.8 ps
    cts.tcl: partition flops as built, 8 sinks, 736.8 to 739.6 ps, mean 738.7 ps
    cts.tcl: 151 delay buffers on 25 taps
    cts.tcl: 120 delay buffers on 168 branches
    cts.tcl: core_clk top flops balanced, 10155 sinks, 716.7 to 784.4 ps, mean 738.7 ps
    cts.tcl: ctl_clk top flops balanced, 1355 sinks, 716.3 to 849.6 ps, mean 730.1 ps

The 24 pins over 50 ps at SS after the slew buffers are under 50 ps at TT, where the bound of
60 ps applies.

Before and after
----------------

The port registers and the clock slew of the previous tree were read with the clock report of
commit 690b211 on the rebuild's clock-tree database, so that all runs are measured alike. Each
cell gives the mean and spread in ps at SS, TT and FF.

.. list-table:: Arrivals per run
   :header-rows: 1

   * - Run
     - ``core_clk`` top flops
     - ``ctl_clk`` top flops
     - ``core_clk`` port registers
     - ``ctl_clk`` port registers
     - partition flops, mean
   * - previous tree
     - 851.9, 116.5; 665.7, 110.0; 557.3, 130.3
     - 874.5, 395.9; 660.0, 323.4; 534.7, 299.7
     - 838.9, 105.6; 653.1, 108.2; 545.8, 136.4
     - 741.2, 142.3; 550.1, 135.0; 437.8, 130.0
     - 882.8; 705.8; 606.1
   * - run 2
     - 795.4, 38.8; 634.9, 33.3; 541.1, 32.8
     - 803.9, 167.5; 645.1, 156.6; 551.8, 155.3
     - 795.1, 28.0; 637.1, 32.3; 545.3, 41.9
     - 796.8, 51.9; 638.4, 42.6; 544.0, 36.2
     - 801.0; 655.1; 569.8
   * - run 3
     - 740.1, 65.6; 603.5, 48.7; 531.2, 39.8
     - 730.9, 188.0; 596.9, 169.7; 525.6, 162.3
     - 734.3, 34.2; 598.9, 31.3; 527.3, 31.3
     - 747.2, 40.8; 612.8, 32.6; 540.9, 28.6
     - 737.5; 612.9; 546.1
   * - run 4
     - 740.1, 68.3; 603.5, 58.8; 531.2, 53.0
     - 731.4, 185.0; 597.1, 157.5; 525.7, 144.1
     - 734.3, 34.2; 598.9, 31.3; 527.3, 31.3
     - 747.2, 40.8; 612.8, 32.6; 540.9, 28.6
     - 737.5; 612.9; 546.1
   * - runs 5 and 6
     - 739.3, 67.3; 602.9, 57.0; 530.7, 52.7
     - 727.2, 133.5; 593.5, 106.8; 522.4, 93.3
     - 734.3, 34.5; 598.9, 31.5; 527.3, 31.3
     - 747.2, 40.8; 612.8, 32.6; 540.9, 28.6
     - 737.5; 612.9; 546.1

.. list-table:: Buffers and slack per run, slack at SS after the last legalization
   :header-rows: 1

   * - Run
     - Delay buffers
     - Hold buffers
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - previous tree
     - 645
     - 2,788
     - -194.5
     - -241.3
   * - run 2
     - 403
     - 2,777
     - -201.1
     - -133.5
   * - run 3
     - 299
     - 2,771
     - -195.8
     - -150.3
   * - run 4
     - 299
     - 2,772
     - -195.8
     - -132.2
   * - runs 5 and 6
     - 271
     - 2,770
     - -196.8
     - -90.2


.. list-table:: Clock-tree stage, previous tree and run 6
   :header-rows: 1

   * - Figure
     - Previous tree
     - Run 6
   * - ``core_clk`` top flops, mean and spread at SS
     - 851.9, 116.5 ps
     - 739.3, 67.3 ps
   * - same at TT
     - 665.7, 110.0 ps
     - 602.9, 57.0 ps
   * - same at FF
     - 557.3, 130.3 ps
     - 530.7, 52.7 ps
   * - ``ctl_clk`` top flops, mean and spread at SS
     - 874.5, 395.9 ps
     - 727.2, 133.5 ps
   * - same at TT
     - 660.0, 323.4 ps
     - 593.5, 106.8 ps
   * - same at FF
     - 534.7, 299.7 ps
     - 522.4, 93.3 ps
   * - partition flops (pin and view), mean at SS, TT, FF
     - 882.8, 705.8, 606.1 ps
     - 737.5, 612.9, 546.1 ps
   * - partitions after the top's flops, SS, TT, FF
     - +31.0, +40.1, +48.9 ps
     - -1.8, +10.0, +15.4 ps
   * - ``ctl_clk`` after ``core_clk``, SS, TT, FF
     - +22.7, -5.7, -22.6 ps
     - -12.1, -9.4, -8.3 ps
   * - ``core_clk`` port registers farthest from the mean, SS, TT, FF (bound 45.2 ps)
     - 79.3, 73.2, 78.6 ps (12, 13 and 26 over)
     - 21.0, 16.9, 16.2 ps
   * - ``ctl_clk`` port registers farthest from the mean, SS, TT, FF (bound 90.4 ps)
     - 138.9, 115.2, 102.2 ps (82 of 84 over)
     - 40.1, 35.3, 31.9 ps
   * - clock slew at register clock pins, TT
     - 197.0 ps, 48 pins over 60 ps
     - 47.3 ps
   * - delay buffers
     - 645
     - 271
   * - hold endpoints before repair, worst, TNS
     - 11,061, -271.3 ps, -142,233 ps
     - 8,033, -113.4 ps, -20,455 ps
   * - hold buffers (repair stops at its limit)
     - 2,788
     - 2,770
   * - hold after repair, worst and TNS
     - -206.0 ps, -57,137 ps
     - -88.4 ps, -6,618 ps
   * - after the last legalization, setup and hold at SS
     - -194.5 ps (TNS -642.9), -241.3 ps
     - -196.8 ps (TNS -698.3), -90.2 ps

Setup is worst at ``u_stream5``'s ingress inputs in both, a port path that the tree does not set.
Sign-off read 167 ps of port skew on ``core_clk`` on the routed previous tree, where this report
reads 79.3 ps at placement, so the routed figure of the new tree will be higher than the one here.

Not run or not met
------------------

- The tree was not routed, and sign-off's clocks check was not run on it. Its row in the pending
  list stays as it is until a routed run gives a figure.
- Hold repair still reaches its limit of a twentieth more instances. Its worst endpoints are shift
  paths from ``QN`` to the next ``SI``, which cross between branches.
- The partitions still drift later toward FF, by 17 ps from SS.
- ``ctl_clk``'s spread comes from one table flop on a buffer of its own, 100 um and more from the
  rest of its gate's flops.
- The global-route, route and final stages were not run on this tree, and the balance has yet to
  be run on the coming placement.

Top power grid and static drop
==============================

Sign-off on the previous grid
-----------------------------

Sign-off's power and ir checks ran on the rebuilt top (commit be8284e, the top's final stage of
commit 4395e53) once the locked limits no longer gave the SRAMs' power at this level::

    signoff run signoff/zircon_redm.toml --only power,ir -j 4 --out build/signoff/zircon_redm_ir

    PASS  power        5 of 5 items passed, 401 s
            note: each redm_stream counts with the 66.87 mW of its own run
    FAIL  ir           0 of 2 items passed, 804 s
            fail drop/VDD: 6.9629 % (at most 1.8), 43.9 mV at u_stream6 (667.92, 78.777)
            fail drop/VSS: 6.8317 % (at most 1.8), 43 mV at u_stream7 (667.92, 226.473)
    figures: power_mw=560.49

The block draws 560.49 mW at SS, 534.93 mW of it in the eight partitions and 25.55 mW in the
top's cells. The LVS shorts of the route did not stop the check. The worst channel cell on VDD is
``clk_partition_u_stream6`` at (667.98, 9.99), 28.8 mV down.

The drop map (``ir/VDD.current.csv``) shows where the partitions' current enters the grid. Sign-off
draws each partition's power at the middle of each of its 25 bars, at x = 88.56 um in the
partition, so all 106 mA of a partition leave its bars along one line. In the previous grid the M7
straps stood at a fixed pitch over the die, and the nearest VDD strap was 4.95 um from that line
in ``u_stream6``. Each bar carried 3.4 to 5.9 mA along 5 to 6 um of 0.288 um M6 to its first V6.

We split the drop by making one group of layers ideal in our own estimate of the same grid, which
reads sign-off's 43.9 mV to the digit:

.. list-table:: Worst VDD drop of the previous grid with one group made ideal
   :header-rows: 1

   * - Made ideal
     - Worst drop
   * - nothing
     - 43.9 mV
   * - M6 (the partitions' bars and the channel stripes)
     - 13.0 mV
   * - M6, M7, V6 and V7
     - 7.1 mV
   * - M7
     - 32.6 mV
   * - M8, M9 and V8
     - 17.8 mV
   * - V6, or V7
     - 43.5 mV, 43.0 mV
   * - M1 to M5 and V1 to V5 (channel rails and stacks)
     - 40.3 mV

The bar run from the partition's middle to the M7 straps took about two thirds of the drop, M8
and M9 with the bumps most of the rest, and the vias under 1 mV each.

Fix
---

The partition's M7 straps now come from the partition's own grid: a pair whose straps stand 0.32 um
either side of the bars' middle, a VDD strap 1.6 um west and a VSS strap 1.6 um east of it, and pairs every
10.8 um (86.2% of the M7 tracks stay free). M8 is 1.96 um at 6 um and M9 1.48 um at 5 um over the
whole die, and every strap of a bump's net under its pad takes ten feed points. The channels keep
M5 and M6 at 5.4 um. The plan, sections Routing layers and power grid and Power and IR drop, gives
the sizes and their derivation.

``make top-pdn -o top-bumps``, with the floorplan and bump stages copied from the rebuild, took
4.6 minutes::

    pdn.tcl: partition supply bars centred at 88.56 um
    [INFO PSM-0040] All shapes on net VDD are connected.
    [INFO PSM-0040] All shapes on net VSS are connected.
    pdn.tcl: 90 bumps, each over M9 straps of its net

A scratch copy of the stage that gave one VDD pin of the abstract an extra short M6 shape stopped at
the new check of the bars' middles::

    Error: pdn_bad.tcl, 49 pdn.tcl: the supply bars of redm_stream have 2 different middles

Before and after
----------------

The new grid's figures are a pre-route estimate: the grid stage's commands on the rebuilt top's
final database with its own grid removed, solved by ``analyze_power_grid`` with the kit's
resistances, the stage's feed points, the top cells' power from sign-off's power check and each
partition at 66.87 mW (the method of the plan, section Power and IR drop). The partition-only rows
ran without the top's cells and channel rails.

.. list-table:: Worst static drop at SS
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
   * - previous, sign-off
     - 43.9 mV (6.96%)
     - 43.0 mV (6.83%)
   * - M7 pair at the bars' middle, M8 1.6 um over the bar pairs, M9 2.0 um at 6.25 um, partitions
       only
     - 14.6 mV
     - 14.8 mV
   * - same, M9 1.5 um at 5 um with ten points a strap, partitions only
     - 14.4 mV
     -
   * - with a strap of each net 1.6 um off the pair, M8 1.68 um, partitions only
     - 13.2 mV
     - 13.0 mV
   * - M8 1.96 um at 6 um over the whole die, partitions only
     - 13.1 mV
     - 13.3 mV
   * - same, with the channels' M5 at 10.8 um and one M6 pair, routed top
     - 22.3 mV, at the cells under the clock pin of ``u_stream6``
     -
   * - committed grid, routed top
     - 13.2 mV (2.09%) at ``u_stream0``
     - 13.4 mV (2.12%) at ``u_stream7``

.. list-table:: Worst VDD drop at a partition in the committed grid with one group made ideal
   :header-rows: 1

   * - Made ideal
     - Worst partition
   * - nothing
     - 13.2 mV (``u_stream0``)
   * - M6 and V6
     - 1.3 mV
   * - M7 and V7
     - 7.8 mV
   * - M8 and V8
     - 2.5 mV
   * - M9
     - 7.4 mV

Once the current has left the bars, the sideways run through M8 to the bump columns is the largest
part. M8 and M9 stand near their density limit, and the M7 budget over the partitions allows little
more, so the rest of the drop comes from drawing each partition's whole current at the middles of
its bars.

Not met and not checked
-----------------------

- The top's 1.8% is not met: the estimate reads 2.09% and 2.12%. The row in the pending list
  keeps sign-off's figure of the previous grid until the top is routed again.
- Sign-off has not judged the new grid, since the top has not been placed and routed on it. Until
  it is, the committed feed points do not lie on the M9 straps of the routed database, and sign-off's
  ir check on that database is not meaningful.
- The new grid has not been through the DRC deck. The M8 and M9 spacings stand 0.04 um and
  0.02 um over the deck's 1 um.

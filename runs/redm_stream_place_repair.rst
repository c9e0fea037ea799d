Partition placement: timing repair
==================================

The first placement of ``redm_stream`` (177.1 x 136.1 um, 53.8% utilization) missed setup at SS by
17.75 ps on two endpoints, and 18 endpoints had less than 45 ps of slack. Clocks are ideal at this
stage, so we hold 45 ps for the clock tree and routing. Slack is from ``make stream-place``, at SS
with the derates of the constraints and wire RC from placement.

Paths
-----

The two failing endpoints and ten of the others are the BIST write data of the grid banks. The
BIST engine forms its two-bit data pattern from the March element register, and every grid and
queue bank input takes it through its collar mux. The grid banks share one write-data bus, so
synthesis merged the four collars of each bit into one gate, which drives all four banks::

     9    6.96   77.73   91.22   91.22 v u_bist.element[1]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
     3   12.62   77.74   96.93  335.26 v _31749_/Y (XNOR2x2_ASAP7_75t_R)
    35   64.93   81.72   83.35  495.21 ^ place1840/Y (BUFx10_ASAP7_75t_L)
     1   12.68  184.67  228.69  723.90 v _44276_/Y (NOR2x1_ASAP7_75t_R)
     4   29.98   69.01  102.09  825.99 v place1638/Y (BUFx5_ASAP7_75t_L)
                 68.11   20.95  846.95 v u_grid.g_bank[3].u_sram.u_ram/wd_in[27] (fakeram_256x128)
                                -17.75   slack (VIOLATED)

The pattern bit arrives at the collar at 495 ps, after the pattern logic and a buffer tree to 128
collar gates. The collar gate is a ``NOR2x1`` in RVT that drives 12.7 fF of wire to the buffer
that feeds the four banks, and it alone takes 229 ps. The other six endpoints are the DMRS lane sums and
differences (``u_dmrs.lane_sum[3][15]`` at 4.2 ps), a deep adder path from the captured grid word.

Fix
---

The placement stage now runs ``repair_timing -setup -setup_margin 45`` after the first
detailed placement, then legalizes again. It resized ten gates (two upsized and eight swapped to
SLVT) and inserted no buffer::

    [INFO RSZ-0094] Found 19 endpoints with setup violations.
    [INFO RSZ-0051] Resized 10 instances: 2 up, 0 up match, 0 down, 8 VT

The collar gate became a ``NOR2x2`` in SLVT (229 to 144 ps), and the BIST path now has 77.5 ps of
slack. The worst endpoint is now ``u_dmrs.values[236]``, a 21-gate path from the Gold delay
register, at 48.9 ps.

.. list-table::
   :header-rows: 1

   * - Figure at SS
     - Before
     - After
   * - Setup WNS (ps)
     - -17.75
     - 48.90
   * - Setup TNS (ps)
     - -33.95
     - 0
   * - Endpoints under 45 ps
     - 18
     - 0
   * - BIST path to ``wd_in[27]`` of bank 3 (ps)
     - -17.75
     - 77.53
   * - Hold WNS, ideal clocks (ps)
     - -7.48
     - -7.48
   * - Utilization
     - 53.8%
     - 53.8%

The fix is a sizing fix only, and it holds as long as the pattern bit keeps its 495 ps arrival.
A cleaner fix belongs in the RTL of the BIST engine, for the owner of that block: register the
pattern once for each bank (or for each bank pair), next to the collars, so that the collar gate
starts the cycle with a flop beside it. That costs 8 flops for the grid and 16 for the queue.

Not checked
-----------

Hold is still open at -7.48 ps, as expected with ideal clocks. It is repaired after the clock tree.
The slack is from placement wire estimates and is not yet confirmed by extraction.

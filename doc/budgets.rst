Timing budgets
==============

Zircon-REDM is timed on three clocks. ``core_clk`` runs the datapath at 904.2 ps, ``ctl_clk``
runs the AXI4-Lite registers at twice that period, and ``tck`` runs the TAP at 40 ns. Every
number below is in the two SDC files, ``flow/zircon_redm.sdc`` for the top and
``flow/redm_stream.sdc`` for the partition. Both take the mode from ``SIGNOFF_MODE`` and build in
``func`` when it is unset. Times are in ps and loads in fF, as the ASAP7 Liberty files are.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - ``func``, ``capture``, ``mbist``, ``tap``
     - ``shift``
   * - ``core_clk``
     - port ``clk``
     - 904.2
     - 10,000
   * - ``ctl_clk``
     - port ``ctl_clk``, generated from ``clk``
     - divided by 2 (1,808.4)
     - divided by 1 (10,000)
   * - ``tck``
     - port ``tck``
     - 40,000
     - 10,000

``ctl_clk`` is declared as a generated clock at its own port, because the chip's clock
generator delivers its rising edges on every second ``clk`` edge. The control-to-core paths are
then ordinary synchronous paths. In ``shift`` the clock controller passes the scan clock to
``ctl_clk`` undivided, so the divider becomes 1 and both clocks shift on the same edge.
The partition has ``core_clk`` only.

Uncertainty is 25 ps for setup and 8 ps for hold on every clock. Between ``core_clk`` and
``ctl_clk`` we add 20 ps to both, which gives 45 ps and 28 ps, because the two clocks leave the
clock generator on separate pins and their skew at the block's pins is not removed by our tree.

Derates are 5% early and late on every cell and net. The SRAMs have a typical view only, so the
partition derates ``fakeram_256x128`` and ``fakeram7_128x64`` by 10% instead. The top holds no
SRAM of its own.

Modes
-----

The modes differ in their clocks, as above, and in two static inputs held by case analysis.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
   * - ``func``, ``mbist``, ``tap``
     - 0
     - 0
   * - ``capture``
     - 0
     - 1
   * - ``shift``
     - 1
     - 1

``mbist`` and ``tap`` use the functional clocks and hold the same values as ``func``. The BIST
collar selects are inner register outputs, so every mode times both the functional and the BIST
inputs of each SRAM.

Top ports
---------

The budgets are the specification's and are given outside the block, against the mean clock
arrival at the registers (``at_mean_arrival`` in the SDC). Every input is driven by
``BUFx4_ASAP7_75t_R``, clocks too. Minimum delays are 0.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input
     - Output
     - Load
   * - ``ing{i}_*``
     - ``core_clk``
     - 360
     - 360
     - 10
   * - ``egr_*``
     - ``core_clk``
     - 450
     - 450
     - 15
   * - ``csr_*``
     - ``ctl_clk``
     - 900
     - 900
     - 10
   * - ``tdi``, ``tms``, ``tdo``
     - ``tck``
     - 40% of the period
     - 40% of the period
     - 10
   * - ``scan_in``, ``scan_out``
     - ``core_clk``
     - 40% of the period
     - 40% of the period
     - 10

The ingress ready outputs drive 10 fF rather than the specification's 5 fF, because in ``shift``
every port is held to 10 fF and one load then serves all modes. In ``shift`` the 40% is
4,000 ps on the 10 ns clocks, and the ingress, egress and control ports keep their functional
budgets against the 10 ns clocks. The scan ports are not used in the other
modes, and there they carry 40% of the core period (361.7 ps) so that they keep a clock and a
hold check in every mode rather than becoming asynchronous inputs. ``tdo`` is launched on the
falling edge of ``tck``, which leaves it half a period less 40% of the period (4 ns in ``tap``).

Asynchronous inputs
-------------------

``rst_n``, ``ctl_rst_n`` and ``trst_n`` are asynchronous at the pin and each enters its own
synchronizer, or the TAP clear. The paths between ``tck`` and the other two clocks cross through
synchronizers. None of these is cut. Each is bounded by ``set_max_delay -ignore_clock_latency`` to
one core period, 904.2 ps, which is the specification's longest bound, and has its hold check
removed by ``set_false_path -hold``. There are no clock groups and no full false paths.

Partition ports
---------------

The partition budgets follow from the top's. Each is given outside the partition and leaves the
rest of the 904.2 ps period, less the 25 ps setup uncertainty, to the partition.

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside
     - Inside
     - Derivation
   * - ``ing_tdata``, ``ing_tvalid``, ``ing_tlast``, ``ing_tuser``
     - 460
     - 419
     - 360 outside the block and 100 of top wiring from the south edge to the back row
   * - ``ing_tready``
     - 460
     - 419
     - as the ingress inputs, in the other direction
   * - ``seq_*``, ``gold_*``, ``out_*``, ``bist_*``, ``rst_n``
     - 550
     - 329
     - registered at both ends, with a top flop or a channel pipeline flop beside the partition
   * - ``scan_in``, ``scan_out``
     - 40% of the period
     - 
     - as at the top

The ingress ports are the only ones that the top does not register. A back-row partition is
about 154 um from the south edge (12 um channel, 130 um partition, 12 um channel), which the
top crosses on M7 in at most 100 ps with repeaters. The partition's inner part of 419 ps holds
the input register and its wire from the pin.

For the registered ports, 550 ps outside leaves 329 ps to the partition for a pin-to-flop or
flop-to-pin path, which is one buffer and about 100 um of wire. The top has 550 ps for
clock-to-output and the wire to its channel flop, which covers the wire to the far side of a
170 um partition.

``rst_n`` reaches the partition already synchronized by the top, so it is one of the registered
ports. The partition's outputs drive 10 fF, a pin and a short wire at the top. All inputs are
driven by ``BUFx4_ASAP7_75t_R``. The partition has no asynchronous input and no exception other
than the case analysis of the modes.

Checks
------

The flow builds in ``func``. Its placement reads the SDC with a stop on any warning, so a name
that matches nothing fails the stage, and the CI check of the partition fails on an unconstrained
endpoint or an input or output without a delay. The sign-off modes are read by ``signoff`` from
the same files.

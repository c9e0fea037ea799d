Top scan inputs: head flops
===========================

In the release rebuild (commit 21406f4) the top's clock-tree stage ended with its worst setup
slack at the partitions' ``scan_in`` pins in func, where the kit's scan flops time SI whatever SE
is::

    u_stream7/scan_in[0] (redm_stream)   1386.81 1694.53 -307.72 (VIOLATED)
    u_stream7/scan_in[3] (redm_stream)   1396.73 1684.34 -287.61 (VIOLATED)
    u_stream6/scan_in[2] (redm_stream)   1404.22 1666.82 -262.60 (VIOLATED)
    worst slack max -311.77
    tns max -4936.87

Cause
-----

The RTL joined ``scan_in[k]`` straight to its partition pin, so one path ran from the west pins
to the east partitions. The port keeps 40% of the period (361.7 ps) outside, and the path from
``scan_in[30]`` to ``u_stream7`` took 509 ps through eight ``BUFx12f`` repeaters at placement
estimates. The partition's own view then asks for the pin a clock-tree insertion (293 ps) ahead of
its flops, and its pin-to-flop path holds the hold buffers that the partition needs at its own
0 ps minimum budget. No repeater spacing closes 322 ps of that.

Fix
---

Each chain takes one head flop in the channel under its partition
(``g_channel[p].u_scan_head``, a ``redm_pipe`` of four bits, in the RTL), so that the port-to-
partition path takes two cycles of the chain. The scan stage joins the head's SI to its D, the
placement stages leave it to the stitch stage, and the stitch stage places it halfway along the
path from the port to the partition pin, rebuilds the lead-in from the port with a repeater every
100 um or less and moves the head's output inverter with it. ``flow/scan_chains.py`` requires that
head flop, and alone, before each partition; on the rebuild's netlist without heads it reports all
32 chains and fails.

Figures
-------

Both runs are the top's stages of ``make top-cts`` at four threads on the release partition's
views. The slack is in func at SS after the clock tree with placement parasitics, read by
``find_timing_paths`` from the clock-tree database.

.. list-table::
   :header-rows: 1

   * - Figure
     - Without head flops (commit 21406f4)
     - With head flops (commit 49d6c45)
   * - Worst setup from the ``scan_in`` ports (ps)
     - -322.1
     - +57.1
   * - Worst setup into the partition ``scan_in`` pins (ps)
     - -322.1
     - +186.8
   * - Worst hold from the ``scan_in`` ports (ps)
     - +217.3
     - +30.0
   * - Setup paths under 0 ps
     - 82
     - 81
   * - Worst setup, whole stage (ps)
     - -311.77
     - -124.44
   * - Setup TNS, whole stage (ps)
     - -4,936.87
     - -2,136.36
   * - Chains, lengths, lockup latches
     - 32, 1,507 to 1,509, 39
     - 32, 1,508 to 1,510, 38

The worst path left is ingress data into a back-row partition (``ing3_tdata[120]`` into
``u_stream3``, -123.5 ps): one ``BUFx12f`` in the south channel drives 54 fF across the front
partition, with 616 ps of slew at the pin in the placement estimate. The rebuild without head
flops had the same class of path, 55 of them to -167.3 ps, behind the scan paths in the report.
It is not fixed here. The error counter's path from ``g_channel[6].u_capture`` (-100.2 ps) came
with the new placement.

Not run here: the mutants and coverage of the top on the new RTL (CI runs them), the gate-level
bench, equivalence and the RTL comparison on a netlist with head flops (the next whole sign-off
run), and the scan shift simulation through the head flops.

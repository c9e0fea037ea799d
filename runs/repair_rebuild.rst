Rebuild on the repaired RTL
===========================

Both levels were built again from an empty ``build/`` on a fresh clone, the partition at commit
b399541 (its stitch stage again at deda674) and the top at commit 7c35e9a (the same with the back-row ingress step of the placement
stage), ``make top-route`` and then ``make top-eco`` at ``NUM_CORES=8``.

Partition
---------

The partition's RTL and scripts are those of the band's rebuild, and every figure came out the
same: no router marker, and after the ECO setup +26.91 ps at SS, hold +14.47 ps at FF, no pin over
the slew limit (route step 17 minutes). The partition's stitch stage ran again under the new
stitch script and wrote the same database, so its later stages found their inputs unchanged.

Top through the tree stage
--------------------------

The stitch stage puts a lockup latch between each head flop and its partition's ``scan_in`` pin::

    32 segments, 11576 flops, 360 to 361 a segment, 71 lockup latches

That is 32 entry latches, 32 exit latches and seven at clock changes. The first tree stage gave
setup -141.95 ps at SS and hold -69.37 ps (2,822 hold buffers). Only 15 endpoints missed setup,
14 of them back-row ingress pins. The worst, ``ing7_tdata[44]`` to ``u_stream7`` at -131.95 ps,
went from its port at x = 656 um through a wire buffer that placement had legalized into the
north channel at (595.0, 302.7) and back down to the pin at (639.4, 162.5), three long wires of
65 to 76 ps each.

The placement stage now gives each of the 556 back-row ingress inputs one ``BUFx16f`` beside its
port, driving the M7 wire straight to the partition pin, with the nets and the buffer kept from
later repairs (commit 7c35e9a). The tree stage then reads:

.. list-table::
   :header-rows: 1

   * - Figure
     - First
     - With the ingress step
   * - Setup at SS
     - -141.95 ps
     - -48.62 ps
   * - Hold at FF
     - -69.37 ps
     - -69.21 ps
   * - Hold buffers
     - 2,822
     - 2,813
   * - ``core_clk`` port registers from the mean
     - 
     - 23.8 ps at most, bound 45.2 ps
   * - ``ctl_clk`` port registers from the mean
     - 
     - 20.2 ps at most, bound 90.4 ps

The one setup miss left is a scan path timed in func mode: the exit latch ``scan_lockup_4_1``
(on ``core_clk``, open while it is low) into the first ``ctl_clk`` flop of segment 4 in
``u_table``, 250 um away, with half a ``clk`` period and a branch 177 ps later at the latch than
at the flop. The global route leaves 33 congested gcell edges, all at the south-east corner
under the egress and ``ing6`` pins.

Route
-----

The detailed route took 48 minutes at twelve threads and seven passes to no marker (27,512,
3,289, 2,285, 67, 8, 7 and 0), with no antenna violation.

ECO
---

On the extracted route, before the ECO, setup is -95.80 ps at SS and hold -102.44 ps at FF, with
131 pins over the slew limit at SS (worst 660.20 ps at ``u_egress.g_slot[1].beat[33]``). The clock
balance step found the routed tree 763.9 to 888.5 ps for the top's ``core_clk`` flops and 777.4
to 818.9 ps for the partitions, and added 176 delay buffers, after which setup read -126.67 ps
and hold -61.75 ps. The repair step (11 minutes) added 2,062 cells and left hold at -2.27 ps and
setup at -50.99 ps in its own timer. The route step then stopped::

    eco.tcl: 17154 markers after the incremental pass on 3941 stripped nets
    eco.tcl: detailed route failed: eco.tcl: 17154 markers after the incremental pass, over 11823, so it has routed far more than the repair changed

So this rebuild has no final stage, hand-off or sign-off. The partition-level delay buffers that
balance a routed tree of 125 ps spread, and the hold buffers behind them, disturb more of the
route than the route step can mend in place. Not run: the final stage, ``make handoff``, the
chain check and scan shift simulation on final netlists, and the top's sign-off.

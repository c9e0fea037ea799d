Release rebuild
===============

This is the rebuild that the README's release figures come from. It is a fresh clone of the
repository with an empty ``build/``, made by ``make`` on a machine with 15 cores that other runs
shared. The partition's stages run on eight threads and the top's on four (twelve for the detailed
route), as the Makefile pins them. Both levels were not rebuilt from one commit, because the scan
head flops landed while the partition ran:

- the partition, ``make -j2 stream-abstract top-pdn`` at commit 21406f4;
- the top, ``make top-global-route`` and ``make top-route`` at commit 3670d28, which changes the
  top's RTL and stitch stage and leaves every partition stage's output as it was (its scan and
  stitch stages ran again and wrote the same databases, so nothing after them ran);
- the partition's whole sign-off run, ``signoff run signoff/redm_stream.toml --record``, at commit
  768025c, whose partition stages are those of 21406f4.
- in the same clone, pulled to commit 1121335, the top again from its clock-tree stage (whose
  trunk nets had been renamed) through ``make top-final`` and ``make handoff``, and our own scripts
  on the final netlists;
- the partition's ECO (``make stream-eco``, route step of commit 0cd940a) on the same route, then
  its final stage and views at commit 8260481, which reads the ECO's database, and the partition's
  recorded whole sign-off run at that commit.

The top therefore ran on the partition's views from its route, before the ECO. The ECO changes
the partition's Liberty views a little (hold buffers and resized cells near the queue banks) and
neither its outline nor its pins, and the top has not run again on the new views.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Partition (commit 21406f4)
     - Top (commit 3670d28)
   * - synthesis to power grid
     - 2 min
     - 9 min
   * - placement (global and detailed)
     - 4 min
     - 15 min
   * - scan stitching
     - under 1 min
     - 2 min
   * - clock tree
     - 8 min
     - 11 min (3670d28), 21 min (1121335, beside the ECO)
   * - global route
     - in the route stage
     - 13 min (3670d28), 16 min (1121335)
   * - route (global and detailed)
     - 65 min
     - 103 min with two router passes (1121335)
   * - ECO (repair and route steps)
     - 6 and 81 min
     - not run
   * - final stage and views
     - 7 min (on the route), 5 min (on the ECO)
     - 5 min (1121335)
   * - hand-off (``make handoff``)
     - in the top's
     - 13 min

Figures
-------

The partition's route left no router marker. Its final stage read setup +22.34 ps at SS, hold
-6.51 ps at FF (``u_out_queue.g_bank[0].u_sram.u_ram/wd_in[33]``) and 39 pins over the 320 ps slew
limit at SS, the worst 653.86 ps at ``_36596_/A2``. These are the same figures as the rebuild of the
same commit on an earlier machine, so the partition's route repeats across machines at a fixed
thread count.

After the ECO (run record "Partition electrical and hold ECO", section Router sessions) the
partition's final stage read setup +22.53 ps at SS, hold +12.43 ps at FF and no pin over the slew
limit (worst 317.31 ps at ``hold6659/A``), with 141 cells added and 1,190 nets rerouted.

The top placed with setup -16.15 ps after stitching, and after the clock tree read setup -124.44 ps,
hold -72.16 ps with 2,845 hold buffers, its repair limit, in both runs of the clock-tree stage
(3670d28 and 1121335). Its global route overflowed on 11,272 gcell edges in the first run and
11,254 in the second. The route stage stops the router after its first two passes:
the first run left 57,119 and then 19,702 markers, the second 56,445 and then 20,932 (7,811 shorts,
4,626 end-of-line keep-outs, 2,073 cut spacing, 1,833 metal spacing among them). The top's final
stage then read setup -403.46 ps and hold -201.69 ps (both levels' views, extracted top).

The top's clock tree at SS (``clock_SS.rpt``): ``core_clk`` top flops 788.1 to 885.2 ps (mean
822.3), partition flops 13.0 ps after the top's, ``core_clk`` port registers within 62.9 ps of the
mean against 45.2 ps (2 over), ``ctl_clk`` port registers within 36.0 ps against 90.4 ps, clock slew
at the register pins 48.3 ps at most.

Sign-off
--------

Partition on the route (commit 768025c, stages of 21406f4). The whole run with ``--record``
(``build/signoff/redm_stream``, 50 minutes) ended SIGNOFF OPEN::

    OPEN  electrical   13 of 25 items passed, 1631 s
    OPEN  slack        92 of 96 items passed, 1633 s
    SIGNOFF OPEN redm_stream (not signed off): 26 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Partition through the ECO (commit 8260481). With the final stage on ``eco.odb`` and the pending rows
for its slack and electrical checks removed, the whole run with ``--record`` took 21 minutes on
eight threads and the ``--release`` run about as long, its figures in ``runs/signoff.csv``::

    PASS  electrical   25 of 25 items passed, 775 s
    PASS  slack        96 of 96 items passed, 778 s
    PASS  ir           2 of 2 items passed, 1165 s
    PASS  drc          3 of 3 items passed, 1171 s
    PASS  gatesim      24 of 24 items passed, 1266 s
    SIGNOFF PASS redm_stream: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS redm_stream: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The partition is signed off. Its mutant check passes with five survivors that the run names (three
over all modules, two in control logic), which no test has yet been written to catch.

Top (stages of commit 1121335, partition views from the route). The run left out drc and lvs, which
take most of a top run and cannot pass on this route, and the function checks that ``make ci``
runs on the RTL: ``signoff run signoff/zircon_redm.toml --only
gatesim,size,equiv,rtl,structure,crossings,placement,macros,grid,routing,power,ir,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,goals
-j 4`` (98 minutes)::

    FAIL  rtl          6 of 7 items passed, 1490 s
            fail pending/*: nothing fails under the pending row zircon_redm:rtl: remove the row
    OPEN  electrical   15 of 31 items passed, 1870 s
    OPEN  slack        54 of 93 items passed, 1880 s
    OPEN  ir           0 of 2 items passed, 2051 s
    OPEN  routing      4 of 43 items passed, 2311 s
    FAIL  gatesim      12 of 24 items passed, 2403 s
    OPEN  clocks       43 of 55 items passed, 5866 s
    ERROR goals        1 of 4 items passed, 0 s
    SIGNOFF FAIL zircon_redm (not signed off): 13 passed; failed: gatesim, rtl, goals; open: routing, ir, slack, clocks, electrical; ...

- rtl: the final netlist agrees with the RTL, and only the pending row failed, so the row is gone.
- gatesim: the synthesized netlist passes all 12 runs from all four starts. On the final netlist
  every run passes from all ones and from the third random start and fails from the first and
  second, at 1 ns, on the check at ``redm_out_queue.sv:126`` in ``u_stream6`` (a bank read and
  write together while the partition's reset is high). This is not traced; a pending row now
  stands for it.
- goals: the die area goal passes (242,130 um2 against 247,000). The three cycle goals read
  figures of the bench, which this run left out, so they could not be judged here.
- clocks: only ``core_clk`` port skew fails, 146.8 ps at SS against 45.2 ps (1,126 of 1,145 port
  registers), where the routed clock nets detour round the overflow. ``ctl_clk`` port skew and
  clock slew pass.
- ir, first with the committed feed points, which were of an older grid (2.10% on VDD). With the
  grid stage's feed points copied in (``make power-sources`` had failed on the difference),
  ``--only power,ir`` read 1.99% on VDD (12.5 mV at ``u_stream0``) and 1.96% on VSS at 563.62 mW,
  against 1.8%.

Own scripts
-----------

On the final netlists and databases of the release clone (top stages of commit 1121335, partition
on its route):

- ``make handoff`` wrote every file in ``build/handoff/`` in 13 minutes. The GDS check, both
  Liberty corner checks and the chain report inside it passed: 32 chains of 1,508 to 1,510 flops,
  48,301 scan flops, 38 lockup latches. ``make power-sources`` failed on the committed feed points
  (above), which are now recopied.
- ``make gate-mbist``: MBIST-GATE PASS, 96 of 96 macros, done within 8,186 cycles of the start
  (Icarus, 40 minutes). ``make gate-mbist-fault``: the sequence reports exactly the two planted
  macros.
- ``make gate-reset``: RESET-X PASS.
- ``make check-targets``: both levels pass (partition: SLVT 9.68%, hold buffers 6.81% of cell
  area, utilization 54.04% on the ECO's final database; top: SLVT 9.89%, hold buffers 2.35%, every
  channel within 12 um).
- ``make flat-sta``: fails at both corners. SS setup -440.2 ps, hold -193.2 ps; FF setup -216.9 ps,
  hold -201.7 ps.
- ``make ir-split`` (with the partition's release run and the top's ir run): partition 0.432%
  against 0.6%, top 1.990% against 1.8%, and 3.028% against 3% for both at 1.25 times peak; fails.
- ``make gate-scan``: SCAN-SHIFT PASS, 32 of 32 chains, each of the map's length and parity (Icarus,
  compile 20 minutes, run 76 minutes).
- ``make gate-scan-bad-maps`` (run later, on the same netlists and the same scripts as at the
  current commit): the map with the pins of chains 0 and 4 swapped failed on exactly those two
  chains (``793 of 1510 cells hold the wrong bit``), and the map with
  ``u_stream2/u_crossbar.bank_word[255]$_DFF_P_`` renamed failed to compile on that name, so
  ``SCAN-MAP-FAULTS PASS: both wrong maps failed``.

Not run
-------

- The top on the partition's views after the ECO, and the top's whole sign-off run, drc and lvs.
- ``signoff run --release`` at the top, since it does not pass.

Clean rebuild of the second ECO round
=====================================

Both levels were built from an empty ``build/`` on a fresh clone of commit 7b4051b, the flow of
the second ECO round (commit 816bcc8) with its records, by ``make -j2 top-final handoff
NUM_CORES=8``. Every stage ran in this one clone, from the partition's synthesis to the top's
hand-off, with no stage kept from an earlier build. The sign-off runs below used the
configuration and locked limits of commit 11889c5, in which each partition SRAM's power is counted
once, and the pending list of the commit that adds this record.

Stages
------

Times are of the stage's database on this machine; the partition's stages and the top's synthesis
to grid ran side by side.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Stage
     - Result
   * - partition, through the route
     - route 29 minutes, 7 passes to no marker (11,199, 1,548, 1,136, 40, 7, 7, 0)
   * - partition ECO and final stage
     - 161 cells added, route step 19 minutes; setup +26.91 ps at SS, hold +14.47 ps at FF, no pin
       over the slew limit: the recorded figures
   * - top, placement to tree stage
     - global placement done 80 minutes after the start, tree stage 9 minutes later
   * - top route
     - 59 minutes, 8 passes to no marker (26,641, 3,215, 2,201, 60, 20, 4, 10, 0), no antenna
       violation
   * - top, first ECO round
     - repair 13 minutes (2,719 cells added, 118 resized), route step 74 minutes to no marker;
       setup -181.15 ps at SS, hold -14.61 ps at FF, 72 pins over the slew limit at SS (ECO's own
       timer)
   * - top, second ECO round
     - 183 crossing nets renewed, 1,014 cells added and 125 resized, route step 82 minutes, 8
       passes to no marker (30,257, 3,146, 1,825, 86, 9, 8, 8, 0); setup -363.95 ps at SS, hold
       -5.11 ps at FF, 78 pins over the slew limit at SS (ECO's own timer)
   * - top final stage and hand-off
     - ``final.odb`` 5 hours 46 minutes after the start, then ``make handoff``
       (picture ``runs/zircon_redm_clean_final.png``)

The top's layout does not repeat that of the earlier rebuild of the same flow (run record
"Rebuild on the repaired RTL"), which mixed stages of several commits: there the route's first pass left 27,512 markers, the first round ended at setup -158.61 ps and
hold -14.89 ps with 66 slew pins, and the second round at setup -339.19 ps. Nor does it repeat the
clean checkout of commit 7b4051b run elsewhere with ``make signoff``, whose top cell area was
9,016.1 um2 against 9,037.8 um2 here.

Sign-off
--------

The partition's whole run came first, then the top's, so that the top counts each partition at
its own run's power. Both ran in the clone, with ``--record``, which wrote the figures of
``runs/signoff.csv``.

``signoff run signoff/redm_stream.toml --record -j 8`` (15 minutes)::

    SIGNOFF PASS redm_stream: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels,
    faults, record

- power: 49.09 mW at SS on the workload, 37.45 mW of it in the twelve SRAMs (3.11 mW a
  ``fakeram_256x128`` and 3.12 mW a ``fakeram7_128x64`` on average, from the Liberty views alone),
  4.76 mW in the clock tree. The same layout read 67.09 mW under the earlier limits, which added
  2.5 mW and 1.0 mW to each macro's Liberty power.
- ir: 0.432% on VDD (2.72 mV at ``sram_clkbuf_187``) and 0.320% on VSS (2.02 mV at
  ``delaybuf_6_core_clk``) against 0.6%, the same as under the earlier limits, since the worst
  cells are clock buffers whose drop is local.
- Every other figure is the one recorded before: setup +26.91 ps, hold +14.47 ps, cell area
  4,445.2 um2, 28,690 cells at synthesis.

``signoff run signoff/zircon_redm.toml --record -j 10`` (65 minutes; the lock check is not
applicable in the clone, and passes in the repository)::

    SIGNOFF OPEN zircon_redm (not signed off): 27 passed; open: slack, electrical; not applicable:
    lock, frozen, antenna, rebuilt, record

- power: 420.07 mW at SS on the workload, each partition counting at its own run's 49.09 mW, and
  27.37 mW in the top's own cells (10.60 mW of it in the clock tree).
- ir passes: 1.6221% on VDD (10.2 mV at ``clkbuf_leaf_12_u_egress.g_slot[1].u_gate.gated_clk``,
  (681.048, 6.21) um, a clock leaf buffer in the south channel) and 1.4362% on VSS (9.05 mV at
  ``u_stream7``, (676.992, 231.333) um), against 1.8%.
- routing passes on this layout: no marker. The two M4 markers between VDD and a signal net that
  sign-off found on the earlier rebuild's second round are not in this one.
- slack, open: setup -363.95 ps at SS in every mode but shift (131 of 24,991 endpoints;
  ``g_channel[6].u_capture.q[85]`` to ``u_walk.walk_running``), -134.17 ps at TT (28); output
  setup -20.58 ps (27 of 615 ports, ``u_egress.head`` to ``egr_tdata[291]``); hold -5.11 ps at FF
  (2 endpoints, ``g_channel[2].u_slice.g_entry[3].stored[36]`` to the SI pin of
  ``u_mbist.fail_seen[82]``); setup at FF +5.31 ps.
- electrical, open: 76 pins over the 320 ps slew limit at SS, 68 at TT and at FF, in every mode
  (worst ``_69355_/B``, 1,216 ps at SS, and ``place16762/A``, 1,127 ps), and 2 pins over the
  92.16 fF capacitance limit (``place16763/Y`` 98.92 fF, ``place13484/Y`` 96.78 fF at SS); the
  port buffer item passes. The nets behind them were not traced on this rebuild.
- Passed: size, placement, structure, design, grid, crossings, bench, macros, equiv, coverage,
  parasitics, corners, rtl, power, lvs, gatesim (24 of 24), ir, routing, exceptions, clocks,
  constrained, sdc, mutants, drc (500 of 2,496 windows), levels, goals, faults.

The record run wrote the top's figures: cell area 9,037.76 um2, core 239,785 um2, die 242,133
um2, wire 900,521 um, 44,015 cells at synthesis, power 420.07 mW, setup -363.945 ps, hold -5.107
ps, 128,138 timed endpoints.

The same top layout, judged before under the earlier limits (``signoff run
signoff/zircon_redm.toml --record -j 10`` with the partition's run at 67.09 mW, the clone at
commit 7b4051b), read 564.07 mW and failed ir at 1.9567% on VDD (12.3 mV at ``u_stream0``) and
1.9579% on VSS (12.3 mV at ``u_stream7``); its routing row failed as having nothing under it, and
its other checks gave the figures above.

``make ir-split`` on the two reports::

    figure                            limit          result                  verdict
    redm_stream, worst rail, at peak  at most 0.60%  0.432%                  pass
    zircon_redm, worst rail, at peak  at most 1.80%  1.622%                  pass
    sum at 1.25x peak, each rail      at most 3.00%  2.567% (2.054% x 1.25)  pass
    PASS ir_split

Not run on this rebuild: ``make gate-scan``, ``gate-scan-bad-maps``, ``gate-mbist``,
``gate-mbist-fault``, ``gate-reset``, ``gate-reset-fault``, ``check-targets``, ``flat-sta``,
``entry-crossings``, ``scan-chains``, ``power-sources`` and ``check-abstract``, which ``make
signoff`` runs beside the top's sign-off (``ci-reset``, also among them, ran in CI on commit
11889c5 and passed).

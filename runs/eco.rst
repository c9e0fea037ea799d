Partition electrical ECO
========================

The routed partition of the rebuild (stages of commit 6108a49) had 9 pins over the 320 ps slew
limit at SS on extracted parasitics, on two nets. The route stage repairs slew at global route with
a 15% margin, and the extracted wires came out slower than that estimate. ``flow/eco.tcl`` is a
stage between route and final that repairs these pins on the routed database and reroutes only the
nets it changes. On the branch where it was written, ``make stream-eco`` ran it on
``build/redm_stream/route.odb`` to write ``eco.odb`` for the final stage, and ``make top-eco`` on the
top's route. Since its one complete run left three nets open, the Makefile does not run it yet:
the final stage still reads ``route.odb``, and the script stands beside the flow.

The stage
---------

- The routed database is extracted with the platform's rules in an OpenROAD session of its own,
  because the extraction rewrites the wires that it reads and drops the router's patches (the
  routed DEF shrank from 37 to 18 MB, with no patch left, after an extraction in the same
  session). The ECO session reads that SPEF at SS and FF.
- ``repair_design -slew_margin 10`` runs with the test controls free, as at global route. Existing
  nets keep their extracted parasitics, and new nets are estimated from placement.
- Every cell that the repair left alone is set LOCKED for ``detailed_placement`` and PLACED after
  it. The stage stops if a locked cell moved or if the repair removed one.
- A net loses its wires only when its pins changed or a cell on it was added, moved or resized.
  Global routing runs between ``-start_incremental`` and ``-end_incremental``.
- The detailed router's passes are run one at a time (``-single_step_dr``): a first pass in
  incremental mode, then one pass that rips up only the nets at markers. A net that stops the
  router with DRT-1231 loses its wires too, and the router runs again, three times at most.
- The result is written as ``eco.odb`` ahead of a second extraction, which gives the figures
  after. The figures go to ``eco.rpt``, and the stage fails if the router's report lists any
  marker.

Router schedule
---------------

The first attempt ran ``detailed_route`` with its own schedule. Its first pass kept the existing
wires and ended at 235 markers, but its second pass then worked over the whole partition again, at
the pace of the full route's second pass (20% after 5.5 minutes, 50% after 13). We stopped it
there. A stepped first pass in rip-up mode 1 went the way of a full route (12,440 markers at 30%),
and was stopped too. A stepped first pass in mode 3 gave the same counts as the router's own first
pass (86 markers at 30%, 235 at the end), so we take it for the same incremental pass. The costs
of the marker pass are assumed from the router's usual schedule, since this build does not print
its own.

Run
---

``make -o stream-route stream-eco`` at commit ad749b2, on a copy of the rebuild's partition
databases, four threads, with the machine's load at 13 to 20. The stage took 65 minutes and
failed in the router's closing check. The repair found 7 nets within the margin::

    [INFO RSZ-0034] Found 7 slew violations.
    [INFO RSZ-0039] Resized 1 instances.
    [INFO RSZ-0038] Inserted 3 buffers in 7 nets.
    eco.tcl: added wire7500 BUFx3_ASAP7_75t_L
    eco.tcl: added wire7501 BUFx6f_ASAP7_75t_L
    eco.tcl: added wire7502 BUFx2_ASAP7_75t_SL
    eco.tcl: resized _30630_ INVx1_ASAP7_75t_R to INVx2_ASAP7_75t_R

The inverter ``_30630_`` drives the net that held the three worst pins (520 ps). Legalisation
moved the four cells by 6.8 um at most and no other cell. Eight nets lost their wires. Pin access
took 7 minutes, the incremental pass 28 minutes (235 markers) and the marker pass 27 minutes,
which brought the markers down to 33. The marker pass also ripped up three nets at pins of the
south edge, where the route's own markers stand, and left them open::

    Error: seq_list_data[19] 1 pin not visited #guides = 9
    Error: seq_list_data[39] 1 pin not visited #guides = 6
    Error: seq_symbol[0] 1 pin not visited #guides = 6
    [ERROR DRT-0206] checkConnectivity error.
    Error: eco.tcl, 281 eco.tcl: detailed route failed: DRT-0206

No ``eco.odb`` was written.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (route.odb)
     - After
   * - Pins over the slew limit, SS (func)
     - 9 (worst 520.20 ps, ``_33056_/A2``)
     - not measured
   * - Pins over the slew limit, FF
     - 0 (worst 297.14 ps)
     - not measured
   * - Pins over the slew limit, SS, test controls free
     - 9
     - not measured
   * - Setup and hold WNS, SS (ps)
     - +22.47, +34.05
     - not measured
   * - Setup and hold WNS, FF (ps)
     - +215.60, +5.85
     - not measured
   * - Cells added and resized
     -
     - 3 and 1
   * - Nets rerouted
     -
     - 8
   * - Router markers
     - 48 (route stage)
     - 235 after the incremental pass, 33 after the marker pass, 3 nets open

The figures before are from the stage's own extraction and agree with the rebuild's final report
and sign-off's electrical check (9 pins, 520.2 ps).

Not run or not checked
----------------------

- The slew, setup and hold after the ECO, ``make stream-final`` on ``eco.odb`` and sign-off's
  lock, electrical, routing and timing groups were not run, because the stage wrote no database.
- A second marker pass (offset -1) ahead of the closing check may reconnect the three nets. It
  has not been tried, and each pass costs about 27 minutes at four threads here.
- Whether the incremental and marker passes kept every other net's wires is not known. The stage
  compares each net's wire after routing, but it stopped before that.
- The top's ECO (``make top-eco``) has not been run. Its route leaves 150,702 markers, so the
  stage would fail there, and the top's final stage still reads ``route.odb``.

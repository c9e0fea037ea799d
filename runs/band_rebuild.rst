Rebuild with the partition's M6 band
====================================

The partition now leaves M6 free over its south band, up to 37.576 um, and its abstract opens the
band to the top (commit acbb71f; run record "Top route replan, first trials", section The M6 band
over the partitions). That changes the partition from its route onwards, and the top from its
synthesis, which reads the placed abstract.

We ran ``make -j2 signoff NUM_CORES=8`` on a fresh clone of commit acbb71f, with the build folder
seeded with the release rebuild's partition stages. ``flow/stage.sh`` reran every stage whose
command or input content had changed, so the partition's synthesis, scan swap, floorplan, grid,
placement, stitching and clock tree were kept (each reported ``inputs unchanged``), and its
abstract and route ran again, as did the top's synthesis to grid. The run was stopped after the
first ECO (below), the clone moved to commit b3a7eb5, and the same command started again. It
kept every stage before the ECO, whose inputs were the same at that commit, and reran the ECO,
the final stage, the views and the top from its global placement.

Partition
---------

The route stage routed to no marker in 47 minutes at eight threads, against 65 minutes on the
release route. The partition reaches its pins on M5 from the north now, and its M6 below the band
moved to M2 to M5.

The first ECO run (commit acbb71f) left one pin 0.8 ps over the slew limit::

    eco.tcl: worst_slew_after_SS 320.80 wire6855/A
    wire6855/A                            320.00  320.80   -0.80 (VIOLATED)

``wire6855`` is a buffer that ``repair_design`` added in the same step. The step's search for
loads that wires take over the limit read it on estimated wires at 319.05 ps, under the limit,
so its driver kept its size, and the routed wire then read 320.80 ps. The repair step now gives
twice the drive to the driver of each load within 10% of the limit (commit b3a7eb5). It upsized
five drivers here (``_34098_`` INVx2 to INVx4 for ``wire6855/A``, and four more), and the route
step's extraction found no pin over the limit.

.. list-table:: Partition after its route and ECO, extracted, test controls held
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release route (commit 21406f4), after ECO (8260481)
     - Band route, before ECO
     - Band route, after ECO (b3a7eb5)
   * - Router markers
     - 0
     - 0
     - 0
   * - Pins over the slew limit at SS
     - 0 (before the ECO 39, worst 653.86 ps)
     - 2 (worst 321.21 ps)
     - 0 (worst 277.27 ps)
   * - Setup at SS
     - +22.53 ps
     - +26.96 ps
     - +26.91 ps
   * - Hold at FF
     - +12.43 ps
     - +6.89 ps
     - +14.47 ps
   * - Cells added, resized by the ECO
     - 141, 10
     -
     - 161, 5
   * - Nets rerouted by the ECO (by the router alone)
     - 1,190 (812)
     -
     - 849 (520)
   * - ECO repair and route minutes
     - 6 and 81
     -
     - 5 and 41

The ECO's router session left no marker, so one session sufficed. ``check_targets.py`` on the
final database: SLVT 9.66% (3,193 of 33,045 cells), hold buffers 6.88% of cell area (4,197
buffers), utilization 54.06% of the core.

Top
---

Not finished in this run. The sections below give what ran and what did not.

Continuous integration
----------------------

``.ci/run`` on a fresh clone of commit b3a7eb5 with an empty HOME and ``NUM_CORES=4`` passed every
step in 2,135 s, on a machine that ran the partition's ECO and a top route beside it.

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
     - 11 min
   * - global route
     - in the route stage
     - 13 min
   * - route (global and detailed)
     - 65 min
     - about 60 min for the first pass; the second had not ended when this record was written
   * - final stage and views
     - 7 min
     - not run

Figures
-------

The partition's route left no router marker. Its final stage read setup +22.34 ps at SS, hold
-6.51 ps at FF (``u_out_queue.g_bank[0].u_sram.u_ram/wd_in[33]``) and 39 pins over the 320 ps slew
limit at SS, the worst 653.86 ps at ``_36596_/A2``. These are the same figures as the rebuild of the
same commit on an earlier machine, so the partition's route repeats across machines at a fixed
thread count.

The top placed with setup -16.15 ps after stitching, and after the clock tree read setup -124.44 ps,
hold -72.16 ps with 2,845 hold buffers, its repair limit. Its global route overflowed on 11,272
gcell edges, and the detailed route left 57,119 markers after its first pass, and its second pass stood at 30,428 markers at 70% when this record was written.

Sign-off
--------

The partition's whole run with ``--record`` (``build/signoff/redm_stream``, 50 minutes) ended
SIGNOFF OPEN, its figures in ``runs/signoff.csv``::

    OPEN  electrical   13 of 25 items passed, 1631 s
    OPEN  slack        92 of 96 items passed, 1633 s
    SIGNOFF OPEN redm_stream (not signed off): 26 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The 26 checks that passed include gatesim (24 of 24), rtl, equiv, routing, drc, lvs, grid, ir,
power, clocks, crossings, mutants and coverage. The two open checks are the rows of
``signoff/pending`` for the hold miss at FF and the slew pins, so the partition is not signed off.

The top's whole run has not run on this rebuild, because its final stage had not run. The
function checks passed on the RTL of commit 768025c in ``make ci`` (lock, design, bench, mutants
and coverage at both levels, and the early runs).

Own scripts
-----------

- ``flow/scan_chains.py`` passed on the clock-tree netlist of the top stages of commit 3670d28 (run
  in a scratch build with the same inputs) with the release partition: 32 chains of 1,508 to 1,510
  flops, 38 lockup latches. It failed, as it should, on the rebuild's netlist of commit 21406f4,
  which has no head flops.
- The four-state reset check on the RTL passed in ``make ci``.
- ``make gate-scan`` on that clock-tree netlist had started and not ended when this record was
  written. A first start stopped in compilation on the 90 names that the clock-tree stage gave to
  both a net and an instance.

Not run
-------

- The top's final stage, ``make handoff`` and the top's whole sign-off run.
- ``make check-targets``, ``flat-sta``, ``ir-split``, ``gate-mbist`` and ``gate-reset`` on this
  rebuild's final netlists, which need the top's final stage.
- ``signoff run --release`` at either level, since neither passes.
- The partition's ECO, whose route step does not yet pass (run record "Partition electrical and
  hold ECO").

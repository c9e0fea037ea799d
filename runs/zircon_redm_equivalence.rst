Top netlist against the RTL
===========================

Sign-off's rtl check compares the top's netlist with its RTL register by register, with the
partitions as black boxes and ``scan_en`` held at 0. The whole sign-off run of the rebuild found
438 of 11,664 registers whose next states differ from the RTL (286 that differ and 152 without a
partner, 10 more undecided), in the tag generator, the error counters, the walk, the CSR read value
and the egress flight tags, and found ``egr_tuser[0]`` different as well. We traced these to the
names that synthesis gives the flops of some register banks.

The check reads the database that the configuration names as the final one. The top has not been
routed again since the fix, so we built it through ``make top-stitch``, copied each stage's
database of that build, or of the rebuild, to that path and ran::

    signoff run signoff/zircon_redm.toml --only lock,design,rtl --out build/signoff/NAME

Cause
-----

The check passes on the scan and placed databases of the rebuild and on a synthesis of the same
RTL, every register proved, and fails from the stitched database on, with the same points as on
the final one. The stitch is also where the partitions' ``scan_in`` pins start to differ from the
RTL. Once the design differs somewhere, the check leans on register names, as its note on the
stitched database of the fix says::

    note: every difference comes through those registers: rebuild if the RTL changed; if synthesis
    moved or recoded them, keep their names or list them in [[retimed]] (signoff help logic)

Several register banks were written as unpacked arrays (``logic [8:0] entry_end [16]``). Yosys
takes such an array for a memory, and maps it back to flops only at the end, after two changes
that keep the function but not the names:

- ``opt_mem_widen`` merges words. The 16 entries of ``entry_end`` became two words of 72 bits,
  and the eight error counters of each kind two words of 32 bits. A flop named
  ``u_errors.dropped_count[1][0]`` holds bit 0 of counter 4, where the RTL's register of that
  name is bit 0 of counter 1.
- Constant bits are dropped and the rest renumbered. Bit 0 of every tag is 0, so the 25-bit words
  of ``tag_entry`` and ``flight_tag`` keep 24 bits, and each flop is named one bit below the RTL
  bit that it holds (``u_tag_gen.tag_entry[0][0]`` holds the tag's bit 1).

The registers that read these banks (``cover_slot``, ``beat_*``, ``read_value_q``, ``match_drop``)
then had no partner, and ``egr_tuser[0]``, a constant in the netlist, was no longer proved. The
same names can be seen by synthesizing a module alone with the script of ORFS::

    3.17.8. Executing OPT_MEM_WIDEN pass (optimize memories where all ports are wide).
    redm_top_errors/dropped_count[1][31]$_SDFFCE_PN0P_

Fix
---

The banks are now packed arrays (``logic [15:0][8:0] entry_end``), which Yosys keeps as plain
flops named by bit (``u_tag_gen.entry_end[100]``) in the netlist and in the check's reading of
the RTL alike. Indexing is unchanged, so only the declarations moved, in the tag generator, the
error counters, the walk and the egress. The other unpacked arrays of the top kept their words
and names, and the check proves them.

The function is the same. The check proves the packed RTL equal to the netlist synthesized from
the frozen RTL (every register, output and partition input), as it proves the frozen RTL equal to
that netlist.

Results
-------

.. list-table::
   :header-rows: 1

   * - Database
     - RTL
     - Registers
     - Outputs
     - Partition ``scan_in`` pins
     - Commit
   * - rebuild, final
     - frozen RTL
     - 438 of 11,664 differ, 10 undecided
     - ``egr_tuser[0]`` differs
     - 32 differ
     - whole run, configuration of ``7329997``
   * - synthesized, and the rebuild's scan and placed
     - frozen RTL
     - 12,127 of 12,127 proved
     - 588 of 588
     - all proved
     - ``be8284e``
   * - rebuild, stitched
     - frozen RTL
     - 438 of 11,664 differ, the same points as the final
     - ``egr_tuser[0]`` differs
     - 32 differ
     - ``be8284e``
   * - synthesized from the frozen RTL
     - packed banks
     - 11,650 of 11,650 proved
     - 588 of 588
     - all proved
     - ``61a405b``
   * - synthesized
     - packed banks
     - 11,646 of 11,647 proved, ``beat_emit[0]`` on 64 random runs of 20,000 cycles
     - 588 of 588
     - all proved
     - ``61a405b``
   * - placed
     - packed banks
     - 11,647 of 11,647 proved
     - 588 of 588
     - all proved
     - ``61a405b``
   * - stitched
     - packed banks
     - none differ, 26 undecided
     - 588 of 588
     - 32 differ
     - ``61a405b``

The bench passes its ten runs with the packed banks, at 1,669, 3,307 and 7,698 cycles as before
(``--only lock,design,bench``), and coverage passes. The mutants check fails (``--only
lock,design,coverage,mutants -j 3``, 17 minutes)::

    FAIL  mutants      1 of 2 items passed, 1036 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
            note: survivor 21 (all): rtl/top/redm_top_errors.sv:36: 'dropped_count[p] != 8'hff'
            stuck at 1 in 'dropped_symbol[p] && dropped_count[p] != 8'hff', in the logic of
            u_errors.dropped_count

The draw places mutants on the cells of the RTL as Yosys reads it. At the freeze, mutant 21 sat
on a memory read port of ``short_count`` (caught by ``reset_core``), a cell that the packed banks
no longer have, so it now lands on the counter's saturation. It survives every run, so no run
takes a dropped-symbol counter to 255 and reads it there. The control draw still catches 18 of 20.

Open
----

- The stitched database leaves 26 registers undecided: ``beat_emit``, ``beat_single``,
  ``match_drop`` and bit 13 of ``product_low`` in both Gold generators. The check proves them on
  the placed database, and it does not fall back on random runs while the 32 ``scan_in`` pins
  differ.
- The 32 ``scan_in`` pins of the partitions differ because the chains are stitched after placement,
  as under the equiv check.
- The top has not been routed from the packed banks, so the final database of the build is still
  older than the RTL, and the check on it keeps failing until the top is rebuilt. Neither the
  clock tree, route and final stages nor the equiv and gatesim checks were run on the packed
  banks.
- The top's mutants miss their 85% by one mutant until a bench run saturates an error counter.

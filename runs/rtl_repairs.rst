RTL repairs after the first clean route
=======================================

Four defects of the top's RTL were traced, each with a bench step that fails on the RTL before
the mend. The steps were written from the specification and the reference model, the vectors
come from ``model/gen_cases.py``, and each run is ``signoff run signoff/zircon_redm.toml --only
lock,design,bench -D stream_model=rtl/stream/redm_stream.sv``.

.. list-table::
   :header-rows: 1

   * - Defect
     - Run and step
     - RTL of commit b399541
     - Mend
   * - Nine or more allocations over one word: the ninth ranked with the first in the tag
       generator, so the tag named allocation 8
     - ``overlap``, nine users on PRB 10
     - ``line 1285 of egr.hex at 4531.848 ns``: tuser 0C0078 against 080078, and five more lines
     - The prefix count adds in four bits before it saturates at four (``redm_tag_gen.sv``)
   * - A core reset in the cycle before a commit takes effect: the acknowledge was given and the
       activation lost
     - ``reset_core``, step 11 (``rst_n`` falls 0.1 ns after the write's handshake edge)
     - ``step 379: 0x008 never showed 00000020``, and DMRS symbol 4 walked under the old table
       (line 3904, tuser 221168 against 21E1E0)
     - ``commit_ack`` is set only out of reset, as ``activate`` is; the MBIST fail bits take the
       same gate (``redm_walk.sv``, ``redm_mbist.sv``)
   * - ``STATUS`` with the new bank and ``PENDING`` still set
     - ``table_change``, step 12 (eight phases of ``egr_tready``)
     - ``step 405: read 3 of 0x008 gave 00000001, expected 00000021 or then 00000000 (phase 5)``
     - ``BANK`` is a ``ctl_clk`` register that changes at the edge where ``PENDING`` clears
       (``redm_csr.sv``)
   * - Core reset reaching the read data asynchronously
     - ``mbist_csr``, step 13 (``rst_n`` falls 50 ps before a ``ctl_clk`` edge)
     - ``step 25: read of 0x040 with its handshake at ctl_clk edge 1 after rst_n fell gave
       00000000, expected 02000000``, and ``ERR0``, ``STATUS`` and ``ID`` at edges 1 and 2
     - The read mux takes the core reset through a two-flop synchronizer on ``ctl_clk``
       (``u_csr.u_core_sync``)

With the four mends every run passes, 17 of 17 bench items, 17.0 s of simulation. The fourth
mend moves the release too: core state reads as zero from the third ``ctl_clk`` edge after
``rst_n`` falls to the third after it rises (interface specification, section AXI4-Lite control).
Step 06 of the bench now checks every read of a core reset against exactly that window. Run on
the RTL with the read gate before its synchronizer, the check fails at once::

    ERROR step 2: ID read 5a520100 at 46200, expected 00000000 (zero from 38968, value from 48008)

The other saturating counts of the RTL (the sequencer's rank, the error counters, the crossbar
clamp) were read for the same width fault and hold none. Every other register without a reset in
the top holds data whose valid flags the reset clears, or a list that is sent again after every
reset. One weakness is left: a core reset between the control port's MBIST request and its
acknowledge starts the run again after the release, which seems harmless since the reset had
cancelled it.

Mutants and coverage on the repaired RTL (``--only lock,design,bench,mutants,coverage``, commit
a5af92d):

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (commit 1e5fc55)
     - After
   * - Mutants caught, all
     - 26 of 30
     - 26 of 30
   * - Mutants caught, control
     - 18 of 20
     - 18 of 20
   * - Lines
     - 99.35%
     - 99.36%
   * - Branches
     - 95.67%
     - 95.85%

No mutant of the four mends is in the draw. The MBIST fail-bit gate cannot be seen at the ports,
since the control port and the TAP read the fail bits only once the run is done, so a mutant there
would survive.

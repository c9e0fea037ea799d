Zircon-REDM verification
========================

We verify ``zircon_redm`` with one self-checking top-level testbench that replays vector files. A
reference model in Python, written from the interface specification alone, computes every egress
beat, error counter and register value, and writes the files for each run. The testbench drives
the ingress streams, the control port and the TAP from these files and compares every egress beat
exactly, so a run passes only when the RTL agrees with the model bit for bit.

Reference model
---------------

The model is a transaction-level model of the whole block. It takes the allocation table writes,
the commits, the identities N_ID(0) and N_ID(1), the carrier offset, the DMRS symbol mask, the
beats of the eight ingress streams and the resets in the order the run applies them. It produces
the egress beats in order, the error counters and every register value that a run reads back.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Module
     - Contents
   * - ``model/gold.py``
     - Gold sequence of TS 38.211 section 5.2.1 and ``c_init``
   * - ``model/table.py``
     - Allocation entry, register words, list order
   * - ``model/demapper.py``
     - Walk of one symbol: covering allocations, data beats, pilot strip, cover and scaling, tags
   * - ``model/block.py``
     - Registers, commit, unpacker, symbol matching, error counters, resets, MBIST results
   * - ``model/stimulus.py``
     - Ingress symbols: random grids and pilots through flat channels
   * - ``model/scenario.py``
     - One run: keeps the step list, the ingress files and the model in step
   * - ``model/gen_cases.py``
     - The twelve runs

The model is exact. Pilots are computed with unbounded integers and then shifted and saturated as
the interface specification states, so the testbench compares pilots exactly and not within one
LSB.

The self-checks run with ``python3 -m pytest model/tests -q``. They cover:

- the Gold sequence against a separate bit-serial implementation of the recursion, its first bits
  against a polynomial computation, and ``c_init`` values worked out by hand
- a flat channel on each of ports 0 to 3, which gives the channel on that port and zero on the
  other port of its CDM group
- the beat counts of full-band symbols (1,638 for one user, 3,276 for two users, 820 for two users
  in a DMRS symbol)
- the beat order on a three-user word, on an odd-length pilot allocation, at PRB 272 and for a
  fifth allocation served from an odd offset, whose first served value goes out alone
- the tags of nine allocations on one PRB, which name allocations 0 to 3 at each of its words
- the list order of two users with the same start PRB, written to the table in reverse index order
- the unpacker, symbol matching and the commit at a slot boundary
- a commit written just before a core reset, which takes effect
- the pending and committed ``STATUS`` values around a commit that waits for the egress, and the
  generator's refusal of such a step without a beat of a new slot
- reads of core registers at the first to fourth ``ctl_clk`` edge after ``rst_n`` falls
- the short, long and dropped counters, each held at 255 after 260 events
- symbols exactly 140 apart, where the smaller sequence number is dropped, and that of every two
  different sequence numbers exactly one is older
- the generator's refusal of a step list whose result would depend on timing

Each check has been seen to fail with the model broken on purpose.

Readings of the specification
-----------------------------

Where the interface specification leaves a choice, the model takes the following reading, and the
runs are built so that they do not depend on any other point left open.

- A walk of a symbol whose slot differs from that of the last walked symbol does not start while
  a commit is pending. The commit takes effect first, once the egress has sent every earlier beat,
  so the first symbol of the new slot is walked with the new table.
- A core reset keeps a pending commit. The commit takes effect at once after the reset, because
  no symbol has been walked since.
- A read whose address handshake completes at the first or second ``ctl_clk`` edge after ``rst_n``
  falls returns the register as it stood. From the third edge after the fall to the third after
  ``rst_n`` rises (the second in test mode) ``ID``, ``STATUS``, ``MBIST_RESULT`` and ``ERR`` read zero.
- A DMRS symbol with two users on every PRB gives 820 beats, because each allocation's last word
  (word 818) is unpaired and goes out alone with the single bit set.
- Pilot REs of the vectors never hold -32768. With I = Q = -32768 the stripped value needs 18 bits
  and not 17, and no other input reaches the saturation.
- ``scan_en`` is raised only in test mode, for production test. In the stitched netlists it shifts
  the chains, so what each register on a chain holds afterwards follows from the chain map and
  ``scan_in``, which the model does not know. No run raises it, and the testbench fails a step
  that raises it while ``test_mode`` is low. The chains are checked by the scan shift simulation
  after insertion.
- In test mode the block behaves as in functional use, except that each reset acts directly from
  its pin and is held low for at least three ``clk`` cycles.

Test plan
---------

Every run starts with a full reset: ``rst_n`` low for 16 ``clk`` cycles and ``ctl_rst_n`` low for
8 ``ctl_clk`` cycles at the same time, with ``trst_n`` pulsed at power-up. The first steps then
write all sixteen entries of bank 1 in index order, the identities, the carrier offset and the
DMRS mask, commit, and poll ``STATUS.BANK``. Unless a run states otherwise the carrier offset is
0, N_ID(0) and N_ID(1) are non-zero, the DMRS symbols are 2 and 11, and ingress data are random.
The REs of a DMRS symbol carry the pilots of its users through flat channels, one channel per user
and stream.

.. list-table:: Runs
   :header-rows: 1
   :widths: 14 42 14 30

   * - Run
     - Stimulus
     - Covers
     - Checks
   * - ``workload``
     - A DMRS symbol, then three data symbols, each with two users on every PRB (ports 0 and 1).
       The ingress of each symbol is released only after the previous symbol has left the egress.
     - R1, R6, case 4, throughput, power activity
     - Every beat. Pilots equal each user's flat channel. ``mu2_symbol_cycles`` against 3,400.
   * - ``table_change``
     - Two table changes, each committed in mid-slot. Slot 4 and the first symbol of slot 5 carry
       one user on the full band. The last symbol of slot 5 carries two users on every PRB while
       the egress is held low for 3,000 cycles, so the queue is full (about 1,000 words) when the
       first symbol of slot 6 arrives with the third table. Then eight commits alternate between
       two one-user tables (PRB 100, and PRBs 200 and 201). Each is held behind the last symbol of
       a slot with the egress low and the first beat of the next slot on stream 0, and the egress
       is released 1 to 8 cycles after a ``ctl_clk`` edge, one phase for each commit (step 12).
     - Case 6, case 4, R14
     - Tags of every beat (old table up to the boundary, new table after it). ``STATUS`` before
       and after each change. Writes to ``NID0`` and the table window ignored while ``PENDING`` is
       set. ``su_symbol_cycles`` against 1,700, including the first symbol after a change.
       ``STATUS`` read back to back across the last egress beat before each of the eight commits
       takes effect, never with the new bank while ``PENDING`` is set.
   * - ``overlap``
     - Carrier offset N = 3. Three users (PRBs 20 to 29), four users on ports 0 to 3 (PRBs 60 to
       71) and five users (PRBs 100 to 113) on the same PRBs, in two DMRS symbols and a data
       symbol. Two users on port 0 with n_SCID 0 and 1 and different channels (PRBs 150 to 156).
       Allocations at PRBs 0 to 2 and from PRB 268 with a count of 9, reaching past PRB 272. Then a
       table of nine users on PRB 10 (entries 0 to 8, port = index mod 4) and a data symbol of
       slot 0.
     - R2, R6, R7, R9
     - Every beat. Only the first four covering users are served, so the fifth starts at word 330.
       Single pilot beats at odd PRB counts. Flat channels on ports 0 to 3 give their channel. Of
       the nine users only allocations 0 to 3 are tagged at words 30 to 32.
   * - ``backpressure``
     - All sixteen entries enabled. Two users on PRBs 50 to 149 in every symbol, and one entry with a
       count of 0. DMRS symbol 2 adds a full-band user (first in list order) and three users from
       PRB 228, 229 and 231. The last of these is last in list order and moves from the fourth
       slot to the second in mid-pair when the other two end at PRB 232. Two data symbols follow.
       DMRS symbol 11 has three groups of three users in which the first user ends in mid-pair of
       the second, which moves to the first slot while the third stores its even word in the
       second. ``egr_tready`` low for 1, 2, 5 and 100 cycles, a hold of 2,500 cycles in
       mid-symbol, and a hold of 600 cycles followed by random gaps (50%) before symbol 11, so that
       symbol 11 is walked with the queue full.
     - R1, R3, R6
     - Every beat exactly once, ``egr_tvalid`` and the beat stable while not accepted. Pilots
       paired across a slot change, also when the walk stalls between the two words of a pair.
   * - ``reset_core``
     - Case 1: streams 0 to 7 cut after 819, 800, 0, 819, 1, 410, 818 and 205 beats of symbol 5.
       Case 3: a new table pending when stream 0 sends the first beat of a new slot, and a core
       reset 4, 16 or 32 cycles later. Stream 0 then sends the rest of that symbol (a short
       symbol) and the whole symbol again. A core reset while a symbol of 1,200 beats is leaving
       the egress. The gates open in the first cycle after every reset. Last, a core reset, a new
       table with other identities and DMRS mask, and ``CTRL.COMMIT`` written with ``rst_n``
       falling in the ``clk`` cycle after its handshake (step 11), then DMRS symbol 4 of slot 11.
     - Cases 1 and 3, R4
     - Beats before each reset are a prefix of the expected lines. ``ERR`` before and after the
       resets. Table and identities kept, and the pending table used whole after the reset. The
       commit written into the last reset takes effect after it (``BANK`` set, ``PENDING``
       clear) and the symbol after it uses the new table, identities and mask.
   * - ``reset_ctl``
     - N_ID(0) = 500 and N_ID(1) = 501. After DMRS symbol 2 of slot 3 a new table with other
       identities is committed and stays pending. A control reset during the ingress of DMRS symbol
       11 withdraws it, and a CSR read follows in the first cycle after the reset. Then
       ``test_mode`` is raised, the four setting registers are written, a second control reset
       follows, and DMRS symbol 2 of slot 4 is sent in test mode.
     - R5, case 2
     - Symbol 11 and DMRS symbol 2 of slot 4 use the committed identities and table. ``NID0``,
       ``NID1``, ``CARRIER``, ``DMRS`` and ``PENDING`` read zero after each reset, the table window
       keeps its words, and the ready outputs of the control port fall with ``ctl_rst_n`` in test
       mode too. Every beat of the symbol sent in test mode.
   * - ``reset_tap``
     - Traffic on all streams while the TAP reads IDCODE and shifts through BYPASS. A TAP reset
       with ``tck`` stopped and BYPASS in the IR, followed by a DR scan. A second TAP reset with
       ``tck`` stopped in Shift-DR of MBIST_RESULT, followed by an IR scan from the first ``tck``
       edge.
     - R4
     - IDCODE 0x1A7E_5001 after each reset, the IR capture 0b0001, the one-bit BYPASS delay,
       every egress beat.
   * - ``mbist_csr``
     - Six core resets of 8 to 13 cycles with ``ID`` read back to back (step 06 with ``address``
       1). MBIST started by ``CTRL.MBIST`` in the first ``ctl_clk`` cycle after a core reset, with
       a stuck bit in macro 25 (partition 2, grid bank 1), polled to ``MBIST_DONE``. Then nine
       core resets, each falling just before a ``ctl_clk`` edge, with one read whose address
       handshake completes at the first to fourth edge after the fall (step 13):
       ``MBIST_RESULT0``, ``ERR0`` after a short symbol and ``STATUS`` after a commit that sets
       ``BANK``, at the first edge, ``STATUS`` also at the second and third, and ``ID`` at the
       first to fourth.
     - MBIST, R4
     - ``ID`` zero from the third ``ctl_clk`` edge after ``rst_n`` falls to the third after it
       rises, and its value at every other edge. The start right after the reset is not lost. ``STATUS`` and
       ``MBIST_RESULT0`` to ``2`` (only macro 25 fails). ``mbist_cycles`` against 20,000. Reads
       at the first and second edge after ``rst_n`` falls return the register, later ones zero,
       and each register reads right again 16 cycles after the release.
   * - ``mbist_tap``
     - Sixteen users in four groups of four. The users of a group share a start PRB (30, 70, 120
       or 200) and differ in count and port, and the table is written from entry 15 down. A data
       symbol, MBIST started through the TAP and polled to ``MBIST_DONE``, the 98-bit result read
       through the TAP, a core reset, then a data symbol and DMRS symbol 2.
     - MBIST, TAP, R2
     - Done set, busy clear and all 96 fail bits clear, ``STATUS``, every egress beat. Users with
       the same start PRB leave in index order, also after the sort that follows the core reset.
   * - ``malformed``
     - A short, a long (900 beats) and an unterminated symbol ahead of symbol 10. A symbol whose
       later beats carry another tuser. Short symbols ending in adjacent cycles on streams 4 and 5
       and in one cycle on streams 6 and 7, two one-beat symbols back to back on stream 6, and
       260 one-beat symbols on stream 7. A symbol dropped by symbol matching across the frame
       wrap, and seven streams dropping theirs when stream 7 skips a symbol. Then every stream
       sends 262 symbols of zero data, symbol k of stream s with sequence number 3 + 8k + s, so
       that in each round the stream with the newest symbol keeps it and the other seven drop
       theirs, and all streams end with one symbol that is walked.
     - R13
     - ``ERR0`` to ``ERR7`` including saturation at 255 (the short counter of stream 7 and every
       dropped counter, each after more than 256 events), and the walks that follow.
   * - ``half_frame``
     - One user on PRBs 10 to 19 in data symbols. Three times, some streams hold a symbol exactly
       140 sequence numbers below the one that the others hold, and then send that symbol too:
       streams 0 to 3 with slot 0 against slot 10 (symbol 5), streams 4 to 7 with slot 4 against
       slot 14 (symbol 4), and stream 7 alone with slot 9 against slot 19 (symbol 13).
     - Symbol matching
     - The streams with the smaller sequence number drop their symbol (``ERR0`` to ``ERR7``), and
       every beat of the symbol walked after it.
   * - ``fifth_pilot``
     - DMRS symbols 2 and 11 with all sixteen entries in three groups. In each group a user beyond
       the first four is served once users ahead of it end, from a PRB at an odd offset in its own
       allocation: alone (PRBs 100 to 113), behind two users that go on (PRBs 150 to 179), and
       beside a sixth user that moves in at an even offset (PRBs 200 to 219).
     - Pilot pairing
     - Every beat. The first served value of each such user goes out alone with the single bit
       set, in the position of its own word (words 327, 483 and 615).

Case 2 (test mode) is covered only by the end of the ``reset_ctl`` run, and case 5 (clock skew)
is not covered by these runs. The scan chains themselves are checked after insertion, not here.

On the RTL of the freeze (commit 6646f27) ``half_frame`` and ``fifth_pilot`` failed and the other
ten runs passed (``signoff run signoff/zircon_redm.toml --only lock,design,bench`` at commit 501ac72,
and the same with the partition's configuration):

- ``half_frame``: streams 0 to 3 held slot 0, symbol 5 and streams 4 to 7 held slot 10, symbol 5,
  and neither was walked or dropped. Streams 0 to 3 took 1,026 beats and then held
  ``ing{i}_tready`` low, no egress beat left, and the watchdog ended the run at cycle 58,935.
- ``fifth_pilot``: the six lone values (words 327, 483 and 615 of both symbols) carried the right
  data, but their tags were those of a pair, with the subcarrier of the word before and the single
  bit clear. The first was line 56 at 1,396.776 ns, tuser 0x125518 against 0x92551C.

The walk now takes the smaller of two numbers exactly 140 apart as older, and the tag generator
marks a value single where its allocation is first served at an odd offset. All twelve runs pass at
both levels (commit 4355f70), and the mutant and coverage figures are unchanged: top 26 of 30 and 18
of 20 mutants, 99.35% of lines and 95.64% of branches; partition 27 of 30 and 17 of 20, 99.85% and
99.09%.

Once the top's register banks were declared packed (commit 61a405b), the top's draw took a mutant
of the error counters that no run reached: ``dropped_count[p] != 8'hff`` stuck at 1 in
``redm_top_errors``, which lets a dropped counter wrap past 255. The top fell to 25 of 30. The
``malformed`` run now takes every stream's dropped counter past 255 and reads ``ERR0`` to ``ERR7``
after the last drop and again after the walk that follows, with the values that the model gives.
With the model's dropped counter made to wrap, the run failed at the first of these reads (``ERR0``
read 0x00FF_0001, expected 0x0007_0001), and so did the model's self-check of saturation. On the
RTL all twelve runs pass (``signoff run signoff/zircon_redm.toml --only lock,design,bench`` at
commit bf78355), in 15.7 s of simulation together, of which the ``malformed`` run takes 9.4 s for
224 us. In the partition's run of commit 1e5fc55, on a busier machine, the twelve took 21.4 s and
``malformed`` 14.1 s. The top's figures below come from ``signoff run signoff/zircon_redm.toml
--only lock,design,coverage,mutants -j 4`` and the partition's from ``signoff run
signoff/redm_stream.toml --only lock,design,bench,coverage,mutants -j 4``. The runs of commit
9ae4ff4 were made on an export of that commit, without the lock group. Commit 1e5fc55 adds the RTL
of main up to commit 7c47fbf (reset stages, tag generator), which moves a few mutants of the draw.

.. list-table:: Mutants and coverage
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Commit 9ae4ff4
     - Commit bf78355
     - Commit 1e5fc55
   * - Top, mutants over all modules
     - 25 of 30
     - 26 of 30
     - 26 of 30
   * - Top, mutants in control logic
     - 18 of 20
     - 18 of 20
     - 18 of 20
   * - Top, lines and branches
     - 99.35% and 95.64%
     - 99.35% and 95.64%
     - 99.35% and 95.67%
   * - Partition, mutants over all modules
     - 27 of 30
     - 27 of 30
     - 27 of 30
   * - Partition, mutants in control logic
     - 17 of 20
     - 17 of 20
     - 18 of 20
   * - Partition, lines and branches
     - 99.85% and 99.09%
     - 99.85% and 99.09%
     - 99.85% and 99.10%

Every mutant that survives at commits bf78355 and 1e5fc55 is of a kind listed in the section
Mutants no run can catch: at the top a March C- read dropped, a queue bank's capture gate held
open, a grid bank's BIST read held on, the settle count of 5, a BIST engine that runs on after its
result, and the tag generator's scan stage left out of the idle flag; in the partition a queue
bank's ``we`` forced on out of MBIST (its collar takes the BIST engine's write, which is high while
idle), one functional address bit of a grid bank inverted, the even bits of the checkerboard
inverted, a grid bank's ``ce`` forced on, the queue's BIST read held on and a done flag kept through
a new start. At commit bf78355 the partition's draw and verdicts are those of commit 9ae4ff4. At
commit 1e5fc55 the grid bank's ``ce`` forced on is set aside by sign-off as a RAM's idle pins and
redrawn, and the new mutant is caught.

The ``mbist_csr`` run plants a stuck bit in grid bank 1 of ``u_stream2`` with
``+sram_stuck=u_stream2.u_grid.g_bank[1].u_sram.u_ram``, ``+sram_stuck_bit=77`` and
``+sram_stuck_value=1``. An SRAM model takes the stuck bit when its instance path ends in the whole
names of the first plusarg. The first of these names (the partition) may also carry a ``u_``
prefix, because the gate-level simulation flattens the top and names the partitions
``u_u_stream0`` to ``u_u_stream7``. The model that takes the bit prints its path. The run has no
traffic, because the stuck bit would corrupt it.

With this rule (commit 3a23215) the bit lands in ``dut.u_stream2.u_grid.g_bank[1].u_sram.u_ram`` on
RTL and in ``dut.u_u_stream2.u_grid.g_bank[1].u_sram.u_ram`` at gate level, and in no other model.
All twelve runs pass on RTL (``signoff run signoff/zircon_redm.toml --only lock,design,bench``), and
sign-off's gatesim (``--only lock,design,gatesim``) passes all twelve from all four starts on the
synthesized netlist and on a placed and stitched one that was not routed. We also checked that the
run fails when the plusarg names another SRAM. On RTL, ``u_stream3`` or bank 2 moves the bit there
and ``u_stream20`` or ``u_stream12`` plants none, and each of these fails at step 19 or 20. The
synthesized netlist fails the same way for ``u_stream3``, bank 2 and ``u_stream20``.

A run must give the same beats for any timing of the RTL, so the generator follows these rules
and refuses a step list that breaks them:

- A commit is written only while no stream has received a beat of a slot other than that of the
  last walked symbol. Registers that a pending commit freezes are read or written only while the
  pending state cannot change.
- Before a core reset, every stream has sent exactly its gate (step 0a), so the reset cuts each
  stream at a known beat.
- The first symbol of a new slot is released only after the last symbol of the old slot has
  started its walk (an egress wait, or 100 cycles after its last ingress beat).
- Error counters are read after every stream has sent its gate and 64 more cycles.

Test vectors
------------

The files of each run are in ``tests/cases/<run>/``. They are generated by ``model/gen_cases.py``
with fixed seeds and are never edited by hand. ``python3 model/gen_cases.py`` writes all twelve runs
again, and ``python3 model/gen_cases.py RUN ...`` writes the named ones.

.. list-table:: Files
   :header-rows: 1
   :widths: 22 16 62

   * - File
     - Digits a line
     - Fields
   * - ``ing0.hex`` to ``ing7.hex``
     - 36
     - ``[143:132]`` tuser (9 bits, zero-extended), ``[131:128]`` tlast, ``[127:0]`` tdata. With
       bit 1 of the tlast field set, the line stands for a run of ``[31:0]`` beats (at least one)
       with zero tdata, and bit 0 sets tlast on the last of them only.
   * - ``egr.hex``
     - 135
     - ``[539:516]`` tuser, ``[515:512]`` tlast, ``[511:0]`` tdata
   * - ``ctl.hex``
     - 16
     - ``[63:56]`` opcode, ``[55:44]`` address or argument, ``[43:32]`` count (steps 11 to 13,
       zero in the others), ``[31:0]`` data

Every line is one word in lowercase hex with no spaces, and the files hold nothing else. The
testbench finds the end of a file by pre-filling its arrays with ones: no ingress beat has a tuser
field of 0xFFF, no egress beat a tlast field of 0xF, and no step an opcode of 0xFF. A file that
would be empty is not written, and the testbench then treats it as empty. Each stream's beats are
sent in order as fast as ``tready`` allows, up to the stream's gate. Gates and 0a steps count
beats, so a line that stands for a run counts once for each of its beats.

.. list-table:: Steps
   :header-rows: 1
   :widths: 9 91

   * - Opcode
     - Step
   * - 00
     - End. Wait until the check has reached the last line of ``egr.hex``, check that no further
       beat arrives for 200 cycles, print ``BENCH PASS`` if nothing failed.
   * - 01
     - CSR write of ``data`` to ``address``, waiting for the response.
   * - 02
     - CSR read of ``address``. Fail unless the read data equals ``data``.
   * - 03
     - Wait until the egress check has passed line ``data`` of ``egr.hex`` (the next expected line
       is ``data`` or later).
   * - 04
     - Gate: stream ``address`` (0 to 7, or 0xFFF for all) may send beats up to a total of
       ``data`` since the start of the run. Every gate is 0 at the start.
   * - 05
     - Wait ``data`` cycles of ``clk``.
   * - 06
     - Core reset: ``rst_n`` low for ``data`` cycles of ``clk``, then high. With ``address`` 1 the
       reset starts on a ``ctl_clk`` edge and ``ID`` is read back to back from then until 24
       cycles after the release. A read whose address handshake completes from the third
       ``ctl_clk`` edge after ``rst_n`` falls to the third after it rises must return zero, and
       every other one 0x5A52_0100.
   * - 07
     - Control reset: ``ctl_rst_n`` low for ``data`` cycles of ``ctl_clk``, then high.
   * - 08
     - TAP reset: stop ``tck`` low, pulse ``trst_n`` low for ``data`` ns. If a 0d step follows,
       ``tck`` stays stopped until that step, whose scan starts on the first rising edge.
   * - 09
     - Egress restart after a core reset. Beats received since the reset are ignored, and the
       check continues at line ``data``. Fail if the check had already passed line ``data``.
   * - 0a
     - Wait until stream ``address`` has sent ``data`` beats in total.
   * - 0b
     - Egress ready pattern. ``address`` 0: always high. 1: low for ``data`` cycles from now, then
       the previous pattern. 2: random gaps, low in ``data`` percent of cycles (50 if ``data`` is
       0), from a fixed-seed LFSR.
   * - 0c
     - Symbol measurement, ``address`` 1 for ``su_symbol_cycles`` and 2 for
       ``mu2_symbol_cycles``. It starts in the cycle in which the last of the eight streams sends
       a beat with tlast after the step, and ends at the egress beat with tlast of that symbol.
       A measurement during which ``egr_tready`` fell is not counted.
   * - 0d
     - TAP operation, selected by ``address[11:8]``, followed by the 0e steps that give its
       expected ``tdo`` bits.
   * - 0e
     - Expected ``tdo`` word ``address[1:0]`` of the 0d scan before it, bits 32k to 32k + 31 of
       the shifted-out value. Words without a 0e step are not compared.
   * - 0f
     - CSR poll: read ``address`` back to back until every bit set in ``data`` is set in the read
       data.
   * - 10
     - Test pins: ``test_mode`` takes ``data[0]`` and ``scan_en`` takes ``data[1]``, just after the
       next ``clk`` edge. Both are low at the start of a run. Fail if ``data[1]`` is set and
       ``data[0]`` is not.
   * - 11
     - CSR write of ``data`` to ``address`` with a core reset. ``rst_n`` falls 0.1 ns after the
       edge that completes the address handshake, before the next ``clk`` edge, and stays low for
       ``count`` cycles of ``clk``.
   * - 12
     - Commit watch. From a ``ctl_clk`` edge ``address`` is read back to back, and ``egr_tready``
       rises ``count`` + 1 cycles of ``clk`` after that edge. The reads go on until one returns
       ``data[31:16]``. Fail if any read before it returns other than ``data[15:0]``, if none
       does, or after 64 reads.
   * - 13
     - Core reset around a CSR read of ``address``. ``rst_n`` falls 50 ps before a ``ctl_clk``
       edge, and the read's address handshake completes at edge ``count`` counted from the fall
       (1 for the edge right after it). ``rst_n`` rises after at least 8 cycles, once the read has
       ended. Fail unless the read data equals ``data``, or if the handshake came at another edge.

The steps 04, 09, 0b and 0c take no time, so a sequence of them is applied in the cycle in which
the previous step ended. A gate opened right after a 06 step therefore offers its beat in the
first cycle after ``rst_n`` rises, and a 01 or 02 step right after a 07 step offers its transfer
in the first ``ctl_clk`` cycle after ``ctl_rst_n`` rises.

.. list-table:: TAP operations (step 0d)
   :header-rows: 1
   :widths: 16 84

   * - ``address[11:8]``
     - Operation
   * - 0
     - Five ``tck`` cycles with ``tms`` high, then Run-Test/Idle.
   * - 1
     - IR scan of ``address[3:0]``, ending in Run-Test/Idle. Fail unless the IR shifts out
       0b0001.
   * - 2
     - DR scan of ``address[7:0]`` bits, LSB first, shifting in ``data``, through Update-DR to
       Run-Test/Idle.
   * - 3
     - As 2, repeated until bit 0 of the shifted-out value is set (the MBIST done flag).

Every scan starts with one ``tck`` cycle at ``tms`` low, so it can start from Test-Logic-Reset or
Run-Test/Idle. The runs use IR scans of IDCODE (0b0010), BYPASS (0b1111), MBIST_START (0b1000)
and MBIST_RESULT (0b1001).

After a core reset the testbench checks only that the beats received before the reset match the
lines from the current one on, and the 09 step names the line that follows the last beat of any
symbol the reset may have cut. The 03 waits therefore count lines of ``egr.hex`` and not beats
received.

Testbench steps
~~~~~~~~~~~~~~~

This subsection is kept by the testbench owner and adds to the step table above.

- TAP operation 4 (step 0d with ``address[11:8]`` = 4) enters Shift-DR, shifts ``address[7:0]``
  bits of ``data`` with ``tms`` low and stays in Shift-DR. Because ``tck`` keeps running, the data
  register goes on shifting in zeros until the next TAP step, which must be 08 or operation 0. A 08
  step after it stops ``tck`` with the TAP in Shift-DR.
- The watchdog fails a run after 20,000 cycles of ``clk``, plus twice the lines of ``egr.hex`` and
  the beats of the longest ingress file, plus the time that the steps allow: the cycles of every
  05, 06 and 0b pattern 1 step, 200 more for a 06 step, twice the cycles of a 07 step, 200 cycles
  and two for every ns of a 08 pulse, 6,000 for a 0d step, 40,000 for a 0d poll and 30,000 for a 0f
  poll, the reset cycles and 200 more for an 11 step, 1,000 for a 12 step and 200 for a 13 step,
  and four times the lines of ``egr.hex`` once a run uses random gaps. ``+watchdog_cycles=N``
  sets the limit to N instead.
- A 07 step offers a read of ``ID`` (or, at every second 07 step, a write to the unmapped address
  0xFFC) from one cycle before ``ctl_rst_n`` falls until one cycle before it rises, and fails if
  ``csr_arready``, ``csr_awready`` or ``csr_wready`` is high while ``ctl_rst_n`` is low. A transfer
  accepted in the cycle before the reset has no effect that a run can read.
- A run stops after ten errors. Every egress mismatch is reported with its line of ``egr.hex``,
  the simulation time in ns and the expected and received tuser, tlast and tdata.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - Figure
     - Run
     - Measured
   * - ``su_symbol_cycles``
     - ``table_change``
     - Largest step 0c measurement with ``address`` 1
   * - ``mu2_symbol_cycles``
     - ``workload``
     - Largest step 0c measurement with ``address`` 2
   * - ``mbist_cycles``
     - ``mbist_csr``
     - From the accepted write of ``CTRL.MBIST`` to the poll read that shows ``MBIST_DONE``,
       high by at most one read

Mutants no run can catch
------------------------

Some mutants of the sign-off draw change nothing at the ports of ``zircon_redm`` with the SRAM
models we have, and we answer them with a written reason instead of a test.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Kind of change
     - Why no port shows it
   * - Capture clock gate in a grid or queue bank opened more often
     - A queue bank's capture register only feeds the BIST compare and the holding write, and both
       use it in the cycle after the load that the gate allows anyway. A grid bank's capture
       register also feeds the walk, but a grid gate opened on every BIST read cycle loads extra
       words only while MBIST runs, when no walk starts, and a core reset must follow MBIST before
       traffic. The extra loads only cost power.
   * - Grid bank ``ce`` forced on, or queue bank ``we`` forced on out of MBIST
     - The extra grid access is a read whose data no capture register takes. The extra queue write
       hits the word being popped, after the model's read-before-write has returned it, and that
       word is written again before its next read.
   * - One functional address bit of a grid bank inverted
     - Every functional read and write of that bank moves together, and MBIST does not use the
       functional address.
   * - March C- reads dropped, or the even bits of the checkerboard inverted
     - The SRAM models only plant a stuck bit in every word of one column. The last element (up
       r0) finds such a column in the checkerboard background, which holds both values in every
       column, and a stuck-at-1 column already in the solid one, with or without the change. A
       transition fault, a coupling between neighbouring bits or a cell that fails only for a time
       would be needed, and the models have none of these.
   * - A BIST engine that runs on after its result, or a partition done flag kept through a new
       start
     - The top takes the fail bits once, when every partition is done and none is busy, so the
       change is seen only at the partition pins.
   * - The tag generator's scan stage left out of the egress idle flag
     - The scan stage is the only busy stage only in the first cycle of a symbol, when either its
       walk has just started or the beats of the previous symbol are still in the later stages.
   * - The top's control logic released one cycle later after a core reset (settle count 5
       instead of 4)
     - The partitions leave reset two cycles after the core synchronizer releases, and the first
       of their outputs that can change (for a first beat or a short symbol offered at once)
       reaches the top's capture registers seven cycles after that release. The top, released
       after four cycles or five, misses none of them. The change only starts the list broadcast,
       and with it the first walk and a pending commit, and a held ``CTRL.MBIST`` start one cycle
       later. The interface specification gives none of these a latency. ``ID``, ``STATUS``,
       ``MBIST_RESULT`` and ``ERR`` read as zero up to the synchronizer's release, which the
       change does not move. With ``CTRL.MBIST`` written in the first ``ctl_clk`` cycle after the
       reset and ingress offered at once, each stream accepts six beats before ``ing{i}_tready``
       falls instead of five, but a start requires an idle block, so no run can expect either
       count.

Zircon-REDM interface
=====================

Zircon-REDM demaps one 30 kHz NR carrier of 3,276 subcarriers (273 PRBs) for eight receive
streams. Each stream delivers its OFDM symbols in frequency order on its own ingress port. The
block reads the resource elements that the allocation table selects and sends each user's data
and despread DMRS pilots to the detector on one egress port, two subcarriers of all eight streams
in each beat. This note gives what is seen at every port and register. The numbers here are the
ones that the reference model and the testbench use.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 1,105.92 MHz (904.2 ps). Ingress, egress, walk and MBIST run on it.
   * - ``ctl_clk``
     - in
     - Control clock, ``clk`` divided by two, rising with every second ``clk`` edge. AXI4-Lite runs on it.
   * - ``tck``
     - in
     - TAP clock, 25 MHz, asynchronous to the others.
   * - ``rst_n``
     - in
     - Core reset, active low, asynchronous assertion.
   * - ``ctl_rst_n``
     - in
     - Control reset, active low, asynchronous assertion.
   * - ``trst_n``
     - in
     - TAP reset, active low, asynchronous.

Each reset is released inside the block through its own synchronizer, two edges of its clock after
the pin rises. The ready outputs of a domain, and ``egr_tvalid`` with the core's, fall in the same
cycle as its reset pin, so no port accepts a transfer while the logic behind it is in reset.

A core reset (``rst_n`` alone):

- empties the four grids, the output queues, the stall buffer and the walk, and drops any symbol in
  progress;
- holds every ``ing{i}_tready`` and ``egr_tvalid`` low;
- stops a running MBIST and clears the error counters, the partition-mismatch status and the MBIST
  status, so that ``MBIST_RESULT`` reads zero until the next run ends;
- keeps the control registers, both table banks, the active table and the scrambling identities,
  carrier offset and DMRS symbol mask that were committed with it.

After release the active table is sorted again and sent to the eight partitions before the first
walk starts, so a reset during a table broadcast leaves no partition with a mixed list.

A control reset (``ctl_rst_n`` alone) clears the control registers, withdraws a commit that has not
yet taken effect and holds ``csr_awready``, ``csr_wready`` and ``csr_arready`` low. The core goes
on with the active table and its committed identities, offset and mask. A reset of both ``rst_n``
and ``ctl_rst_n`` together, with both domains in reset at once, each from its pin's fall to its
release, is a full reset, which also clears the table: no allocation is active until the first
commit.

A TAP reset (``trst_n``) puts the TAP in Test-Logic-Reset with IDCODE in the instruction register,
at once and without ``tck``. It does not stop an MBIST run, whichever port started it.

While ``test_mode`` is high the reset pins drive their domains directly, and the asynchronous clears
of the synchronizers and of the TAP are held off. In test mode each reset pin must be held low for at
least three ``clk`` cycles.

Ingress
-------

There are eight ingress ports, ``ing0_`` to ``ing7_``, one for each receive stream, each an
AXI4-Stream slave on ``clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``ing{i}_tdata``
     - 128
     - Four REs, subcarrier-ascending. RE j is ``[32j+31:32j]``, with I in the low 16 bits and Q in the
       high 16 bits, both two's complement.
   * - ``ing{i}_tvalid``
     - 1
     - Beat valid.
   * - ``ing{i}_tready``
     - 1
     - Beat accepted when high with ``tvalid``.
   * - ``ing{i}_tlast``
     - 1
     - Last beat of a symbol.
   * - ``ing{i}_tuser``
     - 9
     - ``[3:0]`` symbol in the slot (0 to 13), ``[8:4]`` slot in the frame (0 to 19). Constant over a symbol.

A symbol is 819 beats (grid words 0 to 818), beat w holding subcarriers 4w to 4w+3 of the carrier.
``tlast`` is high on beat 818 and on no other. The slot and symbol of a symbol are those of its
first beat.

``ing{i}_tready`` is low in reset, during MBIST, while the stream's two-entry skid is full and
while its grid has no free word. After a core reset it may stay low for three cycles after the
release. A grid holds 1,024 words: one whole symbol and the first 205 words of the next. With no
walk running a stream takes 1,026 beats before ``ing{i}_tready`` falls, 1,024 in the grid and two in
the skid.

Malformed symbols. The unpacker counts beats from the first beat of each symbol.

- A ``tlast`` before the 819th beat ends a short symbol. It is dropped, and the stream's short
  counter increments.
- A 819th beat without ``tlast`` makes a long symbol. It is dropped, the stream's long counter
  increments, and the stream's beats are discarded up to and including the next ``tlast``.

After a core reset the unpacker starts counting at the next beat, so the tail of a symbol cut by the
reset arrives as a short symbol and is dropped and counted in the same way.

Symbol matching. A walk starts when every stream holds a complete symbol and all eight have the same
slot and symbol. If all eight hold a complete symbol and they differ, each stream whose symbol is
older than another stream's is dropped and the stream's dropped counter increments. Symbol
sequence numbers are 14 x slot + symbol (0 to 279), and a is older than b when (b - a) mod 280 lies
in 1 to 139. Of two symbols exactly 140 apart, which are half a frame apart either way, the one
with the smaller sequence number is older. Of any two different sequence numbers exactly one is
therefore older, so when the eight complete symbols differ, at least one of them is dropped.

Egress
------

The egress is an AXI4-Stream master on ``clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``egr_tdata``
     - 512
     - Value 0 of stream s in ``[32s+31:32s]``, value 1 of stream s in ``[256+32s+31:256+32s]``; I low, Q high.
   * - ``egr_tvalid``
     - 1
     - Beat valid. Once high it stays high, with the beat unchanged, until accepted.
   * - ``egr_tready``
     - 1
     - Detector ready. It may fall in any cycle.
   * - ``egr_tlast``
     - 1
     - Last beat of a symbol.
   * - ``egr_tuser``
     - 24
     - The tag, below.

.. list-table:: Egress tag
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - ``[11:0]``
     - subcarrier
     - Data: the carrier subcarrier of value 0 (values 0 and 1 are subcarriers k and k+1).
       Pilot: 4w, where w is the grid word of value 0.
   * - ``[13:12]``
     - port
     - The allocation's DMRS port (0 to 3), on data and pilot beats.
   * - ``[14]``
     - kind
     - 0 data, 1 pilot.
   * - ``[18:15]``
     - allocation
     - Allocation index, 0 to 15.
   * - ``[22:19]``
     - symbol
     - Symbol in the slot.
   * - ``[23]``
     - single
     - Pilot beat whose value 1 is empty (zero).

Beat order. Symbols leave in the order their walks started. Within a symbol the grid words go in
ascending order, and within a grid word the covering allocations go in list order (start PRB
ascending, then allocation index). An allocation covers grid word w when it is enabled, its symbol
mask has the symbol's bit, and 3 x start <= w < 3 x (start + count). Only the first four covering
allocations in list order are served. Positions past word 818 are never covered.

- Data symbol: each covering allocation gives two beats, subcarriers (4w, 4w+1) and then
  (4w+2, 4w+3).
- DMRS symbol: each allocation gives one pilot value for every grid word at which it is served
  (below). Values pair up in the allocation's own words: the value of its word w goes out with that
  of word w+1 in one beat, when w - 3 x start is even and the allocation is served at both words.
  The beat is sent in the position of word w+1. A value whose partner word is not served goes out
  alone, in the position of its own word, with the single bit set. This happens at the last word of
  an allocation with an odd PRB count, and at the first served word of an allocation that was beyond
  the first four, when that word lies at an odd offset from the allocation's first word.

A symbol with no covered word sends no beat. ``egr_tlast`` is set on the last beat of every symbol
that sends beats.

``egr_tready`` can stay low for any time without loss. Beats then wait in the stall buffer, and
the walks stall when the queues fill.

DMRS pilots
-----------

A symbol is a DMRS symbol when its bit is set in the committed DMRS symbol mask. DMRS is type 1 with
two CDM groups and no data in DMRS symbols. For grid word w at carrier offset N (in common resource
blocks) let n = 3N + w, and let c be the Gold sequence of the allocation's n_SCID.

1. Lanes 0 and 1 use a = 1 - 2c(4n) and b = 1 - 2c(4n+1). Lanes 2 and 3 use a = 1 - 2c(4n+2) and
   b = 1 - 2c(4n+3).
2. Each lane's RE (I, Q) is stripped: I' = aI + bQ and Q' = aQ - bI, 18 bits, exact.
3. The cover gives one value for each port: port 0 is S0 + S2, port 1 is S0 - S2, port 2 is S1 + S3
   and port 3 is S1 - S3, where Sj is lane j's stripped RE, 19 bits, exact.
4. Each I and Q of the result is shifted right arithmetically by two and saturated to 16 bits.

A flat channel H (Q15) gives H itself on the allocation's port and zero on the other port of its
CDM group.

The sequence c is that of TS 38.211 section 5.2.1, with c(i) = x1(i + 1600) xor x2(i + 1600), x1
started at 1 followed by zeros, and x2 started at

  c_init = (2^17 x (14 x slot + symbol + 1) x (2 x N_ID(s) + 1) + 2 x N_ID(s) + s) mod 2^31

for n_SCID s, with the N_ID(0) and N_ID(1) that were committed with the table.

Allocation table
----------------

Sixteen entries in two banks. The active bank serves the walks. Software writes the other bank
through the table window and commits it.

.. list-table:: Table entry
   :header-rows: 1

   * - Word
     - Bits
     - Field
     - Description
   * - 0
     - ``[8:0]``
     - start
     - First PRB, 0 to 272.
   * - 0
     - ``[17:9]``
     - count
     - Number of PRBs. 0 covers nothing.
   * - 0
     - ``[19:18]``
     - port
     - DMRS port, 0 to 3.
   * - 0
     - ``[20]``
     - scid
     - n_SCID.
   * - 0
     - ``[31]``
     - enable
     - Allocation enabled.
   * - 1
     - ``[13:0]``
     - symbols
     - Symbol mask: bit l set when the allocation has symbol l.

Other bits read as zero. An allocation reaching past PRB 272 is served up to PRB 272.

Commit and slot boundary. Writing 1 to ``CTRL.COMMIT`` sets ``STATUS.PENDING``. While it is set the
table window, ``NID0``, ``NID1``, ``CARRIER`` and ``DMRS`` ignore writes. The committed bank takes
effect, with those four registers, once all of the following hold:

- no walk is running and the egress has sent every beat of the symbols walked so far;
- either no symbol has been walked since the last core reset, or some stream is receiving, or holds
  complete, a symbol whose slot differs from that of the last walked symbol (a dropped symbol does
  not count).

``STATUS.PENDING`` then clears, the committed bank becomes the active one, and its list is sorted
and sent to the partitions before the next walk. While a commit is pending, a symbol whose slot
differs from that of the last walked symbol is not walked until the committed bank has taken
effect, so the first symbol of the new slot always uses the new table. The egress therefore never tags a beat with a
table other than the one its symbol was walked with.

AXI4-Lite control
-----------------

An AXI4-Lite slave on ``ctl_clk`` with ports ``csr_awaddr[11:0]``, ``csr_awvalid``,
``csr_awready``, ``csr_wdata[31:0]``, ``csr_wstrb[3:0]``, ``csr_wvalid``, ``csr_wready``,
``csr_bresp[1:0]``, ``csr_bvalid``, ``csr_bready``, ``csr_araddr[11:0]``, ``csr_arvalid``,
``csr_arready``, ``csr_rdata[31:0]``, ``csr_rresp[1:0]``, ``csr_rvalid`` and ``csr_rready``.
The protection signals are not used.

A write needs both address and data. They may come in either order or together. One transfer is in
progress at a time: ``awready`` and ``wready`` rise together for one cycle once both are valid, and
the response follows. ``wstrb`` is ignored, so a write always writes the whole register. Every
response is OKAY. Reads of unmapped addresses return zero, and writes there are ignored. Addresses
that are not a multiple of four are unmapped. A read and a write offered in the same cycle are
served write first. A read returns the register as it stood at the clock edge that completed the
address handshake, and ``csr_rvalid`` rises at the next ``ctl_clk`` edge after that edge.

.. list-table:: Registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Description
   * - 0x000
     - ``ID``
     - RO
     - 0x5A52_0100.
   * - 0x004
     - ``CTRL``
     - W
     - ``[0]`` COMMIT: write 1 to commit the table window. ``[1]`` MBIST: write 1 to start MBIST. Reads zero.
   * - 0x008
     - ``STATUS``
     - RO
     - ``[0]`` PENDING, ``[1]`` MISMATCH (partitions disagreed since the last core reset),
       ``[2]`` MBIST_BUSY, ``[3]`` MBIST_DONE, ``[4]`` MBIST_FAIL (any macro failed), ``[5]`` BANK (active bank).
   * - 0x00C
     - ``NID0``
     - RW
     - ``[15:0]`` N_ID(0) for the next commit.
   * - 0x010
     - ``NID1``
     - RW
     - ``[15:0]`` N_ID(1) for the next commit.
   * - 0x014
     - ``CARRIER``
     - RW
     - ``[8:0]`` first common resource block N of the carrier, for the next commit.
   * - 0x018
     - ``DMRS``
     - RW
     - ``[13:0]`` DMRS symbol mask, for the next commit.
   * - 0x040 to 0x048
     - ``MBIST_RESULT0`` to ``2``
     - RO
     - Fail bits of the 96 macros, bit 32r + b of register r is macro 32r + b.
   * - 0x080 + 4i
     - ``ERR{i}``
     - RO
     - Stream i: ``[7:0]`` short, ``[15:8]`` long, ``[23:16]`` dropped unmatched. Each saturates at 255.
   * - 0x100 + 8e
     - ``TABLE{e}_W0``
     - RW
     - Word 0 of entry e of the bank that is not active.
   * - 0x104 + 8e
     - ``TABLE{e}_W1``
     - RW
     - Word 1 of entry e of the bank that is not active.

Macro numbering: macro 12p + b is partition p's grid bank b (b = 0 to 3) or queue bank b - 4
(b = 4 to 11).

The control registers reset to zero. ``ID``, ``STATUS``, ``MBIST_RESULT`` and ``ERR`` show core
state, which reads as zero while the core is in reset: a read whose address handshake completes at
the third ``ctl_clk`` edge after ``rst_n`` falls, or at any later edge up to the third after
``rst_n`` rises (the second in test mode), returns zero for them. The core state itself is cleared at the first ``clk`` edge
of the reset. Table words have no reset, except the enable
bits, which a full reset clears.

MBIST
-----

MBIST runs March C- (up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0) with a solid
background (all zeros) and then a checkerboard (0x5555... on even addresses, 0xAAAA... on odd ones,
and their inverses where March C- writes ones). The four grid banks of every partition are tested
together, then the eight queue banks. All eight partitions run in parallel.

It starts from ``CTRL.MBIST`` or from the TAP. Start it with the block idle. A ``CTRL.MBIST`` write
that arrives while the core is in reset is held and starts the run once the core leaves reset. A
control reset drops a start that is held in this way. While it runs, ``ing{i}_tready`` is low and
no walk starts. It ends with ``STATUS.MBIST_DONE`` set and one fail bit
for each macro. A new start clears the results. The grids and queues hold test patterns afterwards,
so a core reset must come before traffic. It takes at most 20,000 cycles of ``clk``.

TAP
---

IEEE 1149.1 TAP on ``tck`` with ``tms``, ``tdi``, ``tdo`` and ``trst_n``. ``tdo`` changes on the
falling edge of ``tck``. The instruction register is 4 bits and captures 0b0001.

.. list-table:: Instructions
   :header-rows: 1

   * - Code
     - Name
     - Data register
   * - 0b0010
     - IDCODE
     - 32 bits, 0x1A7E_5001. Selected after Test-Logic-Reset.
   * - 0b1000
     - MBIST_START
     - 1 bit. Update-DR with a 1 starts MBIST.
   * - 0b1001
     - MBIST_RESULT
     - 98 bits, LSB first: ``[0]`` done, ``[1]`` busy, ``[97:2]`` the 96 fail bits. Captured in Capture-DR.
   * - 0b1111 and all others
     - BYPASS
     - 1 bit, captures 0.

Test ports
----------

``scan_in[31:0]``, ``scan_out[31:0]``, ``scan_en`` and ``test_mode`` are for production test. In
functional use ``scan_en`` and ``test_mode`` are low and ``scan_out`` is not used. The chain map is
given with the layout.

Partition ports
---------------

Each partition ``redm_stream`` handles one stream. Every port is registered inside it, except the
scan and test inputs. Times are cycles of ``clk`` at the partition's ports.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``, ``rst_n``
     - in
     - 1
     - Core clock; core reset, already synchronized by the top.
   * - ``ing_tdata``, ``ing_tvalid``, ``ing_tlast``, ``ing_tuser``, ``ing_tready``
     - in, out
     - 128, 1, 1, 9, 1
     - The stream's ingress.
   * - ``seq_list_valid``
     - in
     - 1
     - A list entry is sent. Sixteen consecutive cycles carry list positions 0 to 15.
   * - ``seq_list_data``
     - in
     - 40
     - ``[3:0]`` allocation index, ``[12:4]`` start, ``[21:13]`` count, ``[23:22]`` port, ``[24]`` scid,
       ``[38:25]`` symbol mask, ``[39]`` enable.
   * - ``seq_start``
     - in
     - 1
     - Walk the held symbol, with ``seq_symbol`` and ``seq_dmrs``.
   * - ``seq_symbol``, ``seq_dmrs``
     - in
     - 4, 1
     - Symbol in the slot, DMRS symbol.
   * - ``seq_drop``
     - in
     - 1
     - Drop the held symbol unwalked.
   * - ``seq_head_valid``, ``seq_head_tag``
     - out
     - 1, 9
     - A complete symbol is held, with its tuser. Low from a start or drop until the next one is complete.
   * - ``seq_rx_valid``, ``seq_rx_tag``
     - out
     - 1, 9
     - The first beat of a symbol has been received and the symbol is not yet complete, with its tuser.
   * - ``seq_done``
     - out
     - 1
     - One cycle when a walk has issued its last grid read.
   * - ``seq_err_short``, ``seq_err_long``
     - out
     - 1, 1
     - One cycle for each short or long symbol.
   * - ``gold_valid``, ``gold_bits``
     - in
     - 1, 8
     - Gold bits for the next word position of a DMRS walk: ``[3:0]`` c(4n) to c(4n+3) for n_SCID 0, ``[7:4]`` for n_SCID 1.
   * - ``gold_credit``
     - out
     - 1
     - One cycle for each position taken. The top keeps at most eight positions sent and not yet credited.
   * - ``out_pop``
     - in
     - 1
     - Read the next queue word.
   * - ``out_data``
     - out
     - 64
     - The popped word, three cycles after ``out_pop``.
   * - ``out_written``
     - out
     - 4
     - Number of queue words that became readable (0 to 8).
   * - ``bist_start``
     - in
     - 1
     - Start MBIST.
   * - ``bist_busy``, ``bist_done``, ``bist_fail``
     - out
     - 1, 1, 12
     - Busy, done (held until the next start), per-macro fail bits: grid banks 0 to 3, queue banks 0 to 7.
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - in, out, in, in
     - 4, 4, 1, 1
     - Scan.

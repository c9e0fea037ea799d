Zircon-REDM plan
================

Zircon-REDM is the uplink resource-element demapper of the baseband chip. It serves one 30 kHz NR
carrier of 3,276 subcarriers (273 PRBs) with eight receive streams. Each stream delivers its OFDM
symbols in frequency order, and the block reads the resource elements that the allocation table
selects, strips and despreads the DMRS pilots, and sends each user's data and pilots to the detector,
two subcarriers of all eight streams in each beat. The chip holds four of these blocks, one per
100 MHz carrier.

We build it in ASAP7 as one hardened partition, ``redm_stream``, placed eight times (``u_stream0`` to
``u_stream7``, one per stream) in the top level ``zircon_redm``. The partitions do the per-stream
work. The top holds what the streams have in common: the allocation table, the Gold generators, the
walk control, the egress merge, the control port, the TAP and the MBIST sequencer.

What is seen at the ports and registers is given in the interface specification. The port and
partition timing budgets are given in Timing budgets. Nothing has been synthesized or placed yet.
The size, power and cycle figures in this plan are planning figures, and those marked as estimates
will be replaced by measured ones as the runs come in.

Design
------

Each stream enters its own partition, is unpacked into a ring of grid words, and is read back once
per symbol by a walk over the sorted allocation list. The words that are read pass through the DMRS
splitter and the crossbar into the partition's output queue. The egress merge in the top pops all
eight queues together and sends one 512-bit beat per cycle.

All eight partitions start the same walk from the same start pulse. Each walk stalls only on queue
space, and the queues fill and drain together because the pops are common. The eight walks
therefore stay in step. The ingress side is not in step. Its differences are absorbed by the skid and by starting a
walk only after every stream has delivered the whole symbol.

Partition units
~~~~~~~~~~~~~~~

Every partition port is registered inside the partition, except the scan and static test inputs.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Unit
     - Function
   * - Ingress unpacker
     - Registers each beat, checks the beat count against ``tlast`` and writes one grid word per
       beat through a two-entry skid. ``ing_tready`` is low in reset, during MBIST, when the skid
       is full and when the grid has no free word.
   * - Grid
     - Four ``fakeram_256x128`` banks form a ring of 1,024 words of four REs, with word w in bank
       w mod 4. A symbol takes 819 words, which leaves 205 for the head of the next. The read has
       priority, and a write that meets it waits in the skid.
   * - Read sequencer
     - Holds a copy of the sorted allocation list and applies each entry's symbol mask. It walks
       the grid words in ascending order, reads each covered word once and forms the set of
       covering allocations, at most four. In a DMRS symbol it steps through every word position,
       covered or not, to stay aligned with the Gold bits.
   * - DMRS splitter
     - Strips the QPSK symbol from each pilot RE, once for each n_SCID, because users on one port
       can differ in n_SCID. It then adds and subtracts the two pilots of each length-2 frequency
       cover and scales the result to 16 bits. Data REs pass through.
   * - Crossbar and arbiter
     - Packs the REs or pilots of each covering user (with its own n_SCID) into queue words of two
       values, orders the users of one grid word by list order and writes up to eight words per
       cycle, one into each of consecutive banks from the write pointer. Arbitration and the
       write-pointer update take one cycle.
   * - Output queue
     - Eight ``fakeram7_128x64`` banks form a ring of 1,024 words, with word q in bank q mod 8.
       The egress merge pops one word per cycle from all eight partitions together. The read has
       priority, and a write that meets it waits one cycle in its bank's 64-bit holding register.
   * - BIST engine
     - Runs March C- on the four grid banks together and then on the eight queue banks together,
       through the collar muxes, and reports pass or fail for each macro.

Top units
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Unit
     - Function
   * - Allocation table
     - Sixteen entries in two banks. Software writes the inactive bank and commits
       it. The top sorts the committed bank by start PRB (ties by index) into the list that the
       partitions walk.
   * - Walk control
     - Starts a walk when all eight streams hold the same complete symbol, drops older symbols,
       broadcasts a newly active list over 16 cycles and collects the walk-done flags.
   * - Gold generators
     - Two generators, one per n_SCID. For each DMRS symbol they form c_init, skip 1,600 + 12N
       outputs (N is the committed carrier offset) and send four bits per word position and
       n_SCID to every partition through a credit loop.
   * - Egress merge
     - Pops all eight queues together while its stall buffer has credit, gathers the eight 64-bit
       words into a stall buffer that covers the pop-to-data round trip (about six beats) and
       hands them to two AXI4-Stream output registers that take turns, and adds the tag.
       ``egr_tready`` can fall in any cycle without loss, and it steers only the turn and the
       valid flags. The stall buffer's data entries stand in eight slices, one in the channel
       beside each partition, each with its own registered copies of the merge's arrival flag
       and pointers; the merge beside the egress port keeps the tag entries, so only the 64 bits
       of the beat that it loads next leave each partition's channel.
   * - AXI4-Lite control
     - The registers of the interface specification on ``ctl_clk``. The scrambling identities,
       carrier offset and DMRS mask are copied into the core with the table. The error counters
       count in the core and are read synchronously from ``ctl_clk``.
   * - TAP
     - IEEE 1149.1 controller with BYPASS, IDCODE and the MBIST start and result registers.
   * - MBIST sequencer
     - Starts the eight BIST engines together from the TAP or the control port and collects the
       96 fail bits.

Pipeline
~~~~~~~~

The path from grid read to bank write takes six cycles:

#. SRAM read
#. bank select
#. Gold strip and cover despread
#. packing
#. arbitration and write-pointer update
#. bank write

A word that meets the egress read in its bank is held one cycle and written in the seventh cycle.
The sequencer never reads grid words in consecutive cycles whose queue words add up to more than
eight. Consecutive write groups therefore use different banks, and a holding register is empty again in
the cycle after it fills. One or two covering users never reach this limit, and a
grid word with three or four covering users is followed by one empty cycle.

The conflict scoreboard counts the words in this pipeline and in the holding registers against the
free queue space, and the sequencer reads a grid word only when all its queue words can be written.
The egress merge pops only words that have reached their bank.

Tags
~~~~

The partitions send no tags. The egress merge forms the tag of each beat itself by stepping through
the active sorted list in pop order, with the same coverage and pairing rules as the sequencers
(the interface specification, section Egress). This avoids a store of run records, which would need
512 or more entries for one symbol. Each partition reports the number of queue words that became
readable in each cycle, and the top compares the eight counts only to set ``STATUS.MISMATCH``. The
pops are paced by the counts of ``u_stream0``.

Table changes and resets
~~~~~~~~~~~~~~~~~~~~~~~~

A committed table takes effect only when no walk runs and the egress has sent every beat walked so
far. The egress merge therefore always tags a beat with the table that its symbol was walked with.
The new list is broadcast as soon as the previous walk has ended, normally during the ingress of the
slot's first symbol, and adds nothing to the symbol time.

After every core reset the active table is sorted and broadcast again before the first walk. A reset
during a broadcast therefore leaves no partition with a mixed or empty list.

A core reset in mid-symbol leaves the eight streams cut at different beats. The tail of the cut
symbol arrives as a short symbol and is dropped by the beat count, and a walk starts only when all
eight streams hold a complete symbol with the same slot and symbol (the interface specification,
section Ingress). No symbols are paired wrongly, and a stream that is ahead drops its older symbols
instead of waiting.

Clocking
--------

.. list-table::
   :header-rows: 1
   :widths: 14 12 22 52

   * - Clock
     - Port
     - Period
     - Use
   * - ``core_clk``
     - ``clk``
     - 904.2 ps
     - Partitions, ingress, egress, walk control, Gold generators, MBIST.
   * - ``ctl_clk``
     - ``ctl_clk``
     - 1,808.4 ps
     - AXI4-Lite port, control registers and table. Generated from ``clk`` divided by two.
   * - ``tck``
     - ``tck``
     - 40 ns
     - TAP, asynchronous to the other two.

The core period is written as 904.2 ps, just under 1/1,105.92 MHz, which is nine times the
122.88 MHz sample rate. ``ctl_clk`` comes from the chip's clock generator with its rising edges on
every second ``clk`` edge. The constraints declare it at its port as a clock generated from ``clk``,
so the paths between the control and core domains are ordinary synchronous paths. The skew allowed
between the two pins is set in the integration notes, and the constraints add it to the uncertainty
between the two clocks.

The TAP is the only asynchronous crossing. The MBIST start from the TAP reaches the core through a
two-flop synchronizer, and so does the done flag on its way to ``tck``. The fail bits are captured
without synchronizers, because they are final before done is set. A result read with done low is
not valid.

.. list-table:: Modes
   :header-rows: 1
   :widths: 12 20 68

   * - Mode
     - Levels
     - Clocks and setup
   * - ``func``
     - top, partition
     - Functional periods.
   * - ``shift``
     - top, partition
     - Every clock port at 10 ns, ``scan_en`` high.
   * - ``capture``
     - top, partition
     - Functional periods, ``ctl_clk`` divided, ``scan_en`` low.
   * - ``mbist``
     - top, partition
     - Functional periods, BIST engines at speed with the collar muxes selected.
   * - ``tap``
     - top
     - ``tck`` at 25 MHz with the core running.

The partition has no ``ctl_clk`` or ``tck`` logic and is closed in the first four modes.

In shift the chip's clock controller passes the scan clock to ``ctl_clk`` undivided, and each control
flop in a chain shifts on each pulse. In capture ``ctl_clk`` is divided again, because capture is
timed at the functional periods. The rule for the clock controller is given in the integration
notes.

``clk`` enters on the west edge. The top's clock tree runs along the middle channel, reaches the
front row through the column channels, and drives the top's own flops and the eight partition clock
pins. Each partition builds its own tree from its pin, and the top's tree is balanced to the
partition pins with each partition's insertion delay taken from its timing model. ``ctl_clk`` and
``tck`` drive only the control cluster at the west end of the die.

Clock gating uses the ``redm_clock_gate`` wrapper, whose test enable is ``scan_en``.

Clock tree
~~~~~~~~~~

The top has three trees, one each for ``clk``, ``ctl_clk`` and ``tck``, built in the top's clock-tree
stage (``flow/zircon_redm/cts.tcl``) with clock wires estimated on M5. The partitions stand in two
rows of four, so the top's own flops lie only in the channels. ``clk`` and ``ctl_clk`` are built
alike, as a balanced trunk down to taps in the channels with a register tree under each tap.
``tck`` serves only the TAP, gets a tree from its port and is not balanced.

Target insertion
^^^^^^^^^^^^^^^^

The partitions set the insertion delay of both core-side clocks. A partition's flops see its pin
arrival plus the insertion of its own tree, which its timing model gives as the
``max_clock_tree_path`` arc on ``clk``. The ``clk`` port is on the west edge at y = 55 um, and the
pins of ``u_stream6`` and ``u_stream7`` (x = 667 um) lie about 740 um of channel from the trunk's
root. A BUFx24 trunk with hops of up to 128 um on M5 covers about 0.6 ps/um at SS, so these pins are
not reached much before 450 ps at SS. All eight pins are given the same trunk, and every flop of
``core_clk`` and ``ctl_clk`` is balanced to the partitions' flops.

.. list-table:: Target insertion delay in ps, partition pins on the trunk of commit ec4bc39
   :header-rows: 1

   * - Corner
     - Partition pins
     - Partition insertion (view)
     - Target at the top's flops
   * - SS
     - 455.2
     - 282.3
     - 737.5
   * - TT
     - 383.6
     - 229.2
     - 612.9
   * - FF
     - 346.3
     - 199.8
     - 546.1

The target is about 115 ps below the previous tree's 852 ps at SS, and it is as low as the
floorplan allows. A tap's own register tree adds only about 85 ps at SS, so the top's flops need
100 to 150 ps of delay buffers below the taps to meet the partitions. Without them the partitions'
flops would be late by that much.

Structure
^^^^^^^^^

- Trunk. ``clk`` and ``ctl_clk`` each get a trunk of placed SLVT BUFx24 buffers from a root in the
  west channel (6, 80 um). A buffer in the west channel feeds each horizontal channel that holds
  sinks, and three hops along the channel reach its middle (x = 384 um). From there a binary tree
  runs along the channel in three levels, each node 192, 96 or 48 um to either side of its parent,
  down to eight taps 96 um apart (x = 48 to 720 um). A hop longer than 128 um gets a repeater halfway.
  Every tap is nine buffers and about 790 um of wire from the root. ``ctl_clk``'s trunk is a copy of
  ``clk``'s, built only as far as its sinks need, so the two clocks pass the same wires and buffers
  and track each other over the corners. Its nodes carry fewer loads, and its taps come up to 30 ps
  earlier, which the balance takes up. The buffers are SLVT, as in the partition's tree.
- Side taps. The west and east channels get two taps beside each partition row, made where they
  have sinks, which today is beside the front row only (y = 46 and 114 um). They are fed from the
  end node one level above the taps and then along the side channel, one buffer later than a
  channel tap.
- Sinks. Each sink goes to the nearest tap by its location: in a side channel to the nearer side
  tap, elsewhere to the tap of its eighth of the die in the nearer horizontal channel. No
  coordinate of a sink is written in the stage, so a new placement only changes which tap takes
  which sink. A sink in a column channel stops the stage.
- Partition pins. Each partition pin gets a BUFx24 under it in the channel below, fed from the
  nearest node two levels above the taps, 95 um away. This buffer stands at the depth of the nodes
  one level above the taps, and the eight pins arrive within 1.6 ps of each other.
- Register trees. The tree builder runs once with ``-clk_nets`` on the taps, ``tck`` and every
  clock gate's output, with SLVT BUFx4, BUFx8 and BUFx12f under a BUFx16f root, as in the partition,
  and clusters of at most 12 sinks within 40 um. The trees under the taps have two or three levels.
- Clock gates. Each gate is moved to the middle of its flops, or to the nearest point in a channel,
  and held there while the tree builder runs. Global placement had left some gates over 100 um
  from their flops. One or two sinks of a gate that lie in another channel more than 100 um from
  it are taken off its net while the tree builder runs and get a BUFx8 of their own on the gate's
  output. Left on the net, such a sink drew the tree's root between the two channels.
- Clean-up. Clock buffers that the tree builder put over a partition are moved to the nearest
  channel, and each group of register clock pins within 30 um that sees more than 50 ps of slew at
  SS gets a BUFx8 of its own.

Balance
^^^^^^^

The stage balances at SS, with the mean of the partitions' flops as the target for both clocks:

- Each tap gets SLVT BUFx4 delay buffers in front of it, as many as the latest tenth of its flops
  allows.
- Each branch, the tree under one tap or under one clock gate, whose mean is still more than 20 ps
  early gets delay buffers at its head.
- If late branches put the top's mean more than 8 ps after the partitions, the partitions get
  delay buffers in front of their own buffers.

The walk from a flop to the head of its branch goes up through any buffer until it meets a trunk
buffer. Copies of a net that the tree builder or repair make can therefore not send it past the
branch. ``ctl_clk`` has the same target and the same trunk, so it is balanced to ``core_clk`` at
every corner without a step of its own. The constraints leave 20 ps of pin skew between the two
clocks to the chip.

Setup is then repaired with 20 ps of margin, and hold with 15 ps and ``scan_en`` and ``test_mode``
free, stopping at a twentieth more instances, before the last legalization.

A timing model written from a partition without a tree is treated differently. Its ``clk`` pin
carries the capacitance of the whole clock net (1,658 fF in the models of the placed partition),
its arcs count from an ideal clock, and its ``max_clock_tree_path`` is the delay of the unbuffered
net (866 ps at SS). Balancing to that figure would contradict its own arcs, so a model whose
``clk`` pin is above 50 fF is balanced with an insertion delay of zero. A model from the routed
partition has a buffer's capacitance on ``clk`` and arcs that contain the partition's latency, and
its insertion delay is counted.

Figures
^^^^^^^

The figures below come from the clock report (``flow/zircon_redm/clock_report.tcl``) that the
clock-tree stage runs on its database, after timing repair and legalization, with placement wire
estimates and the views of the routed partition. The stage ran with the scripts of commit ec4bc39
on the stitched placement of the rebuild (run record "Top clock tree rebuilt"). Each figure is
measured in a session with one corner loaded, as the arrival of the rising clock edge at every
clock pin. Port registers are the registers that an input port reaches or that reach an output
port, with the partitions among them, and each is compared with the mean of its clock's registers.

.. list-table:: Top clock arrival in ps, mean and spread (max - min), clock-tree stage
   :header-rows: 1
   :widths: 40 20 20 20

   * - Sinks
     - SS
     - TT
     - FF
   * - ``core_clk``, 10,155 top flops
     - 739.3, 67.3
     - 602.9, 57.0
     - 530.7, 52.7
   * - ``ctl_clk``, 1,355 top flops
     - 727.2, 133.5
     - 593.5, 106.8
     - 522.4, 93.3
   * - ``tck``, 130 top flops
     - 235.6, 56.1
     - 190.0, 48.1
     - 167.0, 43.6
   * - partition ``clk`` pins, 8
     - 455.2, 1.6
     - 383.6, 1.6
     - 346.3, 1.6
   * - partition flops (pin plus the view's 282.3, 229.2 and 199.8 ps)
     - 737.5, 1.6
     - 612.9, 1.6
     - 546.1, 1.6
   * - partitions after the top's flops
     - -1.8
     - +10.0
     - +15.4
   * - ``ctl_clk`` after ``core_clk``
     - -12.1
     - -9.4
     - -8.3
   * - ``core_clk`` port registers (1,160), farthest from the mean
     - 21.0
     - 16.9
     - 16.2
   * - ``ctl_clk`` port registers (84), farthest from the mean
     - 40.1
     - 35.3
     - 31.9
   * - clock slew at any register clock pin
     - 48.9
     - 47.3
     - 47.3

The stage's log (``cts.log``) shows how it got there. ``clk`` uses all sixteen channel taps, with
10 to 525 sinks each, and three side taps, and ``ctl_clk`` six taps near the west end. Three gates
had a stray sink, eight clock buffers stood over a partition, and seven slew buffers went in. As
built, the top's flops were 521 to 754 ps at SS against the partitions' 738.7 ps. 151 delay buffers
went in front of 25 taps and 120 in front of branches, 271 in all, and none in front of the
partitions. Hold repair found 8,033 endpoints under its margin, the worst at -113.4 ps, and stopped
at its limit with 2,770 buffers at -88.4 ps. After the last legalization setup is at -196.8 ps
(TNS -698.3 ps) at ``u_stream5``'s ingress inputs and hold at -90.2 ps at SS.

Done and open
^^^^^^^^^^^^^

Done, at placement, from the figures above:

- Every port register lies within 5% of its clock's period of the clock's mean at every corner,
  the bound of sign-off's clocks check, with 24 ps to spare on ``core_clk`` at SS.
- ``ctl_clk`` is within 13 ps of ``core_clk`` at every corner.
- Clock slew is at most 47.3 ps at TT at every register clock pin, against 60 ps.
- The partitions' flops land within 16 ps of the top's at every corner, with 271 delay buffers in
  the tree where there were 645, none of them at the partitions.

Still open:

- None of this is signed off. The tree has not been routed, and sign-off's clocks check reads the
  routed, extracted layout, whose detours add to every figure above.
- Hold repair still stops at its limit, a twentieth more instances. Its worst endpoints are shift
  paths from ``QN`` to the next ``SI`` between branches.
- The partitions drift later toward FF, from -1.8 ps at SS to +15.4 ps at FF, because what the top
  adds below the partition pins speeds up more than the partition's own tree. Balancing to the
  middle of the SS and FF offsets would halve that.
- Three flops or lockup latches on buffers of their own arrive up to 85 ps after their branch, and
  one table flop among them gives ``ctl_clk`` its spread. They lie 100 um or more from the rest of
  their gate's flops and should be placed beside them.
- The top's placement is to be redone with the channel flops beside their partitions. The tap
  assignment follows the sinks, and the stage and its balance have to be run again on it.

Partition tree
^^^^^^^^^^^^^^

Each partition's tree starts at its ``clk`` pin in the middle of the south edge and clocks 4,592
registers, 17 clock gates and the 12 SRAMs. It is built by OpenROAD's tree builder from SLVT
buffers, with the clock wire estimated on M5 (19 ohm/um, against the platform's default of
51 ohm/um).

- The buffers are ``BUFx8``, ``BUFx12f`` and ``BUFx16f`` in SLVT, with ``BUFx4`` allowed as well.
  SLVT gives the shortest insertion delay, and the 5% derates on the tree then cost the least
  skew. The builder uses 437 ``BUFx8`` at the leaves (about 10 registers each) and 84 ``BUFx12f``
  and 134 ``BUFx16f`` above them, five levels from pin to register, and adds 12 delay buffers to
  balance the branches.
- Each clock gate (the ``ICGx2`` in ``redm_clock_gate``) is a sink of the tree above it and drives
  a tree of its own. The builder leaves the gated branches up to 23 ps off the ungated registers.
  A gated branch more than 10 ps early gets a ``BUFx4`` ahead of its gate, which brought four
  branches (the pending registers of crossbar lanes 0 and 1 and the capture registers of queue
  banks 0 and 4) from about -17 ps to within +6 ps. Late branches stay as built, the worst being
  the capture registers of grid bank 0 at +23 ps. Moving a late gate up the tree slowed every
  register on the gate's new net.
- The SRAM clock pins are taken off the net before the tree is built, because the builder would
  otherwise give the SRAMs a tree of their own. Afterwards each SRAM gets a branch of its own,
  described below.

The grid banks' clock pins lie at the top of their 84 um macros, 72 um from the nearest leaf. A
copy of the nearest leaf buffer at the pin, fed over that distance from the leaf's input net,
clocked them 45 to 50 ps after the register mean, and the queue banks 12 to 28 ps after it. Each
SRAM input needs 50 ps of hold at every corner, and the late SRAM clock added to that, so most hold
buffers sat on the SRAM inputs (about 3,800 in the pin channels after routing).

Each SRAM clock pin now has a designed branch: a ``BUFx8`` at the pin, fed through ``BUFx12f``
repeaters at most 40 um apart from the nearest pin of a tree net, all SLVT. The branch is balanced
at SS to the mean arrival at the ungated registers, within 5 ps where the steps allow:

- The tree nets above the SRAM's nearest leaf are tried from the leaf upwards (the root's delay
  buffers included), and the branch hangs on the first net that does not make the pin late by
  more than 5 ps.
- A pin more than 5 ps early gets ``BUFx4`` delay buffers ahead of its pin buffer, one at a time.
- The newest buffer of the branch (the last delay buffer, or the pin buffer) is then sized among
  six buffers, and the size that brings the pin closest to the mean is kept.

The twelve branches take their steps together, with one estimate of the parasitics a round. The
branch buffers are fixed once legalized, because the mirroring step turned in-line repeaters
differently from run to run.

The balance holds for the grid banks, which are within 4 ps of the register mean after routing,
but not for the queue banks. Their branches run from a tree net west of the queue columns across
the west column to the channel between the columns, the router takes those nets round or over the
SRAMs, and the routed queue banks are clocked 5 to 50 ps after the registers (SS). A branch that
enters the channel from its open south end, or a balance on global-route parasitics, is still to
be done.

Setup and hold are repaired with the slow and fast corners loaded together, after the constraints
are read again on the built tree. Hold is repaired to 10 ps, which leaves 4 to 6 ps for flat timing
at the top, with ``scan_en`` and ``test_mode`` free so that the shift paths are held too. Read at
FF alone, as sign-off reads it, the same database holds 4.9 ps of hold (the ``gold_bits`` inputs
and one shift path) where the two-corner session reads 8.7 ps, so the margin left for the top is
smaller than intended until the routed partition is signed off.

.. list-table:: Partition clock tree after the tree stage, placement wire estimates (stages of
   commit 5d3b058, 180.144 x 138.24 um outline)
   :header-rows: 1

   * - Corner
     - Insertion delay
     - Register skew
     - SRAM arrivals
     - Skew, all sinks
   * - SS
     - 266.4 ps
     - 36.3 ps
     - 266.1 to 273.3 ps
     - 36.3 ps
   * - TT
     - 201.4 ps
     - 27.3 ps
     - 201.7 to 209.5 ps
     - 27.3 ps
   * - FF
     - 168.1 ps
     - 25.7 ps
     - 168.8 to 178.2 ps
     - 25.7 ps

The branch step left every SRAM within 3.7 ps of the register mean (269.3 ps at SS at that point),
and timing repair and legalization then moved the registers' mean by 3 ps. With the copied leaf
buffers the same table read 276.6 to 297.4 ps at the SRAMs against 259.5 ps at the registers (SS,
51.7 ps across all sinks).

Insertion delay is the mean late arrival at the register clock pins, and skew is the spread of late
arrivals. Both come from ``flow/clock_report.tcl``, with one corner loaded at a time.

Resets
------

There are three reset pins, each asynchronous at the pin. What each reset does is given in the
interface specification, section Clocks and resets.

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Pin
     - Domain
     - Synchronizer
   * - ``rst_n``
     - core
     - ``redm_reset_sync`` on ``clk`` in the top. Its output drives the top's core logic and the
       eight partitions' ``rst_n`` ports.
   * - ``ctl_rst_n``
     - control
     - ``redm_reset_sync`` on ``ctl_clk`` in the top.
   * - ``trst_n``
     - TAP
     - None. It clears the TAP controller and instruction register directly.

``rst_n`` and ``ctl_rst_n`` each force both stages of their synchronizer into reset
asynchronously. The ready outputs of the
domain are gated by the synchronizer output and fall in the cycle that the pin falls, and the domain
is released two edges after the pin rises. Behind the synchronizer, control flops take a synchronous
reset from its output and datapath flops have no reset.

``trst_n`` clears the TAP controller and instruction register at once, without ``tck``, and its
release is timed as recovery and removal against ``tck``. The other TAP flops are reset
synchronously in Test-Logic-Reset. The MBIST start from the TAP is gated off in that state, so a
start bit left over from power-up cannot reach the core before ``tck`` has run.

While ``test_mode`` is high the synchronizers' clears are held off and each pin drives its domain
directly. Scan capture therefore cannot reset the block.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 20 16 12 10 20 22

   * - SRAM
     - Use
     - Per partition
     - Total
     - Size
     - Power at peak: requirements; sign-off
   * - ``fakeram_256x128``
     - grid
     - 4
     - 32
     - 16.72 x 84 um
     - 2.5 mW; 3.11 mW each
   * - ``fakeram7_128x64``
     - output queue
     - 8
     - 64
     - 16.72 x 21.6 um
     - 1.0 mW; 3.12 mW each

Each macro sits behind its wrapper (``redm_sram_256x128`` or ``redm_sram_128x64``), which puts the
BIST collar mux on every macro input. Both macros have every signal pin on one long edge, on M4.
The macro numbering for the MBIST results is given in the interface specification, section AXI4-Lite
control.

Sign-off takes each macro's power from its Liberty view alone: 1.345 pJ on each clock edge and
0.129 mW of leakage, which the workload makes 3.11 and 3.12 mW a macro on average (the partition's
sign-off run of the clean rebuild, section Power and IR drop). That is no less than the
requirements' figure for either macro, so the drop is judged at no less than the required peak.

The SRAM timing models have a single typical corner (0.7 V, 25 C). Every timing figure at SS or FF
on a path that starts or ends at an SRAM is therefore an estimate, and the sign-off results on the
grid read, the crossbar inputs and the bank writes are reported as estimates.

Derived sizes
-------------

We count utilization as signoff does: standard cells, taps and macros over the core area. The 54%
target therefore includes the SRAMs, and the CI floorplan check measures it that way on the placed
partition. The floorplan stage sizes the core from the cell area that it reads (the synthesized
cells after the scan swap), scaled by the growth that the routed partition showed, plus the SRAM
area, all over 0.54.

.. list-table:: Partition area
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Area
   * - grid SRAM, 4 x 16.72 x 84 um
     - 5,618 um2
   * - queue SRAM, 8 x 16.72 x 21.6 um
     - 2,889 um2
   * - cells at first synthesis, 29,178 (run record "Cells at first synthesis")
     - 3,407 um2
   * - cells after the scan swap, read by the floorplan stage
     - 3,994 um2
   * - routed cells and taps of the rebuild, 4,512.7 + 108.1 um2 (growth 1.157)
     - 4,621 um2
   * - core at 54%, (3,994 x 1.157 + 8,507) / 0.54
     - 24,311 um2
   * - core on the placement grid, 177.984 x 136.08 um
     - 24,220 um2
   * - outline, 180.144 x 138.24 um (at most 25,300 um2)
     - 24,903 um2

The core width is a multiple of 0.432 um (eight sites, nine M5 tracks) and its height a multiple of
2.16 um (eight rows), with a 1.08 um margin on every side. The first outline (177.12 x 136.08 um)
allowed 6% for placement and read 53.8% placed, but placement added almost nothing and the clock
tree and hold repair added 13%, so the routed partition read 56.03%. The growth is now taken from
the routed rebuild instead.

The average cell is 0.117 um2, about half of what we assumed before synthesis, so the partition
holds more cells than planned in about the planned area.

The cell count is 29,178 against the 24,000 we planned. The crossbar (about 7,700 cells) and the
output queue with its holding registers (about 3,500) came out at or above their estimates, and the
DMRS splitter (about 3,900) above its 2,500, because it strips both n_SCID values on all four lanes.
We keep the planned size at 24,000 in the tables above as the architecture's estimate and record the
measured count here. It is well under the limit of 48,000.

The top's first synthesis gave 43,065 cells (6,093 um2) against the planned 18,000 to 20,500, of
which 10,539 are flops. The causes are known and none of them is padding:

- the stall buffer and the two output registers hold ten beats of 537 bits (data, tag and last;
  the stall buffer's data entries are now in eight slices beside the partitions),
  not the six of the plan, because the pop-to-data round trip through the channel pipeline stages
  is eight cycles and the credit returns one cycle after the beat leaves (about 5,400 flops);
- every broadcast and gather signal passes a register stage in the channel and a capture stage in
  the top, for each of the eight partitions (about 2,100 flops);
- the egress tag generator (about 4,300 cells) replaces the run records that the plan had the
  partitions send, as the review case on run records requires;
- both table banks are held in flops with their window (about 4,900 cells).

We correct the planned size of the top to about 43,000 cells, measured. It is below the sign-off
ceiling of 54,000 (1.5 times the limit of 36,000) and fills about 15% of the channel area. The
channels are sized by routing, not by the top's cells.

.. list-table:: Die area
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Area
   * - eight partitions, 8 x 177.1 x 136.1 um
     - 192,850 um2
   * - channels, 12 um wide
     - 44,540 um2
   * - die, 768.5 x 308.9 um
     - 237,390 um2

The die width is 12 + 4 x 177.1 + 3 x 12 + 12 um, and its height is 3 x 12 + 2 x 136.1 um, rounded
up to the placement grid by the floorplan stage. The outline is 2.5:1 with the long edge south. The
architecture's 740 x 296 um assumed partitions of 170 x 130 um; the partition outline now follows
its synthesized area, and the die follows the partition.

Floorplan
---------

The partitions stand in two rows of four, all in orientation R0, with their pins on their south
edge. Column c holds stream 2c in the front (south) row and stream 2c+1 in the back row, so that the
ingress pins of both streams lie under their column. Within a partition the ingress pins take the
west half of the south edge and the queue output the east half.

.. list-table:: Channels
   :header-rows: 1
   :widths: 22 10 68

   * - Channel
     - Width
     - Contents
   * - south
     - 12 um
     - Ingress pins into the front row, front-row egress gather, pipeline flops of the broadcast,
       the egress register under column 3.
   * - middle
     - 12 um
     - Back-row ingress, which crosses the front row on M7, back-row egress gather, broadcast.
   * - north
     - 12 um
     - Reserve for the back-row egress, which can climb over its partition on M7 from its pins in
       the middle channel.
   * - three column channels
     - 12 um
     - Wires only: vertical links between the horizontal channels, scan links, clock trunk. The
       placement stage blocks them between the horizontal channels, because cells there were
       joined straight across the partition beside them, where M2 to M6 have no tracks.
   * - east
     - 11.6 um
     - Stream 6's slice of the egress stall buffer, beside the egress register.
   * - west
     - 12 um
     - Control, TAP and scan pins. The control cluster sits here and at the west ends of the south
       and middle channels.

The south edge carries the eight ingress ports and the egress, 1,659 signal pins on 740 um, in the
order given in the integration notes, section Pin order. Control, TAP, scan, clock and reset pins
go on the west edge.

Macro placement
~~~~~~~~~~~~~~~

The macros have all their pins on one long edge. A row of banks along the north edge could not
face its pins to the logic (four grid banks turned R90 would need 336 um of a 170 um edge). We
place them as facing pairs standing upright, one in MY and one in R0, with a pin channel of about
10 um between them that holds the collars and hold buffers.

- The four grid banks (84 um tall) stand at the north-west as two facing pairs, 86.9 um wide in
  all.
- The eight queue banks (21.6 um tall) form two facing columns of four (86.4 um tall) at the
  north-east, 43.4 um wide.
- The logic fills the south of the partition, about 40 um deep, and the space between the groups.

Partition pins
~~~~~~~~~~~~~~

Every signal pin of the partition is on its south edge on M5, which is vertical in ASAP7. Each pin
is 0.024 um wide, the M5 wire width, and runs 0.48 um in from the edge, centred on an M5 track
(0.012 um plus a multiple of 0.048 um). The pins stand 0.384 um (eight tracks) apart, in the order
of the floorplan stage: ingress, then ``clk`` and ``rst_n`` just west of the middle, then the queue
output, sequencer, Gold, BIST and test ports.

.. list-table:: South-edge pins of the 180.144 um outline, pin centres
   :header-rows: 1
   :widths: 40 15 45

   * - Group
     - Pins
     - x
   * - ingress (``ing_*``)
     - 140
     - 35.532 to 88.908 um
   * - ``clk``, ``rst_n``
     - 2
     - 89.292 and 89.676 um
   * - queue output, sequencer, Gold, BIST and test
     - 175
     - 90.444 to 157.644 um

The top reaches a pin from M7 or from M6 through a via onto the pin, inside the partition's
outline. The route stage therefore keeps M6 free over the partition's south band, up to 37.576
um, and the abstract's M6 blockage starts at 37.548 um (section Channel budget). The partition
joins a pin on M5 from the north. A pin 0.032 um wide, as before, lies outside M5's width table.
It took the 0.072 um spacing of wide metal, and where a via of M5's own width met it the shape
bent, so the router left spacing and Rect Only markers at the inner end of the pins. The band's
edges stand 0.036 um and 0.008 um below an M6 track, as the old 0.3 um pin strip's did, because a
strip that ended at 0.28 um stood 0.04 um from the via pads on the track at 0.336 um, within M6's
corner spacing.

Routing layers and power grid
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Partitions route signals on M1 to M6 and bring their supplies out as M6 bars across their width.
The top routes signals up to M7, which is vertical in ASAP7, and crosses a partition on M7 or
runs along it in its south band on M6. The top's grid runs from M1 to M9 and is fed from a 50 um bump array with
VDD and VSS alternating. M8 and M9 carry power only.

.. list-table:: Top power grid
   :header-rows: 1
   :widths: 12 24 26 38

   * - Layer
     - Width
     - Pitch of a VDD and VSS pair
     - Where
   * - M1, M2
     - 0.018 um
     - 0.54 um (rails)
     - channel rows
   * - M5
     - 0.12 um
     - 5.4 um
     - channels
   * - M6
     - 0.288 um
     - 5.4 um
     - channels
   * - M7
     - 0.544 um, pair 0.096 um apart
     - 10.8 um
     - channels; over each partition from a grid of its own, with one more strap of each net at
       the partition's centre line
   * - M8
     - 1.96 um
     - 6.0 um
     - whole die
   * - M9
     - 1.48 um
     - 5.0 um
     - whole die, every bump column midway between a VDD and a VSS strap

The rails of the channel rows reach the M5 stripes through via stacks, the M5 stripes reach the M7
straps through M6, and M7 reaches M8 and M9. The M5 and M6 stripes take 8.5% of the vertical M5 tracks and 26 of the
155 horizontal M6 tracks of a channel's rows. We tried fewer. With M5 at 10.8 um, the clock
drivers under the clock pin of ``u_stream6`` read 14.8 mV of drop, and with a single M6 pair near
the top of each channel, the bottom rows read 14.5 mV. Both are more than the partitions read, so
M5 and M6 stay at 5.4 um.

Over a partition the M7 straps stand at the same place in every partition, so the tracks that
they leave to the crossing signals are the same in every column. One pair straddles the middle of
the partition's bars, 0.32 um either side, and a VDD strap 1.6 um west and a VSS strap 1.6 um east
of it join that pair. The other pairs follow every 10.8 um. The 36 straps block 383 of the 2,767
M7 tracks over a partition, and 86.2% stay free (85% required; the previous grid left 86.5%).
Every strap takes each bar of its net by a V6 array of 28 cuts.

M8 and M9 are close to their density limit: the deck asks 1 um between straps longer than 1 um,
and no strap may be wider than 2 um. Three M9 straps of each net lie under every 16 um bump pad,
and the grid stage writes ten feed points along each of them for sign-off. The section Power and
IR drop derives these sizes.

Channel budget
~~~~~~~~~~~~~~

The top's own cells stand only in the channels, and its signals route on M2 to M7. Over a
partition the top has M7, which runs north and south, and M6 over the partition's south band,
37.5 um deep, which the partition leaves free (below). A net that leaves a channel crosses a
partition in a straight M7 line, runs round it in a column channel, or runs east or west in the
band beside its channel.

Until commit acbb71f the partition blocked M6 up to its pin strip, and the top had only the
channels for its horizontal wires. No arrangement of the gather fitted column 3 that way (run
record "Top route replan, first trials"), and the release rebuild's placement overflowed on 11,376 gcell edges. The same
placement routes with 249 once the band is open, and the figures of this section before the band
describe the channels alone.

The first global route of the rebuilt top (commit d0f99d8) overflowed on 90,146 gcell edges. The
column 2/3 cut fitted, and the overflow lay along both horizontal channels and over the front row,
most of it over the ingress spans of columns 1 to 3. Three causes were read off that placement and
route:

- The ingress pins were packed into the west quarter of each column at a 0.192 um pitch, while
  the partitions take them at 0.384 um over 53 um. Every ingress bit stepped 5 to 59 um along the
  south or middle channel (about 35,000 um of horizontal wire), and back-row bits that found no
  room in the south channel stepped over the front row.
- The placer spread each partition's channel stages over up to 350 um of channel, so that their
  162 nets ran along the channels several times.
- With both channels at 80 to 110% of their horizontal capacity, repair buffer trees and the
  ``scan_en`` and ``test_mode`` nets found no room for their bends and bent over the partitions.

We keep the floorplan, the partition pins and the pin order of the architecture (ingress 0 to 7
from west to east, then the egress, each bus bit-ascending), and change where the top's pins and
channel stages stand.

Capacity
^^^^^^^^

.. list-table:: Capacity of a 12 um channel and of M7 over a partition
   :header-rows: 1
   :widths: 40 30 30

   * - Resource
     - Tracks
     - Planning figure
   * - Horizontal, M2, M4 and M6 in a 12 um channel
     - 703 (266, 250 and 187)
     - 380
   * - Vertical M7 over one partition (177.1 um)
     - 2,767 at 0.064 um
     - 2,383, after the supply strap pairs (0.544 um at 10.8 um, 13% of the tracks with spacing)
   * - Vertical M7 over a column's ingress pins (53.4 um)
     - 834
     - 722
   * - Vertical M7 over the egress pins (77.5 um)
     - 1,213
     - 1,057, after the supply straps
   * - Vertical, M3, M5 and M7 in the east channel (11.6 um)
     - 726 (322, 242 and 182)
     - 712, after the supply stripes

The band gives each row of partitions about 420 more horizontal tracks beside its channel (the
router's M6 resources rose from 796,666 to 1,597,402 gcell track units, 100,000 a partition, or
about 320 tracks over 315 gcells after the 25% adjustment). The partition had used 1,130 um of
M6 below 40 um on its release route, against 3,500 um in each 10 um band over its macros, so it
gives the band up at little cost. The band's lower edge is the partition's pin edge, where the
top drops its vias onto the M5 pins, as it did through the old 0.3 um strip.

The planning figure for a channel keeps room for the pin access of the channel cells on M2 and
for the supply via stacks. The egress and east channel rows, and the 691 horizontal tracks of
M2, M4 and M6 that the supply stripes leave in a 12 um channel (277, 250 and 164), were counted
on the grid of the release rebuild of commit 21406f4. After the stage's 25% adjustment the
global router sees about 520 of them, and its overflow at column 3 started where about 440 nets
crossed one cut (run record "Top route replan, first trials", section Third trials).

Groups of nets
^^^^^^^^^^^^^^

.. list-table:: Nets that leave their channel, and their paths
   :header-rows: 1
   :widths: 22 10 68

   * - Group
     - Bits
     - Path
   * - Front-row ingress
     - 4 x 140
     - Die pins at 0.192 um over the west half of the span of the partition pins that they feed,
       in the partition's pin order. Each bit steps up to 27 um east in the south channel, about
       70 tracks at the middle of the span.
   * - Back-row ingress
     - 4 x 140
     - Die pins at 0.192 um over the east half of the same span. Each bit crosses the front
       partition straight on M7 at the x of its die pin, on the nearest free track, and steps up
       to 27 um west in the middle channel, about 70 tracks there. 140 of the 722 M7 tracks over
       the span.
   * - Channel stages
     - 60 down, 102 up and 102 capture flops a partition
     - Placed by query before global placement, in the nine rows of the partition's own channel
       nearest its pins, each flop as near the x of the partition pin that it takes or drives
       (a capture flop: its up flop) as the rows allow. Only the 38 return bits and the 64 data
       bits of each capture register leave the partition's stretch of channel.
   * - Egress gather
     - 8 x 64
     - Left to the timing-driven placer, which puts the slices of the stall buffer between their
       capture registers and the egress register. Beside their partitions, the slices missed setup
       by up to 73 ps on their pointer copies, 650 um from the egress merge (run record "Stall
       buffer in slices"). Each bit runs from its capture register to its slice and on to the
       two output registers, and crosses each cut between them once. The column 3 budget below
       says which channel each row's bits must take.
   * - Broadcast
     - 59 shared, 1 a partition
     - From the control cluster at the west ends of the south and middle channels to each
       partition's down stage, along both channels. 60 tracks in each. ``out_pop`` starts at the
       egress merge in the east.
   * - Returns
     - 38 a partition
     - From each capture register to the walk, sorter, Gold and MBIST logic at the west end of
       its channel, and ``out_written`` to the egress merge. 114 tracks at the column 0/1 cut.
   * - Slice pointers and merge flags
     - about 20
     - From the egress merge to the eight slices, and ``symbol_full``, ``tag_idle`` and
       ``merge_idle`` between the merge and the control cluster.
   * - Scan links, ``scan_en``, ``test_mode``, resets
     - about 50
     - From the west pins along the channels, with their buffers in the channels. Scan links
       between the channels cross a partition straight on M7.
   * - Clock trunks
     - 2 a channel
     - Along the channels from the west channel (section Clock tree).

Column 3 is the heaviest place. All 512 gather bits, stream 6's and stream 7's stages and the
ingress steps of streams 6 and 7 meet there, and the egress pins take the south edge from x =
686.6 to 764.1 um. The front row's bits can reach the pins only along the south channel. The back
row's bits can reach them along the middle channel and straight down over stream 6 on M7, where
1,057 tracks lie over the pins, or down the east channel. Each channel must carry its own row's
bits and no more. With the back row's slices and stream 4's taken out of the south channel (the
arrangement of trial 13 in the run record), the channels carry:

.. list-table:: Nets across column 3 west of the egress pins, planned and in trial 13
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Group
     - South, x = 660 um, planned
     - South, trial 13
     - Middle, x = 700 um, planned
     - Middle, trial 13
   * - Head bits of streams 0 and 2
     - 128
     - 116
     - 0
     - 8
   * - Capture nets of streams 1, 3, 5 and 7 into the east channel
     - 0
     - 0
     - 224
     - 211
   * - Capture nets of stream 4 into its slice over the pins
     - 0
     - 0
     - 64
     - 48
   * - Output registers' and slices' own nets
     - 0
     - 31
     - 0
     - 71
   * - Ingress steps of streams 6 and 7
     - 70
     - 79
     - 0
     - 8
   * - Returns, broadcast, merge, tags, scan and the rest
     - 160
     - 162
     - 120
     - 98
   * - Total
     - 358
     - 388
     - 408
     - 444

In the rerun of trial 6 the south channel carried 506 nets at x = 660 um, 153 of them back-row
head bits and egress pin nets that the middle channel or the rows under the pins should have
taken. The middle channel over the pins is over the planning figure of 380 while stream 4's
slice stands there, and trial 13 overflowed exactly there. Two limits remain for the fix:

- The rows under the egress pins. Both output registers (1,072 flops, about 1,450 um of row) and
  their gates (about 480 um) need nearly all of the 2,100 um of row below stream 6's stages. With
  the registers under their pins the south channel east of x = 680 um held 706 um2 of cells
  after placement and 780 um2 (74% of its rows) after the clock tree and hold repair, against
  607 um2 with the placer's registers after the clock tree, and the stage's global route
  overflowed there. The registers need about 150 um2 more room beside the pins than the channel
  has, for example the east channel's lowest band, which the slices then cannot take.
- Stream 4's bits. In the south channel they bring it to 422 at x = 660 um, and in the middle
  channel to 408 at x = 700 um. Their slice must stand where its capture nets avoid both cuts,
  which no trial found.

The column 0/1 cut carries about 260 next to the control cluster's own wiring.

Rules for the stages that build it:

- ``flow/zircon_redm/floorplan.tcl`` places the ingress pins from the partition's own pins and
  the instance origin, and the egress from 1 um east of ingress 7 at the widest pitch of whole M5
  tracks that fits the edge (0.144 um). A back-row ingress pin skips the span of each M7 strap
  pair over the front partition, 0.6 um clear of it, since its bit crosses on the M7 track of
  its pin. The global placement stage checks the pins against the grid's own straps.
- The global router blocks every layer over an instance of a BLOCK master, whatever its
  obstructions, so the global-route stage takes the partitions as CORE cells while it routes.
  Their abstract still blocks M1 to M5 and M6 above the band, out to the die edge, and M7 stays
  open over them (run records "Top route replan, first trials", section Second trials, and "LVS
  shorts of the top's first clean route", section Fix).
- ``flow/zircon_redm/global_place.tcl`` places the channel stages by query and holds them while
  the global placer places the rest. Fences that held whole slices under their partitions made
  the placer diverge; the stages are a fifth of those cells, in rows that the placer would leave
  for them anyway.
- The global route is judged on its overflow, which must be zero before a detailed route starts,
  and on the channel use at the column 2/3 cut. A placement of the gather is judged by the
  global-route stage on the clock-tree database. The route of trial 13's placement alone gave
  4,475 gcell edges, and the stages' own route of the same arrangement 23,543, most of them
  under the egress pins, where the tree and the hold buffers had gone (run record "Top route
  replan, first trials", section Third trials).

Hold on the crossings is left to the clock tree: the ingress inputs are timed from the top's
mean register arrival, and a partition's flops must not sit more than the wire delay of the
crossing (about 23 ps over the front row, 1 ps for a front-row pin) later than that at FF.
Buffers on a crossing can stand only at its ends, in a channel.

Power and IR drop
-----------------

The static drop limit is 3% of the supply at 1.25 times peak power. Drop is linear in current, so
this is 2.4% at peak. The partition and top drops add, and we split the 2.4% as follows:

- 1.8% for the top, from the bumps through M9 and M8 to the partition supply pins and the channel
  cells
- 0.6% for the partition, from its M6 supply pins to its cells

The top carries the whole block's current from the bumps, while a partition carries an
eighth of it over at most 130 um, and the top gets the larger share. Peak power is a DMRS symbol
followed by full-band data with two users on every PRB, with every macro active.

.. list-table:: Peak power and drop at the SS corner, 0.63 V
   :header-rows: 1
   :widths: 40 20 20 20

   * - Item
     - Partition
     - Top
     - Block
   * - macros
     - 37.45 mW
     -
     - 299.6 mW
   * - logic
     - 11.64 mW
     - 27.37 mW
     - 120.5 mW
   * - peak power
     - 49.09 mW
     - 27.37 mW
     - 420.07 mW
   * - peak current
     - 77.9 mA
     - 43.4 mA
     - 666.8 mA
   * - drop allowed at peak
     - 0.6%, 3.78 mV
     - 1.8%, 11.34 mV
     - 2.4%, 15.12 mV
   * - drop at peak, VDD and VSS
     - 0.432% (2.72 mV) and 0.320%
     - 1.622% (10.2 mV) and 1.436%
     - 2.054% on the worse rails, 2.567% at 1.25 times peak

These are measured figures, from sign-off's power and ir checks on the workload run of the clean
rebuild of the second ECO round, under the limits of commit 11889c5: the partition's recorded
whole run first, then the top's, which counts each partition at its own run's 49.09 mW (run
record "Clean rebuild of the second ECO round", section Sign-off). The block column is the sum of
the top and eight partitions, and its drop the sum of the two levels' worse rails (``make
ir-split``). Sign-off takes each macro at its Liberty power alone, 3.11 mW a macro at the
workload's activity (section Memories), so a partition's twelve macros draw 37.45 mW where the
requirements take 18 mW from 2.5 mW and 1.0 mW a macro, and the block draws 2.05 times the 205 mW
that the plan estimated. Each of the 45 VDD bumps then carries 14.8 mA on average, not 7 mA.

Under the earlier limits sign-off added the requirements' 2.5 mW and 1.0 mW to each macro's
Liberty power, which counted them a second time: 67.09 mW a partition and 564.07 mW for the
block, at which the same layout's top drop read 1.9567% on VDD and 1.9579% on VSS.

Top grid
~~~~~~~~

Sign-off draws each partition's current at the middle of each of its 25 VDD and 25 VSS bars, and
all these middles lie on one line, 88.56 um into the partition. The 77.9 mA of a partition
therefore enter the top's grid along one vertical line, 3.12 mA at each bar, and the top's drop is
set by the way from that line to the bumps. The nearest bump column lies 5.3 to 5.6 um from the
line of a partition in columns 1 and 2, and 16.2 to 16.5 um from that of a partition in columns 0
and 3. The array is centred on the die, and its phase is within 0.2 um of the one that gives the
shortest worst distance, since the lines stand 189.12 um apart and the columns 50 um.

Sign-off takes the kit's resistances: 0.38 ohm a square on M6, 0.401 ohm a square on M7 to M9, and
8.2, 8.2 and 6.3 ohm a cut on V6, V7 and V8. For the worst net of an outer partition the way
splits as follows, at the partition's 49.09 mW (drop is linear in current):

.. list-table:: Drop of the top at an outer partition, by segment
   :header-rows: 1
   :widths: 40 24 18 18

   * - Segment
     - Resistance
     - Current
     - Drop
   * - bar, from its middle to the M7 straps 0.32 um and 1.6 um away (1.32 ohm/um), each with a
       V6 of 28 cuts (0.29 ohm)
     - 0.71 and 2.40 ohm, 0.55 ohm together
     - 3.12 mA a bar
     - 1.7 mV
   * - M7, from the bar to the edge of the nearest M8 strap of its net (0 to 2 um at 0.74 ohm/um),
       and a V7 of 175 cuts (0.05 ohm)
     - about 0.4 ohm a bar, two straps
     - 3.12 mA a bar
     - about 1.2 mV
   * - M8, sideways from the line to the nearest M9 strap of its net under the nearest pad
       (12.7 um), as a sheet of 1.23 ohm a square for one net, 1.05 with the partition's bars
     - 13.3 ohm for each um of line
     - 0.29 mA for each um of line and side
     - 3.8 mV
   * - M9 to the pad, with V8 arrays of 221 cuts (0.03 ohm): 14.8 mA a bump on average, 4.9 mA in
       each of the three straps of its net under the pad (0.27 ohm/um)
     -
     -
     - the rest
   * - total
     -
     -
     - about 8 mV by hand; sign-off 9.05 mV on VSS at ``u_stream7``

The first two rows set the M7 straps at the partition's centre line, and the third the sizes of
M8 and M9, which stand near their density limit. In the estimate below, made at the earlier
power of 66.87 mW a partition, making one group of layers ideal takes the worst partition from
13.2 mV to 2.5 mV for M8 and V8, 7.4 mV for M9, 7.8 mV for M7 and V7, and 1.3 mV for M6 and V6. The sideways run through M8 is the largest part, and the bar
run sets how far every other part must carry the current.

We estimated the drop of this grid before a route, on the placement of the rebuilt top. The grid
stage's commands ran on the top's final database after its own grid was removed, and OpenROAD's
``analyze_power_grid`` solved the result at 0.63 V with the kit's resistances, the feed points of
the grid stage, each top cell at its power from sign-off's power check and each partition at
66.87 mW, its power under the earlier limits. The same method on the old grid reads 43.9 mV on VDD, where sign-off read 43.87 mV, so the
estimate is calibrated against sign-off.

.. list-table:: Static drop at peak, SS
   :header-rows: 1
   :widths: 34 22 22 22

   * - Grid
     - VDD
     - VSS
     - Worst channel cell, VDD and VSS
   * - previous (M7 at a fixed pitch over the die, M8 1.6 um at 10 um, M9 1.6 um at 12.5 um),
       sign-off
     - 6.96%, 43.9 mV (``u_stream6``)
     - 6.83%, 43.0 mV (``u_stream7``)
     - 28.8 mV, not read
   * - this grid, pre-route estimate, partitions at 66.87 mW
     - 2.09%, 13.2 mV (``u_stream0``)
     - 2.12%, 13.4 mV (``u_stream7``)
     - 12.0 mV and 11.0 mV
   * - this grid, sign-off on the clean rebuild, partitions at 49.09 mW
     - 1.622%, 10.2 mV (a clock leaf buffer in the south channel, (681.048, 6.21) um)
     - 1.436%, 9.05 mV (``u_stream7``)
     - 10.2 mV on VDD; VSS not read

The grid meets the top's 1.8% at sign-off's power, by 1.1 mV on VDD and 2.3 mV on VSS. At the
earlier power it missed by about 1 mV (1.96% on both nets on the same layout), and we found no
grid within the layer rules and the M7 track budget that met that: M8 is at its density limit, M9
at 2.0 um and 6 um read 0.5 mV more (fewer straps under each pad), and another pair of straps at
the centre line gains 0.2 mV. The bump array is the chip's. With M6 and V6 made ideal, so that the
bars carry a partition's current as the partition's own run assumes, the partitions read 1.3 mV in
the same grid, so most of a partition's share of the top's drop comes from drawing its whole
current at the middles of its bars. A partition abstract that brings each bar out as several pin
shapes would spread that current over the partition; it has not been made.

MBIST tests the grid banks and the queue banks in turn, at 80 mW and 64 mW of macro power, both
below the functional peak.

Partition grid
~~~~~~~~~~~~~~

The partition's grid has rails on M1 and M2 along the rows, M5 straps across the whole partition
and M6 bars, which are its supply pins and which the top's M7 straps take by vias.

.. list-table:: Partition grid
   :header-rows: 1
   :widths: 16 28 28 28

   * - Layer
     - Width
     - Pitch, each net
     - Vias down
   * - M6
     - 0.288 um
     - 5.4 um, horizontal
     - 2 cuts to each M5 strap
   * - M5
     - 0.12 um
     - 2.7 um, vertical
     - stack to M2, with 2, 2 and 3 cuts in V4, V3 and V2
   * - M1, M2
     - 0.018 um
     - 0.54 um, the rows
     - V1 along the rail

Sign-off's power of the partition at SS is 49.09 mW, 37.45 mW of it in the SRAMs and 4.76 mW in
the clock tree, which is 77.9 mA at 0.63 V. The 0.6% share allows 3.78 mV. Sign-off feeds each net over
its M6 bars, so the bars count as sources, and a cell's drop is made of the M5 run from the nearest
bar of its net (at most 2.7 um), the two-cut via onto M6, the via stack from M5 down to the rail
and the run along the rail to the stack. With the kit's sheet and cut resistances the two rails in
parallel have 27.9 ohm/um, a stack 20.2 ohm (5.9, 8.6 and 5.7 ohm in V4, V3 and V2) and the M5
strap 3.9 ohm/um.

The drop is local. Spread over the logic, the current is about 0.7 uA per um of rail, and a rail
between two stacks drops well under 0.1 mV. The worst cells are the clock tree's root and leaf
buffers, whose rails carry up to 36 uA beside them (M1 and M2 together, in sign-off's current
report). Where a row ends beside an SRAM halo, the nearest strap of the net can fall inside the
halo, where the rows and their rails are cut, so such a current runs one way along the rail for up
to one strap pitch. At the old pitch of 5.4 um the root buffer stood 4.1 um from its stack:
36 uA x (27.9 x 4.1 + 20.2) ohm = 4.8 mV, and about 0.5 mV in the strap and its via, make the
5.3 mV that sign-off read (0.84%).

The pitch p must therefore satisfy 36 uA x (27.9 p + 20.2) ohm + 0.3 mV <= 3.78 mV, where the
strap's share falls as twice the straps carry the current. This gives p <= 2.74 um, and we take
2.7 um, half the M6 pitch, so that every M6 bar crosses the same pattern of straps. The bound
assumes a full pitch of one-sided rail under the worst buffer, so the drop at 2.7 um should come
out well below it. The M5 width stays at 0.12 um, the narrowest width in M5's table above the wire
width. The via arrays stay as the grid generator makes them: two cuts fill the 0.12 um strap on V5,
and the 0.018 um rail holds a single row of V2 cuts, so only the pitch shortens the rail run. The
M6 bars stay as they are, because the top lands on them and sign-off feeds them. The straps now
take 0.456 um of every 2.7 um of M5 tracks (17%), against 8% before, while the global route used
15% of M5.

We checked the choice on the rebuild's final database, with its grid generated again at each
pitch and the instance powers of sign-off's power run under the earlier limits (the SRAMs with
2.5 and 1.0 mW added to their Liberty power),
in an OpenROAD static analysis of our own fed at the M6 bars. The same analysis of the old grid
reads 0.83% and 0.94%, against sign-off's 0.84% and 0.99%.

.. list-table:: Static drop at SS for the M5 strap pitch, rebuild's placement
   :header-rows: 1

   * - M5 pitch
     - VDD
     - VSS
   * - 5.4 um
     - 0.83%
     - 0.94%
   * - 3.6 um
     - 0.56%
     - 0.62%
   * - 2.7 um
     - 0.41%
     - 0.45%
   * - 2.16 um
     - 0.26%
     - 0.33%

Throughput
----------

The egress is the limit at one beat per cycle. A full-band symbol for one user is 3,276 / 2 = 1,638
beats. With two users on every PRB each RE goes out twice, which is 3,276 beats. The grid read runs
at up to one word per cycle and is not the limit.

.. list-table:: Symbol time
   :header-rows: 1
   :widths: 40 15 25 20

   * - Case
     - Beats
     - Expected cycles (estimate)
     - Target
   * - one user, full band
     - 1,638
     - about 1,680
     - 1,700
   * - two users on every PRB
     - 3,276
     - about 3,320
     - 3,400

The targets are for a symbol that reaches an idle block, and for the period of back-to-back
symbols. A symbol that arrives while earlier ones are still being walked waits for them. The
expected figures add about 40 cycles of walk start and pipeline fill. From the latencies of the
interface and the six-cycle pipeline we count about 25 of them: the last beat into the grid, the
complete-symbol flags to the top and the start back, the grid-read pipeline, the written counts to
the top, the three cycles from pop to data and the egress register. The rest covers the retiming
stages that the channels may need. A DMRS symbol is bound by the walk, which steps through 819 word
positions at one per cycle, and takes about 860 cycles (estimate).

The testbench measures the two symbol times as ``su_symbol_cycles`` and ``mu2_symbol_cycles``, from
the last ingress beat of the symbol on the latest stream to its last egress beat, and the MBIST time
as ``mbist_cycles``. The exact measurements are given in Zircon-REDM verification, section Figures.

Output banks
~~~~~~~~~~~~

``OUTPUT_BANKS`` stays at 8, and the trial synthesis is not used to lower it. Two users write four
queue words at once, and the holding registers work only because the next group of four lies in the
other four banks. With four banks every group covers the bank being read, the writes wait, and two
users take about 4,100 cycles against 3,400.

Test
----

Scan chains
~~~~~~~~~~~

Scan uses 32 chains. Each partition holds four chain segments, and the top holds 32 segments of its
own flops. Chain k starts at ``scan_in[k]`` on the west edge and passes one head flop in the channel
under partition k/4 (``g_channel[k/4].u_scan_head``, in the RTL). It enters the partition at
``scan_in[k mod 4]`` through a lockup latch, runs through the partition's segment k mod 4, leaves it
through another lockup latch and comes back through top segment k to ``scan_out[k]``, also on the
west edge. The RTL joins the head flops to the partition pins. The stitch stage
(``flow/scan_stitch.tcl``, run by ``make stream-stitch`` and ``make top-stitch``) puts the entry
latches between them and stitches the top's own flops after placement. The stage fails on a flop
left out, a segment out of balance or a segment of the wrong shape. ``flow/scan_chains.py`` traces
every chain again in the written netlists of both levels and checks lengths, lockups, clocks and
the shape of each chain.

Each level balances its own segments to within one flop, and the partitions are identical, so the
chains come out within 1% of each other. The figures below are from the stitched databases of the
rebuild on the repaired RTL.

.. list-table:: Chain lengths
   :header-rows: 1
   :widths: 22 16 14 22 26

   * - Level
     - Scan flops
     - Segments
     - Flops a segment
     - Lockup latches
   * - partition
     - 4,591
     - 4
     - 1,147 or 1,148
     - none
   * - top, head flops
     - 32
     - 32
     - 1
     - 32
   * - top, segments
     - 11,576
     - 32
     - 360 or 361
     - 39
   * - whole chain
     - 48,336
     - 32
     - 1,508 to 1,510
     - 71

One load at the 100 MHz shift rate takes 1,510 cycles, about 15.1 us. A scan flop has only an
inverted output, and no chain holds an inverter, so the polarity of each chain follows from its
length.

Ordering
^^^^^^^^

In the partition the flops are dealt to the four segments in strips by x. A segment leaves its
``scan_in`` pin on the south edge, goes out along the half of its strip farther from the pins and
comes back along the other half to ``scan_out``. Each half is walked as a snake through bands 3.24 um
(twelve rows) wide, and crossings in the path are then undone by reversing short stretches. The
partition's segments are 7.0 mm long in all, about 1.5 um a flop, with no hop above 97 um.

In the top every hop must meet the core period (see Timing below):

- The head flop of chain k is placed halfway along the path from ``scan_in[k]`` to its partition
  pin, down the west channel and along the channel under the partition. Each half gets a
  ``BUFx12f`` repeater every 100 um or less. Without the head flop the path from the port to
  ``u_stream7`` took 509 ps of the 517 ps that the port budget leaves, before the partition's own
  path to its first flop, and missed setup by 312 ps after the clock tree in the release rebuild.
- Top segment k starts at the lockup latch after the partition's ``scan_out`` pin and takes its
  share of the top's flops near its partition first.
- Its tail then steps back toward the west edge over ``core_clk`` flops at most 200 um apart, to
  the ``core_clk`` flop nearest ``scan_out[k]``.

Each first stage of a synchronizer is followed in its chain by its own second stage. A first stage
therefore never ends a segment and drives no third flop. There are three in the top and none in the
partition.

Lockup latches
^^^^^^^^^^^^^^

Every lockup latch is a ``DLLx1_ASAP7_75t_R``, clocked from the clock of the flop that launches
into it and transparent while that clock is low. Data therefore reaches the next flop half a cycle
after the launch edge, and hold is met across the skew between the two clock trees. A latch stands
at every partition crossing and every clock change:

- Entry. The latch stands between the head flop and the partition's ``scan_in`` pin, in the
  channel under the pin, on the head flop's own clock net. The repeaters from the head flop run to
  the latch. The partitions' flops are clocked up to 15.4 ps after the top's (see Figures under
  Clock tree), which is the hold-critical direction for this crossing.
- Exit. The latch follows the partition's ``scan_out`` pin and sits in the channel under it. It is
  clocked from the top's net at the partition's ``clk`` pin, which carries the clock of the
  partition flop that launches into it.
- Clock change. Inside a top segment the latch follows the launching flop, on that flop's own
  clock net.

The entry latch opens at the falling edge and passes the head flop's data on within the same
cycle, so the path from the head flop to the partition's first flop keeps the whole period, and
the long wire ahead of the latch may take more than half of it. Placed beside the head flop, the
latch would leave the repeaters and the partition's inner path only half the period.

The partition's flops are all on ``clk`` and its segments need no latch. The stitch stage of the
rebuild on the repaired RTL put 71 latches in the top: 32 at the entries, 32 at the exits and seven
at the clock changes of the flops on ``ctl_clk`` and ``tck``. Every tail ends on ``core_clk``, the
clock that the scan ports are timed against. No scan flop is clocked on the falling edge.

On that rebuild's final layout the chain check finds every partition crossing behind its latch,
and the 32 entry crossings hold in shift at both corners, timed flat from the head flop through
the latch to the partition's first flop (``make entry-crossings``): worst 126.38 ps at SS and
61.76 ps at FF, both on the head flop's side; from the latch on the slack exceeds 5,000 ps, half
the shift period.

Timing
^^^^^^

Stitching loads every scan output with a wire to the next flop. A second setup repair in the stitch
stage, which includes the chain hops, brings the partition back to 47.3 ps of worst setup slack
(48.9 ps placed), and the top reads 45.3 ps (43.8 ps placed). Hold is unchanged at both levels.

The kit's scan flops time SI whether or not SE is set, and the scan ports keep input and output
delays of 40% of the period in every mode. The functional modes therefore time every chain hop at
904.2 ps, the lead from each ``scan_in`` port to its head flop included. We read the worst slack of
the scan paths in func at SS after the clock tree, with placement parasitics, on the release
partition's views.

.. list-table:: Worst slack of the top's scan paths in func at SS after the clock tree (ps)
   :header-rows: 1
   :widths: 40 20 20 20 20

   * - Paths
     - setup, head flops
     - hold, head flops
     - setup, without
     - hold, without
   * - from ``scan_in`` ports
     - 57.1
     - 30.0
     - -322.1
     - 217.3
   * - into partition ``scan_in`` pins
     - 186.8
     - 274.5
     - -322.1
     - 217.3
   * - to ``scan_out`` ports
     - 229.0
     - 134.8
     - 242.7
     - 125.4

The partition's views are written from its final database, so they carry the arcs of its scan pins.
The columns without head flops are the release rebuild's clock-tree stage, with each ``scan_in``
port joined straight to its partition pin. The capture, MBIST and TAP modes share the 904.2 ps
period of func and were not read separately.

In shift our flow times only 3,886 of the top's 11,573 SI pins (stitched database of the release
rebuild's top, commit 3670d28, shift constraints, ideal clocks). OpenSTA passes no clock edge through
an integrated clock gate whose test enable is held high, so the 7,214 flops behind the gates show as
unclocked there. 435 more take their SI from one of those flops, so their check has no launch,
and 38 take it from a buffer that we did not trace further (``flow/zircon_redm/shift_si.tcl``
counts them). The flow checks the hops into and out of them in func only, at the core
period. Sign-off's timing of the shift mode clocks them.

Non-scan flops
^^^^^^^^^^^^^^

Every flop is a scan flop except the following, which use the kit's asynchronous set-reset flop:

- both stages of each of the seven reset synchronizers (14 flops)
- the TAP controller, the instruction register, the MBIST start and ``tdo`` (22 flops)

The kit has no scan version of that flop, and these flops must keep their asynchronous clear. The
synchronizers are bypassed in test mode, because each reset pin then drives its domain directly.
The TAP flops must stay in a known state while ``tck`` shifts, and IEEE 1149.1 requires the direct
clear from ``trst_n``. The reset runs, the four-state reset simulation and the TAP runs of the
testbench cover them instead.

MBIST
~~~~~

March C- takes ten operations per address, and each background runs it once. All eight partitions
run in parallel, and each phase tests its banks together.

.. list-table:: MBIST cycles
   :header-rows: 1
   :widths: 30 40 30

   * - Phase
     - Count
     - Cycles
   * - grid, four banks of 256 words
     - 2 x 10 x 256
     - 5,120
   * - queue, eight banks of 128 words
     - 2 x 10 x 128
     - 2,560
   * - total
     -
     - 7,680
   * - with start, element turnarounds and done (estimate)
     -
     - about 7,800

The limit is 20,000 cycles of ``clk`` (the interface specification, section MBIST), which leaves
more than half of it as margin.

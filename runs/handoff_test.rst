Hand-off and test views
=======================

The chip's tester needs two files from us besides the layout views: a chain map that says where
each scan cell sits in its chain, and an MBIST sequence that says what to drive and what a good
part returns. Both are now written from the final netlists by scripts, and the gate-level runs
play them as they are, so that the file and the run cannot drift apart.

- ``flow/scan_chains.py --map`` writes ``zircon_redm.chains``: for each chain its pins, length
  and parity, its segments with clock port and edge, every lockup latch and every cell in shift
  order with its polarity. The format is in the integration notes, section Tester access.
- ``flow/mbist_sequence.py`` writes ``zircon_redm.mbist``: reset, the TAP steps, the control-port
  steps and one line for each of the 96 macros with its instance in the netlists.
- ``make gate-scan`` turns the map into an include of the testbench (``tests/scan_map.py``),
  drives each chain's pattern into the ``scan_in`` pin that the map names, reads every mapped
  cell after one full load and measures length and parity at the map's ``scan_out`` pin.
- ``make gate-mbist`` plays the sequence line by line through the TAP (``+port=csr`` plays the
  control-port lines instead). ``make gate-mbist-fault`` plants a stuck bit in grid bank 2 and
  queue bank 6 of ``u_stream5`` (``tests/faults/mbist_two_banks.txt``) and passes only if the
  sequence names exactly those two macros.
- ``make gate-scan-bad-maps`` runs the scan test on two wrong copies of the map and passes only if
  both fail: one with the pins of two chains of equal length swapped, one with a cell renamed.
- ``make handoff`` writes every view listed in the integration notes, section Hand-off views.

Netlists
--------

The release rebuild of commit 21406f4 had routed the partition and stitched the top, but not yet
routed the top, when these runs were made. We therefore ran on:

- the partition's final netlist, a copy of the rebuild's ``build/redm_stream/final.v`` with its
  ``final.odb``, ``final.spef``, ``final.gds`` and ``redm_stream.lef``;
- a stand-in for the top's final netlist, written by ``write_verilog -remove_cells
  TAPCELL_ASAP7_75t_L`` from a copy of the rebuild's ``build/zircon_redm/stitch.odb``. It has the
  stitched chains but no clock tree, hold buffers or routing.

Each target ran as ``make TARGET TOP_NETLIST=build/standin/zircon_redm.v
STREAM_NETLIST=build/redm_stream/final.v CHAIN_MAP=build/standin/zircon_redm.chains
MBIST_SEQUENCE=build/standin/zircon_redm.mbist``, single-threaded in Icarus, three at a time.

The first trials of the testbenches used a netlist written from the rebuild's top scan database,
before stitching, with the partition's stitched netlist, and a small top of our own around one
stitched partition. The figures below are from the netlists above unless said otherwise.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - Run
     - Result
     - Notes
   * - ``flow/scan_chains.py`` with ``--map``
     - SCAN CHAINS PASS
     - 32 chains of 1,507 to 1,509 flops (3, 13 and 16 chains), 48,269 scan flops, 39 lockup
       latches, 52 flops without scan
   * - ``make gate-scan``
     - SCAN-SHIFT PASS: 32 of 32 chains
     - every mapped cell held its bit after 1,509 edges, and each chain's length and parity at
       ``scan_out`` agreed with the map; Icarus, compile 804 s, run 5,108 s
   * - ``make gate-scan-bad-maps``
     - SCAN-MAP-FAULTS PASS: both wrong maps failed
     - pins of chains 0 and 4 swapped: 792 of 1,509 cells wrong in each of the two and no other
       chain; cell 754 of chain 9 renamed: the compile stopped on its name
   * - ``make gate-mbist``
     - MBIST-GATE PASS: 96 of 96 macros
     - done within 8,186 cycles, 25 polls through the TAP; Icarus, 2,180 s
   * - ``make gate-mbist-fault``
     - MBIST-FAULT PASS
     - macros 62 and 70, ``u_stream5/u_grid.g_bank[2]`` and ``u_stream5/u_out_queue.g_bank[6]``
       (``.u_sram.u_ram``), and no other; 1,806 s

The fault run's log::

    MBIST-GATE FAIL: line 23: result: DR read 0000001010000000000000001, expected 0000000000000000000000001 under mask 3ffffffffffffffffffffffff
    macro 62 u_stream5/u_grid.g_bank[2].u_sram.u_ram fakeram_256x128: FAIL (bit 1)
    macro 70 u_stream5/u_out_queue.g_bank[6].u_sram.u_ram fakeram7_128x64: FAIL (bit 1)
    MBIST-FAULT PASS: the sequence reports exactly the 2 planted macros

The scan run's compile took 804 s against about 60 s for the MBIST run, nearly all of it in
Icarus binding the 48,269 references of the map's include. The run itself shifts 3,147 cycles at
the 100 MHz shift rate.

Wrong inputs
------------

Each new check was seen to fail once:

- Scan map: on the stand-in, the map with two chains swapped failed on exactly those two chains
  after the load, and the renamed cell stopped the compile with the cell's name (see the table).
  On our small top both failed the same way.
- MBIST sequence: with the names of grid banks 2 and 3 of stream 5 swapped in the sequence, the
  fault run (on the scan-stage top) reported ``u_grid.g_bank[3]`` for the planted bank and ended
  ``MBIST-FAULT FAIL: the sequence does not report exactly the planted macros``.
- Merged GDS (``flow/zircon_redm/gds_check.py``): a small layout whose partition cell was empty,
  and one that placed it seven times, both failed. A top of our own that places the routed
  partition's GDS eight times passed (356,102 shapes of the partition's own on 11 layers and
  775,079 cell placements, the same as its GDS).
- Timing models (``flow/liberty_corners.py``): three equal views failed. The partition's views,
  written from the copied ``final.odb`` one corner a session, passed (9 clock-to-output arcs, the
  longest 464.5, 352 and 291.9 ps at SS, TT and FF).
- The top's timing model script stops if the constraints as read still set a driving cell. With
  the command left in force, it stopped with ``the constraints still set a driving cell``.

The SRAM models now take a list of faulty instances. With them, ``signoff run --only
lock,design,bench`` passed at both levels (17 and 15 items, its mbist_csr run with one stuck bit
among them), and Verilator lints both models clean with ``-Wall``.

The control-port lines of the sequence passed as well (``MBIST_PORT=csr``, 96 of 96, done within
7,700 cycles, 770 polls), on the stand-in (1,711 s) and on the scan-stage top.

Not run
-------

- ``make handoff`` as a whole, which needs the top's final database, GDS and SPEF. Its parts ran
  separately: the top's LEF and pin order on a copy of the rebuild's grid database, the top's
  timing models and the five mode SDC files on the stitched stand-in without parasitics (copies of
  the scripts without ``read_spef``), and the GDS check as above. The stand-in's models passed
  the corner check (10 clock-to-output arcs, the longest 1,090, 692.4 and 492.1 ps at SS, TT and
  FF, with ideal clocks and no wires).
- The gate-level runs on the top's final netlist, which holds the clock tree and hold buffers
  that the stand-in lacks.
- A tester's fixed wait of 460 ``tck`` cycles in place of the poll.

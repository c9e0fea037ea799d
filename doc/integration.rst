Zircon-REDM integration notes
=============================

Zircon-REDM is delivered as one hard block, ``zircon_redm``, about 740 by 296 um, placed once for
each 100 MHz carrier. Its eight ingress ports and its egress port lie on the south edge, and its
control, test, clock and reset pins on the west edge. This note gives what the chip must provide to
the block and what it can rely on. The ports and registers are specified in the interface
specification, the port timing budgets in Timing budgets, and the floorplan and power figures in the
plan.

No hand-off view has yet been written from a final database of the top. The file names below are
the ones that the flow writes.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 12 16 72

   * - Port
     - Frequency
     - What the chip provides
   * - ``clk``
     - 1,105.92 MHz
     - The core clock, nine times the 122.88 MHz sample rate.
   * - ``ctl_clk``
     - 552.96 MHz
     - ``clk`` divided by two in the chip's clock generator, with a 50% duty cycle and its rising
       edges on every second rising edge of ``clk``. Either parity is accepted.
   * - ``tck``
     - 25 MHz at most
     - The TAP clock, asynchronous to the other two.

The skew between the ``clk`` and ``ctl_clk`` pins must be at most 20 ps in either direction. The
block's timing constraints declare ``ctl_clk`` as generated from ``clk`` and add this skew to the
setup and hold uncertainty between the two clocks in every mode in which both run. The block cannot
see the chip's clock tree, and chip integration must check the skew at the block's pins at both
corners.

Test-mode clocking
------------------

The chip's test controller drives ``test_mode`` high for the whole of a scan test and ``scan_en``
high only during shift. The clock controller must follow these rules:

- In shift it drives ``clk``, ``ctl_clk`` and ``tck`` with the scan clock at 100 MHz. It passes the
  scan clock to ``ctl_clk`` undivided only while ``scan_en`` is high, so that the control flops in a
  chain shift on every pulse.
- Before the capture pulses it gives ``ctl_clk`` its divided functional clock again, in the phase
  specified above, and ``clk`` its functional clock. Capture is timed at the functional periods.
  A transition test that clocked ``ctl_clk`` undivided in capture would run the control domain at
  twice the frequency it was signed off for.
- ``tck`` never runs faster than 25 MHz outside shift.

``rst_n``, ``ctl_rst_n`` and ``trst_n`` must be held high for the whole of a scan test. While
``test_mode`` is high they drive their domains directly, and the shift and capture constraints
take them as constant. ``tms`` must be held high during a scan test. The TAP controller is not in the scan chains, and
this keeps it in Test-Logic-Reset, where the pattern generator expects it.

MBIST runs at the functional clocks and is started from the control port or the TAP. The sequence
is delivered with the views.

Tester access
-------------

The tester reaches the scan chains through the scan ports and MBIST through the TAP or the control
port. A scan test sets the pins and clocks as Test-mode clocking
above gives them: ``test_mode`` high throughout, ``scan_en`` high only in shift, the 100 MHz scan
clock on all three clock ports in shift (on ``ctl_clk`` undivided only while ``scan_en`` is high),
and the reset pins and ``tms`` held high.

The TAP flops are not in the chains. With ``test_mode`` high the clear from ``trst_n`` is held off,
so the TAP reaches Test-Logic-Reset only through ``tck``: five edges with ``tms`` high, which the
first load gives. Holding ``tms`` high keeps it there through shift and capture.

Chain k runs from ``scan_in[k]`` to ``scan_out[k]``. A load takes as many shift cycles as the
chain's length, which the chain map gives (up to about 1,509 cycles, 15.1 us at 100 MHz). Every scan flop
shifts on the rising edge of its clock. The map is a text file that the chain script writes from
the final netlists of both levels. It holds these lines, in shift order from ``scan_in``:

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - Line
     - Meaning
   * - ``chain K scan_in[K] scan_out[K] LENGTH PARITY``
     - Start of a chain, its pins, its length in scan flops, and ``inverting`` or
       ``non-inverting`` from ``scan_in`` to ``scan_out``.
   * - ``segment PLACE CLOCK EDGE COUNT``
     - A run of ``COUNT`` flops in ``top`` or in one partition (``u_stream0`` to ``u_stream7``) on
       the clock port ``CLOCK`` and edge ``EDGE``.
   * - ``cell POSITION PATH CELL POLARITY``
     - A scan flop, numbered from 0 next to ``scan_in``. ``PATH`` is the instance in the top's
       netlist or ``u_streamP/`` with the instance in the partition's netlist. ``POLARITY`` is 1
       where the flop stores the ``scan_in`` bit inverted.
   * - ``lockup PATH CELL CLOCK PHASE POLARITY``
     - A lockup latch between two segments, with its clock port and the phase (``low``) in which
       it is transparent. A latch adds no shift cycle.
   * - ``end``
     - End of the chain.

The bit shifted in first ends in the cell at position LENGTH - 1 after a full load.

For MBIST, ``test_mode`` and ``scan_en`` are low, ``clk`` and ``ctl_clk`` run at their functional
rates and ``tck`` at 25 MHz or less. After ``trst_n`` the TAP is in Test-Logic-Reset with IDCODE
selected. The MBIST sequence is a text file of steps that the tester plays in order:

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - Step
     - Meaning
   * - ``pin NAME VALUE``
     - Drive a static pin (``test_mode``, ``scan_en``, ``tms``, ``trst_n``, ``rst_n`` or
       ``ctl_rst_n``).
   * - ``clk N``
     - Wait N cycles of ``clk``.
   * - ``tap reset``
     - Five ``tck`` cycles with ``tms`` high, then one to Run-Test/Idle.
   * - ``tap ir LENGTH VALUE expect CAPTURE mask MASK``
     - Shift an instruction from Run-Test/Idle and back, comparing the captured bits under the
       mask. Values are hexadecimal and shifted LSB first.
   * - ``tap dr LENGTH VALUE [expect RESULT mask MASK]``
     - Shift a data register the same way.
   * - ``tap poll LENGTH VALUE expect RESULT mask MASK limit N``
     - Repeat the data-register scan until the result agrees, at most N times.
   * - ``csr write ADDRESS DATA``, ``csr read ADDRESS expect DATA mask MASK``,
       ``csr poll ADDRESS expect DATA mask MASK limit N``
     - The same through the AXI4-Lite control port.
   * - ``macro NUMBER PATH CELL tap BIT csr ADDRESS BIT expect 0``
     - One SRAM macro, its instance, its bit in ``MBIST_RESULT`` and in ``MBIST_RESULT0`` to ``2``,
       and the result of a good part.

A tester plays either the ``tap`` steps or the ``csr`` steps, and every other step in both cases.
The sequence starts with a full reset, starts MBIST with ``MBIST_START``, polls done and busy and
then reads all 98 bits of ``MBIST_RESULT``. The poll limits cover the 20,000-cycle bound of the
interface specification, section MBIST, at any ``tck`` up to 25 MHz. A tester without a match loop
can instead wait 460 ``tck`` cycles at 25 MHz in Run-Test/Idle, the bound and the synchronizers
between the clocks. A failing macro shows as a 1 in its bit, and its ``macro`` line names the
instance.

Resets
------

``rst_n``, ``ctl_rst_n`` and ``trst_n`` are each asynchronous at the pin, and the chip needs no
synchronizer of its own for them.

- ``rst_n`` and ``ctl_rst_n`` can be asserted and released at any time, with one exception:
  ``ctl_rst_n`` must not fall from the rise of ``rst_n`` until the core domain's release two ``clk``
  edges later. Each is released through the block's own synchronizer two edges of its clock after
  the pin rises. The domain's clock must be running when the pin rises, because the flops behind
  the synchronizer are reset synchronously in those two edges.
- ``trst_n`` puts the TAP in Test-Logic-Reset without ``tck``. It clears the TAP controller
  directly and must be released while ``tck`` is stopped or ``tms`` is high. The controller then
  stays in Test-Logic-Reset whatever the release time.

What each reset does, alone or together, is given in the interface specification, section Clocks
and resets. At power-up the chip must assert ``rst_n`` and ``ctl_rst_n`` together, which is the
only reset that clears the allocation table, and hold ``trst_n`` low until the TAP is needed.

The ready outputs of a domain fall in the same cycle as its reset pin. The chip can rely on no port
accepting a transfer while the logic behind it is in reset.

While ``test_mode`` is high, ``rst_n`` and ``ctl_rst_n`` drive their domains directly and are
controlled by the test controller. In test mode each reset pin must be held low for at least three
``clk`` cycles.

Power and bumps
---------------

The block has one supply, VDD and VSS. It is signed off at the SS corner (0.63 V, 100 C) and at
the FF corner. Its power grid is on M8 and M9 and is fed from a 50 um bump array over the
block, with VDD and VSS bumps alternating. The chip's bump array must be on this pitch and aligned
to the block's M9 straps.

The exact bump coordinates are left to the layout. The power-grid stage writes them to
``zircon_redm.bumps``, one bump per line with its net and the x and y of its centre in um from the
block's south-west corner. The block covers about 90 bump sites (estimate). Its peak current and its
split of the static drop limit are derived in the plan, section Power and IR drop. The block's drop
is measured from the bumps, so the drop in the package and the bumps themselves is part of the
chip's own budget.

Pin order
---------

The flow places every pin by query from the order rule below and writes the result to
``zircon_redm.pinorder``. It is a text file with one pin per line, in order along each edge, the
south edge first. Each line gives the edge (``S`` or ``W``), the pin name, the layer and the offset
of the pin's centre along the edge in um from the south-west corner.

The pins are placed in this order:

- The south edge holds ingress streams 0 to 7 from west to east, followed by the egress.
- Each ingress stream is ordered ``ing{i}_tdata``, ``ing{i}_tvalid``, ``ing{i}_tlast``,
  ``ing{i}_tuser``, ``ing{i}_tready``, the order of the partition's own ingress pins, at a pitch of
  0.192 um.
- The egress is ordered ``egr_tdata``, ``egr_tuser``, ``egr_tlast``, ``egr_tvalid``,
  ``egr_tready``, at a pitch of 0.144 um, starting 1 um east of ingress 7.
- The west edge holds, from south to north, the AXI4-Lite port (write address, write data, write
  response, read address, read data), then ``clk``, ``ctl_clk``, ``rst_n`` and ``ctl_rst_n``, then
  ``tck``, ``tms``, ``tdi``, ``tdo`` and ``trst_n``, and last ``scan_en``, ``test_mode``,
  ``scan_in`` and ``scan_out``.
- Every bus is bit-ascending, from west to east on the south edge and from south to north on the
  west edge.

The ingress pins of streams 2c and 2c+1 lie under column c of the partitions, over the span of the
partition pins that they feed: stream 2c starts at the x of its partition's first ingress pin and
stream 2c+1 follows it. The pins are therefore not spread evenly along the edge, and the file gives
the exact offsets.

Hand-off views
--------------

``make handoff`` writes every view from the final databases of both levels into
``build/handoff/`` (``flow/zircon_redm/handoff.sh``). It fails if the merged layout lacks the
partition's layout, if a level's three timing models are not each of their own corner, or if the
chain script finds a problem in the chains.

.. list-table::
   :header-rows: 1
   :widths: 20 36 44

   * - View
     - Files
     - Notes
   * - Layout
     - ``zircon_redm.gds``, ``redm_stream.gds``
     - The top with the eight partitions merged, checked to place ``redm_stream`` eight times with
       the same shapes and cells as the partition's own GDS. The SRAMs are the kit's ``fakeram``
       models, whose layout cells are empty. The chip must put real memory layouts of the same
       size and pins in their place.
   * - Abstracts
     - ``zircon_redm.lef``, ``redm_stream.lef``
     - Outline, pins and routing obstructions, every used layer blocked whole. The top's supply
       pins are its M9 straps, and the partition's are on M6. The partition's is the view written
       from its placed database, which the top was placed and routed against.
   * - Timing models
     - ``zircon_redm_ss.lib``, ``_tt``, ``_ff``, and the same for ``redm_stream``
     - One Liberty file per corner, each written in a session with only that corner loaded, from
       the constraints without input drivers and with the extracted parasitics. The top's models
       time the partitions by their own. Paths through the SRAMs rest on the typical-only SRAM
       model, derated by 10%, and are estimates at SS and FF.
   * - Netlists
     - ``zircon_redm.v``, ``redm_stream.v``
     - Final netlists with scan inserted, without fill and tap cells.
   * - Parasitics
     - ``zircon_redm_ss.spef``, ``_tt``, ``_ff``, and the same for ``redm_stream``
     - Extracted from the routed design. The kit has one extraction rule set, so the three files of
       a level hold the same extraction.
   * - Constraints
     - ``zircon_redm_func.sdc``, ``_shift``, ``_capture``, ``_mbist``, ``_tap``
     - One file per mode, as read on the final layout at SS.
   * - Pin order
     - ``zircon_redm.pinorder``
     - Described above.
   * - Bumps
     - ``zircon_redm.bumps``
     - Described above.
   * - Chain map
     - ``zircon_redm.chains``
     - Described in Tester access, traced from the final netlists. ``make gate-scan`` shifts
       through the chains as the map gives them.
   * - MBIST sequence
     - ``zircon_redm.mbist``
     - Described in Tester access, with the macro names of the final netlists.
       ``make gate-mbist`` plays it through the TAP on the final netlists.

The run record "Hand-off and test views" says which of these have been written and checked, and
on which databases.

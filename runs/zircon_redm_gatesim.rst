Top gate-level bench from random starts
=======================================

Sign-off's gatesim check on the release rebuild (top stages of commit 1121335) passed all 12 runs
on the top's synthesized netlist from all four starts, and on its final netlist from all ones and
the third random start. Every run on the final netlist failed from the first and second random
starts at the first ``clk`` edge. The release record names ``u_stream6`` for both, but only the
first start fails there, and the second fails in ``u_stream5``::

    run.test=workload.seed1.log
    [1000] %Error: redm_out_queue.sv:126: Assertion failed in zircon_redm_tb.dut.u_u_stream6.u_out_queue.unnamedblk4: 'assert' failed.
    run.test=workload.seed2.log
    [1000] %Error: redm_out_queue.sv:126: Assertion failed in zircon_redm_tb.dut.u_u_stream5.u_out_queue.unnamedblk4: 'assert' failed.

Cause
-----

The design is not at fault. The failure comes from the way the simulation treats asynchronous
clears at time 0 when every register starts from a random two-state value.

The reset of each partition passes through three asynchronously cleared flops. These are
``u_core_reset_sync.u_stage2`` (whose QN is ``core_sync_n``), the channel stage
``g_channel[p].u_reset`` (``channel_rst_n[p]`` is an OAI21 of its QN and ``test_mode``) and the
partition's own ``reset_n`` flop. The testbench drives ``rst_n``, ``ctl_rst_n`` and ``trst_n``
high at time 0 and low at 0.1 ns, holds ``test_mode`` and ``scan_en`` low from time 0, and first
raises ``clk`` at 1 ns. Sign-off models the kit's flops with an extra evaluation at power-up, but
the partition is simulated from its RTL, where ``reset_n`` is an ``always_ff`` on
``negedge rst_n`` and only sees an edge.

From the first random start the final netlist's flops begin as follows:

- ``u_stage1`` and ``u_stage2`` hold 1, so ``core_sync_n`` is low from the start.
- The channel stages hold 0. Verilator keeps the eight of them in one variable.
- In ``u_stream6`` the ``rst_n`` port starts at 0 and ``reset_n`` at 1.

At power-up the channel stages see their clear low and stay at 0. At 0.1 ns the synchronizer is
set, but it already holds 1, so neither ``core_sync_n`` nor any ``channel_rst_n`` ever changes.
The partitions whose port started at 1 see it fall as the netlist settles, and are cleared.
``u_stream6`` gets no edge, so its ``reset_n`` stays at 1 until the first ``clk`` edge, and the
queue check samples it there with random queue state (``hold_valid`` and ``write_valid`` of several
banks start at 1). On silicon the clears act on their level. ``core_sync_n`` low holds each channel
stage and each partition's ``reset_n`` at 0 with no edge needed.

From the second start ``u_stage1`` begins at 0. ``core_sync_n`` rises in the power-up step and
falls again at 0.1 ns, but the channel stages are already at 0 and see no ``clk`` edge in between,
so they stay at 0. ``u_stream5`` is the partition left uncleared.

From the third start ``u_stage2`` begins at 0. The channel stages take their D input of 1 at
power-up and fall in the same time step when ``u_stage2`` takes the 1 of ``u_stage1``. That real
falling edge on every ``channel_rst_n`` clears every partition. From all ones each port starts at
1 and falls as the netlist settles.

The cone is the same in both netlists, with the same cells and instance names (``_69539_``,
``_41078_``, ``_68914_``, ``u_core_reset_sync.u_stage1`` and ``u_stage2``,
``g_channel[6].u_reset.rst_n$_DFF_PN0_``). The final netlist adds only buffers and a tie cell for
each tied pin. Five placement buffers (``place14435`` to ``place14439``) drive the channel stage's
clear, where the synthesized netlist has one, and there are buffer chains on ``test_mode`` and on
the NAND2 of ``rst_n`` and ``test_mode``. No reset flop lost its clear, and the cone holds
no scan mux, lockup latch or hold buffer. The two netlists start differently because sign-off names
each flop's state variable after its place in the flattened netlist (``_s46348_0`` for
``u_stage2`` in the final netlist, ``_s38916_0`` in the synthesized one). Verilator draws each
start value from the seed and the variable's name. These names, and not the netlist, decide which
start fails.

Runs
----

We repeated single runs of ``reset_core`` with sign-off's own binaries from the release
rebuild, using the command line of each run's ``.cmd`` file with only the seed changed. From the
start values of the synchronizer, the channel stage and each partition's two variables, we
predicted which starts would fail. The prediction matched every run:

.. list-table::
   :header-rows: 1

   * - Netlist
     - Starts that fail (partition)
     - Starts that pass
   * - final
     - 1 (``u_stream6``), 2 (``u_stream5``), 8 (``u_stream0``), 11 (``u_stream6``, ingress check at
       ``redm_ingress.sv:252``)
     - 3 to 7, 9, 10, 12
   * - synthesized
     - 12 (``u_stream7``, ``redm_out_queue.sv:126``)
     - 1 to 11

The synthesized netlist fails in the same way once its synchronizer starts in reset, so this is
not a fault of the final netlist or of the flow. We then rebuilt the bench on the final netlist
(in the build folder, with the same Verilator options) with one change to a copy of the
partition's RTL. Its ``reset_n`` flop got the same power-up evaluation that sign-off gives the
kit's flops. ``reset_core`` then passed from starts 1, 2, 3, 8, 11 and 12, and ``workload`` from
start 1 (mu2 3,307 cycles). A first instrumented build with monitors on the reset nets passed from
start 1 and failed from start 2 in ``u_stream4``. This shows that the outcome also depends on the
simulator's scheduling at time 0.

The four-state reset check now also requires (commit 030829b) every partition's ``reset_n`` to be 0 with ``clk``
stopped, at power-up and in the core reset. On the final netlists it reads the QN of
``reset_n$_DFF_PN0_``. ``make gate-reset-fault`` ties that flop's clear off in a copy of the
partition's netlist and must see all eight partitions reported in both phases:

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``make gate-reset``, final netlists of the release rebuild
     - RESET-X PASS (Icarus, compile 53 s, run 320 s)
   * - ``make gate-reset-fault``, same netlists
     - RESET-X-FAULT PASS: RESET-X FAIL, 52 checks, among them all eight partitions in both phases
       (unknown at power-up, 1 in the core reset; compile 46 s, run 578 s)
   * - ``make ci-reset`` (RTL)
     - RESET-X PASS
   * - ``make ci-reset`` with the partition's ``reset_n`` cleared only on ``clk``, as before commit
       0eded23
     - RESET-X FAIL, 16 checks (every partition's reset unknown at power-up, 1 in the core reset)

The partition's netlist as its model
------------------------------------

Sign-off's gatesim takes a macro's ``model`` before its RTL (``signoff help function``, section
gatesim). The top's configuration now gives the ``redm_stream`` macro the partition's final
netlist, ``build/redm_stream/final.v``, through the variable ``stream_model``. The top's
gate-level runs then simulate the block as built: the top's netlist with eight copies of the
partition's netlist. Each partition's ``reset_n`` is then the kit's flop, with the power-up
evaluation that the other flops already have. The partition's netlist is judged against its RTL
at the partition's own level (its rtl, equiv and gatesim checks, 24 of 24 on the band's rebuild),
and the top's RTL bench, coverage and mutants still simulate the partition's RTL: their build
files name only the SRAM models, with or without the key.

The key needs the file to exist, and CI and ``make early`` run before the partition is routed, so
they pass ``-D stream_model=rtl/stream/redm_stream.sv``. A model that names a missing file fails
the design check (``error ports: macro redm_stream's model: there is no file ...``).

``signoff run --only gatesim -j 2`` on the release rebuild's netlists (top stages of commit
1121335, partition of commit 8260481), in 2,662 s. The configuration was a copy of the top's,
which was the same at that commit and at commit 0e55dfd, with the model line added and the name
``zircon_redm`` given::

    PASS  gatesim      24 of 24 items passed, 2662 s
            pass synth/test=workload: passes from seed1, seed2, seed3, ones
            ...
            pass final/test=workload: passes from seed1, seed2, seed3, ones
            pass final/test=reset_core: passes from seed1, seed2, seed3, ones

The same check without the key, run again just before on the same netlists, failed as before:
every run on the final netlist failed from the first and second random starts on the out-queue
check of ``u_stream6`` and ``u_stream5``. ``--only design,bench,macros`` with the key passed
(design 14 of 14, bench 17 of 17, macros 7 of 7), and ``--only design,bench`` with the RTL as the
model passed too.

Not done
--------

- The gatesim row has left ``signoff/pending``. The four-state check stays beside it.
- The run above used the release rebuild's netlists, before the band. The top's whole sign-off
  run on the band's rebuild repeats it on that rebuild's netlists.
- Nothing in the RTL, the top's testbench, the netlists or the flow changed, so no stage needs to
  rerun.

Cells at first synthesis
========================

Both levels were synthesized from commit ``c683788`` (the first full RTL) with the ORFS settings
in ``flow/orfs``: slow corner, LVT first with RVT and SLVT, no adder map, ``SYNTH_ARGS = -noabc``,
``ABC_AREA = 0`` and ``DFFHQx4`` and ``DFFLQx4`` among the cells not used. The partition was
synthesized alone and the top with ``redm_stream`` as a black box. The counts are Yosys's
``stat`` after mapping (``make stream-synth`` and ``make top-synth``).

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Of which flops
     - Buffers and ties
     - SLVT share
     - Macros
     - Cell area (um2)
     - Limit (cells)
   * - ``redm_stream``
     - 29,178
     - 4,592
     - 2,235
     - 13.7%
     - 12 SRAMs
     - 3,407
     - 48,000
   * - ``zircon_redm``
     - 43,065
     - 10,539
     - 2,868
     - 11.8%
     - 8 partitions
     - 6,093
     - 36,000

The cell column leaves out the macros. Every flop of the partition is a ``DFFHQNx1``, which the
scan stage replaces by ``SDFHx1``. The top also holds 26 ``DFFASRHQNx1`` (reset synchronizers and
TAP state), which have no scan twin.

The top is 2.1 times the architecture's estimate of 20,500 cells, and half of its cell area is
flops (10,539). The partition is 1.3 times its estimate of 22,800. Both stay under the locked
figures, and the top is within the 1.5 times that sign-off allows. The top's flop count is the
first place to look if its area or the channels become a problem.

RTL freeze
==========

The RTL of both levels is frozen at commit 6646f27, whose last change split the egress stall
buffer into a slice beside each partition. From this point an RTL change needs a reason from a
report, a review or a failing test, and its commit must give that reason.

State of the RTL at the freeze:

.. list-table::
   :header-rows: 1

   * - Check
     - Partition
     - Top
   * - Bench (``--only lock,design,bench``)
     - 13 of 13 items
     - 15 of 15 items (su 1,669, mu2 3,307, MBIST 7,698 cycles)
   * - Mutants caught (``--only mutants``)
     - 27 of 30, 17 of 20 (whole run at commit 8382e6e)
     - 26 of 30, 18 of 20
   * - Line and branch coverage (``--only coverage``)
     - 99.8% and 99.1%
     - 99.3% and 95.6%
   * - Gate-level runs (``--only gatesim``)
     - 20 of 20 on the synthesized and final netlists
     - not run

The coverage holes that remain are listed by sign-off in ``coverage/uncovered.txt``. None is
excluded, so no exclusion needs a reason. From the freeze on, ``make ci`` runs coverage at both
levels with the bench and the mutants.

The bench, the models and the test cases are not frozen. Two changes to them came with the first
whole sign-off run of the partition, both recorded in the run record "Partition clock tree and
routing": the SRAM models find their instance in a flattened netlist, and the run ``mbist_csr``
holds the core in reset while it raises ``scan_en`` in functional mode.

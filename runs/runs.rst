Flow runs
=========

Each row is one run of a flow stage. Timing is at SS with ideal clocks, the derates of the
constraints and wire RC from placement. Overflow is the global placer's final figure. No run has
been routed yet, so there is no DRC count. Area is OpenROAD's design area (cells, taps and macros)
and its utilization of the core.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area
   * - ``redm_stream`` placement, first (commit ``9df24fd``)
     - detailed placement
     - -17.75
     - -33.95
     - -7.48
     - 0.099
     - not routed
     - 12,616 um2, 54%
   * - ``redm_stream`` placement with timing repair
     - detailed placement
     - 48.90
     - 0
     - -7.48
     - 0.099
     - not routed
     - 12,616 um2, 54%
   * - ``zircon_redm`` power grid, M9 pitch 10 um
     - stopped in pdngen (PDN-0175)
     -
     -
     -
     -
     -
     -
   * - ``zircon_redm`` power grid, offset to strap edge
     - grid built, bumps off their straps
     -
     -
     -
     -
     -
     -
   * - ``zircon_redm`` power grid, offset to strap centre
     - grid built, every bump on a strap of its net
     -
     -
     -
     -
     -
     -
   * - ``zircon_redm`` placement, 43,065 cells
     - detailed placement, stopped at the group report
     -
     -
     -
     - 0.100
     - not routed
     -
   * - ``zircon_redm`` placement, 40,579 cells
     - detailed placement
     - -266.89
     - -63,692
     - 15.10
     - 0.100
     - not routed
     - 200,311 um2, 85%
   * - ``zircon_redm`` placement, 40,579 cells, egress register and reset regions
     - detailed placement
     - -436.67
     - -106,660
     - 18.27
     - 0.100
     - not routed
     - 200,601 um2, 85%
   * - ``zircon_redm`` placement, 40,821 cells
     - detailed placement
     - -284.30
     - -86,436
     - 16.39
     - 0.098
     - not routed
     - 200,339 um2, 85%
   * - ``zircon_redm`` placement, 40,821 cells, synchronizer regions
     - detailed placement
     - -651.72
     - -200,697
     - 18.73
     - 0.098
     - not routed
     - 200,749 um2, 85%
   * - ``zircon_redm`` placement, 40,821 cells, synchronizers moved after global placement
     - detailed placement
     - -271.06
     - -86,035
     - 16.39
     - 0.098
     - not routed
     - 200,348 um2, 85%
   * - ``zircon_redm`` placement, 41,956 cells, channel stages kept, timing repair, no region (scratch)
     - detailed placement
     - -157.44
     - -41,616
     - 21.64
     - 0.099
     - not routed
     - 200,572 um2, 85%
   * - ``zircon_redm`` placement, 41,956 cells, channel stages kept, timing repair, egress region
     - stopped in detailed placement after 11 minutes
     -
     -
     -
     - 0.098
     - not routed
     -
   * - ``zircon_redm`` placement, 41,956 cells, channel stages kept, timing repair (stage)
     - detailed placement
     - -157.44
     - -41,616
     - 21.64
     - 0.099
     - not routed
     - 200,572 um2, 85%

   * - ``zircon_redm`` placement, 43,363 cells, output registers taking turns
     - detailed placement
     - 43.81
     - 0
     - 21.52
     - 0.099
     - not routed
     - 200,968 um2, 85%
   * - ``zircon_redm`` placement, 43,363 cells, tie cells per load
     - detailed placement
     - 43.81
     - 0
     - 21.52
     - 0.099
     - not routed
     - 200,970 um2, 85%

The first top placement ran on the netlist of commit ``9df24fd`` and stopped after detailed
placement, because the group report's pattern did not match the escaped names of the channel
stages, so it wrote no database and no timing. The later runs are on newer netlists, as the RTL
changed in between. The last two are on the netlist that keeps the eight broadcast stages apart and
registers the control port. The scratch run without a region wrote to a folder of its own, and the
stage then gave the same figures.

``make ci`` passed from an empty build folder in 2,332 s on 8 cores. About a third of that is the two
function runs (mutants took 141 s and 457 s), and the rest is both levels through placement and the
two early runs (about 90 s and 170 s). That run placed the top with the synchronizer regions. The
stage that replaced them takes about the same time.

Records of the runs that decided something:

- Partition placement: timing repair
- Top power grid and bumps
- Top placement

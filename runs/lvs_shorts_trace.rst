LVS shorts of the top's first clean route
=========================================

The partition ``redm_stream`` is 179.712 by 138.240 um with a 1.08 um margin between its core and
its die edge. The top reads it through its abstract, written by ``flow/redm_stream/lef.tcl`` from
the placed database so that the top need not wait for the partition's route. On the top's first
clean route (run record "Rebuild with the partition's M6 band", section Sign-off on the route
itself) sign-off's lvs traced five shorts through the GDS's metal and its drc one V2.S.1 marker,
while the router had reported no marker. This note traces all six to one cause and gives the fix.

We read the top's first clean route (final database, DEF and merged GDS), the partition's final
database and GDS, and the partition's abstract of that build. Net shapes, vias and the router's
patches came from the databases and DEFs, and every top shape on M1 to M6 that lies over a
partition instance was tested against the partition's own GDS shapes with KLayout. Sign-off's
checks were not rerun.

Cause
-----

The abstract blocks M1 to M5 over (1.08, 0) to (178.632, 137.183) um and M6 from 37.548 um,
which is the extent of the placed partition: core, grid and pins. The partition's route stage
routes over the whole die, and its router later put 1,287 wire and via shapes and 32 patches on
M2 to M6 into the east and north margins, up to x = 179.603 um and y = 137.984 um. To the top's router those
margins were free, and it used them heavily: 1,062 top nets run about 40.6 mm of wire in the
margins of the eight partitions (10.7 mm east, 17.7 mm north, 12.2 mm west, where the partition
has no metal).

Over partition metal the two routes overlap. 141 top nets overlap 225 of the partition's own nets
(counted per instance) at 1,575 places, all beyond the abstract's blockages, none in the M6
band:

.. list-table:: Overlaps of top wires with partition metal
   :header-rows: 1

   * - Margin and layer
     - Overlaps
   * - East, M3
     - 479
   * - East, M5
     - 662
   * - North, M2
     - 324
   * - North, M4
     - 110

The overlaps are partial on M3 for the partitions at x = 12.0, 203.712 and 587.136 um (6 nm of
an 18 nm wire), because those origins lie 12 nm off the top's 36 nm M3 grid. Only
``u_stream4`` sits on the grid. This has no part in the shorts and was left alone.

Sign-off's five groups follow the partition instances. Every net that a group names overlaps
metal of one instance, and group 1 takes in two instances because ``net13034`` overlaps both
``u_stream0`` and ``u_stream2``. The partition's own nets named below come from its final
database.

.. list-table:: Where the named nets meet partition metal (top coordinates, um)
   :header-rows: 1
   :widths: 10 22 8 30 30

   * - Short
     - Top net
     - Layer
     - Wire track and overlap span
     - Partition net
   * - 1
     - ``_30284_``
     - M2
     - y 149.958 to 149.976, x 153.283 to 164.303
     - ``u_stream0`` ``_13111_``
   * - 1
     - ``_30305_``
     - M2
     - y 149.922 to 149.940, x 151.843 to 171.539
     - ``u_stream0`` ``net1778``
   * - 1
     - ``_36015_``
     - M2
     - y 149.616 to 149.634, x 161.203 to 164.195
     - ``u_stream0`` ``_13073_``
   * - 1
     - ``net12543``
     - M5
     - x 383.280 to 383.304, y 63.301 to 128.651
     - ``u_stream2`` ``net5286``, ``u_out_queue.g_bank[7].u_sram.rdata[7]``
   * - 1
     - ``net13034``
     - M4
     - y 149.376 to 149.400, x 144.253 to 163.907 and 231.253 to 240.293
     - ``u_stream0`` ``_13093_``, ``u_stream2`` ``net1915``
   * - 2
     - ``_28194_``
     - M3
     - x 190.980 to 190.998, y 210.871 to 239.165
     - ``u_stream1`` ``net5340``, ``net5258``, ``net5256``, ``net5310``, ``rdata[47]`` of queue bank 4
   * - 2
     - ``_28376_``
     - M3
     - x 191.196 to 191.214, y 211.015 to 246.365
     - ``u_stream1`` ``net1469``, ``rdata[47]`` of queue bank 4
   * - 2
     - ``net17805``
     - M3
     - x 190.692 to 190.710, y 209.371 to 252.209
     - ``u_stream1`` ``net1622``, ``delaynet_4_core_clk``
   * - 2
     - ``net17863``
     - M3
     - x 191.088 to 191.106, y 225.487 to 253.565
     - ``u_stream1`` ``net5258``, ``net1830``
   * - 3
     - ``_37407_``
     - M2
     - y 149.490 to 149.508, x 413.419 to 431.159
     - ``u_stream4`` ``u_grid.g_bank[0].u_sram.ram_addr[5]``
   * - 3
     - ``g_channel[3].u_slice.head_data[9]``
     - M2
     - y 149.958 to 149.976, x 522.211 to 547.727
     - ``u_stream4`` ``_13111_``
   * - 3
     - ``net12626``
     - M4
     - y 149.424 to 149.448, x 445.765 to 471.443
     - ``u_stream4`` ``net1914``, ``sram_clknet_148``
   * - 3
     - ``net13265``
     - M5
     - x 574.272 to 574.296, y 66.085 to 106.891
     - ``u_stream4`` ``_13450_``, ``net6836``, ``rdata[37]``, ``[45]`` and ``[55]`` of queue bank 4
   * - 4
     - ``net12497``
     - M5
     - x 765.840 to 765.864, y 60.901 to 91.851
     - ``u_stream6`` ``net5383``
   * - 4
     - ``net13733``
     - M4
     - y 149.568 to 149.592, x 662.389 to 679.181
     - ``u_stream6`` ``net1607``
   * - 4
     - ``net13739``
     - M2
     - y 149.616 to 149.634, x 677.815 to 739.331
     - ``u_stream6`` ``net1404``, ``_13073_``
   * - 4
     - ``net13751``
     - M2
     - y 149.652 to 149.670, x 722.059 to 740.195
     - ``u_stream6`` ``_14213_``
   * - 5
     - ``net18558``
     - M3
     - x 766.332 to 766.350, y 211.015 to 220.397
     - ``u_stream7`` ``net1469``

Shorts 1, 3 and 4 lie on horizontal wires in the north margin of the front row, on the middle
channel's side, and shorts 2 and 5 and the M5 wires of 1, 3 and 4 on vertical wires in an east
margin. ``net12497`` is the ingress ``ing_tdata[125]`` of ``u_stream7``, but it meets
``u_stream6``: its M5 climbs that partition's east margin on its way to the back row.
``net17805`` overlaps a clock net of ``u_stream1``.

The V2.S.1 marker
-----------------

The marker at (422.14, 149.72) um lies in the north margin of ``u_stream4`` (partition y 137.72
um). Two V2 cuts stand on the same M3 track, 15 nm apart edge to edge (33 nm centre to centre):

.. list-table:: Cuts at the marker
   :header-rows: 1

   * - Cut centre (um)
     - Net
     - Placed by
   * - (422.145, 149.733)
     - top ``net14336``, end of its M2 wire from x = 407.736 um, M3 north to 154.530 um
     - the top's detailed router
   * - (422.145, 149.700)
     - ``u_stream4`` ``net1916``, end of its M2 wire to x = 462.978 um, M3 south to 144.675 um
     - the partition's router

The two M2 wires stand 15 nm apart where they face each other (the kit's M2 spacing is 18 nm),
and the M3 line ends 15 nm apart, their via pads 5 nm. The top's router could not see
``net1916`` for the same reason as above.

Fix
---

``flow/redm_stream/lef.tcl`` now widens the abstract's blockages on M1 to M6 to the die outline,
M6 still from 37.548 um so that the band stays open (commit 8cfdab5). The placed database of the
partition is unchanged, so the new abstract differs in six lines::

    <      RECT  1.08 0 178.632 137.183 ;
    >      RECT   0 0 179.712 138.240 ;
    <      RECT  1.08 37.548 178.632 137.183 ;
    >      RECT   0 37.548 179.712 138.240 ;

The other way, a routing blockage over the margins in the partition's route stage, would keep the
40.6 mm of margin for the top, but it reroutes the signed-off partition and still leaves the
abstract's blockages short of where the partition's router may go.

To price the lost margins we widened the partition master's blockages the same way in a copy of
the top's clock-tree database and ran ``flow/zircon_redm/global_route.tcl`` on it at two
threads (commit 8cfdab5). The top's placement was not run again.

.. list-table:: Top global route on the same clock-tree database
   :header-rows: 1

   * - Figure
     - Abstract of the first clean route
     - Abstract to the die edge
   * - Routing resources
     - 10,962,955
     - 10,428,311
   * - Overflow, M2 / M4 / M6
     - 10 / 40 / 5
     - 10 / 58 / 15
   * - Overflow, total
     - 55
     - 83
   * - Congested gcell edges in the report
     - 28
     - 32
   * - Wire length
     - 1,029,938 um
     - 1,036,616 um
   * - Middle channel at the column 2/3 cut, M2 / M4 / M6
     - 241/311, 139/250, 66/187
     - 247/311, 133/250, 60/187

The congested gcells stay where they were, in the south channel at the ingress of streams 6 and 7
(x = 625 to 700 um, y below 35 um). The margins cost 4.9% of the resources, and the middle and
north channels take their wires without overflow.

The new abstract changes the top from its synthesis, which reads it, and every top database
carries the master's blockages from there on. The rebuild is ``stream-lef`` (seconds) and the top
from synthesis through the route, ECO and final stage. The partition's route, GDS, views and
sign-off are unchanged.

Check
-----

``make check-abstract`` (``flow/redm_stream/abstract_check.py``) requires every shape of the
partition's final GDS on M1 to M9 to lie under a pin or an obstruction of its layer in the
abstract. It needs only the partition's GDS, so it can run before the top's route, and it runs
with the sign-off steps. On the partition's final GDS of this build it fails against the abstract
of the first clean route::

    M2: 75 areas beyond the abstract, 18.8726 um2, within (17.851, 47.430) to (179.411, 137.979)
    M3: 139 areas beyond the abstract, 10.0205 um2, within (17.856, 47.131) to (179.406, 137.984)
    M4: 83 areas beyond the abstract, 8.0326 um2, within (27.541, 46.560) to (179.603, 137.784)
    M5: 101 areas beyond the abstract, 15.2600 um2, within (27.552, 46.549) to (179.592, 137.603)
    M6: 100 areas beyond the abstract, 1.8329 um2, within (133.477, 49.856) to (179.603, 137.248)
    ABSTRACT-CHECK FAIL: 498 areas of redm_stream metal lie beyond the pins and obstructions of ...

It passes against the abstract that the new ``lef.tcl`` writes from the same placed database
(2,183,442 shapes), and fails on a missing abstract and on a cell that the abstract lacks.

Not done
--------

- The top was not rebuilt or routed with the new abstract, so neither sign-off's lvs nor its drc
  has judged the fix. The detailed route will have to absorb 83 overflow edges, not 55.
- Top nets were tested against partition metal only. Contacts between top nets through cell
  GDS were not searched over the die. A connectivity extraction of the window around short 1
  found ``_30284_`` meeting only ``_13111_`` of ``u_stream0`` and its own cell pins.
- The check reads metal layers only. Cuts under blocked metal on both sides are not tested.
- The GDS merge of the first clean route warned that the DEF's special wires on M1 to M9 have
  no layer mapping. We did not follow this up.

Rebuild on the corrected abstract
---------------------------------

``make top-eco`` on a fresh clone of commit 09a85fb, with the partition's stages of the rebuild
with the M6 band copied in, reran the partition's abstract and the top from its synthesis. The
partition's ECO ran again under the new ECO script and its final stage and views found their
inputs unchanged. The top's placement and clock tree gave the same figures as before the fix
(setup -103.87 ps and hold -58.98 ps at the tree stage, 2,842 hold buffers), since the abstract's
blockages change only what the router sees. Its global route leaves 47 gcell edges of overflow,
against 55 on the old abstract::

    Total         10428233       1598574           15.33%             3 /  0 / 47
    global_route.tcl: 24 congested gcell edges left, see build/zircon_redm/global_route_congestion.rpt

Its detailed route at twelve threads left 26,184 markers after its first pass and 3,555 after its
second (24,804 and 3,075 on the old abstract), and was in its third pass when this note was last
changed, so sign-off's lvs and drc have not judged the fix yet.

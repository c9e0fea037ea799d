Top power grid and bumps
========================

The top is fed from a 50 um bump array over the die, with VDD and VSS alternating along every row
and column. ``flow/zircon_redm/bumps.py`` derives the array from the floorplan's die and writes
``build/zircon_redm/zircon_redm.bumps`` (``make top-bumps``). The grid stage reads that file, so
the bumps and the M9 straps cannot drift apart.

Bumps
-----

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 768.528 x 308.880 um
   * - Array
     - 15 columns x 6 rows, 50 um pitch, 90 bumps (45 VDD, 45 VSS)
   * - First bump (south-west, VDD)
     - (34.240, 29.440) um
   * - Edge clearance
     - at least 25 um from bump centre to die edge

Grid
----

.. list-table::
   :header-rows: 1

   * - Layer
     - Width (um)
     - Pitch of a VDD/VSS pair (um)
     - Use
   * - M1, M2
     - 0.018
     - 0.54 (rails)
     - channel rows
   * - M5
     - 0.12
     - 5.4
     - channels, cut around the partitions
   * - M6
     - 0.288
     - 5.4
     - channels, cut around the partitions
   * - M7
     - 0.544
     - 10.8
     - over the whole die, takes the partitions' M6 supply pins
   * - M8
     - 1.6
     - 10.0
     - over the whole die
   * - M9
     - 1.6
     - 12.5
     - over the whole die, supply pins of the top

Each bump column has an M9 pair under it, VDD 3 um west and VSS 3 um east of the bump centre, so
that both straps lie under a 16 um pad and each bump lands on a strap of its own net. Every fourth
pair carries bumps. The partitions are joined by a macro grid that only connects their M6 bars to
the M7 straps. The V6 and V8 arrays use cut pitches of 0.078 and 0.114 um, because pdngen's
default arrays break the spacing rules of the deck above M6.

Runs
----

The first grid run asked for M9 pairs at a 10 um pitch and stopped::

    [ERROR PDN-0175] Pitch 10.0000 is too small for, must be atleast 12.0000

A pair of 1.6 um straps 4.4 um apart needs 12 um. We took 12.5 um, which puts exactly four pairs
in a bump pitch.

The second run placed the pairs, but with VSS first and 5.2 um east of where we meant them, so the
VSS bump at x = 84.24 um had its strap 8.7 um away, at the edge of its pad. pdngen counts the offset
from the core edge to the centre of the first strap, not to its edge, and starts with ground. The
script now gives the offset to the centre and ``-starts_with POWER``, and checks every bump against
the M9 shapes of its net after pdngen. The third run passed that check::

    [INFO PSM-0040] All shapes on net VDD are connected.
    [INFO PSM-0040] All shapes on net VSS are connected.
    pdn.tcl: 90 bumps, each over an M9 strap of its net

pdngen takes about 2.5 minutes on 8 threads.

For the drop analysis, the stage also writes ``build/zircon_redm/power_sources.toml``, three feed
points on the strap under each pad (at the bump and 6 um either side). These are meant for the
``[power]`` sources of the top's sign-off configuration.

Not checked
-----------

- Static drop has not been run. M8 and M9 have no resistance in the platform, so OpenROAD's own
  analysis stops there (PSM-0021) unless they get a ``set_layer_rc``, and sign-off's ``ir`` check
  needs the feed points above in its configuration.
- The via arrays have not been through DRC yet.

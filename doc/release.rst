Bishkek-Dslash 1.0 release notes
================================

Release 1.0 delivers ``dslash_top``, the even-odd Wilson-clover operator
engine, in ASAP7 for 1.0 GHz at the slow corner, with sixteen placed
instances of the hardened tile ``dslash_tile``, eight ``fakeram_256x64`` banks,
the control logic and the crossbar. It is built from commit 43a21be. The
release run (``release-1.0``, see ``runs/2026-12-23-release-1.0.rst``) made
every result of both levels from a clean checkout of that commit with an
empty build folder, in one ``make signoff`` whose two sign-off runs used the
release bars.

The top is not signed off. The tile passes the sign-off with the release
bars, and the top passes every sign-off check but slack. The slack misses
come from a fault of the sign-off's extraction on the clock's wide wires and
are listed as open, with flat timing on the layout's extraction standing in.

What is signed off
------------------

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - figures
   * - ``dslash_tile``
     - SIGNOFF PASS with the release bars, 28 checks
     - setup +50.9 ps at SS, hold +13.1 ps at FF, static drop 0.34%,
       12.5 mW on the workload at TT
   * - ``dslash_top``
     - SIGNOFF FAIL on slack alone, 29 checks pass
     - sign-off slack -4.9 ps (setup, SS) and -18.2 ps (hold, FF) at the
       tile pins; flat timing +14.3 ps and +10.1 ps; static drop 1.85%;
       314.9 mW on the workload at TT; DRC and LVS clean

The project's own checks all passed in the release run: floorplan, scan
shift simulation, reset simulation, flat timing with the clock figures at SS
and FF, SLVT share and the mutant proofs. The clock reaches the tile
registers in 565.4 ps at SS (limit 595 ps) with 87.9 ps of skew (limit
100 ps).

Views
-----

``make views`` wrote every hand-off view of both levels from the release
run's databases and read each back: GDS, LEF abstracts, Liberty at SS, TT and
FF, the signed-off and the physical netlists, SPEF at each corner, standalone
SDC by mode and corner, and the reports. *Integration notes for
Bishkek-Dslash*, section Views, describes each one. The views are built, not
committed, so you make them again with ``make signoff`` from this commit.

Known limits
------------

* The figures that pass through the banks rest on the kit's typical-only
  SRAM model and are estimates (*Integration notes for Bishkek-Dslash*,
  section Estimates from the SRAM model).
* The banks are empty cells in the GDS, because the kit gives them no layout.
* The clock structure is built for 16 tiles. A 12-tile top would need
  another split at the H-tree's center.
* The sign-off's drc check reads a sample of windows, and no record shows a
  DRC run over the whole merged GDS. The antenna check is not applicable at
  either level.

Open items
----------

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - the top's slack in sign-off, a fault of the sign-off's extraction,
       which takes the 0.16 um clock wires at minimum width
     - hold -18.2 ps at FF into the tiles (497 endpoints), setup -4.9 ps at
       SS out of them (2 endpoints); flat timing passes
   * - global route overflow at both levels; detailed routing closes with no
       marker
     - 48 gcell edges at the top, 14 at the tile, none short of tracks
   * - mutation survivor 25, decided by neither a test nor a proof
     - 1 of the 6 survivors of the sign-off's mutant check
   * - the fast timing view of the tile is optimistic on the hold of two
       scan inputs, found after the release run by a comparison of every
       view pin with flat timing
     - up to 2.77 ps at ``scan_in[3]`` and 1.41 ps at ``scan_in[2]``; their
       hold slack is 52.3 ps or more
   * - the flow's 30 ps hold margin on the top's inputs
     - kept; its reason is given beside the constraint

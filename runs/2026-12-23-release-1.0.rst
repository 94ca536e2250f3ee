Release 1.0: one make signoff from a clean checkout with the release bars
========================================================================

Run ``release-1.0``: a fresh clone of the repository at commit 43a21be with an
empty build folder, ``make signoff THREADS=8 SIGNOFF_ARGS=--release``, one call
with no stop, from 09:40 to 11:26 (1 hour 46 minutes). Both sign-off runs of
the call were therefore ``signoff run --release`` runs, under which nothing may
stay open. Synthesis, the layout of both levels, the pictures and the own
checks took about 13 minutes, the tile's sign-off 15, the top's 66 (most of it
in drc) and ``make views`` 12 (``views: all views written and read back in
732 s``). The call exits 2, because the top's sign-off failed.

Commit 43a21be builds the same inputs as commit 5f86de8 of run ``top-route-6``
except one comment in the flow constraints, and every figure below equals that
run's to the last digit. The sign-off's record check, which holds the main
figures to ``runs/signoff.csv``, passed at both levels.

.. list-table::
   :header-rows: 1

   * - figure
     - top-route-6
     - release-1.0
   * - tile sign-off
     - SIGNOFF PASS, 27 checks, setup +50.9 ps, hold +13.1 ps
     - SIGNOFF PASS under the release bars, 28 checks (record too), setup
       +50.9 ps, hold +13.1 ps
   * - top sign-off
     - SIGNOFF FAIL on slack alone, 28 checks pass
     - SIGNOFF FAIL on slack alone, 29 checks pass (record too)
   * - top slack in sign-off
     - setup -4.9 ps (SS, 2 endpoints), hold -18.2 ps (FF, 497 endpoints)
     - the same
   * - static drop, top and tile (VDD)
     - 1.85%, 0.34%
     - 1.85%, 0.34%
   * - power on the workload at TT, top and tile
     - 314.9 mW, 12.5 mW
     - 314.9 mW, 12.5 mW
   * - flat timing, setup at SS and hold at FF
     - +14.3 ps, +10.1 ps
     - +14.3 ps, +10.1 ps
   * - insertion at SS to tile and top registers, skew (flat)
     - 565.4 ps, 533.4 ps, 87.9 ps
     - 565.4 ps, 533.4 ps, 87.9 ps
   * - tile pins at SS, latest and late spread (flat)
     - 338.7 ps, 10.7 ps
     - 338.7 ps, 10.7 ps
   * - own checks
     - PASS
     - PASS
   * - views
     - all written and read back
     - all written and read back

Own checks excerpt::

   PASS worst setup slack of the top: 14.3 ps, limit at least 0 ps
   PASS worst hold slack of the top: 10.1 ps, limit at least 0 ps
   PASS spine to tile hold: 10.6 ps, limit at least 0 ps
   PASS insertion to the tile registers: 565.4 ps, limit at most 595 ps
   PASS skew over all tile registers: 87.9 ps, limit at most 100 ps
   PASS spread across the tile clock pins, late arrivals: 10.7 ps, limit at most 15 ps
   mutant-proofs: mutant 3 proved by induction under its assumption
   own-checks: PASS

Tile sign-off excerpt::

   PASS  drc          3 of 3 items passed, 772 s
   PASS  mutants      2 of 2 items passed, 874 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS dslash_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Top sign-off excerpt::

   FAIL  slack        39 of 42 items passed, 631 s
         fail setup/func/SS: -0.00493 ns (at least 0), gen_tile[1].u_tile/out_data[16] to
           u_crossbar.g_column[0].g_slot[1].word[16]$_DFF_P_/D; 2 of 33410 endpoints miss
         fail hold/func/FF: -0.018157 ns (at least 0), u_spinor_distributor.g_tile[8].data_3_n[2]$_DFF_P_/QN
           to gen_tile[8].u_tile/spw_data[2]; 497 of 33410 endpoints miss
   PASS  drc          3 of 3 items passed, 3941 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL dslash_top (not signed off): 29 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults

The top's slack item carries the pending row of the sign-off's extraction
fault (``signoff/pending``, reason starting with ``tool:``). Without the
release bars that row would make the verdict OPEN. The release bars allow no
open item, so the verdict is FAIL. The sign-off command was the same version
(1.6d) as in run ``top-route-6``, and the fault was seen again: the top's
slack is the same, at the same endpoints.

What failed or was not run
--------------------------

* The top's sign-off failed on slack, for the cause recorded in run
  ``top-route-6`` (the wide clock wires taken at minimum width). Flat timing
  on the layout's extraction stands in and passed.
* The global route's overflow (48 gcell edges at the top, 14 at the tile)
  and mutation survivor 25 stay in ``signoff/pending``.
* A full comparison of the tile's views against flat timing was not part of
  this run. It was made afterwards on a build of the same commit (run
  ``top-route-7``) and found the fast view up to 2.77 ps optimistic on the
  hold of ``scan_in[3]`` of every tile instance, where flat timing reads a
  hold slack of 52.3 ps or more.

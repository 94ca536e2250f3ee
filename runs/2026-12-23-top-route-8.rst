Pin buffers and the view check in one make signoff from a clean checkout
========================================================================

Run ``top-route-8``: a fresh clone of the repository at commit 88d019e with
an empty build folder, ``make signoff THREADS=8 SIGNOFF_ARGS=--record``, one
call with no stop, from 15:32 to 17:35 (2 hours 3 minutes). Synthesis, the
layouts of both levels, the pictures and the project's own checks took about
14 minutes, the tile's sign-off 18, the top's 74 (most of it in drc) and
``make views`` 17 (``views: all views written and read back in 1011 s``). The
call exits 0: every own check passed, the tile signed off, and the top's
only open check is the slack that ``signoff/pending`` lists as a fault of the
sign-off's extraction (``SIGNOFF OPEN``, not signed off).

It is the first whole run with the repair stage that reads the constraints
again after extraction (6410d9e), the pin buffers (430b060) and the view
check in the own checks (aad8cc9). Its layouts and flat figures equal those
of the 4-thread trial of ``top-route-7`` to the last digit, so the layout
flow gives the same result at 4 and 8 threads.

.. image:: pictures/top-route-8/top_final.png
   :width: 640px

.. list-table::
   :header-rows: 1

   * - figure
     - release-1.0
     - top-route-8
   * - tile setup and hold WNS (sign-off)
     - +50.9 ps, +13.1 ps
     - +50.0 ps, +12.5 ps (SIGNOFF PASS, 27 checks)
   * - top setup and hold WNS (sign-off)
     - -4.9 ps (2 endpoints), -18.2 ps (497 endpoints)
     - +3.0 ps, -16.4 ps at FF (276 endpoints, all at the tile pins;
       SIGNOFF OPEN on the pending slack row, 28 checks pass)
   * - static drop at the top, VDD and VSS
     - 1.85%, 1.54%
     - 1.85%, 1.54% (tile 0.34%, 0.28%)
   * - power on the workload at TT
     - 314.9 mW top, 12.5 mW tile
     - 313.4 mW top, 12.5 mW tile
   * - flat setup at SS and hold at FF, whole top
     - +14.3 ps, +10.1 ps
     - +8.3 ps, +11.4 ps
   * - spine-to-tile and tile-to-spine hold at FF (flat)
     - +10.6 ps, +52.0 ps
     - +15.5 ps, +52.2 ps
   * - insertion at SS, tile and top registers; skew (flat)
     - 565.4 ps, 533.4 ps; 87.9 ps
     - 554.7 ps, 519.4 ps; 86.8 ps
   * - tile pins at SS, latest and late spread (flat)
     - 338.7 ps, 10.7 ps
     - 329.2 ps, 10.1 ps
   * - tile clock pin to registers at SS (flat)
     - not in its record
     - 225.5 ps
   * - views against flat timing, largest view minus flat slack
     - not checked
     - +0.1 ps setup at SS, +0.7 ps hold at FF
   * - global route, gcell edges over the adjusted capacity
     - 48 top, 14 tile
     - 43 top, 12 tile, none short of tracks
   * - project's own checks
     - all pass
     - all pass (``own-checks: PASS``)

Own checks excerpt::

   PASS worst setup slack of the top: 8.3 ps, limit at least 0 ps
   PASS worst hold slack of the top: 11.4 ps, limit at least 0 ps
   PASS spine to tile hold: 15.5 ps, limit at least 0 ps
   PASS insertion to the tile registers: 554.7 ps, limit at most 595 ps
   PASS skew over all tile registers: 86.8 ps, limit at most 100 ps
   PASS spread across the tile clock pins, late arrivals: 10.1 ps, limit at most 15 ps
   PASS view against flat, setup at the slow corner, largest view minus flat slack
     (gen_tile[9].u_tile/spw_data[48]): 0.1 ps, limit at most 1 ps
   PASS view against flat, hold at the fast corner, largest view minus flat slack
     (gen_tile[4].u_tile/out_valid): 0.7 ps, limit at most 1 ps
   FAIL view against flat, setup at the slow corner, ... 10.1 ps, limit at most 1 ps
     (view-check-broken, which must fail)
   mutant-proofs: mutant 3 proved by induction under its assumption
   own-checks: PASS

Tile sign-off excerpt::

   PASS  slack        30 of 30 items passed, 220 s
   PASS  ir           2 of 2 items passed, 1007 s
   PASS  mutants      2 of 2 items passed, 1086 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dslash_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Top sign-off excerpt::

   OPEN  slack        40 of 42 items passed, 434 s
         fail hold/func/FF: -0.016412 ns (at least 0), u_spinor_distributor.g_tile[8].data_3_n[8]$_DFF_P_/QN
           to gen_tile[8].u_tile/spw_data[8]; 276 of 33410 endpoints miss [open: tool: ...]
   PASS  lvs          7 of 7 items passed, 753 s
   PASS  ir           2 of 2 items passed, 1387 s
   PASS  mutants      2 of 2 items passed, 2443 s
   PASS  drc          3 of 3 items passed, 4432 s
   SIGNOFF OPEN dslash_top (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, rebuilt, faults, record

The top's setup at SS now passes in sign-off (+3.0 ps, ``op_tvalid`` into
the operand stage), and its hold at FF misses on 276 endpoints from the spine
into the tiles, where the sign-off's extraction times the tile clock pins
late (see ``top-route-6``). Flat timing on the layout's extraction stands in:
+11.4 ps of hold at FF, +15.5 ps from the spine into the tiles.

``runs/signoff.csv`` was renewed by this run.

Not met or not run
------------------

* SIGNOFF PASS of the top: the slack row stays open as a fault of the tool.
* Global route overflow: 43 edges at the top and 12 at the tile, all with
  free tracks; detailed routing ended with no marker at both levels.
* Mutation survivor 25 has neither a test nor a proof.

Delay cells for hold repair, one make signoff from a clean checkout
===================================================================

Run ``top-route-10``: a fresh clone of the repository at commit 40fbd95 with
an empty build folder, ``make signoff THREADS=8 SIGNOFF_ARGS=--record``, one
call with no stop, from 18:44 to 20:51 (2 hours 6 minutes). Synthesis, the layouts of
both levels, the pictures and the project's own checks took about
13 minutes, the tile's sign-off 17, the top's 80 and
``make views`` 16 (``views: all views written and read back in 963 s``). The call exits 0: every own check passed, the tile signed off, and the top's only open check is the slack that ``signoff/pending`` lists as a fault of the sign-off's extraction (``SIGNOFF OPEN``, not signed off).

Since ``top-route-8`` the hold repairs of both levels may use the kit's delay
cells HB1xp67 to HB4xp67 (commit 4daa05b). The strips beside the bank pairs
keep their straps: run ``top-route-9`` took them out and failed the top's
static drop, and commit 40fbd95 put them back. A trial build of the same
commit at 4 threads (trial L of ``top-grt-2``) gave the same flat figures to
the last digit.

.. image:: pictures/top-route-10/top_final.png
   :width: 640px

.. list-table::
   :header-rows: 1

   * - figure
     - top-route-8
     - top-route-10
   * - tile setup and hold WNS (sign-off)
     - +50.0 ps, +12.5 ps
     - +77.3 ps, +13.5 ps (SIGNOFF PASS, 27 checks)
   * - top setup and hold WNS (sign-off)
     - +3.0 ps, -16.4 ps at FF (276 endpoints)
     - +11.5 ps, -14.2 ps at FF (248 endpoints, all at the tile pins; SIGNOFF OPEN on the pending slack row, 28 checks pass)
   * - static drop on VDD, top and tile
     - 1.85%, 0.34%
     - 1.80%, 0.39%
   * - power on the workload at TT, top and tile
     - 313.4 mW, 12.5 mW
     - 305.4 mW, 12.2 mW
   * - cell area, top and tile
     - 12,127 um2, 5,110 um2
     - 11,177 um2, 4,971 um2
   * - hold buffers and cells inserted, top at the tree stage and global
       route; tile at the tree stage
     - 9,404 and 4,489; 5,157
     - 5,507 and 2,889; 4,441 (most of them delay cells)
   * - flat setup at SS and hold at FF, whole top
     - +8.3 ps, +11.4 ps
     - +11.5 ps, +9.2 ps
   * - spine-to-tile and tile-to-spine hold at FF (flat)
     - +15.5 ps, +52.2 ps
     - +15.4 ps, +35.2 ps
   * - accumulator loop, setup at SS and hold at FF (flat)
     - +135.3 ps, +72.7 ps
     - +139.4 ps, +73.6 ps
   * - insertion at SS, tile and top registers; skew (flat)
     - 554.7 ps, 519.4 ps; 86.8 ps
     - 549.8 ps, 513.2 ps; 91.6 ps
   * - insertion at FF, tile and top registers; skew (flat)
     - 356.8 ps, 331.2 ps; 59.2 ps
     - 349.6 ps, 326.5 ps; 59.9 ps
   * - tile pins at SS, earliest to latest (flat)
     - 319.1 to 329.2 ps (spread 10.1 ps)
     - 308.6 to 321.8 ps (spread 13.2 ps)
   * - tile pins at FF, earliest to latest (flat)
     - 210.6 to 217.2 ps (spread 6.6 ps)
     - 201.2 to 209.4 ps (spread 8.1 ps)
   * - tile clock pin to registers at SS; skew inside a tile
     - 225.5 ps; 20.9 ps
     - 228.2 ps; 21.4 ps
   * - views against flat timing, largest view minus flat slack
     - +0.1 ps setup at SS, +0.7 ps hold at FF
     - +0.1 ps setup at SS, +0.6 ps hold at FF
   * - global route, gcell edges over the adjusted capacity
     - 43 top, 12 tile
     - 27 top, 8 tile, none short of tracks
   * - project's own checks
     - all pass
     - all pass (``own-checks: PASS``)

Own checks excerpt::

   PASS worst setup slack of the top: 11.5 ps, limit at least 0 ps
   PASS worst hold slack of the top: 9.2 ps, limit at least 0 ps
   PASS spine to tile hold: 15.4 ps, limit at least 0 ps
   PASS insertion to the tile registers: 549.8 ps, limit at most 595 ps
   PASS skew over all tile registers: 91.6 ps, limit at most 100 ps
   PASS insertion to the tile clock pins (gen_tile[4].u_tile): 321.8 ps, limit at most 340 ps
   PASS spread across the tile clock pins, late arrivals: 13.2 ps, limit at most 15 ps
   PASS insertion from a tile clock pin to its registers (gen_tile[6].u_tile): 228.2 ps, limit at most 230 ps
   PASS view against flat, hold at the fast corner, largest view minus flat slack
     (gen_tile[8].u_tile/out_valid): 0.6 ps, limit at most 1 ps
   PASS SLVT share: 0.00 % of 571063 cells, limit at most 25 %
   own-checks: PASS

Tile sign-off excerpt::

   PASS  slack        30 of 30 items passed, 229 s
   PASS  ir           2 of 2 items passed, 942 s
   PASS  drc          3 of 3 items passed, 967 s
   PASS  mutants      2 of 2 items passed, 1046 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dslash_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Top sign-off excerpt::

   OPEN  slack        40 of 42 items passed, 706 s
         fail hold/func/FF: -0.01419 ns (at least 0), u_spinor_distributor.g_tile[12].data_3_n[0]$_DFF_P_/QN to 
           gen_tile[12].u_tile/spw_data[0]; 248 of 33410 endpoints miss [open: tool: ...]
   PASS  lvs          7 of 7 items passed, 814 s
   PASS  ir           2 of 2 items passed, 1623 s
   PASS  mutants      2 of 2 items passed, 2905 s
   PASS  drc          3 of 3 items passed, 4808 s
   SIGNOFF OPEN dslash_top (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, rebuilt, faults, record

What moved
----------

The delay cells took the tile's hold repair at the tree stage from 5,157
buffers to 4,441 cells and the tile's placed utilization from 67.0% to 65.2%;
at the top the two hold repairs went from 13,893 to 8,396 insertions. The
global route ended with 27 edges over at the top and 8 at the tile, from 43
and 12. The tile clock pin to register insertion rose from 225.5 to 228.2 ps
of its 230 ps budget, and the spread of the tile clock pins from 10.1 to
13.2 ps of 15 ps: tiles 12 to 15 take the clock about 13 ps before tiles 4 to
7 at SS. Both stay within their budgets with less margin than before. The
tile-to-spine hold at FF fell from +52.2 to +35.2 ps.

``runs/signoff.csv`` was renewed by this run.

Not met or not run
------------------

* SIGNOFF PASS of the top: the slack row stays open as a fault of the tool (hold -14.2 ps at FF on 248 endpoints into the tiles; flat timing, +9.2 ps, stands in).
* Global route overflow: 27 edges at the top and 8 at the tile, all with free
  tracks; detailed routing ended with no marker at both levels.
* Mutation survivor 25 has neither a test nor a proof.

Thinner stacks at the bank pairs, one make signoff from a clean checkout
========================================================================

Run ``top-route-11``: a fresh clone of the repository at commit dde8af4 with
an empty build folder, ``make signoff THREADS=8 SIGNOFF_ARGS=--record``, one
call, from 23:54 until it was stopped at about 03:15, when the session had
to land its work. By then the build, the pictures and every own check had
passed (``own-checks: PASS`` at about 00:25), the tile had signed off
(SIGNOFF PASS), and the top's sign-off had ended every check but drc, which
had judged 221 of its 375 windows at 02:53 with no verdict yet. The views
(``make views``) had not started. Other jobs shared the machine (a CI trial
and a tile sign-off of the same state), so the times are longer than in
``top-route-10``. The top's drc and the views passed in ``top-route-10``
and were not judged on this layout.

Since ``top-route-10`` the top routes its clock distribution alone, then the
register trees, then every other net (commit 431d165), and every other row
of the bank grid's M5 to M8 stacks is gone from the banks, as is the
outermost strap column of each strip beside a bank pair (commit dde8af4).
Run ``top-grt-3`` holds the trials behind both. The trial build of the same
state at 8 threads gave the same flat figures to the last digit. Commit
f63e7e9, made during this run, changes only the number of the bank stack
hook's message.

.. image:: pictures/top-route-11/top_final.png
   :width: 640px

.. list-table::
   :header-rows: 1

   * - figure
     - top-route-10
     - top-route-11
   * - tile setup and hold WNS (sign-off)
     - +77.3 ps, +13.5 ps
     - +77.3 ps, +13.5 ps (SIGNOFF PASS, 27 checks)
   * - top setup and hold WNS (sign-off)
     - +11.5 ps, -14.2 ps at FF (248 endpoints)
     - +4.9 ps, -11.6 ps at FF (196 endpoints, all at the tile pins)
   * - static drop on VDD and VSS, top; VDD, tile
     - 1.80%, 1.50%; 0.39%
     - 1.80%, 1.50%; 0.39%
   * - power on the workload at TT, top and tile
     - 305.4 mW, 12.2 mW
     - 305 mW, 12.2 mW
   * - global route, gcell edges over the adjusted capacity
     - 27 top, 8 tile
     - 4 top, 8 tile, none short of tracks
   * - flat setup at SS and hold at FF, whole top
     - +11.5 ps, +9.2 ps
     - +11.3 ps, +11.0 ps
   * - spine-to-tile and tile-to-spine hold at FF (flat)
     - +15.4 ps, +35.2 ps
     - +18.6 ps, +49.3 ps
   * - accumulator loop, setup at SS and hold at FF (flat)
     - +139.4 ps, +73.6 ps
     - +139.4 ps, +73.6 ps
   * - insertion at SS, tile and top registers; skew (flat)
     - 549.8 ps, 513.2 ps; 91.6 ps
     - 562.3 ps, 525.8 ps; 92.5 ps
   * - insertion at FF, tile and top registers; skew (flat)
     - 349.6 ps, 326.5 ps; 59.9 ps
     - 361.8 ps, 342.5 ps; 60.8 ps
   * - tile pins at SS, earliest to latest (flat)
     - 308.6 to 321.8 ps (spread 13.2 ps)
     - 321.7 to 334.3 ps (spread 12.6 ps)
   * - tile pins at FF, earliest to latest (flat)
     - 201.2 to 209.4 ps (spread 8.1 ps)
     - 213.9 to 221.5 ps (spread 7.6 ps)
   * - tile clock pin to registers at SS; skew inside a tile
     - 228.2 ps; 21.4 ps
     - 228.2 ps; 21.4 ps
   * - views against flat timing, largest view minus flat slack
     - +0.1 ps setup at SS, +0.6 ps hold at FF
     - +0.1 ps setup at SS, +0.5 ps hold at FF
   * - project's own checks
     - all pass
     - all pass (``own-checks: PASS``)

Own checks excerpt::

   PASS worst setup slack of the top: 11.3 ps, limit at least 0 ps
   PASS worst hold slack of the top: 11.0 ps, limit at least 0 ps
   PASS spine to tile hold: 18.6 ps, limit at least 0 ps
   PASS insertion to the tile registers: 562.3 ps, limit at most 595 ps
   PASS skew over all tile registers: 92.5 ps, limit at most 100 ps
   PASS insertion to the tile clock pins (gen_tile[6].u_tile): 334.3 ps, limit at most 340 ps
   PASS spread across the tile clock pins, late arrivals: 12.6 ps, limit at most 15 ps
   PASS insertion from a tile clock pin to its registers (gen_tile[10].u_tile): 228.2 ps, limit at most 230 ps
   PASS view against flat, hold at the fast corner, largest view minus flat slack
     (gen_tile[8].u_tile/out_valid): 0.5 ps, limit at most 1 ps
   own-checks: PASS

Tile sign-off excerpt::

   PASS  slack        30 of 30 items passed, 374 s
   PASS  drc          3 of 3 items passed, 2002 s
   PASS  ir           2 of 2 items passed, 2024 s
   PASS  mutants      2 of 2 items passed, 2247 s
   SIGNOFF PASS dslash_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Top sign-off excerpt::

   OPEN  slack        40 of 42 items passed, 1193 s
         fail hold/func/FF: -0.011614 ns (at least 0), u_step_distributor.g_column[4].cmd_3_n[15]$_DFF_P_/QN to
           gen_tile[9].u_tile/cmd_sign1[4]; 196 of 33410 endpoints miss, by 0.7895 ns in all [open: tool: ...]
   PASS  lvs          7 of 7 items passed, 1478 s
   PASS  power        3 of 3 items passed, 1501 s
   PASS  ir           2 of 2 items passed, 2430 s
   PASS  gatesim      20 of 20 items passed, 2486 s
   PASS  routing      6 of 6 items passed, 3092 s
   PASS  mutants      2 of 2 items passed, 4868 s
   (drc had not ended when the run was stopped)

What moved
----------

The top's global route ends with 4 gcell edges over the adjusted capacity,
from 27, all in the strips at the second strap column from a pair's edge
(x 408.7 and 518.1 um), one track over each. The static drop is unchanged at
1.80% and 1.50%, with its worst points on the tiles' middle lines. In the
strips, whose rails are now fed from straps up to 11.5 um apart, the worst
points are clock buffers at 1.06% on VDD (``clkbuf_0__016103_`` at x 248.7
um) and 1.23% on VSS. The tile clock
pins come 12.5 ps later at SS than in ``top-route-10`` (latest 334.3 ps of
340 ps), because the distribution's wires are now routed without the
register trees and take other tracks; the spread, the skew and the tile
registers' insertion stay within their limits. The sign-off's hold miss
into the tiles, which comes from its extraction of the wide clock wires,
fell from 248 to 196 endpoints and from -14.2 to -11.6 ps. The tile is
unchanged.

The tile's sign-off renewed its rows of ``runs/signoff.csv`` with the same
figures; the top's rows, which its sign-off writes at its end, are still
those of ``top-route-10``.

Not met or not run
------------------

* The top's drc and ``make views`` were not judged on this layout; the run
  was stopped before they ended.
* SIGNOFF PASS of the top: the slack row stays open as a fault of the tool
  (hold -11.6 ps at FF on 196 endpoints into the tiles; flat timing,
  +11.0 ps, stands in).
* Global route overflow: 4 edges at the top and 8 at the tile, all with free
  tracks; detailed routing ended with no marker at both levels.
* Mutation survivor 25 has neither a test nor a proof.

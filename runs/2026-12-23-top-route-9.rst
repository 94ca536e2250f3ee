Delay cells for hold repair and clear strips, a make signoff stopped on the top's drop
=====================================================================================

Run ``top-route-9``: a fresh clone of the repository at commit 4daa05b with
an empty build folder, ``make signoff THREADS=8 SIGNOFF_ARGS=--record``,
started at 17:46 and stopped by hand at 18:43, during the top's sign-off,
once its ir check had failed. Synthesis, the layouts of both levels, the
pictures and the project's own checks took about 24 minutes and the tile's
sign-off 20; the top's sign-off ran 20 minutes of its usual 74, and
``make views`` did not run. The run's build folder, and the
``runs/signoff.csv`` that its tile sign-off wrote, were not kept.

Since ``top-route-8`` the hold repairs of both levels may use the kit's delay
cells, and the spine's straps and their via stacks were gone from the strips
between each bank pair and the tile rows (commits 206231c and 4daa05b, from
the trials of ``top-grt-2``). The flat figures of this run equal those of
trial K of ``top-grt-2`` to the last digit. The strips' change was reverted
(commit 40fbd95), because the top's static drop failed; run ``top-route-10``
is the whole run of the result.

.. image:: pictures/top-route-9/top_final.png
   :width: 640px

.. list-table::
   :header-rows: 1

   * - figure
     - top-route-8
     - top-route-9
   * - tile setup and hold WNS (sign-off)
     - +50.0 ps, +12.5 ps
     - +77.3 ps, +13.5 ps (SIGNOFF PASS, 27 checks)
   * - top setup and hold WNS (sign-off)
     - +3.0 ps, -16.4 ps at FF (276 endpoints)
     - -6.0 ps at SS (2 endpoints), -16.1 ps at FF (338 endpoints), all at
       the tile pins (slack open on the pending tool row)
   * - static drop, top and tile, VDD
     - 1.85%, 0.34%
     - 6.34% (FAIL, limit 2.5%), 0.39%
   * - power on the workload at TT, top and tile
     - 313.4 mW, 12.5 mW
     - not kept, 12.2 mW
   * - cell area of the tile
     - 5,110 um2
     - 4,971 um2
   * - hold buffers at the clock tree stage, top and tile
     - 9,404, 5,157
     - 5,142, 4,441 (most of them delay cells)
   * - flat setup at SS and hold at FF, whole top
     - +8.3 ps, +11.4 ps
     - +13.9 ps, +11.8 ps
   * - spine-to-tile and tile-to-spine hold at FF (flat)
     - +15.5 ps, +52.2 ps
     - +18.7 ps, +42.5 ps
   * - accumulator loop, setup at SS and hold at FF (flat)
     - +135.3 ps, +72.7 ps
     - +139.4 ps, +73.6 ps
   * - insertion at SS, tile and top registers; skew (flat)
     - 554.7 ps, 519.4 ps; 86.8 ps
     - 557.5 ps, 513.7 ps; 91.7 ps
   * - insertion at FF, tile and top registers; skew (flat)
     - 356.8 ps, 331.2 ps; 59.2 ps
     - 356.8 ps, 330.8 ps; 60.5 ps
   * - tile pins at SS, earliest to latest (flat)
     - 319.1 to 329.2 ps (spread 10.1 ps)
     - 316.5 to 329.9 ps (spread 13.4 ps)
   * - tile pins at FF, earliest to latest (flat)
     - 210.6 to 217.2 ps (spread 6.6 ps)
     - 208.5 to 216.8 ps (spread 8.4 ps)
   * - tile clock pin to registers at SS; skew inside a tile
     - 225.5 ps; 20.9 ps
     - 228.2 ps; 21.4 ps
   * - views against flat timing, largest view minus flat slack
     - +0.1 ps setup at SS, +0.7 ps hold at FF
     - +0.1 ps setup at SS, +0.7 ps hold at FF
   * - global route, gcell edges over the adjusted capacity
     - 43 top, 12 tile
     - 8 top, 8 tile, none short of tracks
   * - project's own checks
     - all pass
     - all pass (``own-checks: PASS``)

Own checks excerpt::

   PASS worst setup slack of the top: 13.9 ps, limit at least 0 ps
   PASS worst hold slack of the top: 11.8 ps, limit at least 0 ps
   PASS spine to tile hold: 18.7 ps, limit at least 0 ps
   PASS insertion to the tile registers: 557.5 ps, limit at most 595 ps
   PASS skew over all tile registers: 91.7 ps, limit at most 100 ps
   PASS insertion to the tile clock pins (gen_tile[4].u_tile): 329.9 ps, limit at most 340 ps
   PASS spread across the tile clock pins, late arrivals: 13.4 ps, limit at most 15 ps
   PASS insertion from a tile clock pin to its registers (gen_tile[10].u_tile): 228.2 ps, limit at most 230 ps
   PASS view against flat, hold at the fast corner, largest view minus flat slack
     (gen_tile[10].u_tile/out_odd): 0.7 ps, limit at most 1 ps
   PASS SLVT share: 0.00 % of 573953 cells, limit at most 25 %
   own-checks: PASS

Tile sign-off excerpt::

   PASS  slack        30 of 30 items passed, 151 s
   PASS  drc          3 of 3 items passed, 973 s
   PASS  ir           2 of 2 items passed, 1037 s
   PASS  mutants      2 of 2 items passed, 1209 s
   SIGNOFF PASS dslash_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Top sign-off excerpt::

   OPEN  slack        39 of 42 items passed, 753 s
         fail setup/func/SS: -0.005954 ns (at least 0), gen_tile[1].u_tile/out_odd to
           u_crossbar.g_column[0].g_slot[1].word[55]$_DFF_P_/D; 2 of 33410 endpoints miss [open: tool: ...]
         fail hold/func/FF: -0.016058 ns (at least 0), u_crossbar.g_tile[3].data_4_n[38]$_DFF_P_/QN
           to gen_tile[3].u_tile/bkw_data[38]; 338 of 33410 endpoints miss [open: tool: ...]
   PASS  lvs          7 of 7 items passed, 977 s
   FAIL  ir           0 of 2 items passed, 1160 s
         fail drop/VDD: 6.3406 % (at most 2.5), 44.4 mV at clkbuf_0__016104_ (233.604, 99.63)
         fail drop/VSS: 5.5043 % (at most 2.5), 38.5 mV at clkbuf_leaf_1__016101_ (236.466, 99.9)

The checks drc, mutants, gatesim, routing, sdc, clocks, exceptions,
constrained, levels and goals of the top had not ended when the run was
stopped.

The top's drop
--------------

Both worst points lie in the strip under bank pair 0 (x 216.6 to 250.0 um),
at clock buffers of the register trees and the banks, which stand in the
strips beside the banks. With the spine's straps gone from the strips, the
rails there were fed only from the straps beside the pair, up to 17 um away,
and the strip's clock buffers draw far more than the repair buffers that the
change had been judged by. The trials of ``top-grt-2`` did not run the drop
analysis; the trial that was kept should have been judged by the sign-off's
ir check before the commit.

What moved
----------

The delay cells took the tile's cell area from 5,110 to 4,971 um2 and its
power from 12.5 to 12.2 mW, and the tile's setup slack in sign-off rose from
+50.0 to +77.3 ps. Its static drop rose from 0.34% to 0.39% of the 0.5%
share. The tile clock pin to register insertion rose from 225.5 to 228.2 ps
of its 230 ps budget, and the spread of the tile clock pins from 10.1 to
13.4 ps of 15 ps: tiles 12 to 15 now take the clock 13 ps before tiles 4 to 7
at SS. Both stay within their budgets with less margin than before.

Not met or not run
------------------

* The top's static drop (FAIL) and its slack (open on the tool row). The top's
  other checks listed above did not end, and ``make views`` did not run.
* Global route overflow: 8 edges at the top and 8 at the tile, all with free
  tracks; detailed routing ended with no marker at both levels.
* Mutation survivor 25 has neither a test nor a proof.

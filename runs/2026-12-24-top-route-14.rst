Pin buffers kept from repair, one make signoff from a clean checkout
====================================================================

Run ``top-route-14``: a fresh clone of the repository at commit d61bc40 with
an empty build folder, ``make signoff THREADS=8 SIGNOFF_ARGS=--record``, one
call, from 08:10 to 10:04, alone on the machine but for short global
route trials and a CI run. The build, the pictures and every own check
passed (``own-checks: PASS``), the tile signed off (SIGNOFF PASS), the top's
sign-off ended SIGNOFF OPEN on its pending slack row alone, with every other
check passed, electrical and drc on its 375 windows included, and
``make views`` wrote and read back every view in 833 s.

Since ``top-route-13`` the top's 644 pin buffers are marked dont-touch
before the global route, so that its repair keeps a buffer at every input
pin (commit d61bc40). The tile is the same as in ``top-route-12``, and so
are its pictures in that run's folder. The placed picture of the top is that
of ``top-route-13``, since the clock tree stage did not change.

.. image:: pictures/top-route-14/top_final.png
   :width: 640px

.. image:: pictures/top-route-14/top_clock.png
   :width: 640px

.. list-table::
   :header-rows: 1

   * - figure
     - top-route-12
     - top-route-14
   * - tile setup and hold WNS (sign-off)
     - +79.0 ps, +13.4 ps
     - +79.0 ps, +13.4 ps (SIGNOFF PASS, 27 checks)
   * - top setup and hold WNS (sign-off)
     - -4.1 ps at SS (1 endpoint), -12.8 ps at FF (236 endpoints)
     - +7.2 ps at SS, -12.0 ps at FF (164 endpoints)
   * - top port buffers (sign-off electrical)
     - pass
     - pass
   * - static drop on VDD and VSS, top; VDD, tile
     - 1.80%, 1.50%; 0.39%
     - 1.80%, 1.50%; 0.39%
   * - power on the workload at TT, top and tile
     - 304.4 mW, 12.2 mW
     - 305.0 mW, 12.2 mW
   * - global route, gcell edges over the adjusted capacity
     - 8 top, 0 tile
     - 7 top, 0 tile, none short of tracks
   * - flat setup at SS and hold at FF, whole top
     - +11.1 ps, +11.1 ps
     - +12.6 ps, +11.5 ps
   * - spine-to-tile and tile-to-spine hold at FF (flat)
     - +18.2 ps, +47.9 ps
     - +18.3 ps, +36.3 ps
   * - accumulator loop, setup at SS and hold at FF (flat)
     - +136.5 ps, +73.8 ps
     - +136.5 ps, +73.8 ps
   * - insertion at SS, tile and top registers; skew (flat)
     - 563.9 ps, 516.4 ps; 93.4 ps
     - 549.7 ps, 522.7 ps; 91.8 ps
   * - insertion at FF, tile and top registers; skew (flat)
     - 365.6 ps, 341.2 ps; 66.0 ps
     - 349.8 ps, 334.3 ps; 60.4 ps
   * - tile pins at SS, earliest to latest (flat)
     - 322.1 to 336.0 ps (spread 13.9 ps)
     - 308.3 to 321.9 ps (spread 13.6 ps)
   * - tile pins at FF, earliest to latest (flat)
     - 212.4 to 225.0 ps (spread 12.6 ps)
     - 200.9 to 209.2 ps (spread 8.3 ps)
   * - tile clock pin to registers at SS; skew inside a tile
     - 227.9 ps; 22.0 ps
     - 227.8 ps; 22.0 ps
   * - views against flat timing, largest view minus flat slack
     - +0.1 ps setup at SS, +0.8 ps hold at FF
     - +0.1 ps setup at SS, +0.7 ps hold at FF
   * - SLVT share
     - 0.00% of 573,762 cells
     - 0.00% of 573,464 cells

Own checks excerpt::

   PASS worst setup slack of the top: 12.6 ps, limit at least 0 ps
   PASS worst hold slack of the top: 11.5 ps, limit at least 0 ps
   PASS spine to tile hold: 18.3 ps, limit at least 0 ps
   PASS insertion to the tile registers: 549.7 ps, limit at most 595 ps
   PASS skew over all tile registers: 91.8 ps, limit at most 100 ps
   PASS insertion to the tile clock pins (gen_tile[6].u_tile): 321.9 ps, limit at most 340 ps
   PASS spread across the tile clock pins, late arrivals: 13.6 ps, limit at most 15 ps
   PASS insertion from a tile clock pin to its registers (gen_tile[6].u_tile): 227.8 ps, limit at most 230 ps
   arbitration-check: PASS
   arbitration-check-broken: 10 runs, 10 failed on bank 6, 4.093 s in all
   own-checks: PASS

Tile sign-off excerpt::

   PASS  slack        30 of 30 items passed, 534 s
   PASS  ir           2 of 2 items passed, 784 s
   PASS  drc          3 of 3 items passed, 786 s
   SIGNOFF PASS dslash_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Top sign-off excerpt::

   PASS  electrical   13 of 13 items passed, 357 s
   OPEN  slack        40 of 42 items passed, 362 s
         fail hold/func/FF: -0.012013 ns (at least 0), u_crossbar.g_tile[6].data_4_n[28]$_DFF_P_/QN to
           gen_tile[6].u_tile/bkw_data[28]; 164 of 33410 endpoints miss, by 0.573 ns in all [open: tool: ...]
   PASS  ir           2 of 2 items passed, 1318 s
   PASS  mutants      2 of 2 items passed, 2394 s
   PASS  drc          3 of 3 items passed, 4197 s
   SIGNOFF OPEN dslash_top (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, rebuilt, faults, record

What moved
----------

The flow logged ``Kept 644 pin buffers from timing repair`` (FLW-0993) at
the global route, and the repairs from there on differ. The top's global
route ended with 1, 8, 5 and 7 edges over capacity (1, 6, 2 and 1 in
``top-route-13``): beside the strap columns at x 374 and 409 um near the
third bank pair, over the pin edge of tile 8, and under tile 11. The flat
figures moved by 1.2 ps at most from ``top-route-13``.
The sign-off's hold miss into the tiles, which comes from its
extraction of the wide clock wires, is -12.0 ps at FF on 164 endpoints
(-12.8 ps on 236 in ``top-route-12``), and its setup is met by +7.2 ps at
SS. The static drop is unchanged at 1.80% and 1.50%. The run renewed
``runs/signoff.csv`` for both levels.

Not met
-------

* SIGNOFF PASS of the top: the slack row stays open as a fault of the tool.
* The top's global route ends with 7 edges over capacity.

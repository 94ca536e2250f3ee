Tile flops off the strap pairs, one make signoff from a clean checkout
=====================================================================

Run ``top-route-12``: a fresh clone of the repository at commit 3aea07d (the
layout of commit 783dddf) with an empty build folder,
``make signoff THREADS=8 SIGNOFF_ARGS=--record``, one call, started at
06:00. A first start of the same commit at 04:17 ended when its machine was
shut down during the top's sign-off, and left no result. The build, the
pictures and every own check passed (``own-checks: PASS``), the tile signed
off (SIGNOFF PASS), and the top's sign-off ended SIGNOFF OPEN on its pending
slack row alone, with every other check passed, drc on its 375 windows
included. Other jobs shared the machine (trial builds of run ``top-grt-5``
and, from 07:11, the next whole run).

Since ``top-route-11`` the tile moves its scan flops and latches off the
strap pairs beside the gcell edges that its global route leaves over
capacity, and routes their nets again (commit 783dddf, run ``top-grt-4``).

.. image:: pictures/top-route-12/top_final.png
   :width: 640px

.. list-table::
   :header-rows: 1

   * - figure
     - top-route-11
     - top-route-12
   * - tile setup and hold WNS (sign-off)
     - +77.3 ps, +13.5 ps
     - +79.0 ps, +13.4 ps (SIGNOFF PASS, 27 checks)
   * - top setup and hold WNS (sign-off)
     - +4.9 ps, -11.6 ps at FF (196 endpoints)
     - -4.1 ps at SS (1 endpoint), -12.8 ps at FF (236 endpoints)
   * - top drc (375 windows of 1,875)
     - not judged
     - pass, 0 violations of the judged rules
   * - static drop on VDD and VSS, top; VDD, tile
     - 1.80%, 1.50%; 0.39%
     - 1.80%, 1.50%; 0.39%
   * - power on the workload at TT, top and tile
     - 305 mW, 12.2 mW
     - 304.4 mW, 12.2 mW
   * - global route, gcell edges over the adjusted capacity
     - 4 top, 8 tile
     - 8 top, 0 tile, none short of tracks
   * - flat setup at SS and hold at FF, whole top
     - +11.3 ps, +11.0 ps
     - +11.1 ps, +11.1 ps
   * - spine-to-tile and tile-to-spine hold at FF (flat)
     - +18.6 ps, +49.3 ps
     - +18.2 ps, +47.9 ps
   * - accumulator loop, setup at SS and hold at FF (flat)
     - +139.4 ps, +73.6 ps
     - +136.5 ps, +73.8 ps
   * - insertion at SS, tile and top registers; skew (flat)
     - 562.3 ps, 525.8 ps; 92.5 ps
     - 563.9 ps, 516.4 ps; 93.4 ps
   * - insertion at FF, tile and top registers; skew (flat)
     - 361.8 ps, 342.5 ps; 60.8 ps
     - 365.6 ps, 341.2 ps; 66.0 ps
   * - tile pins at SS, latest and spread (flat)
     - 334.3 ps, 12.6 ps
     - 336.0 ps, 13.9 ps
   * - tile clock pin to registers at SS; skew inside a tile
     - 228.2 ps; 21.4 ps
     - 227.9 ps; 22.0 ps
   * - views against flat timing, largest view minus flat slack
     - +0.1 ps setup at SS, +0.5 ps hold at FF
     - +0.1 ps setup at SS, +0.8 ps hold at FF
   * - SLVT share
     - 0.00%
     - 0.00% of 573,762 cells

Top sign-off excerpt::

   OPEN  slack        39 of 42 items passed, 680 s
         fail setup/func/SS: -0.004112 ns (at least 0), gen_tile[0].u_tile/out_odd to
           u_crossbar.g_column[0].g_slot[1].word[27]$_DFF_P_/D; 1 of 33410 endpoints miss [open: tool: ...]
         fail hold/func/FF: -0.012752 ns (at least 0), u_spinor_distributor.g_tile[9].data_3_n[22]$_DFF_P_/QN
           to gen_tile[9].u_tile/spw_data[22]; 236 of 33410 endpoints miss, by 0.9742 ns in all [open: tool: ...]
   PASS  ir           2 of 2 items passed, 1410 s
   PASS  mutants      2 of 2 items passed, 2455 s
   PASS  drc          3 of 3 items passed, 4373 s
   SIGNOFF OPEN dslash_top (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, rebuilt, faults, record

Tile sign-off excerpt::

   PASS  slack        30 of 30 items passed, 202 s
   PASS  drc          3 of 3 items passed, 947 s
   PASS  ir           2 of 2 items passed, 1071 s
   SIGNOFF PASS dslash_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

What moved
----------

The tile ends its global route with no edge over capacity, and its sign-off
figures moved by less than 2 ps. The top reads the tile's new views, and its
placement, tree and global route follow them: its global route ends with 8
edges over capacity, against 4 in ``top-route-11``, all beside the spine's
strap columns or at a tile's pin edge. Run ``top-grt-5`` traces them to the
repair buffers in the strips beside the bank pairs. The sign-off's slack
row, a fault of its extraction of the wide clock wires, now also shows a
setup miss of 4.1 ps at SS on one path out of tile 0, and 236 hold misses at
FF into the tiles, where flat timing on the layout's extraction passes both
(+11.1 ps and +11.1 ps).

Not met
-------

* SIGNOFF PASS of the top: the slack row stays open as a fault of the tool.
* The top's global route ends with 8 edges over capacity.

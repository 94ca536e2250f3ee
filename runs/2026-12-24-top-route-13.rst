Strips free of cells, one make signoff from a clean checkout, failed
===================================================================

Run ``top-route-13``: a fresh clone of the repository at commit 5fff25c with
an empty build folder, ``make signoff THREADS=8 SIGNOFF_ARGS=--record``, one
call, from 07:11 until it was stopped at 08:10. Its first hour shared the
machine with the top's sign-off and the views of run ``top-route-12``, a CI
run and global route trials. The build, the pictures and every own check
passed (``own-checks: PASS``, now with the bank arbitration check), and the
tile signed off (SIGNOFF PASS). The top's sign-off failed its electrical
check: ``spin_tvalid`` drove logic with no buffer between. The run was then
stopped, with lock, size, structure, placement, design, grid, crossings,
equiv, bench, parasitics, corners, rtl, coverage, macros, lvs, power,
gatesim and ir passed, slack open on its pending row, and drc, routing,
mutants, the other checks and the views not judged. Commit d61bc40 fixes
the cause, and run ``top-route-14`` builds it.

Since ``top-route-12`` hard blockages keep every cell out of the strips
between the bank pairs and the tile rows (commit 5fff25c, run
``top-grt-5``), and the own checks include the bank arbitration check and
its broken copy (commit 360274b). The tile is the same as in
``top-route-12``, and so are its pictures in that run's folder.

.. image:: pictures/top-route-13/top_final.png
   :width: 640px

.. image:: pictures/top-route-13/top_cts.png
   :width: 640px

The placed picture shows the strips above and below each bank pair empty of
cells.

.. list-table::
   :header-rows: 1

   * - figure
     - top-route-12
     - top-route-13
   * - tile setup and hold WNS (sign-off)
     - +79.0 ps, +13.4 ps
     - +79.0 ps, +13.4 ps (SIGNOFF PASS, 27 checks)
   * - top setup and hold WNS (sign-off)
     - -4.1 ps at SS (1 endpoint), -12.8 ps at FF (236 endpoints)
     - setup met, -13.5 ps hold at FF (286 endpoints)
   * - static drop on VDD and VSS, top; VDD, tile
     - 1.80%, 1.50%; 0.39%
     - 1.80%, 1.50%; 0.39%
   * - power on the workload at TT, top and tile
     - 304.4 mW, 12.2 mW
     - not read, 12.2 mW
   * - global route, gcell edges over the adjusted capacity
     - 8 top, 0 tile
     - 1 top, 0 tile, none short of tracks
   * - flat setup at SS and hold at FF, whole top
     - +11.1 ps, +11.1 ps
     - +11.5 ps, +11.6 ps
   * - spine-to-tile and tile-to-spine hold at FF (flat)
     - +18.2 ps, +47.9 ps
     - +19.5 ps, +35.2 ps
   * - accumulator loop, setup at SS and hold at FF (flat)
     - +136.5 ps, +73.8 ps
     - +136.5 ps, +73.8 ps
   * - insertion at SS, tile and top registers; skew (flat)
     - 563.9 ps, 516.4 ps; 93.4 ps
     - 550.1 ps, 521.8 ps; 91.4 ps
   * - insertion at FF, tile and top registers; skew (flat)
     - 365.6 ps, 341.2 ps; 66.0 ps
     - 350.6 ps, 334.9 ps; 60.0 ps
   * - tile pins at SS, earliest to latest (flat)
     - 322.1 to 336.0 ps (spread 13.9 ps)
     - 309.1 to 322.2 ps (spread 13.2 ps)
   * - tile pins at FF, earliest to latest (flat)
     - 212.4 to 225.0 ps (spread 12.6 ps)
     - 201.4 to 209.3 ps (spread 7.9 ps)
   * - tile clock pin to registers at SS; skew inside a tile
     - 227.9 ps; 22.0 ps
     - 229.0 ps; 22.0 ps
   * - views against flat timing, largest view minus flat slack
     - +0.1 ps setup at SS, +0.8 ps hold at FF
     - +0.1 ps setup at SS, +0.7 ps hold at FF
   * - SLVT share
     - 0.00% of 573,762 cells
     - 0.00% of 572,924 cells

Own checks excerpt::

   PASS worst setup slack of the top: 11.5 ps, limit at least 0 ps
   PASS worst hold slack of the top: 11.6 ps, limit at least 0 ps
   PASS spine to tile hold: 19.5 ps, limit at least 0 ps
   PASS insertion to the tile registers: 550.1 ps, limit at most 595 ps
   PASS skew over all tile registers: 91.4 ps, limit at most 100 ps
   PASS insertion to the tile clock pins (gen_tile[6].u_tile): 322.2 ps, limit at most 340 ps
   PASS spread across the tile clock pins, late arrivals: 13.2 ps, limit at most 15 ps
   PASS insertion from a tile clock pin to its registers (gen_tile[10].u_tile): 229.0 ps, limit at most 230 ps
   arbitration-check: PASS
   arbitration-check-broken: 10 runs, 10 failed on bank 6, 4.607 s in all
   own-checks: PASS

Tile sign-off excerpt::

   PASS  slack        30 of 30 items passed, 314 s
   SIGNOFF PASS dslash_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Top sign-off excerpt::

   FAIL  electrical   12 of 13 items passed, 551 s
         fail port_buffers: 1 ports meet logic with no buffer or pad between: spin_tvalid
   OPEN  slack        40 of 42 items passed, 559 s
         fail hold/func/FF: -0.013527 ns (at least 0), u_spinor_distributor.g_tile[8].data_3_n[23]$_DFF_P_/QN
           to gen_tile[8].u_tile/spw_data[23]; 286 of 33410 endpoints miss, by 1.046 ns in all [open: tool: ...]
   PASS  lvs          7 of 7 items passed, 738 s
   PASS  gatesim      20 of 20 items passed, 1296 s
   PASS  ir           2 of 2 items passed, 1351 s
   (stopped here)

What moved
----------

With the strips free of cells, the top's global route ends with 1 edge over
capacity, against 8 in ``top-route-12``: a vertical edge over the pin edge of
tile 6, where 9 nets that pass the second bank pair go down to M6 over the
tile row on 8 M7 tracks. Detailed routing ended with no violation. The tile
clock pins come 13.8 ps earlier at SS. The distribution's buffers stand
where they stood, so the difference lies in the routes and loads of its
wires, which were not traced.

The port's buffer went at the global route. After the tree, ``spin_tvalid``
drove the pin buffer ``pin_buffer_64234043`` (BUFx2), which the flow puts at
an input pin whose nearest load is more than 10 um away. After the global
route's repair the port drove ``_059873_`` (AND2x6) directly. The router's
repairs may size and remove cells that were put in by hand, which the pin
buffers are, and this layout gave the path a reason to. In
``top-route-12`` the same port kept its pin buffer. Commit d61bc40 marks all
644 pin buffers dont-touch before the global route. A trial global route
with it, from this run's clock tree database at 4 threads, kept every pin
buffer and ended with 7 edges over capacity instead of 1, so the count of
1 here rests on the repair's choices as much as on the strips.

Not met
-------

* The top's electrical check failed (``spin_tvalid`` without a buffer).
* SIGNOFF PASS of the top: the slack row stays open as a fault of the tool.
* The top's global route ends with 1 edge over capacity.
* The top's drc, routing, mutants, exceptions, clocks, constrained, sdc,
  levels and goals checks, and the views, were not judged.

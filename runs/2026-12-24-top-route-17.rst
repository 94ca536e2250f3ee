Tile interface margins and keep-outs at the tile clock pins, one make signoff from a clean checkout
===================================================================================================

Run ``top-route-17``: a fresh clone of the repository at commit b820622 with
an empty build folder, ``make signoff THREADS=8 SIGNOFF_ARGS=--record``, one
call, from 16:38 to 18:55 (2 h 17 min: layouts, pictures and own checks 28
minutes, the tile's sign-off 13, the top's 93 with 83 in drc, views 15), alone on the machine. The build, the pictures
(``make pictures-final``) and every own check passed (``own-checks: PASS``),
and both levels passed the sign-off: SIGNOFF PASS for the tile (27 checks) and
for the top (29 checks, drc included). ``make views`` wrote and read back every view in 909 s. The make call
exited with 0.

Since ``top-route-15`` the layout flow times hold into the tiles and setup
out of them with 30 ps more uncertainty than sign-off does, the tap stubs
are held with the trunk and the H-tree through the top's detailed route, and
keep-outs on M6 and M7 stand over the tile clock pins' approach until the
last pass (commits 4ea2cc7 and 2b14234, trials in ``top-route-16``). The
tile is the same as in ``top-route-12``, and so are its pictures in that
run's folder. The top's layout repeated trial C of ``top-route-16`` to the
last digit of every figure read there.

.. image:: pictures/top-route-17/top_final.png
   :width: 640px

.. image:: pictures/top-route-17/top_clock.png
   :width: 640px

.. image:: pictures/top-route-17/top_cts.png
   :width: 640px

.. list-table::
   :header-rows: 1

   * - figure
     - top-route-15
     - top-route-17
   * - tile setup and hold WNS (sign-off)
     - +79.0 ps, +13.4 ps (SIGNOFF PASS)
     - +79.0 ps, +13.4 ps (SIGNOFF PASS, 27 checks)
   * - top setup and hold WNS (sign-off)
     - -8.7 ps at SS (2 endpoints), -12.6 ps at FF (154 endpoints)
     - +2.5 ps at SS, +1.7 ps at FF (SIGNOFF PASS, 29 checks)
   * - static drop on VDD and VSS, top; VDD, tile
     - 1.80%, 1.50%; 0.39%
     - 1.80%, 1.50%; 0.39%
   * - power on the workload at TT, top
     - 305.0 mW
     - 306.5 mW
   * - top cell area
     - 11,008 um2
     - 11,219 um2
   * - hold buffers put in at the tree stage and at global route
     - 2,633 and 1,564
     - 3,398 and 2,450
   * - global route, gcell edges over the adjusted capacity
     - 5 top, 0 tile
     - 7 top, 0 tile, none short of tracks
   * - detailed route markers at the end
     - 0
     - 0
   * - flat setup at SS and hold at FF, whole top
     - +12.2 ps, +12.2 ps
     - +11.5 ps, +12.2 ps
   * - spine-to-tile and tile-to-spine hold at FF (flat)
     - +18.6 ps, +43.9 ps
     - +49.2 ps, +39.1 ps
   * - accumulator loop, setup at SS and hold at FF (flat)
     - +136.5 ps, +73.8 ps
     - +136.5 ps, +73.8 ps
   * - insertion at SS, tile and top registers; skew (flat)
     - 551.1 ps, 510.9 ps; 91.2 ps
     - 551.6 ps, 520.6 ps; 91.1 ps
   * - insertion at FF, tile and top registers; skew (flat)
     - 350.6 ps, 326.9 ps; 59.9 ps
     - 350.9 ps, 333.4 ps; 59.8 ps
   * - tile pins at SS, earliest to latest (flat)
     - 310.2 to 323.3 ps (spread 13.1 ps)
     - 310.8 to 323.7 ps (spread 12.9 ps)
   * - tile pins at FF, earliest to latest (flat)
     - 202.1 to 210.0 ps (spread 7.9 ps)
     - 202.6 to 210.2 ps (spread 7.7 ps)
   * - tile clock pin to registers at SS; skew inside a tile
     - 228.3 ps; 22.0 ps
     - 227.9 ps; 22.0 ps
   * - views against flat timing, largest view minus flat slack
     - +0.1 ps setup at SS, +0.7 ps hold at FF
     - +0.1 ps setup at SS, +0.6 ps hold at FF
   * - SLVT share
     - 0.00% of 568,733 cells
     - 0.00% of 571,881 cells

Own checks excerpt::

   PASS worst setup slack of the top: 11.5 ps, limit at least 0 ps
   PASS worst hold slack of the top: 12.2 ps, limit at least 0 ps
   PASS spine to tile hold: 49.2 ps, limit at least 0 ps
   PASS tile to spine hold: 39.1 ps, limit at least 0 ps
   PASS insertion to the tile registers: 551.6 ps, limit at most 595 ps
   PASS skew over all tile registers: 91.1 ps, limit at most 100 ps
   PASS insertion to the tile clock pins (gen_tile[6].u_tile): 323.7 ps, limit at most 340 ps
   PASS spread across the tile clock pins, late arrivals: 12.9 ps, limit at most 15 ps
   PASS insertion from a tile clock pin to its registers (gen_tile[6].u_tile): 227.9 ps, limit at most 230 ps
   scan-sim: tile PASS, top PASS
   own-checks: PASS

Tile sign-off excerpt::

   SIGNOFF PASS dslash_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Top sign-off excerpt::

   PASS  slack        42 of 42 items passed, 839 s
   PASS  lvs          7 of 7 items passed, 855 s
   PASS  ir           2 of 2 items passed, 1122 s
   PASS  mutants      2 of 2 items passed, 2874 s
   PASS  drc          3 of 3 items passed, 4959 s
   figures: ... cell_area_um2=11219 ... power_mw=306.47 period_ns=1 setup_slack_ns=0.002491 hold_slack_ns=0.001693 ...
   SIGNOFF PASS dslash_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

What moved
----------

The flow logged the keep-outs (FLW-0997 and FLW-0998: 32 put in after the
distribution's own pass and taken out before the last one) and the held
distribution (FLW-0996: 24 nets freed, the tap stubs with the trunk and the
branches). The last pass closed every stub's landing at its tile pin, and
the timing repair stage's routes ended with no marker. The margins added
765 hold buffers at the tree stage and 886 at global route, most of them on
the spine's paths into the tiles, and spine-to-tile hold on the layout's
extraction rose from +18.6 to +49.2 ps at FF. The global route's end count
rose from 5 to 7 edges over capacity.

The sign-off's slack group passed. Its worst setup path is an input budget
path (``res_tready`` into ``u_collector.count[2]``, +2.5 ps at SS) and its
worst hold path lies in the spine (``u_crossbar.read_2_n[317]`` into
``u_crossbar.g_tile[13].data_4_n[61]``, +1.7 ps at FF). Its extraction still
takes the wide clock wires at minimum width, which makes it optimistic on
setup into the tiles and on hold out of them. Flat timing on the layout's
extraction covers both and passed (setup +11.5 ps at SS over the whole top,
tile to spine hold +39.1 ps at FF).

Not met or not checked
----------------------

* The top's global route ends with 7 edges over capacity, listed in
  ``signoff/pending``.
* The sign-off's drc ran on a sample of 375 of the top's 1,875 windows, its
  default, and left out 225,634 markers in 16 rules that its notes call
  broken by stock blocks too. The antenna check is not applicable at
  either level.
* The sign-off's slack margins are thin (+2.5 ps and +1.7 ps), and neither
  worst path is on the tile interface.

Margins on the tile interface, held tap stubs and keep-outs at the tile clock pins: trials
==========================================================================================

Run ``top-route-16``: trial builds of the top from a copy of the build of
commit 499bfa9 (the layouts of ``top-route-15``, rebuilt this session from an
empty build folder at 8 threads to the same digits: the sign-off's slack
group read setup -8.726 ps at SS and hold -12.588 ps at FF again), each at 8
threads from the top's import to the final stage, with ``make flat-timing``
and ``signoff run signoff/dslash_top.toml --only slack`` on the result. The
tile was not changed. The kept trial became commits 4ea2cc7 and 2b14234.

Cause
-----

The sign-off's extraction takes the clock distribution's 0.16 um M6 and M7
wires at the resistance of minimum-width wires (the pending row of
``top-route-15``). The register trees of the top leave the distribution at
the spine's center, ahead of the H-tree, so every H-tree branch, tap and
stub lies on the unshared part of each path between the spine and a tile.
The sign-off therefore clocks the tile pins later against the top's
registers than the layout's extraction does: paths into a tile are captured
later (hold worse, setup better) and paths out of one are launched later
(setup worse, hold better).

Each tile input pin and each endpoint out of the tiles was timed twice on
the layout of ``top-route-15``, once with the layout's parasitics and once
with the sign-off's (``build/signoff/.../parasitics/SS.spef`` and
``FF.spef`` of a ``--only slack`` run), with the same constraints:

.. list-table::
   :header-rows: 1

   * - paths
     - endpoints
     - layout's extraction less the sign-off's
     - worst in sign-off
   * - hold at FF, spine into the tiles
     - 3,040 tile input pins
     - 18.7 to 60.3 ps (the largest on pins with over 300 ps of slack)
     - -12.6 ps, ``gen_tile[6].u_tile/bkw_data[56]`` (+18.5 ps on the layout's)
   * - setup at SS, tiles into the spine (within 100 ps of setup)
     - 19 result-word registers of the crossbar
     - -8.1 to 27.2 ps
     - -8.7 ps, ``u_crossbar.g_column[0].g_slot[1].word[50]`` (+18.5 ps)

Had the flow raised every hold slack at the tile pins to 40 ps, no pin would
have missed in sign-off; a floor of 30 ps would have left 150 pins missing by
up to 6.5 ps. A floor of 30 ps of setup on the result-word registers would
have left none missing. The result-word registers were the only endpoints
within 80 ps of setup on a path out of a tile.

Fix and trials
--------------

The layout flow's constraints give the tile clock pins a hold uncertainty of
8 + 30 ps and the crossbar's result-word registers a setup uncertainty of
30 + 30 ps (a pin's uncertainty replaces the clock's). Sign-off reads its own
constraints, which are unchanged.

.. list-table::
   :header-rows: 1

   * - figure
     - base (``top-route-15``)
     - A: margins
     - B: A, tap stubs held
     - C: B, keep-outs
   * - hold buffers at the tree stage and at global route
     - 2,633 and 1,564
     - 3,398 and 2,450
     - 3,398 and 2,450
     - 3,398 and 2,450
   * - global route, edges over the adjusted capacity (end)
     - 5
     - 7
     - 7
     - 7
   * - detailed route markers at the end of the route stage
     - 0
     - 1 (a stub's end at ``gen_tile[2]``)
     - 7 (the stub ends at seven lower tile pins)
     - 0
   * - slew at the clock pins of ``gen_tile[10]`` and ``[11]``, SS
     - 32.9 ps
     - 40.0 ps (stub on an M5 jog)
     - 31.7 ps
     - 31.4 ps
   * - tile pin to registers, latest (flat, SS)
     - 228.3 ps
     - 230.5 ps, FAIL (budget 230 ps)
     - not run
     - 227.9 ps
   * - flat setup at SS, hold at FF
     - +12.2 ps, +12.2 ps
     - +19.0 ps, +12.2 ps
     - not run
     - +11.5 ps, +12.2 ps
   * - spine to tile and tile to spine hold at FF (flat)
     - +18.6 ps, +43.9 ps
     - +47.6 ps, +43.0 ps
     - not run
     - +49.2 ps, +39.1 ps
   * - insertion to the tile registers at SS, skew, tile pin spread (flat)
     - 551.1 ps, 91.2 ps, 13.1 ps
     - 554.1 ps, 92.0 ps, 13.7 ps
     - not run
     - 551.6 ps, 91.1 ps, 12.9 ps
   * - sign-off slack group, setup and hold
     - -8.7 ps, -12.6 ps (FAIL)
     - +12.9 ps, +0.2 ps (PASS)
     - not run
     - +2.5 ps, +1.7 ps (PASS)

Trial A passed the sign-off's slack group but broke the tile's clock budget:
the extra hold buffers crowd the pin fields, and the free stub of tap 5 was
pushed onto an M5 jog at y 98.4 um, which raised the slew at two tile pins by
7 ps and the tile's insertion behind them by 2.2 ps. The route stage also
ended with one marker (non-sufficient metal overlap on M7) where the stub of
tap 1 lands on the clock pin of ``gen_tile[2]``. The router lands a stub's
wide wire on the pin with a short narrow end (0.076 um of taper); where the
top's own layout had room, the last pass's exact solver rewrote the landing
(windows of 18 pitches in ``top-route-15``), and beside the crowded pin it
gave up.

Trial B held the tap stubs through the stage's own pass, as the trunk and
the branches are held: the stub stayed straight, but all seven lower stubs
kept their landings from the distribution's own first pass, and the last
pass closed none of them.

Trial C adds a keep-out of 1.2 x 1.0 um on M6 and M7 above each of the 32
tile clock pins, from the register trees' pass to the last pass: other nets
route round it, and the last pass, with the keep-outs gone, closed every
landing (exact-solver windows of 14 pitches) and ended with no marker. The
timing repair stage's routes also ended with none.

Also tried: the last incremental global route with 200 rounds in place of
50 (``-congestion_iterations``) gave the same 5, 12, 5 and 5 edges over
capacity as the base; the overflow is not short of rounds.

Not met
-------

* The top's global route ends with 7 edges over capacity in trials A to C,
  against 5 in the base: the margins' hold buffers add to the pin fields.
* The sign-off's extraction still takes the wide wires at minimum width.
  It is optimistic on setup into the tiles and on hold out of them, where
  flat timing on the layout's extraction stands in (trial C: spine to tile
  setup is covered by the flat setup of +11.5 ps, tile to spine hold
  +39.1 ps).

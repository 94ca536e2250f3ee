Global route overflow of both levels, second trials
===================================================

Run ``top-grt-2``: trial builds of both levels from commit 88d019e with
changes of the hold repair's cells and of the power grid near the banks, in
scratch build folders at 4 and 8 threads. Each trial was judged at the end
of the global route stage (the gcell edges over their adjusted capacity after
the last reroute); the ones that looked useful went on to GDS and were judged
by ``make flat-timing`` (and ``make view-check`` for the kept one). Trials at
4 and 8 threads gave equal figures wherever both were run. No trial reached
zero overflow at both levels. The kept changes were commits 206231c and
4daa05b. No trial ran the sign-off's drop analysis, and the whole
``make signoff`` of both (run ``top-route-9``) failed the top's static drop at
6.34% in a strip without straps, so commit 40fbd95 put the strips' straps
back; run ``top-route-10`` is the whole run with the delay cells alone.

Causes read before the trials
-----------------------------

* **Tile.** The 12 edges (run ``top-route-8``) lie in gcell columns that hold
  an M5 strap pair, where the via stacks from every M2 rail up to M5 leave
  about a third of the horizontal tracks (capacity 7 to 12 against some 20
  elsewhere), inside spots that the clock tree stage had packed: at
  (60, 40) to (67, 47) um the cell density rose from 72% after placement to
  83% after the stage, at the north pins from 54% to 79%. The stage's hold
  repair put in 5,157 buffers (8.8% of the tile's cell area), all BUFx2 and
  up, because the flow's list of barred cells takes every cell of the xp
  strengths, the kit's delay cells HB1xp67 to HB4xp67 among them.
* **Top, strips.** The soft-blocked strips between each bank pair and the
  tile rows carry the nets of the tile pins under the pair out to the spine.
  Every spine strap pair crossing a strip stacks vias from the M2 rails to
  the M8 mesh, and the overflowing strip edges stood at the pairs' outermost
  strap columns (x about 403 and 524 um).
* **Top, over the banks.** The other edges lie over the banks at the pairs'
  outer gcell columns, in the rows of the bank grid's M5 to M8 stacks (0.600 um
  bands of M6 at every 1.08 um strap, under each M8 strap). The nets there
  cross the pair from the spine logic on one side to the other.

Trials
------

Overflow is the count of gcell edges over the adjusted capacity at the end of
the global route stage; every trial had free tracks on every edge.

.. list-table::
   :header-rows: 1

   * - trial
     - tile
     - top
     - flat timing and clock checks
   * - commit 88d019e (run ``top-route-8``)
     - 12
     - 43
     - all pass
   * - A: delay cells free in every step
     - 1
     - 22
     - fails: tile pin to registers 233.0 to 233.6 ps (limit 230); the
       placement's repair used 298 delay cells as signal buffers
   * - B: A, bank stacks of 4 rows in place of 8
     - 1
     - 21
     - not run
   * - C: A, no spine straps and stacks in the strips (reaching 20 um past
       each bank, so also 768 stack shapes of the tiles' own straps)
     - 1
     - 18
     - passes except the tile pin to registers (233.8 ps)
   * - D: C with B
     - 1
     - 7
     - fails: tile pin spread 20.1 ps, skew over the tile registers 101.5 ps,
       tile pins 340.4 ps, tile pin to registers 233.6 ps
   * - E: delay cells only in the hold repairs, with C
     - 8
     - 17
     - all pass (setup +13.5 ps, hold +11.7 ps, tile pin spread 12.2 ps)
   * - F: E with B
     - 8
     - 18
     - fails: tile pin spread 16.8 ps
   * - G: E, no bank stacks within 2.2 um of each pair's outer edges
     - 8
     - 17
     - not run; the overflow moved to the next strap columns inward
   * - H: tile strap columns held to 50% cell density (with A)
     - 2
     - not run
     - not run; the detailed placement left the columns empty and packed the
       cells beside them to 81%
   * - I: tile tree without its non-default rule (with A)
     - 3
     - not run
     - not run
   * - J: tile placement density 0.64 in place of 0.68 (with A)
     - 6
     - not run
     - not run
   * - K (kept, then reverted): E with the strips bounded by the tile rows,
       4,224 shapes
     - 8
     - 8
     - all pass (setup +13.9 ps, hold +11.8 ps, spine to tile +18.7 ps,
       insertion 557.5 ps, skew 91.7 ps, tile pins 329.9 ps with a spread of
       13.4 ps, tile pin to registers 228.2 ps, views within 0.7 ps of flat);
       the top's static drop failed in sign-off (run ``top-route-9``)
   * - L (commit 40fbd95): delay cells only in the hold repairs, spine
       straps in the strips as before
     - 8
     - 27
     - all pass (setup +11.5 ps, hold +9.2 ps, spine to tile +15.4 ps,
       insertion 549.8 ps, skew 91.6 ps, tile pins 321.8 ps with a spread of
       13.2 ps, tile pin to registers 228.2 ps, views within 0.6 ps of flat)

With the delay cells free in the hold repairs the tile took 4,441 hold cells
at the clock tree stage (5,157 buffers before) and its utilization after the
stage fell from 66.6% to 64.9%; the top took 5,142 at the tree stage and 3,026
at global route (9,404 and 4,489 before). Trial K's detailed routes ended
with no marker, and the timing repair on the routed top kept +13.4 ps of
setup and +10.4 ps of hold.

The bank stacks of 4 rows (B, D, F) took the top to 7 edges once, but widened the
spread of the tile clock pins by 4.6 to 6.6 ps, which the designed distribution does not
absorb; they were not kept. Removing the stacks at the pairs' edges (G) only
moved the edges inward, so the demand across the pairs is even and the M6
bands of the bank grid bound it all along the pair.

What is left
------------

With the strips' straps back (L), the top ends global route with 27 gcell
edges over the adjusted capacity and the tile with 8, all with free tracks.
At the top they lie in the strips at the pairs' outer strap columns and over
the banks in the bands of the bank grid's stacks; at the tile in the strap
columns of the dense spots. Clear strips need another way to feed the clock
buffers that stand in them (straps only where those buffers are, or the
buffers kept out of the strips), judged by the sign-off's drop analysis. Zero overflow needs more M6 over the banks without moving the
clock distribution's wires (a grid with its stacks outside the distribution's
corridors), or a tile placement that keeps the strap columns lighter without
emptying them. The item stays open in ``signoff/pending``.

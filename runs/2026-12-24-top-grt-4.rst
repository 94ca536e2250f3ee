Global route overflow, fourth trials
====================================

Run ``top-grt-4``: trial builds of commit 139cbfa (the layout of dde8af4,
run ``top-route-11``) with changes of the tile's cell placement after its
clock tree and of the power stacks at the strap pairs of both levels, in
scratch build folders at 4 or 6 threads. Each trial was judged at the end of
the global route stage (the gcell edges over their adjusted capacity after
the first route, after the repair of the design, after hold repair and at
the end), and the kept one was built to GDS and judged by
``make flat-timing``. The kept change is commit 783dddf.

Causes read before the trials
-----------------------------

* **Tile.** The 8 edges of ``top-route-11`` lie beside the strap pairs at
  x 65.0 um (y 38 to 48 um, in the accumulator's register array) and
  x 41.9 um (y 86 to 89 um, under the pin edge); the 23 edges of the first
  route lie beside the pairs at x 41.9, 47.7, 53.4, 59.2, 65.0 and 76.5 um.
  Every pair carries a stack from each rail of its net to M5, with an M4
  pad of 0.104 x 0.024 um and an M3 pad, and the scan flops draw M2 wiring
  across most of their row. A count of flops and latches on each pair, in
  bins of ten rows, gave 7 to 9 rows with such a cell in the hot bins and
  as many in 20 other bins that route without overflow, so the density of
  such cells alone does not mark the edges: the edges over capacity are
  those where they meet the nets that cross the array.
* **Top.** The edge at (408.69, 98.04) um lies where the VSS M8 strap
  (y 97.75 to 99.35 um) crosses the strip's VSS strap at x 409.404 um. The
  M5 to M8 stack there has an M6 pad of 0.054 x 0.600 um, which closes
  about nine M6 tracks at that x. Every strap of a strip has such a stack
  at each M8 strap of its net, so 1.8 um of the strip's 9 um of height have
  no M6 track through the strip. The 18 nets through that gcell are long
  repeater chains along the strip from one spine area to the next
  (``rebuffer13171`` at x 379.1 um to ``rebuffer26494`` at x 456.0 um, the
  result collector's chain words), with both ends at the strip's height.

Trials at the tile
------------------

.. list-table::
   :header-rows: 1

   * - trial
     - tile overflow (first, design repair, hold repair, end)
     - result
   * - baseline, commit 139cbfa
     - 23, 12, 8, 8
     - as ``top-route-11``
   * - T1: every other rail stack taken off the two hot pairs (x 65.0 um,
       y 34 to 50 um; x 41.9 um, y 84 to 90 um), 111 via shapes
     - 16, 8, 10, 5
     - the edges move to other pairs; not built further
   * - T2: every other rail stack of the whole tile's grid, in a route of
       the tree stage's database outside the flow (its own settings gave
       26 edges before the change)
     - 12 (first route only)
     - half the stacks still leave 12 edges; the drop was not judged
   * - T3: flops and latches moved off the pairs within 0.6 um across and
       1.35 um along each of the 23 gcells of the first route, every other
       cell held, before the first route
     - 4, 2, 2, 2
     - 377 cells moved; new edges at x 59.2 um
   * - T4 (kept): after each route, the flops and latches on the pairs
       near the edges still over capacity moved off, and their nets routed
       again, up to four rounds
     - 23, then 0 after one round; 0, 0, 0
     - built to GDS: all flat timing and clock checks pass; detailed
       route 0 violations

T4's round moved cells by 497 um in all, 5.6 um at most. The tile tree
kept its figure, since only cells beside the few pairs moved (F6 of
``top-grt-3`` moved 5,184 flops and added 2.6 ps).

.. list-table::
   :header-rows: 1

   * - figure (make flat-timing)
     - ``top-route-11``
     - T4
     - limit
   * - setup at SS, hold at FF
     - +11.3, +11.0 ps
     - +11.1, +11.1 ps
     - 0
   * - spine to tile hold, tile to spine hold at FF
     - +18.6, +49.3 ps
     - +18.2, +47.9 ps
     - 0
   * - insertion to the tile registers, top's registers at SS
     - 562.3, 525.8 ps
     - 563.9, 516.4 ps
     - 595
   * - skew over all tile registers at SS
     - 92.5 ps
     - 93.4 ps
     - 100
   * - tile clock pins at SS, latest and spread
     - 334.3, 12.6 ps
     - 336.0, 13.9 ps
     - 340, 15
   * - tile clock pin to its registers at SS
     - 228.2 ps
     - 227.9 ps
     - 230
   * - accumulator loop setup at SS, hold at FF
     - +139.4, +73.6 ps
     - +136.5, +73.8 ps
     - 0

The tile change moved the top's figures too: the top reads the tile's new
views, and its placement and tree follow them. The top's own global route
ended with 8 edges over in the T4 build, against 4 in ``top-route-11``.

Trials at the top
-----------------

.. list-table::
   :header-rows: 1

   * - trial
     - top overflow (first, design repair, hold repair, end)
     - result
   * - baseline, commit 139cbfa
     - 6, 7, 4, 4
     - as ``top-route-11``
   * - P1: T4's loop at the top, moving every cell with no pin on a clock
       net off the pairs
     - 6 at the first route, then 4 to 10 through four rounds at each
       later route
     - does not converge: the cells in the strips are repeaters, not the
       cause; stopped
   * - P2: every other rail stack off the pairs at the four edges of the
       baseline, 84 via shapes
     - 7, 9, 7, 5
     - the gcell at (408.69, 98.04) um kept its capacity of 17, so the
       rail stacks do not bind there
   * - P3: the M5 to M8 stacks of every other strap column in the strips
       taken off, 224 shapes
     - 7, 9, 4, 4
     - the edges move to x 287.9, 356.8, 219.5 and 304.4 um
   * - P4: one M5 to M8 stack kept for each strap in a strip, the one
       nearest the tile row, 192 shapes
     - 4, 9, 9, 5
     - the edges move inside and between the strips

None of P1 to P4 was kept. The top's horizontal channels along the spine
are full to one track over a whole strip, and a change at one place moves
the edges to another. The cause is the number of long repeater chains that
run through the strips at the strips' own height; taking them over the
banks on M6, or giving the strips more height, is left to try.

What is left
------------

The tile ends its global route with 0 edges over capacity. The top's count
is that of the whole run of commit 783dddf (run ``top-route-12``), and it
stays in ``signoff/pending``.

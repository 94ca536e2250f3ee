Global route overflow, third trials
===================================

Run ``top-grt-3``: trial builds of commit da6f6a7 with changes of the power
grid beside and over the bank pairs, of the order in which the top's nets
are routed, and of the tile's placement after its clock tree, each in a
scratch build folder at 4 or 8 threads. Each trial was judged at the end of
the global route stage (the gcell edges over their adjusted capacity after
the last reroute), and the ones that looked useful were built to GDS and
judged by ``make flat-timing``. The kept changes are commits 431d165 (three
routing passes) and dde8af4 (thinner stacks where the spine's nets cross
the banks). The baseline build on this machine repeated run ``top-route-10``
to the last digit (27 top and 8 tile edges, flat setup +11.5 ps, tile clock
pins 308.6 to 321.8 ps at SS), and so did the tile's sign-off (SIGNOFF PASS,
setup +77.3 ps, hold +13.5 ps).

Causes read before the trials
-----------------------------

* **Over the banks.** The 27 edges of ``top-route-10`` stand at the gcell
  columns just inside the banks' pin edges (x 247.4, 310.1, 403.0 and
  523.8 um), 17 of them in the rows of the bank grid's M5 to M8 stacks. Each
  stack has a 0.600 um M6 pad, the stacks stand every 1.08 um along each M8
  strap, and M8 straps of either net come every 2.7 um, so an M6 track in
  such a row is closed across the whole pair and a fifth of the M6 tracks
  over the banks are lost. The nets there are the crossbar's repeater chains
  from one side of a pair to the other (``rebuffer23299`` from x 445 to
  530 um).
* **In the strips.** The other edges stand at the outermost strap column
  inside each strip (x 403.3 and 524.3 um for pairs 2 and 3), in the rows of
  the column's own M5 to M8 stacks, where the nets of the tile pins under
  the pair and the buses past it leave the strip.
* **The clock's sensitivity.** Every grid change moved the tile clock pins.
  The top's global route routes the clock distribution in a pass of its
  own, but that pass held every clock net, the register trees included. Their
  routes follow the placement, which follows the grid, so the distribution's
  guides moved: with one strap column less in the strips, the trunk's first
  step between gcell rows moved from x 383.6 to 359.1 um, and
  ``clock_branch_3_0_out`` was cut into 39 M6 pieces in place of 17. The
  written guides of the distribution's pass differed between the two builds.

Trials at the top
-----------------

.. list-table::
   :header-rows: 1

   * - trial
     - top overflow
     - flat timing and clock checks
   * - baseline, commit da6f6a7
     - 27
     - all pass (tile clock pins up to 321.8 ps, spread 13.2 ps)
   * - A: outermost strap column out of each strip
     - 11
     - fails: spread across the tile clock pins 16.5 ps (limit 15)
   * - B: A, and every other row of bank stacks off the banks except
       within 4 um of the spine's center line
     - 6
     - fails: tile clock pins 340.2 ps (limit 340), spread 21.6 ps, skew
       100.1 ps
   * - B10: B, keeping the bank stacks within 10 um of the center line
     - 6
     - fails: spread 17.6 ps
   * - C: A with two columns, and the bank rows of B
     - 4
     - not built further
   * - D: A, and bank stacks only near the banks' ends and the center line
     - 7
     - not built further
   * - E: A, and stacks of 4 cut rows in the spine's own grid
     - 9
     - fails: spread 16.4 ps
   * - F: three routing passes (distribution, register trees, the rest)
     - 18
     - all pass (tile clock pins up to 320.5 ps, spread 13.6 ps)
   * - G: F with A
     - 13
     - all pass (up to 322.1 ps, spread 13.1 ps); the distribution's guides
       byte for byte those of F
   * - H (kept): F with B
     - 4
     - all pass (setup +11.3 ps, hold +11.0 ps, spine to tile +18.6 ps, tile
       clock pins up to 334.3 ps, spread 12.6 ps, tile pin to registers
       228.2 ps)
   * - I: H, and stacks of 4 cut rows in the spine's own grid
     - 10
     - fails: tile pin to registers 230.8 ps (limit 230)

Trial H was built twice, at 4 threads from the trial hook and at 8 threads
from the committed one, with equal results. Its four edges are in the
strips at the next strap column inward (x 408.7 and 518.1 um), one track
over each. Taking a second column out of each side (C) moved them further
inward, so the strips are full along the pair and another column would
only move them again, while each column taken out lengthens the rails'
feed in a strip that holds clock buffers.

With the distribution routed alone, its routes no longer depend on the
placement, but its detailed routes still differ slightly between builds
(``clock_branch_2_2_out`` in 17 or 33 M6 pieces), since later passes of the
detailed router may reroute wires near a conflict. The tile pin figures of
F, G and H stayed within the limits.

Trials at the tile
------------------

The tile's 8 edges lie at x 41.6 um along the pin edge and x 64.4 to 65.0 um
in the accumulator's flop array. Every scan flop has five M2 shapes across
its row, which leave M4 almost alone for horizontal routes, and at a
VDD/VSS strap pair the rail stacks' M4 pads take about two tracks each. At
x 65 um the strap column crosses the accumulator's control hub (its select
buffers, 12 BUFx24 roots of gated clocks and hold buffers); at x 42 um up to
98 port nets run sideways under the pin edge. A route of the placed tile
gives 5 edges already, 26 after the clock tree stage.

.. list-table::
   :header-rows: 1

   * - trial
     - tile overflow (first route, end)
     - tree latency at the tree step, or result
   * - baseline
     - 23, 8
     - 220.8 ps
   * - VSS straps half a pitch from VDD
     - 21, 14
     - 234.1 ps
   * - placement aimed at 0.9 of the routing capacity
     - 5, 1
     - 241.9 ps
   * - the same, two empty rows under the pin edge
     - 6, 2
     - 240.8 ps
   * - aim 0.88, two empty rows, scan links down columns
     - 3, 0
     - 250.2 ps, not built further
   * - after the tree, flops moved off the strap pairs and the pin rows,
       every other cell held (F6)
     - 3, 0
     - built to GDS: flat timing passes, tile drop 0.40%, but tile pin to
       registers 230.8 ps (limit 230)

Every change before the clock tree moved the tile's tree latency by 13 to
48 ps, so such a trial cannot be judged at global route alone. F6 moved
5,184 of 5,863 flops by 2.3 um on average, which added 10% of wire and
2.6 ps to the tree; it was not kept. A legalizer that moves only the flops
on a strap pair or in the pin rows is left to try.

Other checks
------------

The sign-off's slack check was run again on the baseline with signoff 1.6d
(``--only slack,electrical``): hold -14.19 ps at FF on the same 248 tile-pin
endpoints, so the pending row on the sign-off's extraction of the wide clock
wires stands. The sign-off's ir check alone (``--only ir``) was run on the
baseline and on trial H. Run that way it counted the tiles at 0 W (110 mW in
all), so its figures only compare the two: VDD 0.91% and VSS 1.22% on the
baseline, 1.02% and 1.28% on trial H, whose worst VDD point moved to a clock
buffer in the strip beside pair 0 (``clkbuf_0__016103_``, 0.80% there on the
baseline). The whole run ``top-route-11``, which counts the tiles, judged
the drop of trial H's layout.

What is left
------------

The top ends its global route with 4 edges over, the tile with 8, all with
free tracks. Both stay in ``signoff/pending``.

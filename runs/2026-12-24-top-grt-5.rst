Global route overflow, fifth trials
===================================

Run ``top-grt-5``: trial builds of the top of commit 3aea07d (run
``top-route-12``), each from a copy of that run's build at 4 threads, judged
at the end of the global route stage by the gcell edges over their adjusted
capacity after the first route, after the repair of the design, after hold
repair and at the end. The kept trial was built to GDS and judged by
``make flat-timing``. The kept change is commit 5fff25c. The tile was not
changed, since it ends its global route with no edge over capacity.

Cause read before the trials
----------------------------

``top-route-12`` ends the top's global route with 8 edges over capacity, one
track each: six horizontal edges beside the spine's strap columns at
x 236.3, 288.1, 409.1 and 518.5 um, in the strips and the spine rows next to
them, and two vertical edges at the pin edge of tile 6. A count of the route
guides that cross the spine at x 409.3 um, in the middle of the third bank
pair, gives:

.. list-table::
   :header-rows: 1

   * - band at x 409.3 um
     - layer
     - nets across
   * - strips above and below the pair (2 x 6.8 um)
     - M2, M4, M6
     - 254, 223, 193
   * - over the banks (42 um)
     - M6
     - 566
   * - over both tile rows (2 x 89.6 um)
     - M6
     - 892

The strips and the M6 tracks over the banks are nearly full at their
adjusted capacity, while M6 over the tile rows, which the plan reserves for
the spine's through-traffic, carries 892 nets on about 2,800 tracks. The
strips held 1,965 cells although their soft blockages keep the placer out:
1,588 ``rebuffer`` and 293 ``load_slew`` buffers of timing and design
repair, 69 remapped gates and 15 hold buffers, plus clock leaf and bank
clock buffers. At x 408 to 411 um, the last row under bank 4 holds nothing
but such buffers. Each chain's nets run along the strip between its
buffers, so the strips' horizontal tracks are taken by the chains before
the nets that must reach the tile pins under the pair.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - top overflow (first, design repair, hold repair, end)
     - result
   * - baseline, commit 3aea07d
     - 5, 7, 9, 8
     - as ``top-route-12``
   * - A: a full route again after the repairs, in place of the last
       incremental route
     - 5, 7, 9, 8, then 9
     - the router leaves as many edges from scratch; not kept
   * - B: the spine's nets that span 30 um or more (13,743) routed on M6
       and M7 only
     - 40, 29, 19, 8
     - too many nets for the M6 tracks over the spine; not kept
   * - C: as B, for nets of 60 um or more (4,544)
     - 8, 9, 11, 4
     - new edges over the tile rows, where the tiles' M5 to M8 stacks
       leave 1 track; not kept
   * - D: as B, for every net across a bank pair (6,646)
     - 20, 13, 15, 5
     - edges over the banks' outer edges, capacity 3 to 6; not kept
   * - E: the M5 to M8 stacks of the spine's straps and of the banks with 4
       rows of cuts in place of 8, which halves their M6 pads
     - 7, 10, 3, 1
     - fewer edges, but the grid and its drop would need a sign-off run;
       not kept
   * - F: as E, the tiles' stacks too
     - 3, 10, 2, 2
     - not kept
   * - G: F and C together
     - 2, 4, 3, 3
     - not kept
   * - H1 (kept): hard blockages over the strips, row by row between the
       fixed tap and end cells, so that no cell is placed there
     - 1, 6, 2, 1
     - built to GDS: detailed route with no violation, every flat timing
       and clock check passes
   * - H2: H1 and F together
     - 5, 6, 8, 9
     - not kept

B, C and D show that forcing nets onto M6 and M7 moves the overflow to
places where the grid's M6 pads leave few tracks. E and F raise the M6
capacity at the stacks but change the grid, which only a sign-off run of
drc and ir would judge. H1 removes the repair chains from the strips. A first hard
blockage over whole strips stopped detailed placement with DPL-0033, since
the tap and end cells in the strips are fixed and may not lie under a hard
blockage, so the blockages cover each row between those cells (397 row
stretches in 8 strips, FLW-0992).

The one edge left by H1 is vertical, at (301.5, 92.9) um over the top edge
of tile 6, with 9 nets on 8 M7 tracks. Its nets join buffers at x 300 um
and cells at x 345 to 365 um across the second bank pair, and go down to M6
over the tile row to pass the pair, which is the through-route that the
plan gives them.

.. list-table::
   :header-rows: 1

   * - figure (make flat-timing)
     - ``top-route-12``
     - H1
     - limit
   * - top global route, edges over capacity at the end
     - 8
     - 1
     - 0
   * - setup at SS, hold at FF
     - +11.1, +11.1 ps
     - +11.5, +11.6 ps
     - 0
   * - spine to tile hold, tile to spine hold at FF
     - +18.2, +47.9 ps
     - +19.5, +35.2 ps
     - 0
   * - insertion to the tile registers, top's registers at SS
     - 563.9, 516.4 ps
     - 550.1, 521.8 ps
     - 595
   * - skew over all tile registers at SS
     - 93.4 ps
     - 91.4 ps
     - 100
   * - tile clock pins at SS, latest and spread
     - 336.0, 13.9 ps
     - 322.2, 13.2 ps
     - 340, 15
   * - tile clock pin to its registers at SS
     - 227.9 ps
     - 229.0 ps
     - 230
   * - hold buffers at global route and after detailed route
     - 2,757 and 3,759
     - 3,104 and 2,497
     -

A last trial on top of H1 (J) took every strap column, with its rail
stacks and its stacks to M8, out of the strips, which now hold no cell that
draws current. It ended with 1 edge too (9, 9, 2, 1), at (535.8, 100.3) um in
the spine beside the fourth pair, after a first route with 9 edges in the
spine between the pairs and over the banks. The spine's horizontal tracks
are near their adjusted capacity along its whole length, so a change in one
place moves the last edge to another. J was not kept.

What is left
------------

The whole run of commit 5fff25c at 8 threads (run ``top-route-13``) ended
its global route with the same counts as H1 (1, 6, 2, 1) and the same edge.
In that run, repair at the global route took out the pin buffer of
``spin_tvalid``, which failed the sign-off's port buffer check. Commit
d61bc40 keeps the pin buffers from repair, and a global route of that
commit from the clock tree database of ``top-route-13`` ended with 1, 8, 5
and 7 edges. With the spine's tracks this close to their capacity, the count
at the end moves between 1 and 9 with small changes of the repair, as the
trials above show, and a single count does not rank two changes. The strips
now hold no repair chain, but the saturation along the spine stays. The
trials E and F are not built further: a grid with thinner stacks needs the
sign-off's drc and drop checks before it can be judged.

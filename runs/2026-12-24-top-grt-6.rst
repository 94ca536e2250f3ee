Global route overflow, sixth trials: repair churn, scan order and the held H-tree
==================================================================================

Run ``top-grt-6``: trial builds of the top of commit 614d851 (the layout of
d61bc40, run ``top-route-14``) at 4 threads, from a copy of that run's
build, judged at the end of the global route stage by the gcell edges over
their adjusted capacity after the first route, after design repair, after
timing repair and at the end. One trial build was taken to GDS at 8 threads
and judged by ``make flat-timing scan-sim``. The kept changes are commits
33cb36a and 15b29f7. The tile was not changed. A trial at 4 threads gave
the same counts and the same database as the 8-thread run ``top-route-14``.

Cause read before the trials
----------------------------

The first full route of ``top-route-14`` ends with 1 edge over capacity, and
the repairs at global route bring it to 8, 5 and 7. These repairs put in
6,583 cells (2,912 hold buffers, 2,182 ``load_slew`` and 1,157 ``rebuffer``
buffers and 332 remapped gates), 1,781 of the ``load_slew`` buffers in the
lower half of the spine (y 96 to 114 um). Two causes were read:

* Hold buffers on scan inputs. 3,223 of the hold buffers at global route
  drive a scan input (``SI``), and 2,590 drive another hold buffer. The
  chains are stitched by location after placement, before the tree exists,
  so that 6,342 of 14,623 links join flops on two different leaf clock
  nets. Such a pair carries the 5% derate of both branches down from where
  they part; one link in the crossbar (``g_column[0].g_slot[1].word[37]`` to
  ``g_column[6].g_slot[1].word[51]``, neighbours on the two register trees)
  needed two delay cells at FF. The tree stage already put in 4,997 hold
  buffers for 4,723 such ends.
* Estimates. At the tree stage the placement estimate, read with the
  extraction rules, puts the tile clock pins at 380 ps and a crossbar
  register at 496 ps at SS, where the global route's estimate has 305 and
  448 ps; signal nets past the bank pairs have 1.5 to 3 times the
  capacitance at global route (``rebuffer11967``: 7.6 fF at placement,
  24.1 fF at global route). The setup repair at global route starts from
  -242 ps on 1,265 ends for that reason. This was not changed.

Where the edges lie
-------------------

Over six trials (three placement seeds, with and without the scan order)
the edges at the end fall at the mouths of the bank pairs: across the whole
spine height at x 455 to 478 um, just west of the fourth pair (x 492.6), at
x 374 to 380 and 409 um beside and in the third pair, and a few over the
tile rows' pin edges. The spine's horizontal traffic has only the two
6.8 um strips and M6 over the banks to pass a pair. A count of the spine's
registers by tile shows where the traffic comes from:

.. list-table::
   :header-rows: 1

   * - registers of
     - placed at x (um), mean of each tile's group
     - tile columns at x (um)
   * - ``u_crossbar.g_tile[k]`` (78 each)
     - 235 to 255 (tiles 0 to 5), 307 to 313 (6, 7), 380 to 387 (8 to 15)
     - 49 to 693
   * - ``u_operand_distributor.g_tile[k]`` (64 each)
     - 17 to 131 (all)
     - 49 to 693
   * - ``u_spinor_distributor.g_tile[k]`` (64 each)
     - beside each tile's own column
     - 49 to 693
   * - ``u_controller.g_tile[k]`` (119 each, the read engines)
     - 443 to 560 (all); they talk to the bank arbiter, not to the tiles
     -

The crossbar's ports for tiles 8 to 15 sit near the middle of the banks and
drive the data of those tiles east past the third and fourth pairs.
Moving them needs placement regions for unnamed logic as well, which was
not tried in this session.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial, placement seed
     - top overflow (first, design repair, timing repair, end)
     - hold buffers at global route, ``load_slew`` buffers
   * - baseline, seed 1 (the flow's own draw)
     - 1, 8, 5, 7
     - 2,912, 2,299
   * - baseline, seed 2
     - 4, 11, 9, 9
     - 3,397, 2,609
   * - baseline, seed 3
     - 20, 23, 16, 8
     - 3,102, 2,146
   * - scan order by leaf, seed 1
     - 5, 12, 5, 5
     - 1,564, 2,161
   * - scan order by leaf, seed 2
     - 5, 20, 7, 7
     - 2,218, 2,580
   * - scan order by leaf, seed 3
     - 26, 28, 13, 8
     - 1,794, 2,235

The scan order (commit 15b29f7, ``flow/hooks/scan_order.tcl``) walks each
chain as stitched, groups its flops by leaf clock net in the order of each
leaf's first flop, walks each leaf's flops from the one nearest the previous
flop, and wires every link straight from the previous flop's output. In
the default draw it brings the links within one leaf from 8,281 to 13,180,
the hold buffers of the tree stage from 4,997 to 2,633 and those of global
route from 2,912 to 1,564, and the scan wire from 25.4 to 31.3 mm. Two
other orders were tried and dropped: leaves in the order of their flops'
mean place gave 122.9 mm of scan wire and 1,155 edges after design repair;
leaves in first order with each leaf's flops in chain order gave 37.3 mm
and 7 edges at the end. The end counts over the three draws are 7, 9, 8
without and 5, 7, 8 with the order: fewer on average, not zero.

The held H-tree
---------------

The first trial build to GDS with the scan order failed the tile pin
spread (15.3 ps at SS, limit 15): tiles 8 to 15 came 11 ps later than in
``top-route-14``. The H-tree's east main branch, ``clock_branch_3_1_out``,
was 185.3 um long after the detailed route's first pass, which routes the
distribution alone, and 188.8 um at the end, with narrow jogs at x 399 to
404 um beside the third pair: the last pass had moved it to make way for
other nets. The router's first-nets option (commit 33cb36a) did not stop
that. Held as special nets through the stage's own pass, the trunk and
branches keep their first route, but 6 to 8 markers (``Rect Only`` on M7)
stay at the tap stubs' ends at the lower tile pins; a last pass with every
net free closes them and leaves the branches as they are
(``flow/hooks/top_detail_route_finish.tcl``).

.. list-table::
   :header-rows: 1

   * - figure (make flat-timing)
     - ``top-route-14``
     - scan order
     - scan order, H-tree held
     - limit
   * - top global route, edges over capacity at the end
     - 7
     - 5
     - 5
     - 0
   * - detailed route markers
     - 0
     - 0
     - 0
     - 0
   * - setup at SS, hold at FF
     - +12.6, +11.5 ps
     - +15.1, +12.2 ps
     - +12.2, +12.2 ps
     - 0
   * - spine to tile hold at FF
     - +18.3 ps
     - +13.4 ps
     - +18.6 ps
     - 0
   * - insertion to the tile registers at SS
     - 549.7 ps
     - 561.0 ps
     - 551.1 ps
     - 595
   * - skew over all tile registers at SS
     - 91.8 ps
     - 95.7 ps
     - 91.2 ps
     - 100
   * - tile clock pins at SS, latest and spread
     - 321.9, 13.6 ps
     - 331.3, 15.3 ps
     - 323.3, 13.1 ps
     - 340, 15
   * - scan flush of the laid-out top
     - passes
     - not run
     - passes
     -

What is left
------------

The top still ends its global route with edges over capacity, now 5 in the
default draw. The scan order takes about 3,700 hold buffers out of the
spine, but the mouths of the bank pairs stay near their capacity, and the
count moves with the draw. Two leads were not built: placement regions that
keep the crossbar's ports beside their tiles, and an estimate at the tree
stage that matches the global route's, which would spare the repairs at
global route most of their cells.

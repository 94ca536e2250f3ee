Runs
====

Every run that decided something. Setup is at the slow corner (SS), with
ideal clocks until the clock tree is built, and hold at the fast one. Slacks
are in ps.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage
     - WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
     - cell area (um2)
   * - `tile-place-1 <2026-12-22-tile-place.rst>`_
     - tile
     - placement
     - +95.8
     - 0
     - -8.9
     - not run
     - not run
     - 4,412 after the scan swap
   * - `tile-place-2 <2026-12-22-tile-place.rst>`_
     - tile
     - placement
     - +122.7
     - 0
     - -9.1
     - not run
     - not run
     - 59.8% of 89.856 x 89.640
   * - `top-place-1 <2026-12-22-top-place.rst>`_
     - top
     - placement, before the placement repair
     - -217
     - -26,900
     - not read
     - not run
     - not run
     - 
   * - `top-place-2 <2026-12-22-top-place.rst>`_
     - top
     - placement
     - -47.2
     - -47.2
     - -15
     - not run
     - not run
     - 
   * - `top-place-3 <2026-12-22-top-place.rst>`_
     - top
     - placement, top RTL of commit 1a5dd0e
     - +54.0
     - 0
     - -16.8
     - not run
     - not run
     - 742.6 x 247.9 die
   * - `tile-route-1 <2026-12-22-tile-route.rst>`_
     - tile
     - sign-off (routed, extracted)
     - +90.1
     - 0
     - +13.2
     - 0 edges short
     - 0
     - 5,121 um2 of cells in 8,055 um2 (63.6%)
   * - `top-route-1 <2026-12-22-top-route.rst>`_
     - top
     - global route, failed
     - -4.7 after the tree
     - -4.7
     - +10.0
     - 8% of the die over capacity, up to 152%
     - not run
     - 742.6 x 247.9 die
   * - `tile-route-2 <2026-12-22-tile-route-2.rst>`_
     - tile
     - sign-off (routed, extracted)
     - +58.4
     - 0
     - +12.3
     - 0 edges short
     - 0
     - 5,101 um2 of cells in 8,055 um2
   * - `top-route-2 <2026-12-22-top-route-2.rst>`_
     - top
     - sign-off, stopped in drc
     - passed
     - 0
     - passed
     - 402 gcell edges over, none short
     - 0
     - 742.6 x 247.9 die, 38.7% placed
   * - `top-route-3 <2026-12-22-top-route-3.rst>`_
     - top
     - sign-off (routed, extracted)
     - -93.9
     - -2,503
     - -17.4
     - 394 gcell edges over, none short
     - 0
     - 742.6 x 247.9 die, 40.3% after the tree
   * - `top-route-4 <2026-12-23-top-route-4.rst>`_
     - top
     - sign-off (routed, extracted)
     - +12.0
     - 0
     - +10.0
     - not read
     - 0
     - 12,201 um2 of cells, 184,063 um2 die
   * - `tile-route-3 <2026-12-23-top-route-5.rst>`_
     - tile
     - sign-off (routed, extracted)
     - +50.9
     - 0
     - +13.1
     - 0 edges short
     - 0
     - 5,109 um2 of cells in 8,055 um2
   * - `top-route-5 <2026-12-23-top-route-5.rst>`_
     - top
     - sign-off (routed, extracted)
     - +19.4
     - 0
     - +11.0
     - 49 gcell edges over, 1 short
     - 0
     - 13,144 um2 of cells, 184,063 um2 die
   * - `top-grt-1 <2026-12-23-top-grt.rst>`_
     - top
     - global route trials of the floorplan near the banks
     - -106.8 (clock slack)
     - not read
     - not read
     - 61 gcell edges over at best, none kept
     - not run
     - 
   * - `top-clock-1 <2026-12-23-top-clock-1.rst>`_, trial F
     - top
     - timing repair on the routed top, own clock distribution
     - +16.5
     - 0
     - +10.1
     - 48 gcell edges over, none short
     - 0
     - 
   * - `tile-route-4 <2026-12-23-top-route-6.rst>`_
     - tile
     - sign-off (routed, extracted)
     - +50.9
     - 0
     - +13.1
     - 14 gcell edges over, none short
     - 0
     - 5,109 um2 of cells in 8,055 um2
   * - `top-route-6 <2026-12-23-top-route-6.rst>`_
     - top
     - sign-off (routed, extracted), own clock distribution
     - -4.9 (sign-off), +14.3 (flat)
     - -6.1
     - -18.2 (sign-off), +10.1 (flat)
     - 48 gcell edges over, none short
     - 0
     - 12,195 um2 of cells, 184,063 um2 die
   * - `release-1.0 <2026-12-23-release-1.0.rst>`_
     - both
     - sign-off with the release bars, commit 43a21be
     - -4.9 (sign-off), +14.3 (flat)
     - -6.1
     - -18.2 (sign-off), +10.1 (flat)
     - 48 gcell edges over, none short
     - 0
     - 12,195 um2 of cells, 184,063 um2 die
   * - `top-route-7 <2026-12-23-top-route-7.rst>`_
     - top
     - trials at 4 threads: constraints read after extraction, pin buffers,
       view check
     - +8.3 (flat)
     - 0
     - -16.4 (sign-off), +11.4 (flat)
     - not read
     - not run
     - not read
   * - `top-route-8 <2026-12-23-top-route-8.rst>`_
     - both
     - make signoff of commit 88d019e: pin buffers, view check
     - +3.0 (sign-off), +8.3 (flat)
     - 0
     - -16.4 (sign-off), +11.4 (flat)
     - 43 top, 12 tile gcell edges over, none short
     - 0
     - 12,127 um2 of cells, 184,063 um2 die
   * - `top-grt-2 <2026-12-23-top-grt-2.rst>`_
     - both
     - global route trials: delay cells for hold, strips, bank stacks
     - +13.9 (flat, kept trial)
     - 0
     - +11.8 (flat, kept trial)
     - 8 top, 8 tile gcell edges over at best kept, none short
     - 0 (kept trial)
     - not read
   * - `top-route-9 <2026-12-23-top-route-9.rst>`_
     - both
     - make signoff of commit 4daa05b (delay cells for hold, clear strips),
       stopped after the top's static drop failed at 6.34%
     - -6.0 (sign-off), +13.9 (flat)
     - -9.6
     - -16.1 (sign-off), +11.8 (flat)
     - 8 top, 8 tile gcell edges over, none short
     - not read (top drc did not end)
     - tile 4,971 um2 of cells
   * - `top-route-10 <2026-12-23-top-route-10.rst>`_
     - both
     - make signoff of commit 40fbd95: delay cells for hold
     - +11.5 (sign-off), +11.5 (flat)
     - 0
     - -14.2 (sign-off), +9.2 (flat)
     - 27 top, 8 tile gcell edges over, none short
     - 0
     - 11,177 um2 of cells, 184,063 um2 die
   * - `top-grt-3 <2026-12-23-top-grt-3.rst>`_
     - both
     - global route trials: three routing passes for the clock, stacks
       beside and over the banks, tile flops off the strap pairs
     - +11.3 (flat, kept trial)
     - 0
     - +11.0 (flat, kept trial)
     - 4 top, 8 tile gcell edges over in the kept trial, none short
     - 0 (kept trial, router)
     - not read
   * - `top-route-11 <2026-12-24-top-route-11.rst>`_
     - both
     - make signoff of commit dde8af4: three routing passes for the clock,
       thinner stacks at the bank pairs; stopped before the top's drc and
       the views ended
     - +4.9 (sign-off), +11.3 (flat)
     - 0
     - -11.6 (sign-off), +11.0 (flat)
     - 4 top, 8 tile gcell edges over, none short
     - not judged at the top (drc stopped), 0 at the tile
     - tile 4,971 um2 of cells
   * - `top-grt-4 <2026-12-24-top-grt-4.rst>`_
     - both
     - global route trials: tile flops off the strap pairs beside the edges
       over capacity, rail and M5 to M8 stacks at the top's strips
     - +11.1 (flat, kept trial)
     - 0
     - +11.1 (flat, kept trial)
     - 8 top, 0 tile gcell edges over in the kept trial, none short
     - 0 (kept trial, router)
     - not read
   * - `top-route-12 <2026-12-24-top-route-12.rst>`_
     - both
     - make signoff of commit 3aea07d: the tile's flops off the strap pairs
       beside edges over capacity
     - -4.1 (sign-off), +11.1 (flat)
     - -4.1 (sign-off)
     - -12.8 (sign-off), +11.1 (flat)
     - 8 top, 0 tile gcell edges over, none short
     - 0 at both levels (sign-off drc)
     - tile 4,971, top 11,299 um2 of cells
   * - `top-grt-5 <2026-12-24-top-grt-5.rst>`_
     - top
     - global route trials: the repair buffers kept out of the strips by
       hard blockages, nets on M6 and M7, thinner M5 to M8 stacks
     - +11.5 (flat, kept trial)
     - 0
     - +11.6 (flat, kept trial)
     - 1 top gcell edge over in the kept trial, none short
     - 0 (kept trial, router)
     - not read
   * - `top-route-13 <2026-12-24-top-route-13.rst>`_
     - both
     - make signoff of commit 5fff25c: no cell in the strips; the top's
       electrical check failed (``spin_tvalid`` lost its pin buffer in
       repair), stopped before drc and the views
     - +11.5 (flat)
     - 0 (sign-off)
     - -13.5 (sign-off), +11.6 (flat)
     - 1 top, 0 tile gcell edges over, none short
     - 0 at the tile (sign-off drc), not judged at the top
     - tile 4,971 um2 of cells
   * - `top-route-14 <2026-12-24-top-route-14.rst>`_
     - both
     - make signoff of commit d61bc40: the top's pin buffers kept from
       repair
     - +7.2 (sign-off), +12.6 (flat)
     - 0
     - -12.0 (sign-off), +11.5 (flat)
     - 7 top, 0 tile gcell edges over, none short
     - 0 at both levels (sign-off drc)
     - tile 4,971, top 11,344 um2 of cells
   * - `top-grt-6 <2026-12-24-top-grt-6.rst>`_
     - top
     - global route trials of commit 614d851: scan chains ordered by leaf
       clock net, H-tree held through the detailed route, placement draws
     - +12.2 (flat, kept trial)
     - 0
     - +12.2 (flat, kept trial)
     - 5 top gcell edges over in the kept trial (5 to 9 over three draws),
       none short
     - 0 (kept trial, router)
     - not read
   * - `top-route-15 <2026-12-24-top-route-15.rst>`_
     - both
     - make signoff of commit 15b29f7: the top's scan chains ordered by
       leaf clock net, the H-tree held through the last detailed route pass
     - -8.7 (sign-off, 2 endpoints), +12.2 (flat)
     - -10.4 (sign-off), 0 (flat)
     - -12.6 (sign-off), +12.2 (flat)
     - 5 top, 0 tile gcell edges over, none short
     - 0 at both levels (sign-off drc)
     - tile 4,971, top 11,008 um2 of cells
   * - `top-route-16 <2026-12-24-top-route-16.rst>`_
     - top
     - trials of commit 499bfa9: the layout flow's margins on the tile
       interface, held tap stubs, keep-outs at the tile clock pins
     - +2.5 (sign-off, kept trial C), +11.5 (flat)
     - 0
     - +1.7 (sign-off, kept trial C), +12.2 (flat)
     - 7 top gcell edges over in each trial, none short
     - 1, 7 and 0 (router, trials A to C)
     - not read
   * - `top-route-17 <2026-12-24-top-route-17.rst>`_
     - both
     - make signoff of commit b820622: tile interface margins, held tap
       stubs and keep-outs at the tile clock pins
     - +2.5 (sign-off), +11.5 (flat)
     - 0
     - +1.7 (sign-off), +12.2 (flat)
     - 7 top, 0 tile gcell edges over, none short
     - 0 at both levels (sign-off drc)
     - tile 4,971, top 11,219 um2 of cells

The function runs (testbench, mutants) and the sequencer model's derivation
are recorded in `2026-12-22-function.rst <2026-12-22-function.rst>`_ and
`2026-12-22-sequencer-limits.rst <2026-12-22-sequencer-limits.rst>`_.

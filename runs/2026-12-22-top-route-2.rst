Top routed to GDS, first sign-off of the top
============================================

Run ``top-route-2``: ``make top-final`` at commit 625a07c with the strap
setting of the working tree (8 threads), on the tile of ``tile-route-2``, then
``signoff run signoff/dslash_top.toml -j 6``. The sign-off was stopped in its
drc check, once ``top-route-3`` had replaced this layout.

Changes since ``top-route-1``
-----------------------------

Global routing had failed at the bank columns. Three changes, judged at global
route, cured it. Soft blockages keep cells out of the strips between each bank
pair and the tile rows, the spine is placed at a density of 0.50 instead of
0.60, and global routing keeps more of M6 and M7 (adjustment 0.10 against
0.25) for the buses over the tile rows. The router's cures against crosstalk
were turned off, which had put 46,487 buffers on nets over the tile rows.

The clock tree takes BUFx16f and BUFx24 beside BUFx12, with a BUFx24 root, and
the banks' clock pins leave the tree before it is built and join it after. The
stream port registers of the input stages and the result collector load on
plain enables now, because their clock gates took the enable from the port's
valid 200 ps ahead of the registers' clock and missed setup by up to 137 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - top-route-1
     - top-route-2
   * - global route
     - failed, 8% of the die over capacity, up to 152%
     - 402 gcell edges over (361 on M6), none short of tracks; tightest 126%
       at (352.3, 91.2) um
   * - tile clock pins after the tree (SS, placed)
     - 439 to 470 ps
     - about 335 to 400 ps
   * - setup and hold after global route (flow)
     - not reached
     - +4.1 ps, +10.0 ps
   * - detailed-route markers
     - not run
     - 36 Max Width on M8 (straps widened to 3.2 um over the banks)
   * - hold buffers in the final netlist
     - 
     - 19,905

Sign-off excerpt::

   PASS  slack        42 of 42 items passed
   PASS  rtl          6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
         note: static, with ideal supplies: VDD over its 68 pin shapes on M9
   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 292 pins over; worst hold38201/Y 0.4252 ns (at most 0.32)
   FAIL  clocks       8 of 10 items passed
         fail slew/func/TT: 83.396 ps (at most 60), u_controller.grant_bank[44]$_DFFE_PP_/CLK; 23 of 14638 pins over
   FAIL  gatesim      0 of 20 items passed
         fail synth/test=fullrate: fails from seed1, seed2, seed3: dslash_accumulator.sv:91

The layout that sign-off read had been rebuilt with the M8 widening held to
the layer's 2 um maximum, after the router's 36 markers. What the misses
called for went into ``top-route-3``: a 25% slew margin in the flow
constraints, a clock buffer of each bank's own in place of a seat on a
register leaf net (the 23 clock pins over the limit share those leaves), and
RTL assertions that wait for a reset to be seen (the netlist runs failed at
the first clock edge, before any reset had reached the tiles). Static drop
read 1.70% on VDD and 1.01% on VSS with every M9 strap fed, which is not the
bump-fed figure that the specification asks for.

While this run was prepared, one global route of the same settings joined two
banks' clock pins to leaf nets behind a clock gate: the search for the
nearest register leaf took any buffered net. The layout that was signed off
had every bank on the ungated clock (checked in its netlist), and the search
now rejects gated nets.

The flat timing of this layout (``make layout-checks``) read the accumulator
loop at +127.8 ps setup (SS) and +70.4 ps hold (FF) in every instance, and
missed the clock budget: insertion 605.5 ps at SS against 595 ps, skew
100.4 ps against 100 ps.

Picture: `top_final.png <pictures/top_final.png>`_ is of ``top-route-3``.

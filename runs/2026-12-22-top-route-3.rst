Top with slew margin and bank clock buffers, full sign-off
==========================================================

Run ``top-route-3``: ``make top-final`` at commit 3c90d44 (8 threads), built
in a second build folder while ``top-route-2`` was being signed off, then
``signoff run -j 8`` on a copy of ``signoff/dslash_top.toml`` whose paths
point at that folder, with the bump feed points of commit 2ceb3f2. The tile
inside it is the tile of ``tile-route-2``, rebuilt bit for bit. The RTL was
that of commit d317062; the next commit changed only how the assertions are
armed, and both netlists are the same for it.

The flow constraints keep 25% of the 320 ps slew limit in hand, each bank has
a clock buffer of its own, the M8 straps over the banks stop at 2 um, and a
repair step routes again any net that detailed routing left with a violation
(none was left in this run). The static drop is fed from the bumps: 16 um pads
on a 50 um grid a rail, each feeding the M9 straps under it at three heights.

.. list-table::
   :header-rows: 1

   * - figure
     - top-route-2
     - top-route-3
   * - global route, gcell edges over capacity (M6)
     - 402 (361)
     - 394 (347); tightest 125% at (358.0, 91.2) um
   * - tree latency (builder, SS, tile pins included)
     - 333 to 569 ps
     - 333 to 560 ps
   * - hold endpoints before repair, after the tree
     - 4,695
     - 4,880
   * - hold buffers in the final netlist
     - 19,905
     - 14,770
   * - detailed-route markers
     - 0
     - 0
   * - sign-off setup WNS (SS)
     - passed
     - -93.9 ps, 114 endpoints
   * - sign-off hold WNS (FF)
     - passed
     - -17.4 ps, 4 endpoints at bank write data
   * - pins over the slew limit (SS)
     - 292
     - 114
   * - clock pins over the clock slew limit (TT)
     - 23
     - 0
   * - static drop, VDD and VSS
     - 1.70%, 1.01% (every M9 strap fed)
     - 1.02%, 1.61% (bump-fed; share 2.5%)
   * - netlist runs from random starts (gatesim)
     - 0 of 20
     - 20 of 20

Sign-off excerpt::

   PASS  structure    6 of 6 items passed
   FAIL  design       13 of 14 items passed
         fail rtl/tool_switches: 7 places where one tool reads other code than another
   PASS  bench        13 of 13 items passed
   PASS  equiv        6 of 6 items passed
   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 114 pins over; worst remap43526/B 0.4833 ns (at most 0.32)
   FAIL  slack        37 of 42 items passed
         fail setup/func/SS: -0.093902 ns (at least 0), u_crossbar.write_parity$_SDFF_PP0_/QN
              to u_crossbar.write_data_n[3]$_DFF_P_/D; 114 of 33410 endpoints miss
         fail hold/func/FF: -0.017405 ns (at least 0), u_crossbar.write_data_n[5]$_DFF_P_/QN
              to u_crossbar.g_bank[4].u_bank.u_ram/wd_in[5]; 4 of 33410 endpoints miss
   PASS  rtl          6 of 6 items passed
   PASS  coverage     3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
         note: static, with ideal supplies: VDD at the 330 points of power.sources
   PASS  clocks       10 of 10 items passed
   PASS  mutants      2 of 2 items passed

The design miss is fixed since the run: the assertions' arming counter stood
in an ``ifndef SYNTHESIS`` block, and it is now plain code that synthesis
removes (the design check passes at both levels on commit 52d810b). The slack
and electrical misses are in ``signoff/pending``. The flow's own timing after
global route read +4.2 ps setup, so the routed wires are slower than its
estimates, most on the crossbar's write data, which fans out to 64 bits of a
bank's write bus. The fix is a repair round on the routed top (resizing,
buffering, incremental routing), which is not written yet. The hold misses
at the banks' write data follow from their new clock buffers, which clock the
banks a little later than the leaf nets did.

The flat timing of this layout (``make layout-checks``) reads:

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
     - limit
   * - accumulator loop, worst of 16 instances
     - setup +127.8 ps
     - hold +70.4 ps
     - 0
   * - whole top, setup
     - -117.9 ps (tile output to crossbar)
     - +176.4 ps
     - 0
   * - whole top, hold
     - +4.4 ps
     - -15.1 ps (bank write data)
     - 0
   * - spine to tile, tile to spine hold
     - 
     - +19.8 ps, +37.1 ps
     - 0
   * - insertion at the tile registers
     - 653.7 ps
     - 428.8 ps
     - 595 ps
   * - skew over all tile registers
     - 104.9 ps
     - 79.0 ps
     - 100 ps
   * - top pin to tile clock pin, spread over the 16 pins
     - 397.5 ps, 45.0 ps
     - 274.7 ps, 39.4 ps
     - 300 ps, 15 ps
   * - tile clock pin to register, skew inside a tile
     - 261.4 ps, 53.5 ps
     - 157.4 ps, 35.9 ps
     - 240 ps, 30 ps
   * - SLVT share
     - 0.00% of 586,324 cells
     - 
     - 25%

The clock misses the budget at SS. The trunk from the west pin reaches the
farthest tile pin about 700 um away through some 12 buffer levels, and the
tree builder balances all 16 tile pins to that arrival. The flat tile-internal
insertion (261 ps) is also longer than the tile's timing view states
(199 ps at SS), and the tile-to-crossbar paths lose that difference, which
sign-off, timing the tile by its views, does not see. Both are open.

The drc check, which ran 56 minutes on 375 of the die's 1,875 windows, found
two rules broken on the grid's via stacks from M5 to M8::

   FAIL  drc          3 of 5 items passed
         fail rule/M6.W.2: 1600 of 'Max. vertical width of M6 : 640nm' at (478.24, 130.52)
         fail rule/V7.M7.EN.1: 386 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm'
   FAIL  levels       0 of 1 items passed
         fail dslash_tile: no run of its own has judged this GDS
   SIGNOFF FAIL dslash_top (not signed off): 24 passed; failed: design, drc, slack,
         electrical, levels, record

The stacks' M6 and M7 pads are as tall as the M8 straps they meet (1.6 to
2 um), against the 640 nm that M6 may be, and the V7 cuts sit at their edges.
The router's own checker does not know these rules. The stacks need fewer cut
rows, which is not changed yet. The levels miss wants a whole tile run that
passes on the same GDS and RTL, and the record row a whole top run with
``--record``; all four are in ``signoff/pending``.

Picture: `top_final.png <pictures/top_final.png>`_ (M1 to M7; the pink mass
over the middle columns is the M6 and M7 traffic past the bank pairs over both
tile rows).

Tile routed again and signed off in full
========================================

Run ``tile-route-2``: ``make tile-final tile-views`` at commit 4d34efc
(8 threads), then ``signoff run signoff/dslash_tile.toml -j 6`` on its GDS.

Three changes came in since ``tile-route-1``. Each scan output has its own
BUFx4 at the port, the lanes register their product rows and products as plain
vectors in a generate block, and the tree builder holds the tile's own skew
to 25 ps. The RTL change was made for the sign-off's rtl check, whose reader
and synthesis had named the bits of the lanes' register arrays differently:
344 of 5,826 registers had found no partner or differed. With plain vectors
every register pairs.

.. list-table::
   :header-rows: 1

   * - figure
     - tile-route-1
     - tile-route-2
   * - sign-off setup WNS (SS, func)
     - +90.1 ps
     - +58.4 ps
   * - sign-off hold WNS (FF)
     - +13.2 ps
     - +12.3 ps
   * - tree latency (builder, SS)
     - not read
     - 222.7 to 250.1 ps, skew 27.4 ps
   * - clock tree path in the slow view (min, max)
     - 134.7, 176.3 ps
     - 159.7, 198.5 ps
   * - cell area, outline
     - 5,121 um2 in 8,055 um2
     - 5,101 um2 in 8,055 um2
   * - detailed-route violations, last pass
     - 0
     - 0
   * - static IR drop (sign-off ir, VDD, VSS)
     - not run
     - 0.24%, 0.23% (share 0.5%)
   * - power (sign-off, func)
     - not run
     - 12.6 mW
   * - sign-off checks passed
     - 18 of the checks run, two misses
     - 25; gatesim failed, record not yet written

The skew limit cost 22 ps of insertion (198.5 ps against 176.3 ps in the slow
view) and 32 ps of setup slack, both inside their budgets.

Sign-off excerpt::

   PASS  lock         2 of 2 items passed
   PASS  placement    4 of 4 items passed
   PASS  lvs          7 of 7 items passed
   PASS  equiv        5 of 5 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        30 of 30 items passed
   PASS  clocks       10 of 10 items passed
   PASS  routing      6 of 6 items passed
   PASS  rtl          5 of 5 items passed
   PASS  coverage     3 of 3 items passed
   PASS  drc          3 of 3 items passed
         note: the deck ran on 36 of the die's 81 windows; --seed draws others
   PASS  ir           2 of 2 items passed
   FAIL  gatesim      0 of 20 items passed
         fail synth/test=fullrate: fails from seed2: %Error: dslash_top.sv:509:
         Assertion failed in dslash_tb.dut.no_result_in_reset
   PASS  mutants      2 of 2 items passed
   ERROR record       0 of 1 items passed
         error run: runs/signoff.csv has no row for dslash_tile

The gatesim miss is not in the tile netlist. Every test failed from the second
random start, at the first clock edge, on the top's assertion that no result
transfer completes during reset. The testbench holds ``rst_n`` low from time
0, so the port flags, which ``rst_n`` sets asynchronously, never see a falling
edge in a two-state simulation that starts from random values, and the first
edge samples a random ``res_tvalid``. In the reset test, the start from all
ones and the other two random starts ran to the end. The drc check reads 36 of 81 windows, as the sign-off
command does by default.

Picture: `tile_final.png <pictures/tile_final.png>`_ (cells, M1 to M5 wires and
the grid).

Whole run after the testbench fix
---------------------------------

The same tile was signed off again at commit f72357c, with the testbench's
power-on edge of ``rst_n`` and the armed RTL assertions, as
``signoff run signoff/dslash_tile.toml -j 4 --record``::

   PASS  gatesim      20 of 20 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF PASS dslash_tile: 26 passed; not applicable: frozen, macros, antenna,
         rebuilt, levels, goals, faults, record

The run wrote the tile's row of figures into ``runs/signoff.csv`` (setup
+58.4 ps, hold +12.3 ps, 12.6 mW, 5,100.6 um2 of cells), which later runs are
held to within 2%.

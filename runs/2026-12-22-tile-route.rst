Tile clock tree, routing and first full sign-off
================================================

Run ``tile-route-1``: ``make tile-final`` at commit 9734f25 (8 threads), then
``signoff run signoff/dslash_tile.toml -j 6`` on its GDS.

The tile went from placement to GDS with the new stages: a BUFx12 tree on M4
and M5, timing repair in a hook that reads the constraints again against the
built tree, global and detailed routing on M2 to M5, filler cells and the GDS
merge. The flow constraints now leave ``scan_en`` and ``test_mode`` free, so
the shift paths got hold repair too.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (SS)
     - hold WNS (FF)
     - overflow
     - DRC
   * - placement (ideal clocks)
     - +122.7 ps
     - -9.1 ps
     - 
     - 
   * - after the tree and repair
     - +84.6 ps
     - +15.0 ps
     - 
     - 
   * - global route
     - +83.3 ps
     - 
     - 14 edges over the adjusted capacity, none short of tracks
     - 
   * - detailed route
     - 
     - 
     - 
     - 158, 53, 1, 1, 0 over five passes
   * - sign-off, func
     - +90.1 ps
     - +13.2 ps
     - 
     - 0
   * - sign-off, shift (10 ns)
     - +4,790 ps
     - +13.2 ps
     - 
     - 

The final report counts 5,994 flops, 63 clock gates, 483 clock buffers and
6,131 repair buffers; standard cells take 5,121 um2 of the 8,055 um2 outline
(63.6%) before fill. The flow's own grid analysis read 0.90% static drop with
every strap fed, which is not the sign-off figure.

Sign-off excerpt (the run had not ended when this record was written; the
checks after ``rtl`` are missing here)::

   PASS  placement    4 of 4 items passed
   PASS  lvs          7 of 7 items passed
   PASS  equiv        5 of 5 items passed
   PASS  grid         7 of 7 items passed
   FAIL  electrical   12 of 13 items passed
         fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1]
   PASS  slack        30 of 30 items passed
   PASS  routing      6 of 6 items passed
   PASS  crossings    2 of 2 items passed
   PASS  coverage     3 of 3 items passed
   PASS  clocks       10 of 10 items passed
   PASS  sdc          20 of 20 items passed
   PASS  bench        13 of 13 items passed
         note: the runs took 43 s in all; over 40 s makes gatesim and mutants slow
   FAIL  rtl          4 of 5 items passed
         fail registers: 344 of 5826 registers' next states differ from the RTL

Two misses, both in ``signoff/pending``:

* ``electrical``: the port buffers go in before the chains are stitched, so the
  last flop of two chains drove its ``scan_out`` pin straight. The commit after this
  run puts a BUFx4 beside each scan output. It has not been
  through the layout and sign-off again yet.
* ``rtl``: 168 registers of the RTL and 216 of the netlist found no partner,
  all in the multiply lanes' two-dimensional pipeline arrays
  (``product_q``, ``tree_carry_high_q``), and 344 next states then differ. The
  project's own equivalence check of the synthesized netlist against the RTL
  passes, so this reads as a pairing of register names, but the cause has not
  been found yet.

Picture: `tile_final.png <pictures/tile_final.png>`_ (cells, M1 to M5 wires and
the grid).

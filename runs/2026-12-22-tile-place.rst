Tile synthesis and placement
============================

Synthesis (``make synth-tile``) maps the tile to LVT cells of the slow corner
with registers kept. The first synthesis of the complete tile gave 24,871
cells and 5,896 flip-flops. The bit-exact tile of commit 5c34a73 gave 24,011
cells, 6,090 flip-flops and 63 clock gates, and placed (``make tile-place``) at
+95.8 ps with the accumulator loop met.

The floorplan check then failed on the scan chains::

   FAIL scan chain 0: 1522 flops from scan_in[0] to scan_out[0]
   FAIL scan chain 1: 1523 flops from scan_in[1] to scan_out[1]

Four chains of at most 1,500 flops allow 6,000 flip-flops. Each accumulator
port kept four copies of its one-hot read select, one for each 20-bit half of
a part. Commit 8463884 keeps one copy for each part, which removes 96
flip-flops. The read mux then loads each select bit with 40 gates, and
placement repair buffers them.

.. list-table::
   :header-rows: 1

   * - figure
     - before (5c34a73)
     - after (8463884)
   * - cells (synthesis)
     - 24,011
     - 24,292
   * - flip-flops
     - 6,090
     - 5,994
   * - longest chain
     - 1,523
     - 1,499
   * - placed setup WNS, SS
     - +95.8 ps
     - +122.7 ps
   * - placed hold WNS, ideal clocks
     - -8.9 ps
     - -9.1 ps
   * - outline, utilization
     - 89.424 x 89.640 um, 60.0%
     - 89.856 x 89.640 um, 59.8%

The worst placed path is now in a lane's final product adder::

   Startpoint: g_lane[1].u_lane.tree_sum_q[3][2]$_DFF_P_
   Endpoint: g_lane[1].u_lane.product_q[3][30]$_DFF_P_
   worst slack max 122.67

The testbench passed all ten runs on the changed tile. The equivalence check of
the tile netlist against its RTL passed on the earlier tile (about 50 s) and
runs in CI. Hold is left to the clock tree stage.

.. image:: pictures/tile_place.png

Integration notes for Bishkek-Dslash
====================================

Bishkek-Dslash is delivered as one hardened block, ``dslash_top``, which holds
``NUM_TILES`` placed instances of the hardened tile ``dslash_tile``, eight
``fakeram_256x64`` SRAMs and the control logic between them. It is built in
ASAP7 for 1.0 GHz at the slow corner, and eight engines are placed on each
accelerator die. The ports, the streams and their protocol are defined in
*Interface of Bishkek-Dslash*, and the design in *Specification of
Bishkek-Dslash*.

Hand-off views
--------------

``make`` builds every view from a clean checkout of the repository with the
installed tools. The targets and the folders they write will be named in the
README, which also gives the measured results and states whether the block is
signed off.

.. list-table::
   :header-rows: 1

   * - view
     - levels
     - variants
   * - GDS
     - top with the tiles merged, tile
     - one
   * - LEF
     - top, tile
     - one
   * - Liberty
     - top, tile
     - one for each corner, slow and fast
   * - netlist (Verilog)
     - top, tile
     - the final netlist with its scan chains
   * - SPEF
     - top, tile
     - one for each corner
   * - SDC
     - top, tile
     - one for each mode, ``func`` and ``shift``

The SRAM views (LEF, GDS and Liberty of ``fakeram_256x64``) are those of the
ASAP7 platform and are not copied into the hand-off. Their timing is an abstract
model, so every figure that depends on it is an estimate.

SRAM model
----------

The simulation view of ``fakeram_256x64`` that the platform ships ORs each
write into the old word and starts at X, which breaks the reuse of bank slots.
The project therefore has its own model of the macro, with overwrite semantics
and read data that is valid in the cycle after a read
(``sim/fakeram_256x64.sv``). Every simulation of the project's RTL and
netlists uses it as the macro's model. When you simulate the hand-off netlist in
a chip-level testbench, use this model too.

Clock
-----

The block has one clock, ``clk``, with its pin at the midpoint of the west
edge. It runs at 1.0 GHz in mode ``func`` and at 100 MHz in mode ``shift``. The
block is built for a single clock root that it shares with the neighboring HBM
and network blocks, which are balanced to the same root.

Inside the block the late arrival from the ``clk`` pin at any register must
not exceed 595 ps, and the skew over all tile registers must not exceed 100 ps,
at both corners. The split of these limits and their definitions are in
*Specification of Bishkek-Dslash*, section Clock budget. The Liberty view of
the top gives the block's clock latency, so that you can balance the chip's
tree to it.

Port budgets
------------

The external delays below are counted from the mean clock arrival at the
block's port registers at each corner, not from the ``clk`` pin (see
*Specification of Bishkek-Dslash*, section Port budgets). Every input goes to a
register near its pin, and every output comes from a register, gated only by
the reset flag of its port for the ready and valid outputs. The last column is
what remains inside the block at 1.0 GHz after the external delay and the
30 ps setup uncertainty.

.. list-table::
   :header-rows: 1

   * - ports
     - direction
     - edge
     - external delay, max
     - external delay, min
     - left inside
   * - ``op_tdata``, ``op_tuser``, ``op_tlast``, ``op_tvalid``
     - in
     - west
     - 550 ps
     - 0 ps
     - 420 ps
   * - ``op_tready``
     - out
     - west
     - 400 ps
     - 0 ps
     - 570 ps
   * - ``spin_tdata``, ``spin_tlast``, ``spin_tvalid``
     - in
     - west
     - 450 ps
     - 0 ps
     - 520 ps
   * - ``spin_tready``
     - out
     - west
     - 400 ps
     - 0 ps
     - 570 ps
   * - ``res_tdata``, ``res_tuser``, ``res_tlast``, ``res_tvalid``
     - out
     - east
     - 400 ps
     - 0 ps
     - 570 ps
   * - ``res_tready``
     - in
     - east
     - 550 ps
     - 0 ps
     - 420 ps
   * - ``scan_in``, ``scan_en``, ``scan_out`` (mode ``shift``)
     - in, in, out
     - see LEF
     - 2.5 ns
     - 0 ns
     - 7.47 ns

Every port is timed with a ``BUFx4_ASAP7_75t_R`` driver and a load of 10 fF.
``rst_n`` is asynchronous and has no budget. ``test_mode`` is constant in each
mode.

Reset
-----

``rst_n`` may be driven asynchronously and with a pulse of any width, because
the block synchronizes it. ``op_tready``, ``spin_tready`` and ``res_tvalid``
fall in the same cycle in which ``rst_n`` falls, and they stay at 0 until
32 cycles (16 + 16) after ``rst_n`` rises. No port takes a transfer while any
logic behind it is in reset. A reset ends the run in progress, its remaining
results are lost, and no ``res_tlast`` is sent. The exact rules are in
*Interface of Bishkek-Dslash*, section Reset.

Power
-----

The supply nets are ``VDD`` and ``VSS``. The grid of the top ends in an M8 and
M9 mesh over the whole die, which the bumps feed from above. The static
drop analysis of the block assumes the bumps of the chip to be 16 um pads on a
50 um grid for each rail, with the two rails offset by 25 um in x and y, and
each pad feeding the M9 straps under it at several points. Over the die of
about 730 x 240 um that is about 70 pads a rail (estimate, depending on where
the bump grid falls).

Of the 3% static drop allowed for each rail, 2.5% is taken at the top and 0.5%
inside a tile, with each SRAM taken as 4 mW. If the bumps of your chip differ
from the assumed grid, the drop of the top must be analyzed again with the real
pad positions.

Scan
----

The block has ``4*NUM_TILES + 4`` scan chains, 68 at 16 tiles. Each tile has
four chains of at most 1,500 flops, and each is brought out as a chain of its
own. The top adds four chains of its own flops.

.. list-table::
   :header-rows: 1

   * - chains
     - ``scan_in`` and ``scan_out`` bits
     - length
   * - tile ``k``, chain ``j`` (0 to 3)
     - ``4k + j``
     - at most 1,500 flops
   * - top, chain ``j`` (0 to 3)
     - ``4*NUM_TILES + j``
     - from the final netlist

To shift, set ``scan_en`` and ``test_mode`` to 1 and run ``clk`` at 100 MHz.
``test_mode`` opens every clock gate. The chains are stitched by location, and
the final netlist gives their order. In mode ``func`` both ``scan_en`` and
``test_mode`` must be held at 0.

Integration notes for Bishkek-Dslash
====================================

Bishkek-Dslash is delivered as one hardened block, ``dslash_top``, built in
ASAP7 for 1.0 GHz at the slow corner. It holds sixteen placed instances of the
hardened tile ``dslash_tile``, eight ``fakeram_256x64`` SRAM banks and the
control logic and crossbar between them. You drive it with two AXI4-Stream
inputs (operands and spinors) and take its results from a third. The ports,
the streams and their protocol are defined in *Interface of Bishkek-Dslash*,
and the design in *Specification of Bishkek-Dslash*.

In run ``top-route-17`` both levels passed the sign-off. The tile met setup
by +79.0 ps at SS and hold by +13.4 ps at FF, and the top met setup by
+2.5 ps and hold by +1.7 ps, with its LVS clean. Flat timing of the whole top
on the layout's extraction met setup by +11.5 ps at SS and hold by +12.2 ps
at FF. The sign-off's extraction takes the wide clock wires at minimum width
and clocks the tile pins late (see Open items), so the layout was built with
30 ps of margin on hold into the tiles and setup out of them.

Outline and pins
----------------

The block measures 742.608 x 247.860 um. The tiles (89.856 x 89.640 um each)
stand in two rows of eight, with 2.16 um channels between them and a 4.32 um
margin at the die edge. The spine between the rows is 59.94 um tall and runs
from 93.96 um to 153.90 um above the lower die edge. The upper row is placed
mirrored, so that every tile turns its pins to the spine. The banks stand in
four back-to-back pairs over the four middle columns.

.. image:: ../runs/pictures/top-route-17/top_final.png
   :width: 480px

The picture shows the routed top of run ``top-route-17`` (M1 to M7), with the
stream pins at both ends of the spine.

The top routes its signals on M1 to M7 and carries power on M8 and M9. Its
LEF blocks every layer from M1 to M9 over the whole outline, so you cannot
route over the block. The signal pins stand on the die edge as follows, and
the LEF gives each pin's exact place.

.. list-table::
   :header-rows: 1

   * - ports
     - bits
     - edge
     - layers
   * - ``clk``
     - 1
     - west, at the middle of the spine (123.93 um)
     - M4
   * - ``op_tdata``, ``op_tuser``, ``op_tlast``, ``op_tvalid``, ``op_tready``
     - 516
     - west, below ``clk``, within the spine
     - M4, M6
   * - ``spin_tdata``, ``spin_tlast``, ``spin_tvalid``, ``spin_tready``,
       ``rst_n``, ``scan_en``, ``test_mode`` and the top's own scan bits
       (``scan_in`` and ``scan_out`` bits 64 to 67 at 16 tiles)
     - 270
     - west, above ``clk``, within the spine
     - M4, M6
   * - ``res_tdata``, ``res_tuser``, ``res_tlast``, ``res_tvalid``,
       ``res_tready``
     - 132
     - east, centred on the spine
     - M4, M6
   * - ``scan_in`` and ``scan_out`` bits ``4k`` to ``4k+3`` of tile ``k``
     - 8 a tile
     - south edge for even ``k``, north edge for odd ``k``, straight over the
       tile's own scan pins
     - M7
   * - ``VDD``, ``VSS``
     - 
     - the M8 and M9 supply stripes over the whole die
     - M8, M9

The west edge pins use every other track of M4 and M6. The tile chains leave
on the south and north edges so that no chain of a far tile crosses the die to
the west edge.

Clock
-----

The block has one clock, ``clk``. It runs at 1.0 GHz in mode ``func`` and at
100 MHz in mode ``shift``, on the same distribution. Inside the block the
clock is distributed as *Specification of Bishkek-Dslash*, section Clocking,
gives:

* A trunk of BUFx24 stages, one every 195 um, carries the clock from the pin
  along the spine to its center (393 um, two stages at 16 tiles).
* From the center, an H-tree of three levels (184, 92 and 46 um) reaches a tap
  at each of the eight tile columns. Every branch of a node has its own
  BUFx24, so that no buffer drives a fork.
* Each tap is a BUFx24 placed 21.7 um east of its column's tile pins. It
  drives the clock pins of the upper and lower tile through two equal stubs.
* The top's own registers, its clock gates and the banks hang on two register
  trees, one for each half of the spine, whose BUFx24 roots stand beside the
  H-tree's center. Each bank has a BUFx12 at its clock pin.

The trunk and the H-tree are fixed cells and wires on M6 and M7, at 0.16 um
width and 0.08 um spacing, and are placed before the tree builder runs. The
clock reaches the tile pins in six stages. The distribution is routed alone
first, then the register trees, then every other net, in global and in
detailed routing, so that the distribution's routes do not follow the
placement of the register trees. The whole distribution, tap stubs included,
is held through the detailed route's main pass, which had moved a branch
onto narrow jogs (run ``top-grt-6``) and a stub onto an M5 jog (run
``top-route-16``), and keep-outs on M6 and M7 over the tile clock pins keep
other nets off until the last pass closes the stubs at the pins. The register trees are balanced to the tile registers and
never later: a root would be delayed by BUFx12 stages while its latest
register stays no later than the latest tile register at SS. In run
``top-route-17`` the tree of one half took one delay stage (its latest
register from 429.0 to 455.7 ps at the tree stage) and the other none
(438.8 ps), against 461.7 ps at the first tile register, and in flat timing
the trees ended 31.0 ps before the tile registers at SS and 17.5 ps before
them at FF.

Insertion is the late arrival from the ``clk`` pin at a register. Skew is the
latest late arrival less the earliest early arrival over all tile registers,
with common path pessimism removed. Both are read at SS and FF from flat
timing of the whole top, which times every tile instance on its own netlist
and parasitics. The limits are 595 ps of insertion and 100 ps of skew at both
corners, and their split is given in *Specification of Bishkek-Dslash*,
section Clock budget. The figures below were measured in run ``top-route-17``.

.. list-table::
   :header-rows: 1

   * - figure
     - SS (ps)
     - FF (ps)
     - limit (ps)
   * - insertion to the tile registers
     - 551.6
     - 350.9
     - 595
   * - insertion to the top's registers
     - 520.6
     - 333.4
     - 595
   * - skew over the tile registers
     - 91.1
     - 59.8
     - 100
   * - arrival at the 16 tile clock pins, earliest to latest
     - 310.8 to 323.7
     - 202.6 to 210.2
     - latest 340, spread 15 (budget shares)

The port budgets count from the mean clock arrival at the top's registers,
not from the ``clk`` pin (see Port budgets). You must therefore balance the
registers of the neighboring blocks that drive and receive the streams (the
HBM and network blocks) to that arrival at each corner, and not to the
``clk`` pin. The hand-off SDC of each corner names the register that it
counts from and gives its early and late clock arrival in
its header, and the insertion to the top's registers in the table bounds it.
The top's Liberty view of each corner carries the insertion of its clock pin
as its minimum and maximum clock tree path, which ``reports/view_clock.txt``
lists for every view (see Views). The registers on port paths must stay
within 30 ps of their mean arrival.

Port budgets
------------

The budgets are set in ``constraints/dslash_top_func.sdc`` and
``constraints/dslash_top_shift.sdc``. Each external delay counts from the
mean clock arrival at the top's registers at that corner, as *Specification of
Bishkek-Dslash*, section Port budgets, explains. The constraints reach that
arrival through a function of the sign-off command, which your timer does not
have. For your timer, use the hand-off SDC instead (see Views). It states
every budget as a plain delay from the ``clk`` pin at one corner. It counts
from the register of the top whose clock arrival is nearest the mean, and names it
in its header. The late arrival at that register is added to every maximum
input delay and taken off every maximum output delay, and the early arrival
is used in the same way for the minimum delays. ``make views`` requires every
port's slack under the hand-off SDC to equal that of the original constraints
within 0.01 ps.

The stream ports are registered at both ends of the spine. An input passes at
most its handshake logic before its first register, and every output is
driven by a register, with the ready and valid outputs also gated by the reset
flag of their port. The last column is what remains inside the block after
the external delay and the 30 ps setup uncertainty.

.. list-table::
   :header-rows: 1

   * - ports
     - direction
     - external delay, max
     - external delay, min
     - left inside
   * - ``op_tdata``, ``op_tuser``, ``op_tlast``, ``op_tvalid``
     - in
     - 550 ps
     - 0 ps
     - 420 ps
   * - ``op_tready``
     - out
     - 400 ps
     - 0 ps
     - 570 ps
   * - ``spin_tdata``, ``spin_tlast``, ``spin_tvalid``
     - in
     - 450 ps
     - 0 ps
     - 520 ps
   * - ``spin_tready``
     - out
     - 400 ps
     - 0 ps
     - 570 ps
   * - ``res_tdata``, ``res_tuser``, ``res_tlast``, ``res_tvalid``
     - out
     - 400 ps
     - 0 ps
     - 570 ps
   * - ``res_tready``
     - in
     - 550 ps
     - 0 ps
     - 420 ps
   * - ``scan_in``, ``scan_out`` in mode ``func``
     - in, out
     - 250 ps
     - 0 ps
     - 720 ps
   * - ``scan_in``, ``scan_out`` in mode ``shift`` (10 ns)
     - in, out
     - 2.5 ns
     - 0 ns
     - 7.47 ns

The streams keep their ``func`` budgets in mode ``shift``. Every port is
timed with a ``BUFx4_ASAP7_75t_R`` driver and a load of 10 fF, and the hold
uncertainty is 8 ps. ``rst_n`` has no budget. Its wire inside the block is
bounded to 1,000 ps from the pin, and it has no hold check. ``scan_en`` and
``test_mode`` are constant in each mode.

Reset
-----

``rst_n`` is active low. You may drive it asynchronously and with a pulse of
any width, even one shorter than a cycle, because ``dslash_reset_sync``
synchronizes it and stretches every assertion. ``op_tready``, ``spin_tready``
and ``res_tvalid`` fall in the same cycle as ``rst_n``. The reset is held
inside for 16 cycles after ``rst_n`` rises and reaches every register, the
tiles included, through a register pipeline. The three outputs stay at 0 for
16 more cycles, 32 in all, and the first beat that you offer after that is
taken in the first cycle in which ``op_tready`` or ``spin_tready`` is 1. The
exact rules are in *Interface of Bishkek-Dslash*, section Reset.

When you reset the engine alone in the middle of traffic, the run in progress
ends. Its remaining results are lost, no ``res_tlast`` is sent, and the engine
is idle with every bank slot free. Note the following at the streams:

* A result beat that is waiting for ``res_tready`` is withdrawn, because
  ``res_tvalid`` falls at once. AXI4-Stream does not allow this otherwise, so
  the receiver must drop a beat that it has not taken.
* While idle, the engine drops operand beats with ``op_tuser`` = 0. It holds
  spinor beats for the next run, however. A spinor beat of the ended run that
  your source still offers becomes the first spinor beat of the next run. You
  must therefore reset the spinor source with the engine or empty it.
* You may hold the next packet on the operand stream during the reset. It is
  taken at the first cycle allowed.

The testbench's reset run (``+test=reset``) resets the engine at these points
and then starts a new run. After every reset it requires the three outputs to
be 0 a tenth of a period after ``rst_n`` falls, no transfer at any of the 32
edges after ``rst_n`` rises, and ``op_tready`` to rise within four edges after
that.

.. list-table::
   :header-rows: 1

   * - traffic when the reset comes
     - pulse
     - next packet
   * - full-rate run, operand beat 1,122 (part 1 of tile 0's round 80)
     - 5 cycles
     - held valid through the reset
   * - full-rate run, operand beat 1,272 (part 4 of the same round)
     - 1 cycle
     - offered at the first allowed edge
   * - full-rate run, operand beat 700
     - less than a cycle, between two edges
     - held valid through the reset
   * - run under random gaps and back-pressure, operand beat 300
     - 3 cycles
     - offered at the first allowed edge
   * - run in its drain, after 22 result beats
     - 2 cycles
     - held valid through the reset
   * - 4x4x4x8 run in round 190, operand beat 2,588, with slot 158 still
       awaiting six of its readers
     - 2 cycles
     - the same lattice again, which must end with ``res_tuser`` = 0

The last step shows that a reset frees the bank slots. Each step waits until
its own run's packet has been taken. The run passed in the sign-off's bench of
run ``top-route-17``.

Scan
----

The block has ``4*NUM_TILES + 4`` scan chains, 68 at 16 tiles. Each tile has
four chains of at most 1,500 flops, and each is brought out as a chain of the
top. The top adds four chains of its own flops, of at most 4,000 flops each.
The flops of ``dslash_reset_sync`` and the other flops with an asynchronous
clear have no scan twin in the kit and stay off the chains. The chains are
stitched by location after global placement, and the top's four are ordered
again by leaf clock net once the clock tree stands, so only the final netlist
gives their order.

.. list-table::
   :header-rows: 1

   * - chains
     - ``scan_in`` and ``scan_out`` bits
     - pins
     - length
   * - tile ``k``, chain ``j`` (0 to 3)
     - ``4k + j``
     - M7, on the die edge beside tile ``k``
     - at most 1,500 flops. They held 1,498 and 1,499 of the tile's 5,994
       flops (run ``top-route-17``).
   * - top, chain ``j`` (0 to 3)
     - ``4*NUM_TILES + j``
     - M4 and M6, on the west edge
     - at most 4,000 flops. They held 3,655 and 3,656 flops (run
       ``top-route-17``).

To shift, set ``scan_en`` and ``test_mode`` to 1, hold ``rst_n`` at 1 and run
``clk`` at 100 MHz. ``test_mode`` opens every clock gate. The longest chain
sets the load time, at most 4,000 shifts or 40 us. In mode ``func`` both
``scan_en`` and ``test_mode`` must be held at 0.

``make scan-sim`` traces the chains of both final netlists and shifts a
pattern through every chain in the four-state simulator. In run
``top-route-17`` it passed on the 4 tile chains and the 68 top chains.
``make scan-sim-broken`` skips a flop in a copy of a tile chain, and passes
only when both the trace and the shift fail on that chain.

Power
-----

The supply nets are ``VDD`` and ``VSS``. The top's grid ends in an M8 and M9
mesh over the whole die, with the M8 straps every 5.4 um. Via stacks of at
most eight cut rows join the mesh to the tiles' M5 straps, which are the
tiles' supply pins, and to the spine's grid. The top's LEF turns the M8 and M9
supply stripes into its supply pins, where your bumps land.

The static drop was analyzed with the top fed from bumps. These are 16 um
pads on a 50 um grid for each rail, with the VDD pads centred at 25 um plus
multiples of 50 um from the lower left corner in x and y, and the VSS pads
25 um off in both. Each pad feeds every M9 strap of its net under it at three
heights (its center and 6 um to either side). ``scripts/bump_sources.py``
writes these points from the routed top into the ``[power]`` sources of
``signoff/dslash_top.toml``, 315 for VDD and 252 for VSS. If the bumps of your
chip differ from this grid, the drop of the top must be analyzed again with
your pad positions.

Of the 3% static drop allowed on each rail, 2.5% is taken at the top and 0.5%
inside a tile, and the two add.

.. list-table::
   :header-rows: 1

   * - level
     - share
     - VDD
     - VSS
     - run
   * - ``dslash_tile``
     - 0.5%
     - 0.39%
     - 0.28%
     - ``top-route-17``
   * - ``dslash_top``, fed from the bumps
     - 2.5%
     - 1.80% (estimate)
     - 1.50% (estimate)
     - ``top-route-17``

The top's analysis draws each tile's current at the tile's own 12.2 mW and
takes each SRAM as 4 mW, 32 mW for the eight banks. The 4 mW is an
assumption of the specification, not a measured figure, so the top's drop is
an estimate. The sign-off put the block at 306.5 mW on the workload at TT
(run ``top-route-17``, estimate), and a tile at 12.2 mW.

Views
-----

``make views`` writes the hand-off views of both levels into
``$(BUILD)/views`` from the signed-off layouts, and reads each back with a
tool that did not write it. ``make signoff`` runs it after the sign-off. In
run ``top-route-10`` it wrote and read back every view of both levels in
16 minutes, and in run ``top-route-17`` in 15 minutes.

.. list-table::
   :header-rows: 1

   * - file in ``$(BUILD)/views``
     - how it is made
     - read back by
   * - ``gds/dslash_tile.gds``, ``gds/dslash_top.gds``
     - the layout flow's final GDS. The top's holds the tile layout placed
       16 times and the banks as empty cells, because the kit gives them no
       layout.
     - KLayout: top cell, outline, the tile's layout and the placed banks
   * - ``lef/dslash_tile.lef``
     - the router's abstract of the routed tile, from the slow-corner session
       of ``scripts/write_views.tcl``
     - KLayout: macro and outline. ``scripts/views/abstract_lef.py`` first
       checks that M1 to M5 are blocked and that every signal pin reaches
       the outline.
   * - ``lef/dslash_top.lef``
     - the router's abstract of the routed top
       (``scripts/views/top_views.tcl``), to which
       ``scripts/views/abstract_lef.py`` adds the M8 and M9 supply stripes
       of the routed DEF as pins
     - KLayout: macro and outline. The abstract check also requires every
       bump feed point to land on a supply pin of its net.
   * - ``lib/dslash_tile_{slow,typical,fast}.lib``
     - the router's timing model of the routed tile, one corner a session,
       on its extracted wires (``scripts/write_views.tcl``). The top's
       sign-off times the tiles by these files.
     - OpenSTA, with the tile's netlist and parasitics of the same corner
   * - ``lib/dslash_top_{slow,typical,fast}.lib``
     - the router's timing model of the routed top on the sign-off's
       parasitics of that corner, from the ``func`` constraints without their
       driving cells (``scripts/views/top_views.tcl``)
     - OpenSTA, with the top's netlist, the tile views and parasitics of the
       same corner
   * - ``verilog/dslash_tile.v``, ``verilog/dslash_top.v``
     - the netlists that the sign-off read
     - OpenSTA: the view of each corner has every port of the netlist and no
       other
   * - ``verilog/dslash_tile_physical.v``, ``verilog/dslash_top_physical.v``
     - written by the router with the fill, tap and decap cells and the
       supply connections, for LVS (``scripts/views/physical_netlist.tcl``)
     - OpenROAD, linked against the LEF masters: fill, tap or decap cells
       present and ``VDD`` and ``VSS`` connected
   * - ``spef/dslash_{tile,top}_{slow,typical,fast}.spef``
     - the sign-off's extraction at SS, TT and FF. The top's holds its own
       nets, with each tile as a block.
     - OpenSTA: every driven net that reaches a load is annotated, and none
       only in part
   * - ``sdc/dslash_{tile,top}_{func,shift}_{slow,typical,fast}.sdc``
     - OpenROAD reads the level's constraints on the signed-off layout and
       writes every budget as a plain delay at that corner
       (``scripts/views/handoff_sdc.tcl``)
     - OpenROAD, in a second session: every port's slack equals that of the
       original constraints within 0.01 ps
   * - ``reports/``
     - the flat timing logs of both corners (``flat_slow.log``,
       ``flat_fast.log``), the clock insertion of every Liberty view
       (``view_clock.txt``), summaries of both sign-off runs and their
       static drop, and the reports of the abstract checks
     - 
   * - ``logs/``
     - the log of every step and read-back
     - 

``make views-check-broken`` feeds the read-backs a tile LEF cut in half and a
tile SPEF without the back half of its nets. It passes only when KLayout
refuses the LEF and the timer refuses the SPEF, each for the expected reason.

The tile's Liberty views once carried no wire delay, because the timer had
not been given the extracted wires. The fast view then read the tile's clock
tree short of flat timing, which hid a hold miss from the spine into the
tile. Commit 65c24a4 fixed this in ``scripts/write_views.tcl``. With
the wires, ``make view-check`` compares every data pin of the 16 instances
with flat timing. On the layouts of release 1.0 the fast view was optimistic
on the hold of ``scan_in[3]`` by up to 2.77 ps and of ``scan_in[2]`` by up to
1.41 ps, because the view lumps their long internal wires into the pin
capacitance (their hold slack is 52.3 ps or more). The layout now buffers
such inputs at their pins, and in run ``top-route-17`` the largest difference
was +0.6 ps (hold at ``out_data[15]``, FF) and +0.1 ps (setup at
``bkw_data[53]``, SS). The view's clock tree tables leave out the
5% derate of the constraints, so a latency report on the view reads up to
10.8 ps short at SS, while every path agrees.

The kit's simulation model of ``fakeram_256x64`` ORs each write into the old
word and starts at X, which breaks the reuse of bank slots. Every simulation
of the project uses its own model (``sim/fakeram_256x64.sv``), with overwrite
semantics and read data valid in the cycle after a read. Use it too when you
simulate the hand-off netlist in a chip testbench.

Estimates from the SRAM model
-----------------------------

The kit gives ``fakeram_256x64`` a Liberty view at the typical corner only and
no layout. The constraints therefore derate the banks' cells by 10% late and
early at every corner, and the following figures rest on that model. Treat
them as estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - slack of the paths into the banks, in sign-off
     - setup +26.7 ps at SS, hold +18.3 ps at FF; not read again in later
       runs
     - ``top-route-6``
   * - static drop at the top, with each SRAM taken as 4 mW
     - 1.80% on VDD, 1.50% on VSS
     - ``top-route-17``
   * - total power on the workload at TT
     - 306.5 mW
     - ``top-route-17``

Because the banks have no layout in the kit, the top's GDS holds them as
empty cells. You must place the real macro layout in your chip's GDS, and the
DRC and LVS of the banks themselves rest with you.

Open items
----------

These were open after run ``top-route-17``. The first is listed in
``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - run
   * - global route overflow. Detailed routing closes with no marker.
     - 7 gcell edges over at the top, in the lower half of the spine
       beside and between the bank pairs, none at the tile, none short of
       tracks
     - ``top-grt-2`` to ``top-grt-6``, ``top-route-16``, ``top-route-17``
   * - mutation survivor 25 (see *Verification*, section
       Mutation survivors), which changes no port and which the sign-off's
       testbench cannot see; the project's bank arbitration check catches
       it in every run
     - 1 of the 6 survivors of the sign-off's mutant check
     - ``top-route-6``; ``make arbitration-check-broken`` in
       ``top-route-17``
   * - the tile's own clock tree is the stock builder's with a buffer list; a
       planned tree was tried and left the skew inside a tile worse
     - 227.9 ps of insertion of the 230 ps budget, 22.0 ps of late spread
       at SS
     - ``top-route-17``
   * - the flow's input hold margin of 30 ps. It stands in for the sign-off's
       extraction of the wide clock wires, which moves the reference register
       of the port budgets later at FF than the layout's extraction does
     - without the margin, input hold -8.1 ps at FF in sign-off where the
       layout's extraction reads +9.4 ps
     - ``top-route-7``
   * - the sign-off's extraction of the wide clock wires. Its rules hold one
       width a layer (0.032 um on M6), and it gives the distribution's
       0.16 um wires the resistance and capacitance of minimum-width wires
       (2,540 ohm and 25 fF on the 193 um trunk stage, against 678 ohm and
       41 fF from the layout's extraction; minimum-width nets agree within
       1%). It therefore clocks the tile pins about 70 ps late at SS and
       80 ps late at FF. The layout flow keeps 30 ps of margin on hold into
       the tiles and setup out of them against it, and flat timing covers
       setup into the tiles and hold out of them, where that extraction reads
       too well. If your timer extracts the wide wires the same way, expect
       the tile interface to read about 30 ps worse than flat timing.
     - without the margin, hold -12.6 ps at FF into the tiles and setup
       -8.7 ps at SS out of them in sign-off, against +18.5 ps and +18.5 ps
       on the layout's extraction; with it, sign-off +2.5 ps and +1.7 ps
     - ``top-route-15``, ``top-route-16``, ``top-route-17``

Some checks were not run on the delivered layouts. The sign-off lists the
antenna check as not applicable at both levels. Its drc check reads a sample
of windows by default (36 of the tile's 81 in run ``tile-route-2``, 375 of the
top's 1,875 in run ``top-route-3``), and no record shows a DRC run over the
whole merged GDS.

Specification of Bishkek-Dslash
===============================

Bishkek-Dslash applies the even-odd Wilson-clover operator to a
four-dimensional lattice. In phase one it visits the odd sites. For each one it
sums the eight hop terms over the input spinors, rounds the sum, applies the
inverted odd clover and stores the rounded result in SRAM banks. In phase two it
visits the even sites. It applies the even clover to the site's own spinor,
subtracts the hop over the stored odd results and rounds the difference once.

The number formats, the operator, the order of sites and elements, and the
ports are defined in *Interface of Bishkek-Dslash*.

The engine is hardened in ASAP7 at 1.0 GHz as two levels. The compute tile
``dslash_tile`` is hardened once and placed ``NUM_TILES`` times. The top
``dslash_top`` holds the control logic, the crossbar and eight SRAM banks in a
spine between two rows of tiles.

Names
-----

.. list-table::
   :header-rows: 1

   * - item
     - name
   * - levels
     - ``dslash_tile`` (placed ``NUM_TILES`` times), ``dslash_top``
   * - tile count
     - parameter ``NUM_TILES`` of ``dslash_top``, 12 or 16, default 16
   * - clock
     - port ``clk`` at both levels, and the SDC clock of the same name
   * - reset
     - ``rst_n``, active low
   * - top port prefixes
     - ``op_`` operand stream, ``spin_`` spinor stream, ``res_`` result
       stream, ``scan_`` scan
   * - tile port prefixes
     - ``elem_`` element, ``cmd_`` round command, ``spw_`` spinor words,
       ``bkw_`` bank words, ``out_`` result words
   * - wrappers
     - ``dslash_bank`` (one ``fakeram_256x64`` macro), ``dslash_clock_gate``
       (integrated clock gate), ``dslash_reset_sync`` (reset synchronizer)
   * - sign-off configurations
     - ``signoff/dslash_tile.toml``, ``signoff/dslash_top.toml``

SRAMs, clock gates and synchronizers are instantiated only through these
wrappers. The design has two modes:

.. list-table::
   :header-rows: 1

   * - mode
     - ``clk``
     - ``scan_en``
     - ``test_mode``
     - use
   * - ``func``
     - 1.0 GHz
     - 0
     - 0
     - normal operation
   * - ``shift``
     - 100 MHz
     - 1
     - 1
     - scan shift with all clock gates open

Rounds
------

A tile works in rounds. In one round it does phase one for an odd site ``n``
and phase two for an even site ``m``, and it takes one 32-bit matrix element a
step. A site costs 8 links of 9 elements and 2 clover blocks of 18 elements in
each phase, which is 108 elements, and a round is therefore 216 steps. It runs
in four parts (the step ranges are in *Interface of Bishkek-Dslash*, section
Rounds and steps):

.. list-table::
   :header-rows: 1

   * - part
     - elements
     - work
     - set
     - vector
   * - 1
     - 72
     - phase-one hop of ``n``
     - A
     - projected neighbor spinors from the spinor stream
   * - 2
     - 36
     - phase-two clover term of ``m``
     - B
     - own spinor of ``m`` from the spinor stream
   * - 3
     - 36
     - phase-one clover inverse of ``n``
     - A
     - hop sum of ``n``, rounded during part 2
   * - 4
     - 72
     - phase-two hop of ``m``, negated
     - B
     - projected odd results from the banks

Each tile holds two accumulator sets, A for the odd site and B for the even
site. Set A is drained twice in a round. During part 2 its hop sum is rounded
into the vector that part 3 multiplies by the clover inverse, and during part 4
the result of part 3 is rounded and written to the banks. Set B is drained to
the result stream during part 1 of the next round. No part waits for a drain,
which keeps a round at 216 steps. Because the phase-two hop products enter set B
negated, the output stage rounds the exact difference of the clover term and
the hop once.

Tiles start their rounds 216 / ``NUM_TILES`` steps apart. In the middle of a
run one even-site result therefore leaves each 13.5 cycles at 16 tiles and each
18 cycles at 12 tiles. This steady-state rate is the throughput target. A run
also has a fill and a drain of ``L`` rounds each (*Interface of
Bishkek-Dslash*, section Rounds and steps), and the whole run is slower by the
factor ``(V/2 + L) / (V/2)``. By the formulas of the interface a 4x4x8x8 run
takes 8,905 steps with its flush for 512 results, about 17.4 cycles a result.
The workload run of the testbench (``+test=workload``) measures the
steady-state figure as ``FIGURE cycles_per_result`` and prints the whole-run
figure beside it.

The engine makes a step only when both input beats have arrived and the result
buffer has room (*Interface of Bishkek-Dslash*, section Flow control and
stalls). At 16 tiles both input streams are full, and a cycle without a step
is lost for good.

Tile
----

The tile registers its inputs at its boundary and drives its outputs straight
from registers, because the ports cross the long wires of the spine. The step
numbers of the interface are counted at the ports, and the internal step of the
tile is one cycle later. The whole datapath, drains included, advances
on ``elem_step`` only, and the tile never back-pressures.

.. list-table::
   :header-rows: 1

   * - unit
     - function
   * - projector
     - forms the half spinor of one neighbor in 9 steps, with exact
       17-bit adds, for the direction of the round
   * - lanes
     - two complex multiply lanes that share the step's element, each a 16 by
       17 complex multiplier of four real Booth radix-4 multipliers with a
       regular compression tree and a final prefix adder, in three pipeline
       stages
   * - reconstructor
     - sends each lane product to its upper entry and to one lower entry with
       a factor of +1, -1, +i or -i
   * - accumulator
     - sets A and B of 12 complex entries, 40 bits a part, with four add ports
   * - output stage
     - drains two entries a step from the idle set, shifts, rounds to nearest
       even with a sticky bit, saturates to 16 bits and zeroes the entry
   * - tile sequencer
     - round step counter, element routing, two spinor-stream vector buffers
       and two bank vector buffers

In a hop, lane ``s`` multiplies the link entry by color ``b`` of half-spinor
row ``s``. The conjugate of a backward link is formed by the signs at the
combining adder of the lane. In a clover block, lane 0 multiplies the entry
``A[i][j]`` by ``v[j]`` and lane 1 its conjugate by ``v[i]``, and a packed
diagonal element feeds ``d[k] v[k]`` to lane 0 and ``d[k+1] v[k+1]`` to
lane 1.

A factor of the reconstructor is a swap of the real and imaginary parts and an
inversion, whose +1 enters the accumulate adder as its carry-in. The boundary
sign of ``phase`` and the phase-two negation are XORed into the inversion of all
four add ports. They are never applied to a 17-bit half-spinor part or to a
16-bit element, because the most negative value of those widths has no
negation.

Each add port reads an entry, adds and writes the entry back in one cycle. A
link row of three elements hits one entry on three steps in a row, so
back-to-back accumulation on one entry is the normal case. The four ports of a
step always name four different entries. The loop of entry register, read mux,
40-bit prefix adder and write-back sets the clock. It has no stall and no
multicycle path, and it must close at the slow corner in all tile instances,
which the flat timing of the whole top reports one by one.

Top
---

The units of the top stand along the spine in the order of the data flow, from
the input pins on the west edge to the result pins on the east edge.

.. list-table::
   :header-rows: 1

   * - unit
     - place
     - function
   * - input stage
     - west end
     - registers the operand and spinor interfaces, with a skid buffer behind
       each registered ``tready``
   * - configuration decoder
     - west
     - checks the packet, refuses an illegal one with one status beat, and
       counts the operand beats of a run
   * - site sequencer
     - west
     - assigns rounds to tiles, generates the round commands, boundary signs,
       spinor delivery schedule and flush steps, and decides each step
   * - hazard table
     - west
     - written flag and reader count of the 336 odd-site slots
   * - operand distributor
     - along the spine
     - carries slice ``k`` of each beat with its step to tile ``k``
   * - spinor distributor
     - along the spine
     - routes each word of a spinor beat to the tile that the schedule names
   * - banks and crossbar
     - four middle columns
     - eight ``dslash_bank`` instances, one write bus for each bank, a
       broadcast of the read data of each bank with an 8:1 mux at each tile
       column, and the read arbiters
   * - result collector
     - east end
     - FIFO of even-site words, two words a beat, ``res_tlast`` and
       ``res_tuser``

The operand slot and the spinor lanes of a tile follow from its number. Tile
``k`` takes operand slot ``k`` and spinor lanes ``2p`` and ``2p+1`` with
``p = k mod 2`` (*Interface of Bishkek-Dslash*, section Spinor delivery
schedule). Because tile ``k`` stands in column ``k/2`` (see Floorplan), the
lower row takes lanes 0 and 1 and the upper row lanes 2 and 3.

Logical time
~~~~~~~~~~~~

The sequencer decides at the west end in each cycle whether the engine steps.
The step travels down the spine with the operand slices and reaches all tile
columns, the crossbar and the bank ports at the same pipeline depth. The near
columns get delay registers to match the far ones, and the distributors have
one pipeline stage for two or three columns. The units of the schedule advance
only on that step. A stall therefore freezes the whole schedule at one logical
time. All latencies in this document are counted in steps.

The SRAM drives valid read data only in the cycle right after a read.
``dslash_bank`` registers it in that cycle and holds it until the next step, so
a read stays in logical time however many cycles pass between two steps. A
scheduled read and a write cannot meet at one bank after a stall.

Runs
~~~~

The decoder takes exactly ``steps`` operand beats for a run, whatever their
``op_tuser`` says (*Interface of Bishkek-Dslash*, section Configuration and
runs). A packet sent early is used as an operand beat and flagged, and the next
beat waits with ``op_tready`` at 0 until the run has drained. An early packet
therefore cannot block the run in progress. After the last beat the sequencer
makes the flush steps, with a zero element and no beat, until all tiles have
drained their last sets. A run has drained once ``res_tlast`` has been sent.

Hazard table and slot ring
~~~~~~~~~~~~~~~~~~~~~~~~~~

The odd results live in 336 slots of six words, placed in the banks as
*Interface of Bishkek-Dslash*, section Banks, gives. The sites of slices
``nt-1`` and 0 keep the first ``2S`` slots for the whole run, and each later
odd site takes the next entry of a ring over the other slots. Because the ring
is freed in the order in which it is filled, the sequencer needs no free list.

The hazard table holds a written flag and a 4-bit reader count (0 to 8) for
each slot:

.. list-table::
   :header-rows: 1

   * - event
     - written flag
     - reader count
   * - sixth word of a site reaches its bank
     - set
     - set to 8
   * - a reader has read the sixth word
     - cleared at 0
     - minus 1, slot free at 0
   * - a run starts, or reset
     - cleared
     - 0
   * - write into a slot whose count is not 0
     - scheduling fault
     - scheduling fault

Bank access
~~~~~~~~~~~

Each bank makes at most one access a step. A write always takes its bank. A
tile writes its six words on six consecutive steps into six different banks,
and tile starts are at least 13 steps apart. Two writes therefore cannot meet,
and a write does not wait. Reads take the banks that writes leave free.

Each tile has a read queue that asks for at most one word a step, the next word
of its phase-two neighbors in direction and word order, once the slot is
written and the tile has room for it. For each bank an arbiter grants the tile
whose round started earliest. A granted word reaches its tile four steps later
through the bank's broadcast and the column mux.

Reads do not stall the steps. A word that has not arrived when the tile takes
its neighbor is a scheduling fault. The tile goes on without it, the fault is
reported on ``res_tuser``, and an assertion fires in simulation. This keeps the
engine from waiting on a read whose write only the waiting steps would bring.

The +t neighbor is taken last because it is the youngest odd result that phase
two reads. With the lag ``L = 2S + 2``, the +t neighbor of the even site of
round ``r`` is produced by round ``r - 2``, which starts 27 steps earlier at 16
tiles (36 at 12). Its last word reaches the banks at about round step 133 of
round ``r``, before the tile has room for neighbor 7 at round step 186. With a
lag of exactly two slices and the +t hop first, the even site would need the
odd result that its own round writes at round steps 152 to 157, after its
deadline at round step 140. The sequencer model measures the real slack of
each word under contention.

Result collector
~~~~~~~~~~~~~~~~

The collector gathers the even-site words into a FIFO and sends two words a
beat, with ``res_tlast`` on the last beat of a run. ``res_tuser`` of that beat
is the OR of the run's error flags (an early packet, an early ``tlast`` and a
scheduling fault). The sequencer stops stepping before the FIFO can overflow,
which includes the words that are already in the spine pipeline when it stops.

Reset
-----

``rst_n`` enters ``dslash_reset_sync``, which asserts asynchronously and
releases synchronously. It also stretches each assertion. Its output stays
asserted for at least 16 cycles after ``rst_n`` rises, whatever the width of
the pulse. From there a register pipeline carries the reset to all other
registers as a synchronous reset, the tiles' ``rst_n`` ports included,
because the scan flops of the kit have no asynchronous reset. The pipeline must
therefore stay shorter than 16 stages up to the last register inside the
farthest tile.

Each port interface (operand, spinor, result) has a reset flag. It is cleared
asynchronously by ``rst_n`` and gates ``op_tready``, ``spin_tready`` or
``res_tvalid`` in the same cycle. The flag is set again 16 cycles after the
stretched reset ends, when all registers have left reset. Its data input is held
at 0 by the stretched reset while its asynchronous clear is released, and the
flag therefore cannot go metastable. The behavior at the ports is given in
*Interface of Bishkek-Dslash*, section Reset.

A clock gate is also enabled while its local reset is asserted, because the
registers behind it must load their reset value.

Sizes and margins
-----------------

The figures below follow from the rounds, the streams and the banks described
above.

.. list-table::
   :header-rows: 1

   * - figure
     - derivation
     - value
     - limit or margin
   * - elements per site and phase
     - 8 x 9 + 2 x 18
     - 108
     -
   * - steps per round
     - 2 x 108
     - 216
     -
   * - cycles per result, steady state
     - 216 / ``NUM_TILES``
     - 13.5 at 16 tiles, 18 at 12
     - target 13.5
   * - operand stream use
     - 32 bits x ``NUM_TILES``
     - 512 of 512 bits at 16 tiles, 384 at 12
     - full at 16
   * - spinor stream use
     - 9 spinors x 6 words x ``NUM_TILES`` / 216
     - 4 of 4 words a step at 16 tiles, 3 at 12
     - full at 16
   * - result stream use
     - 3 beats a result
     - 3 beats in 13.5 cycles
     - 22% used
   * - bank words
     - 336 slots x 6 words
     - 2,016 of 2,048
     - 32 spare
   * - bank accesses
     - (6 writes + 48 reads) x ``NUM_TILES`` / 216
     - 4 a step at 16 tiles, of 8
     - 50% used
   * - write bursts
     - 6 words, tiles at least 13 steps apart
     - no overlap
     - 7 steps
   * - accumulator width
     - 27 x 2^32 < 2^37
     - 38 bits needed
     - 40 held
   * - bank-word latency
     - 3 + 1 + 4
     - 8 steps
     - 10 required

The largest sum in an accumulator entry is a phase-two sum. The entry takes 3
products in each of the 8 hop directions, and each product part is at most
2^32 in magnitude (a 16-bit element times a 17-bit half-spinor part, two real
products a part). The clover term adds 6 products of at most 2^31. The sum is
therefore at most 27 x 2^32, below 2^37, and needs 38 bits with the sign.

An odd result must reach any tile's input within 10 steps of leaving its tile,
without contention. The path has three parts:

.. list-table::
   :header-rows: 1

   * - segment
     - steps
   * - write, from the tile output to the bank
     - 3
   * - turnaround, from the last write to the first grant
     - 1
   * - read, from the grant to the tile input
     - 4
   * - total
     - 8

Sequencer model
---------------

The sequencer model repeats the schedule of the engine in logical time, step by
step, with the hazard table, the slot ring and the bank arbitration as this
document and the interface define them. It checks that no lane carries two
words, that no bank makes two accesses in a step, that each read is of a
written slot and each write is into a free one, that no bank word is late and
that each odd site is read eight times. ``make limits`` runs it over all legal
lattices at 12 and 16 tiles and over the refused slices. It prints the slots in
use, the smallest slack of any bank word and the number of faults.

The limit of 128 sites a slice, which the configuration decoder enforces, and
the slots in use at the largest lattices are given in *Interface of
Bishkek-Dslash*, sections Configuration packet and Bank capacity. The model
must confirm them, and a change in its figures changes that limit.

Tile count
----------

``NUM_TILES`` is 12 or 16, for the reason given in *Interface of
Bishkek-Dslash*, section Ports of dslash_top. It moves the size the most. At 16
tiles the engine holds about 16 x 26,000 + 18,500 = 434,500 cells, and at 12
tiles about 330,500 (estimates). Because the outline is fixed at RTL freeze,
the count must be chosen before the floorplan is locked. The figures in this
document are for 16 tiles unless a figure for 12 is given.

Clocking
--------

One clock enters at the west midpoint. A trunk carries it along the spine to
the spine's center, and an H-tree from there to a tap at each of the eight tile
columns. Each tap drives the clock pins of the upper and lower tile, which sit
on the spine edge at the tile's center line. The top's own registers, its clock
gates and the banks hang on two register trees, one for each half of the
spine, whose roots stand beside the H-tree's center.

Clock distribution
~~~~~~~~~~~~~~~~~~

The trunk, the H-tree and the taps are fixed cells and wires that the layout
scripts place by query, before the tree builder runs.

.. list-table::
   :header-rows: 1

   * - part
     - cells
     - wires
   * - trunk, ``clk`` to the spine's center (393 um)
     - BUFx24 every 195 um, two stages at 16 tiles
     - M6, 0.16 um wide, 0.08 um spacing
   * - H-tree, center to the 8 taps in three levels (184, 92 and 46 um)
     - one BUFx24 for each branch of a node, so that no buffer drives a fork
     - M6, as the trunk
   * - tap, 21.7 um east of its column's tile pins
     - BUFx24 driving both tile pins
     - two stubs of 21.7 um on M6 and 30 um on M7, equal for both pins
   * - register trees, from two BUFx24 beside the center, one for each half
     - tree builder, with the trees behind the clock gates built first
     - minimum width, no non-default rule
   * - banks
     - a BUFx12 at each bank's clock pin, fed like the nearest register's leaf
     - 

The wires of the trunk and H-tree are 0.16 um wide because the width table of
M6 and M7 allows no width between 0.032 and 0.16 um, and the wide wire has about
a fifth of the resistance for somewhat more capacitance. The H-tree runs in the
gap between M8 straps nearest to the spine's center line (0.27 um above it),
and the trunk in the next gap, 2.7 um below, since one gap holds one wide wire
and the two overlap for 190 um. Under an M8 strap, the grid's via stacks stand
on every M5 strap, every 1.08 um over the banks, and leave no room for the wide
rule.

The taps stand east of the tile pins because the bank pairs stand on the center
line of columns 2 to 5, and all eight taps take the same offset so that every
stub is equal.

Every clock net, the distribution's and the register trees', is routed ahead
of all other nets in both global and detailed routing. Routed together with
the crossbar's buses, the wide wires went round the banks on M2 to M5 and were
cut into narrow pieces, the tile pins came 120 ps later and 60 ps apart, and
the register trees came 100 to 170 ps later than they were built. Routed
alone first and then left free, an H-tree branch was still moved by the last
pass onto narrow jogs, 11 ps later at SS (run ``top-grt-6``), so the whole
distribution, the tap stubs too, is held through that pass and freed for a
final one. A free stub was moved onto an M5 jog beside a tile pin field, and
the slew at its two tile pins rose from 33 to 40 ps at SS (run
``top-route-16``).

The router lands a stub's wide wire on the tile pin with a short narrow end,
which breaks the rule on the least overlap of one net's shapes, and only the
final pass mends the landing. To leave it room, a keep-out of 1.2 x 1.0 um on
M6 and M7 stands over each tile clock pin's approach from the register trees'
pass until the final one, and other nets route round it.

Each clock gate of the spine is moved to the middle of its registers before the
tree builder runs, because placement leaves some of them near their enable
logic, up to 300 um from their registers. The builder then makes the trees
behind the gates first, and the register tree from its root to the gates and
the ungated registers, balanced against the gates' own delay.

The register trees are balanced to the tile registers, never later. After the
trees are built, each root is delayed by BUFx12 stages while its latest register
stays no later than the latest tile register at SS (the tile clock pin plus the
tile view's largest clock tree path). A tree that comes later is reported, and
the H-tree is never delayed for it, since every tile register would then pass
the insertion limit first.

Stage delay
~~~~~~~~~~~

A BUFx24 at SS has about 22 ps of intrinsic delay and about 0.33 kOhm of output
resistance. On the wide rule a wire of length L adds about 0.3e-3 ps/um^2 times
L squared (Elmore, from the extraction rules), against about 1e-3 ps/um^2 at
minimum width. The delay per um of a repeated wire is lowest where the wire's
own delay equals the buffer's, near 250 um on the wide rule and 150 um at
minimum width. The trunk's 393 um are therefore cut in two steps of 195 um.

Measured on the routed and extracted top at SS (trial F of run
``top-clock-1``), a trunk stage of 193 um took about 12 ps of wire and 35 to
47 ps of cell, against 40 ps of wire and 52 ps of cell at minimum width
(placement estimate). The clock reaches the tile pins in six stages of 55 to
57 ps, at 328.0 to 338.7 ps.

Clock budget
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - segment
     - insertion
     - skew
   * - top clock pin to tile clock pin
     - 340 ps (six stages of 55 to 57 ps)
     - 15 ps across the tile pins
   * - tile clock pin to tile register
     - 230 ps (the tile's tree, 227 ps)
     - 30 ps inside a tile
   * - on-chip variation, 5% late and early
     - included above
     - 55 ps
   * - margin
     - 25 ps
     - 0 ps
   * - total
     - 595 ps
     - 100 ps

Insertion is the late arrival from the ``clk`` pin of the top at a register.
Skew is the latest late arrival less the earliest early arrival over all tile
registers, with common path pessimism removed. Both are measured at the slow and
the fast corner from flat timing of the whole top. The segments' skews (the
spread across the tile pins and inside a tile) are the spreads of the late
arrivals, since the variation is a line of its own.

Two tile registers in opposite halves of the die share only the trunk to the
spine center. Their unshared path, the H-tree from the center and the tile tree,
is about 220 + 230 ps. At 5% late on one side and 5% early on the other, it
differs by 10% of that path, 45 ps. The timer's early arrivals come lower than
0.95 of the late ones (their edges are sharper), and the variation measured in
the skew at SS was 55 to 56 ps, so the variation line takes the measured
figure. The register trees are balanced to the tile registers, and do not
enter the skew, which is over tile registers only.

Port budgets
~~~~~~~~~~~~

The top's registers are clocked about 500 ps after the ``clk`` pin at SS.
Port delays counted from the pin would leave little time for the
clock-to-output path of a result port, and the inputs would miss hold by about
as much as that arrival. The port budgets are therefore counted from the mean
clock arrival at the top's registers, the mean of early and late over all of
them, at each corner (``at_mean_arrival`` in the constraints). The registers on
port paths must stay within 30 ps of that mean. About 10% of the arrival, some
50 ps at SS, goes to clock variation between the reference and a port
register, since the two share only the trunk. The budgets are listed in *Integration notes
for Bishkek-Dslash*, section Port budgets.

Tile interface margin
~~~~~~~~~~~~~~~~~~~~~

The layout flow times hold into the tiles and setup out of them with 30 ps
more uncertainty than sign-off does (8 + 30 ps of hold at the tile clock pins,
30 + 30 ps of setup at the crossbar's result-word registers). The register
trees leave the distribution at the spine's center, so the H-tree, the taps
and the stubs lie on the unshared part of every path between the spine and a
tile. The sign-off's extraction takes those wide wires at the resistance of
minimum-width ones and clocks the tile pins later against the top's registers
than the layout's extraction does. On the layouts of run ``top-route-15`` it
read hold 19 to 60 ps lower at the 3,040 tile input pins and setup up to
27 ps lower out of the tiles. A floor of 40 ps of hold on the layout's
extraction would have left no tile pin missing in sign-off, and the flow's
repair keeps 8 ps beyond the uncertainty, 46 ps in all. The other two
directions, setup into the tiles and hold out of them, read better in
sign-off than on the layout's extraction, and flat timing covers them.

Clock gating
------------

Clock gates are placed through ``dslash_clock_gate``:

* on each accumulator entry, enabled by its write,
* on each pipeline stage of the tile, enabled by the step,
* on the spinor and bank vector buffers.

The gates are also enabled during reset (see Reset). ``test_mode`` drives the
test enable of all gates and opens them in mode ``shift``.

Floorplan
---------

The tile outline is sized from the tile's cell area after the scan swap, and
60% is the utilization of the placed tile with its scan flops. The figures
below are the first estimate and will be replaced by the synthesis and
placement runs.

.. list-table::
   :header-rows: 1

   * - item
     - estimate
   * - cells of one tile
     - 26,000
   * - flops of one tile
     - 5,500
   * - scan swap
     - 5,500 x (0.365 - 0.292) um2, about 400 um2 more (10%)
   * - tile cell area after the swap
     - 4,200 um2
   * - tile outline at 60%
     - 7,000 um2, about 84 x 84 um
   * - column pitch
     - about 90 um (tile and channel)
   * - spine height
     - about 60 um
   * - die
     - about 730 x 240 um (8 columns, 2 tile rows and the spine), 3:1

The tiles stand in two rows of ``NUM_TILES`` / 2, with channels of at most
10 um between them. Tile ``k`` stands in column ``k/2``, counted from the west,
in the lower row for even ``k`` and in the upper row for odd ``k``. All tile
pins are on the edge that faces the spine. The upper row is placed mirrored
(MX) to turn its pin edge toward the spine as well.

Along the spine, from west to east, are placed the input registers, the
decoder and the sequencer with the hazard table, the operand and spinor
distributors, the banks with the crossbar logic, and the result collector. The
banks (16.72 x 42 um, pins on M4) stand upright in four back-to-back pairs over
the four middle columns, with their pin edges facing the crossbar logic beside
them. Spreading them keeps the M2 and M4 tracks that they block short at any
one column, and keeps their power off a single patch of the grid.

The operand and spinor pins are on the west edge on M4 and M6, the result pins
on the east edge, and the clock pin at the west midpoint. The west edge carries
about 800 signal pins on 240 um, one every 0.3 um (estimate), which M4 and M6
hold with room to spare.

The spine buses are the 512 operand wires, the 256 spinor wires, eight read
buses and eight write buses of 64 bits, and their control, about 2,000
horizontal wires (estimate). Beside a bank pair the M2 and M4 tracks of the
spine cannot carry them. The through-traffic is therefore budgeted on M6 over
the spine and over both tile rows, where the tiles leave M6 free. M6 has about
3,700 tracks over the height of the die (240 um at a 64 nm pitch, before the
via stacks of the grid take their share).

Power and layers
----------------

.. list-table::
   :header-rows: 1

   * - level
     - signal layers
     - power grid
     - static drop
   * - ``dslash_tile``
     - M1 to M5
     - ends on M5, whose straps are the tile's supply pins
     - 0.5%
   * - ``dslash_top``
     - M1 to M7
     - M8 and M9 mesh over the whole die, joined to the tile M5 straps and the
       spine grid by via stacks
     - 2.5%

The drops of the two levels add, and the 3% allowed for each rail is shared as
the table gives. The top takes the larger share because its mesh feeds the
whole die and the SRAMs. For the drop analysis each SRAM is taken as 4 mW,
which puts 32 mW on about 5,600 um2, about 5.7 W/mm2 under the macros. The M9
straps are twice as wide over the bank pairs. The M8 straps are 1.6 um wide at
a 5.4 um pitch over the whole die, as they stand too close for wider ones.

The bumps are taken as 16 um pads on a 50 um grid for each rail, with the two
rails offset by 25 um in x and y. Each pad feeds the M9 straps under it at
several points along them.

Cells are LVT. SLVT is used only where timing repair needs it, for at most 25%
of the cells.

Scan
----

Flops are swapped to scan flops after the floorplan and stitched by location
after global placement. Once the clock tree stands, the top's four chains are
ordered again by leaf clock net: each chain keeps its flops, grouped by the
leaf that clocks them in the order of each leaf's first flop. A link between
two leaves carries the on-chip variation of both branches, and in run
``top-grt-6`` the grouping took the hold buffers that the tree stage and the
global route put in from 7,909 to 4,197. In the RTL the top passes the tile chains through and
ties the four ``scan_out`` bits of its chains to 0.

.. list-table::
   :header-rows: 1

   * - chains
     - flops a chain
     - top ports
   * - four in each tile
     - at most 1,500 (about 1,375 estimated)
     - ``scan_in[4k+3:4k]`` and ``scan_out[4k+3:4k]`` for tile ``k``
   * - four of the top's flops
     - from the stitched netlist
     - ``scan_in[4*NUM_TILES+3:4*NUM_TILES]`` and ``scan_out`` to match

Each tile chain is brought out as a separate chain of the top, which has
``scan_in[4*NUM_TILES+3:0]`` and ``scan_out[4*NUM_TILES+3:0]``. A chain of
1,500 flops loads in 15 us in mode ``shift``. The flops of
``dslash_reset_sync`` and the other flops with an asynchronous clear have no
scan twin in the kit and stay off the chains. No chain ends on the first stage
of a synchronizer.

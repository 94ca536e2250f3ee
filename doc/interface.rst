Interface of Bishkek-Dslash
===========================

Bishkek-Dslash applies the even-odd Wilson-clover operator to a four-dimensional
lattice. You configure a run with one packet on the operand stream, send the
run's links and clover blocks on the operand stream and its spinors on the
spinor stream, and receive one result spinor for every even site on the result
stream. This document gives everything that is visible at the ports of
``dslash_top`` and of the hardened tile ``dslash_tile``, fully enough to build a
host or a testbench from it.

Numbers and words
-----------------

Every real value is signed 16-bit fixed point with 14 fraction bits. A complex
number is 32 bits, ``{im[15:0], re[15:0]}``.

A spinor has 12 complex components. Component ``i = 3*s + c`` holds spin ``s``
(0 to 3) and color ``c`` (0 to 2). A spinor travels as six 64-bit words, and
word ``w`` holds component ``2w`` in bits [31:0] and component ``2w+1`` in bits
[63:32].

A link ``U`` is a 3x3 complex matrix. A clover block is a Hermitian 6x6 complex
matrix ``A`` that acts on six components of a spinor: block 0 on spins 0 and 1,
block 1 on spins 2 and 3, with local index ``i = 3*(s mod 2) + c``.

Ports of dslash_top
-------------------

All three streams are AXI4-Stream. A transfer takes place in a cycle in which
both ``tvalid`` and ``tready`` are 1 at the rising edge of ``clk``. "N cycles
after X" means that the earliest transfer is at the N-th rising edge of ``clk``
after the edge at which X was transferred. The latencies that this document
gives in cycles are the same at 12 and at 16 tiles.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - function
   * - ``clk``
     - in
     - 1
     - core clock, 1.0 GHz in mode ``func``, 100 MHz in mode ``shift``
   * - ``rst_n``
     - in
     - 1
     - reset, active low, asynchronous assertion
   * - ``op_tdata``
     - in
     - 512
     - operand beat, or configuration packet when ``op_tuser`` is 1
   * - ``op_tuser``
     - in
     - 1
     - marks a configuration packet
   * - ``op_tlast``
     - in
     - 1
     - marks the last operand beat of a run
   * - ``op_tvalid``, ``op_tready``
     - in, out
     - 1, 1
     - operand stream handshake
   * - ``spin_tdata``
     - in
     - 256
     - spinor beat of four 64-bit words, lane ``j`` in bits [64j+63:64j]
   * - ``spin_tlast``
     - in
     - 1
     - marks the last spinor beat of a run
   * - ``spin_tvalid``, ``spin_tready``
     - in, out
     - 1, 1
     - spinor stream handshake
   * - ``res_tdata``
     - out
     - 128
     - result beat of two words, the earlier one in bits [63:0]
   * - ``res_tuser``
     - out
     - 1
     - error flag, on the last beat of a run only
   * - ``res_tlast``
     - out
     - 1
     - marks the last result beat of a run
   * - ``res_tvalid``, ``res_tready``
     - out, in
     - 1, 1
     - result stream handshake
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in mode ``func``
   * - ``test_mode``
     - in
     - 1
     - forces every clock gate open, 0 in mode ``func``
   * - ``scan_in``, ``scan_out``
     - in, out
     - ``4*NUM_TILES+4``
     - scan chains: bits ``4k`` to ``4k+3`` are the chains of tile ``k``, the top
       four bits are the top's own chains

The parameter ``NUM_TILES`` is 12 or 16 (default 16). It must be even because
the tiles stand in two rows, and half of it must divide the 24 windows of a
round (see the spinor delivery schedule), which leaves 12 and 16 of the range
from 12 to 16.

The engine has no register that the host reads or writes. The configuration
packet is its only setting, and it holds for one run.

Configuration packet
--------------------

A beat with ``op_tuser`` = 1 is a configuration packet. The ``op_tlast`` of a
packet beat is ignored. Its fields:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - legal values
   * - [7:0]
     - ``nx``, extent in x
     - 2, 4, 8, 16
   * - [15:8]
     - ``ny``, extent in y
     - 2, 4, 8, 16
   * - [23:16]
     - ``nz``, extent in z
     - 2, 4, 8, 16
   * - [31:24]
     - ``nt``, extent in t
     - even, 2 to 16
   * - [35:32]
     - ``phase``, antiperiodic directions (bit 0 x, 1 y, 2 z, 3 t)
     - any
   * - [42:40]
     - ``scale``, extra right shift of the phase-two output
     - 0 to 7
   * - all others
     - reserved
     - ignored

A packet is also refused when the slice holds more than 128 sites
(``nx*ny*nz > 128``), because the banks then cannot hold the odd results that
are in use (see Bank capacity). The largest legal lattices therefore have a
slice of 128 sites (4x4x8, 2x8x8, 2x4x16 and their permutations) and ``nt`` = 16.

A legal packet starts a run. No operand or spinor beat is taken while it is
decoded: the first beats of the run are taken 18 cycles after the packet at the
earliest, and this gap counts in the rate of a whole run. A refused packet
starts no run: the engine offers one result beat 6 cycles after the packet, with
``res_tuser`` = 1, ``res_tlast`` = 1 and ``res_tdata`` = 0, and is idle again
once that beat has been sent. You must then send no operand or spinor beats for
the refused run.

Lattice and site order
----------------------

Write ``V = nx*ny*nz*nt`` for the number of sites and ``S = nx*ny*nz/2`` for the
number of odd (or even) sites in one time slice. A site ``(x, y, z, t)`` is odd
when ``x+y+z+t`` is odd. Within a slice, a site has the checkerboard index
``cb = (x + nx*(y + ny*z)) / 2`` (integer division), which runs from 0 to S-1
for the odd and for the even sites of the slice.

Phase one takes the odd sites slice by slice in the order ``t = nt-1, 0, 1, ...,
nt-2``, and within a slice by ``cb``. The odd site with phase-one index ``i``
lies in slice position ``p = i / S`` (slice ``t = nt-1`` for ``p = 0``, else
``t = p-1``) at ``cb = i mod S``.

Phase two takes the even sites in the order ``t = 0, 1, ..., nt-1``, and within a
slice by ``cb``. Even site ``m`` lies in slice ``t = m / S`` at ``cb = m mod S``.
Results come out in this order.

Operator
--------

Directions are numbered ``d = 0`` to 7 in the order +x, -x, +y, -y, +z, -z, -t,
+t. Both phases take their neighbors in this order. The +t neighbor comes last
because, in phase two, it is the odd result that was written most recently.

For a site ``n`` and direction ``d`` along axis ``mu`` the hop term is

* forward (+mu): ``(1 - gamma_mu) U_mu(n) psi(n + mu)``,
* backward (-mu): ``(1 + gamma_mu) U_mu(n - mu)^H psi(n - mu)``,

computed as a projection to a half spinor ``h`` (two spins, exact at 17 bits a
part), a multiplication of each half-spinor row by the link, and a
reconstruction. The projections and reconstructions are:

.. list-table::
   :header-rows: 1

   * - axis, sign
     - ``h0``
     - ``h1``
     - spin 2 gets
     - spin 3 gets
   * - x, forward
     - ``psi0 - i psi3``
     - ``psi1 - i psi2``
     - ``+i r1``
     - ``+i r0``
   * - x, backward
     - ``psi0 + i psi3``
     - ``psi1 + i psi2``
     - ``-i r1``
     - ``-i r0``
   * - y, forward
     - ``psi0 + psi3``
     - ``psi1 - psi2``
     - ``-r1``
     - ``+r0``
   * - y, backward
     - ``psi0 - psi3``
     - ``psi1 + psi2``
     - ``+r1``
     - ``-r0``
   * - z, forward
     - ``psi0 - i psi2``
     - ``psi1 + i psi3``
     - ``+i r0``
     - ``-i r1``
   * - z, backward
     - ``psi0 + i psi2``
     - ``psi1 - i psi3``
     - ``-i r0``
     - ``+i r1``
   * - t, forward
     - ``psi0 - psi2``
     - ``psi1 - psi3``
     - ``-r0``
     - ``-r1``
   * - t, backward
     - ``psi0 + psi2``
     - ``psi1 + psi3``
     - ``+r0``
     - ``+r1``

Here ``r_s[a] = sum_b W[a][b] h_s[b]`` with ``W = U`` forward and ``W = U^H``
backward, and spins 0 and 1 get ``r0`` and ``r1``.

A hop whose link crosses the lattice boundary along an axis whose ``phase`` bit
is 1 is negated as a whole. A forward hop crosses when the site's coordinate is
the extent less one, a backward hop when it is 0.

A clover block ``A`` is applied as ``y[i] = sum_j A[i][j] v[j]`` over its six
components.

For odd site ``n`` (phase one) and even site ``m`` (phase two):

1. ``hop(n)`` is the exact sum of the eight hop terms of ``n`` over the input
   spinors.
2. ``v(n) = R14(hop(n))``.
3. ``chi(n) = R14(Ainv(n) v(n))``, where ``Ainv(n)`` are the two blocks that
   arrive for ``n`` (the host sends the inverted odd clover).
4. ``result(m) = R(14 + scale)(A(m) psi(m) - hop'(m))``, where ``hop'(m)`` is
   the exact sum of the eight hop terms of ``m`` over the ``chi`` values.

``Rk(x)`` takes the exact value ``x`` (28 fraction bits), divides it by ``2^k``
rounding to nearest with ties to even, and saturates the result to the range
-32768 to 32767. Every sum before a rounding point is exact. The largest sum
needs 38 bits, and the engine holds 40.

Element orders
--------------

The tile takes one 32-bit element a step. A link is 9 elements and a clover
block 18.

* Forward link, position ``3a + b`` (``a``, ``b`` from 0 to 2): ``U[a][b]``.
* Backward link, position ``3a + b``: ``U[b][a]``. The engine conjugates it, so
  you send the link itself in column order.
* Clover block, positions 0 to 2: the diagonal pairs ``{re = A[k][k],
  im = A[k+1][k+1]}`` for ``k = 0, 2, 4``. Positions 3 to 17: the upper
  off-diagonal entries ``A[i][j]``, ``i < j``, in row order (0,1), (0,2), (0,3),
  (0,4), (0,5), (1,2), ..., (4,5). The lower entries are their conjugates.

Rounds and steps
----------------

The engine works in steps. In every step each tile takes one element and the
whole schedule advances by one. A round of a tile is 216 steps:

.. list-table::
   :header-rows: 1

   * - round steps
     - elements
     - work
   * - 0 to 71
     - 8 links of odd site ``n``, direction ``d`` at steps ``9d`` to ``9d+8``
     - phase-one hop
   * - 72 to 107
     - blocks 0 and 1 of ``A(m)``
     - phase-two clover term
   * - 108 to 143
     - blocks 0 and 1 of ``Ainv(n)``
     - phase-one clover inverse
   * - 144 to 215
     - 8 links of even site ``m``, direction ``d`` at steps ``144+9d`` to
       ``152+9d``
     - phase-two hop, subtracted

A run of ``V/2`` odd and ``V/2`` even sites has ``R = V/2 + L`` rounds, where
the lag ``L = 2S + 2`` rounds. Round ``r`` does phase one for odd site ``i = r``
if ``r < V/2``, and phase two for even site ``m = r - L`` if ``r >= L``. The first
``L`` rounds therefore do phase one only (the fill) and the last ``L`` rounds
phase two only (the drain). Round ``r`` runs on tile ``k = r mod NUM_TILES`` and
starts at step

``start(r) = 12 + 216*(r / NUM_TILES) + off(k)``, with ``off(k) = (216*k) / NUM_TILES``

(integer divisions). At 16 tiles the tiles start 13 or 14 steps apart, and at
12 tiles 18 steps apart.

A run has ``steps = start(R-1) + 216`` steps that take input beats. Step ``g``
takes operand beat ``g`` and spinor beat ``g``, so you send exactly ``steps``
beats on each stream after the packet, with ``op_tlast`` and ``spin_tlast`` on
the last one. The engine then makes 24 flush steps, which take no beats, and
the run has drained once ``res_tlast`` has been sent.

Operand beats
-------------

Slot ``k`` of operand beat ``g`` (bits [32k+31:32k]) carries the element for
tile ``k`` at step ``g``: element ``g - start(r)`` of the round ``r`` that tile
``k`` runs at that step. Slots of a tile outside its rounds, slots beyond
``NUM_TILES``, and the elements of a phase that a round does not do, are
ignored. Send zero there.

Spinor delivery schedule
------------------------

Each round needs nine spinors from the spinor stream: vector ``d = 0`` to 7 is
the spinor at the phase-one neighbor of ``n`` in direction ``d``, and vector 8
is the spinor of ``m`` itself. A vector that the round does not need (the
neighbors in a drain round, the own spinor in a fill round) is still sent, and
its words are ignored.

Tile ``k`` takes its words on lanes ``2p`` and ``2p+1`` with ``p = k mod 2``.
Vector ``d`` of round ``r`` is sent in the nine steps from ``start(r) + 9d - 12``
on, and ``c`` counts these steps from 0 to 8. With ``role = d / 3`` (integer
division, so vectors 0 to 2 have role 0, 3 to 5 role 1 and 6 to 8 role 2), word
``w`` of the vector is at:

.. list-table::
   :header-rows: 1

   * - role
     - words 0 to 2
     - words 3 to 5
   * - 0
     - lane ``2p``, ``c = w``
     - lane ``2p``, ``c = w``
   * - 1
     - lane ``2p+1``, ``c = w``
     - lane ``2p``, ``c = w + 3``
   * - 2
     - lane ``2p+1``, ``c = w + 3``
     - lane ``2p+1``, ``c = w + 3``

The tiles of one lane pair start three windows of nine steps apart at 16 tiles
and four at 12, so the (at most three) vectors that share a window are at least
three apart in ``d``, have different roles, and no two words meet on one lane. A lane that carries no word in a step is ignored. At 16
tiles every lane of every beat is used in the middle of a run.

Result stream
-------------

Every even site gives six words, three result beats, in phase-two order. The
last beat of the run has ``res_tlast`` = 1. ``res_tuser`` is 0 on every beat but
the last, where it is 1 if any of these happened during the run: a beat with
``op_tuser`` = 1 among the run's operand beats (it is used as an operand beat),
``op_tlast`` or ``spin_tlast`` on a beat other than the last one, or a
scheduling fault (see Banks). A run's result beats do not depend on
``res_tready``. Back-pressure only stops the steps.

Flow control and stalls
-----------------------

The engine makes a step only when the next operand beat and the next spinor
beat have both arrived and the result buffer can take every word that the step
may produce. A gap on either input stream, or ``res_tready`` held at 0, stops
the whole schedule at one step, and it goes on from there. Results are the same
for any pattern of gaps and back-pressure.

The engine holds at most five result beats (ten words) that you have not taken
and two beats of each input, so one input stream can run at most two beats
ahead of the other. You must serve all three streams at once: a host that sends
one input stream before the other, or all its input before it reads results,
stops the engine. A sink that is ready in only some cycles slows it.

Configuration and runs
----------------------

While idle, ``op_tready`` is 1 and the engine takes the next operand beat. A
beat with ``op_tuser`` = 1 is a packet. A beat with ``op_tuser`` = 0 is
dropped. ``spin_tready`` is 0 while no run is active, so spinor beats wait for
their run.

During a run the engine takes exactly ``steps`` operand beats, whatever their
``op_tuser``. The next beat, normally the packet of the next run, waits with
``op_tready`` = 0 until the run has drained, and is then taken: ``op_tready``
is 1 again 5 cycles after the ``res_tlast`` transfer, as it is after the result
beat of a refused packet. A packet sent early therefore never blocks the run
that is in progress: it is used as an operand beat, the run goes on, and
``res_tuser`` reports it.

Banks
-----

The odd results of phase one live in eight single-port SRAM banks of 256 words
of 64 bits. Word ``w`` of slot ``s`` (0 to 335) is in bank ``(6s + w) mod 8`` at
row ``(6s + w) / 8``.

Slots are given in phase-one order. The odd sites of slices ``nt-1`` and 0 (the
first ``2S`` in phase-one order) keep slots 0 to ``2S-1`` for the whole run.
Every later odd site ``i`` takes slot ``2S + ((i - 2S) mod (336 - 2S))``, a ring
that is freed in the same order as it is filled.

Every odd site is read by exactly eight even sites. For each slot the engine
keeps a written flag and a count of readers still to come:

* A tile writes its six words at round steps 152 to 157, and they reach the
  bank at steps 155 to 160. The written flag is set after the last word, and
  the count is set to 8.
* A read is granted only for a written slot. The count falls by one when the
  sixth word of a neighbor has been read, and the slot is free at 0, when its
  written flag clears. A run start clears every flag and count.
* A write into a slot whose count is not 0 is a scheduling fault.

Each step a bank makes at most one access. A write always takes its bank.
Reads take the banks that writes leave free. Each tile asks for at most one
word a step: the next word of its phase-two neighbors, in direction order and
word order, once the slot is written and the tile has room for it. A tile has
room for the words of neighbor ``d`` once its neighbor ``d-2`` has been taken
into the projector (for ``d`` = 0 and 1, neighbors 6 and 7 of its previous phase-
two round). Of the tiles that ask for one bank, the tile whose round started
earliest wins. A granted read reaches the tile four steps later.

A tile takes neighbor ``d`` of its phase-two hop into the projector at round
step ``141 + 9d``, and all six words must have arrived by round step
``140 + 9d``. A word that is
late is a scheduling fault: the tile goes on without waiting, because the steps
that would bring the word are the ones that wait. The sequencer model shows
that no legal lattice has a fault, so a fault means a wrong packet check or a
design error.

An odd result leaves its tile at step 157 and can be at any tile's input at
step 165, eight steps later, when no other read takes its bank.

Bank capacity
-------------

In a run, the slots in use are the ``2S`` of slices ``nt-1`` and 0 plus the ring
entries of the sites that are written and not yet read eight times. A ring
entry lives for about ``L`` rounds, so about ``4S`` slots are in use. The
sequencer model runs every legal lattice at both tile counts and finds at most
261 slots in use at 16 tiles and 260 at 12 tiles, at every slice of 128 sites
from ``nt`` = 6 on. A slice of 256 sites leaves a ring of 80 slots and has a
scheduling fault at every ``nt`` from 4 on. At ``nt`` = 2 all its odd sites stay
in slots 0 to 255 and it would run, but the packet is refused all the same.
See the Sequencer model document for the figures.

Reset
-----

``rst_n`` asserts asynchronously. In the same cycle ``op_tready``,
``spin_tready`` and ``res_tvalid`` go to 0. Internally the reset is held for 16
cycles after ``rst_n`` rises and reaches every register, tiles included, through
a register pipeline. The three ready and valid outputs stay at 0 until 16 more
cycles have passed, by which time every register is out of reset. The first
beat offered after that is taken in the first cycle that ``op_tready`` or
``spin_tready`` is 1.

A reset ends any run: its remaining results are lost, no ``res_tlast`` is sent,
and the engine is idle. A reset pulse of any width, even shorter than a cycle,
has this full effect.

Ports of dslash_tile
--------------------

The tile is hardened once and placed ``NUM_TILES`` times. All its ports are on
the edge that faces the spine. It registers every input at its boundary, takes
the registered inputs only after a cycle with ``elem_step`` = 1, and drives
every output from a register that changes one cycle after that. Sample the
outputs in the cycle after each cycle with ``elem_step`` = 1.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - function
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, from the top's reset pipeline
   * - ``elem_step``
     - in
     - 1
     - one step
   * - ``elem_data``
     - in
     - 32
     - the step's element
   * - ``cmd_valid``
     - in
     - 1
     - this step is round step 0
   * - ``cmd_odd``, ``cmd_even``
     - in
     - 1, 1
     - the round does phase one, phase two
   * - ``cmd_sign1``, ``cmd_sign4``
     - in
     - 8, 8
     - bit ``d``: negate the phase-one, phase-two hop term of direction ``d``
   * - ``cmd_scale``
     - in
     - 3
     - ``scale`` for the round's phase-two output
   * - ``spw_valid``, ``spw_data``
     - in
     - 1, 64
     - a spinor-stream word, in delivery order
   * - ``bkw_valid``, ``bkw_data``
     - in
     - 1, 64
     - a bank word, in request order
   * - ``out_valid``, ``out_odd``, ``out_data``
     - out
     - 1, 1, 64
     - a result word, odd (to the banks) or even (to the output)
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - the tile's four scan chains

Round steps count from the step with ``cmd_valid`` = 1. The tile takes the
command and element 0 in that step, and element ``s`` in round step ``s``.

* Spinor-stream vector ``d`` is taken into the projector (or, for ``d`` = 8,
  used as the clover vector) from round step ``9d - 3``. Its six words must have
  arrived by round step ``9d - 4``, and no word of it arrives before round step
  ``9d - 12``.
* Bank vector ``d`` is taken at round step ``141 + 9d``. Its words arrive after
  the tile has taken bank vector ``d - 2`` and no later than round step
  ``140 + 9d``. The tile holds two bank vectors. A round with ``cmd_even`` = 0
  takes no bank vector, and words that arrive during it belong to the tile's
  next round with ``cmd_even`` = 1 (its neighbors 0 and 1 can be read long
  before that round starts).
* The odd result (six words, ``out_odd`` = 1) leaves at round steps 152 to 157
  if ``cmd_odd`` was 1. The even result (``out_odd`` = 0) leaves at round steps
  224 to 229, which are steps 8 to 13 of the tile's next round or flush steps,
  if ``cmd_even`` was 1. A word that leaves at round step ``s`` is the one
  sampled in the cycle after the step cycle of round step ``s``, and
  ``out_valid`` is 0 in that sample at every other round step.

The tile never waits and never back-pressures. Its whole datapath advances on
``elem_step`` only, so a cycle without a step changes nothing inside it.

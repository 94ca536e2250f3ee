Verification
============

The design is checked against a bit-exact reference model (``model/``) by a
self-checking top-level testbench (``tb/``). The testbench builds the operand
and spinor streams itself from this document and the interface specification,
drives them with gaps and back-pressure, and compares every result word with
the model's expected results.

Test cases
----------

A test case is a folder under ``tests/cases/``, written by
``model/gen_cases.py`` and committed with it. It holds:

``header.hex``
   One 32-bit hexadecimal word a line: ``nx``, ``ny``, ``nz``, ``nt``,
   ``phase``, ``scale``, ``seed``, ``source`` (0 hashed data, 1 explicit data),
   then the seven shifts of the hashed data for fields 0 to 6.

``data.hex``
   Only for ``source`` = 1. One 16-bit word a line, for every site in
   lexicographic order (``x`` fastest), fields 0 to 6 in turn, values in index
   order as below.

``expected.hex``
   The 64-bit result words of the run, six for every even site, in result
   order.

Site data
---------

The site index is ``site = x + nx*(y + ny*(z + nz*t))``. Every site has seven
fields of 16-bit values:

.. list-table::
   :header-rows: 1

   * - field
     - content
     - values
   * - 0 to 3
     - link ``U_mu(site)`` for ``mu`` = 0 (x) to 3 (t)
     - 18, index ``2*(3a+b) + part``
   * - 4, 5
     - clover block 0, 1 of the site, in element order (``Ainv`` for an odd
       site, ``A`` for an even site)
     - 36, index ``2*position + part``
   * - 6
     - spinor of the site (used for even sites only)
     - 24, index ``2*component + part``

``part`` is 0 for the real and 1 for the imaginary part. A packed diagonal
element has ``A[k][k]`` as part 0 and ``A[k+1][k+1]`` as part 1.

Hashed data
-----------

With ``source`` = 0 each value is made from a 32-bit hash, in unsigned 32-bit
arithmetic that wraps:

::

   h = seed*0x9E3779B1 + site*0x85EBCA77 + field*0xC2B2AE3D + index*0x27D4EB2F
   h = h ^ (h >> 15)
   h = h * 0x2C1B3C6D
   h = h ^ (h >> 12)
   h = h * 0x297A2D39
   h = h ^ (h >> 15)
   value = (h[15:0] as a signed 16-bit number) >> shift[field]   (arithmetic)

A shift of 16 gives 0 for every value of the field.

Scan shift
----------

``make scan-sim`` checks every scan chain of the routed tile and of the top,
which is read after placement until it is routed. A trace of the netlist
follows each ``scan_in`` bit through buffers, inverters and the ``SI`` pin of
every flop to the ``scan_out`` bit of the same number, and gives the chain's
length and whether it inverts, because the kit's scan flop has only an
inverted output. The trace fails where a chain forks, stops or ends at another
port, and where a scan flop or a tile chain is on no chain. The simulator then
runs the netlist from X with the kit's cell models and ``scan_en``,
``test_mode`` and ``rst_n`` held at 1, and shifts a random pattern into every
chain for 256 edges more than the longest chain holds. A chain of N flops
passes when its output turns known at edge N and every later bit is the one
shifted in N edges before, inverted where the chain inverts. You can run the
levels alone with ``make scan-sim-tile`` and ``make scan-sim-top``.

``make scan-sim-broken`` copies the tile netlist and feeds the scan input of
one flop in the middle of chain 1 from the net before it, so that the chain
skips a flop. The target exits with 0 only when the trace fails that copy on
the fork, and the simulator, given the intact tile's chain list, fails chain 1
and no other.

Reset from X
------------

``make reset-sim`` runs the top's RTL in the four-state simulator with every
register at X. It drops ``rst_n`` between two edges, holds it for five edges
and releases it. The three handshakes must be 0 a tenth of a period after
``rst_n`` falls and stay 0 until the reset pipeline has ended. From then on,
with every valid low and the stream data at X, none of ``op_tready``,
``spin_tready``, ``res_tvalid``, ``res_tlast``, ``res_tuser`` and
``scan_out`` may be X or Z on any of 600 edges, and ``op_tready`` must rise.
``res_tdata`` is data and is judged only while ``res_tvalid`` is 1.
``make reset-sim-broken`` removes the reset of the result valid register from
a copy of the collector and expects the check to fail on ``res_tvalid``.

Layout checks
-------------

``make layout-checks`` times the whole routed top flat, one corner a session,
with the netlist and parasitics of each tile instance (``read_spef -path``).
It reports the accumulator loop of every instance (setup at SS, hold at FF),
the worst paths of the whole top, hold between the spine and the tiles, and
the clock figures of the clock budget in *Specification of Bishkek-Dslash*,
section Clocking: insertion from the ``clk`` pin to every register, skew over
all tile registers with common path pessimism removed, and the tile pin and
in-tile shares. It also counts the SLVT share over 16 tiles and the top's own
cells. ``make flat-timing-broken`` slows every cell by half and cuts the tile
parasitics in half, and ``make cell-share-broken`` swaps a tile copy to SLVT;
each expects its check to fail.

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

Bank arbitration
----------------

The grant order of the bank arbiters changes no port unless a word is late,
and the testbench must not reach inside the design, because it also runs
against the flat netlists. The arbitration is therefore checked by a module of
its own, ``bank_arbitration_check`` in ``tb/checks/``, which is bound into
``dslash_bank_controller`` in a separate build. Its ports take the
controller's signals of the same names:

.. list-table::
   :header-rows: 1

   * - port
     - use
   * - ``clk``
     - one check at every rising edge with ``step`` asserted
   * - ``reset``
     - stops the check until the next run start
   * - ``run_start``, ``lag_tile``
     - clear the word counts and take the tile of the run's first round
   * - ``request``, ``request_bank``
     - read request of each tile and the bank it asks for
   * - ``write_bank``
     - one-hot bank of the step's write
   * - ``bank_grant``
     - grant of each bank to the tiles

In every step the requests of a bank are the tiles that assert ``request``
with ``request_bank`` set to that bank, and there are none when the step's
write takes the bank. The check expects a one-hot grant to the requesting tile
whose round started earliest, and no grant without a request. The round of a
request comes from the words already granted to the tile, 48 words a round,
counted from the tile's first round at or after the lag ``L``. Round ``r``
runs on tile ``r mod NUM_TILES`` and rounds start in the order of ``r``, so
the earliest round is the lowest ``r``. A tile that asks for a round that has
not started yet ranks behind every round that has. The controller receives
only ``lag_tile``, the lag modulo ``NUM_TILES``, so the check numbers the
rounds from ``lag_tile`` instead of ``L``. This lowers every round by the same
multiple of ``NUM_TILES`` and keeps their order. The check does not read the
controller's oldest-round pointer.

A wrong grant is reported by ``$error`` with the bank, the run step, the
requests with the round of each tile, the grant and the expected grant. The
simulator used by ``make sim`` stops at the first. At the end of the
simulation the check prints its count, for example
``bank arbitration: 3072 grants checked, 0 errors``. This line follows the
testbench's ``BENCH PASS``, and the run verdict passes over it.

You run ``make arbitration-check`` to build the testbench with the bound check
in ``build/arbitration/sim`` and run the run list. Every run must pass, and its
log must hold the count line with more than 0 grants and 0 errors. A log
without the line fails. ``make arbitration-check-broken`` builds the same
testbench on a copy of the arbiter and the controller in which bank 6 leaves
tile 3 out of its onward requests (mutant 25 below). Every run must stop on
the check's error for bank 6. The two targets gave:

.. list-table::
   :header-rows: 1

   * - run
     - grants checked
     - first wrong grant of the broken copy (run step)
   * - ``fullrate``
     - 6144
     - 1085
   * - ``workload``
     - 49152
     - 1949
   * - ``boundary``
     - 10752
     - 1085
   * - ``rounding``
     - 6912
     - 455
   * - ``backtoback``
     - 3072
     - 455
   * - ``reset``
     - 27780
     - 1085
   * - ``gaps``, seed 1
     - 12288
     - 1085
   * - ``largest``, seed 1
     - 49152
     - 2138
   * - ``random``, seed 2
     - 6144
     - 644
   * - ``random``, seed 3
     - 6144
     - 644

Each build takes about 2.5 minutes on 2 threads. The ten runs then take about
30 s with the design and 5 s with the broken copy.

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

``make view-check`` holds the tile's Liberty views to flat timing. At each
corner one session times the top twice on the same netlist, parasitics and
``func`` constraints, first with each tile as its view and then flat. For
every instance and every pin but ``clk``, ``scan_en`` and ``test_mode``, it
takes the worst slack of the paths through the pin, setup at SS and hold at
FF. The check fails where a view's slack exceeds flat timing's by more than
1 ps, or where flat timing times a pin that the view does not. The view
rounds its tables to 0.01 ps, interpolates between slew points and loads the
top's driver with a lumped capacitance, which together move a slack by a few
tenths of a picosecond, so 1 ps is allowed. ``make view-check-broken`` lowers
every setup constraint of the slow view by 10 ps and expects the check to
fail by about 10 ps.

Mutation survivors
------------------

The sign-off's mutant check runs the testbench's run list against copies of
the RTL with one bit changed. Each run starts with every register at 1, and
the copies carry no assertions, so a mutant is caught only by a failed run.
Seven mutants of the top survived the run list in the sign-off of
``top-route-3``, and the same seven survived the sign-off of ``top-route-5``. The
numbers below are those of the sign-off's mutant list. One of them now fails a
run, and the sign-off of ``top-route-6`` lists only the other six. One is
proved unobservable under an assumption that every run checks.
The other five were traced through the RTL to the ports of ``dslash_top``.
Four of them cannot change a port that the interface defines. For mutant 25
the same conclusion rests on an argument that the schedule model backs, not
on a proof.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - result
   * - 92
     - the clock gate of hazard-table slot 158 loses ``clearing`` from its
       enable, so neither reset nor a run start clears the slot
     - fails ``+test=reset``, and is no survivor in the sign-off of
       ``top-route-6``
   * - 3
     - in the read engine of tile 13, the next address of entry 6 takes the
       load address whenever any entry loads
     - proved unobservable under an assumption that the runs check
       (``make mutant-proofs``)
   * - 21
     - the decoder loads ``lag_tile`` in every cycle, not only in decode
       step 14
     - not observable
   * - 25
     - the read arbiter of bank 6 leaves tile 3 out of the onward requests
     - not observable at the ports (schedule model, no proof), caught by
       ``make arbitration-check`` (a hand-made copy fails all 10 runs)
   * - 26
     - ``error_east`` is set to 1 instead of 0 while ``reset_middle`` holds
     - not observable
   * - 90
     - slot 57 of the hazard table never counts its readers down
     - not observable
   * - 91
     - the drain registers of tile 7's sequencer ignore reset
     - not observable

**Mutant 92.** The last step of the reset run resets a 4x4x4x8 run (case
``gaps``) after 2,588 of its operand beats, and then runs the same lattice
again. At that point slot 158 holds the odd result of round 158 with six of
its eight readers still to come. The interface requires a reset to leave the
engine idle, so the second run must end with ``res_tuser`` = 0. With the
mutant, slot 158 keeps its written flag and reader count through the reset,
the second run's write into it is a scheduling fault, and the last beat
carries ``res_tuser`` = 1 (``gaps: res_tuser 1 on the last beat, expected 0``
at cycle 16,572).

The step escaped the sign-off of ``top-route-5`` because of a fault in the
testbench. Each reset step waited for its beat count before the traffic's
packet was taken, and the count still held the 2,833 beats of the run before
it. The reset therefore came five cycles after that run ended, before the
``gaps`` packet, and slot 158 was never written ahead of it. The step with
300 beats of ``small2`` had the same fault. A hand-made copy of the mutant
still failed in ``make sim``, because that bench starts every register at 0,
which sets the written flag of slot 158 at power-on, and no reset clears it
with the mutant. The sign-off starts every register at 1, which leaves the
slot free. Each reset step now waits until its own packet has been taken.
The run was seen to fail on the sign-off's own mutated top, built as the
sign-off builds it, from register starts of 0, 1 and random, and to pass on
the unmutated top.

**Mutant 3.** The mutant changes only the next address of entry 6, which
reaches the request registers only in a cycle that completes entry 5 and moves
the pointer on to entry 6. It differs from the design only if another entry
loads in that cycle. ``make mutant-proofs`` proves, by induction in the
formal tool, that the next request bank and row of the read engine are the
same with and without the mutant, for every state and input, under the
assumption that no entry other than entry 6 loads in a cycle that completes
entry 5. The assumption is checked in all 16 read engines on every cycle of
the ten runs of the run list, and holds. The target also runs the proof
without the assumption and expects a counterexample, and watches the loads
that come as entry 6 completes, which the ``fullrate`` case has, and expects
that check to stop the run. The proof covers only the lattices and stream
patterns of the run list, because that is where the assumption is checked.
A probe over 46 further lattices with full streams (every slice of 2, 4 and 8
in each axis up to 128 sites, with ``nt`` of 4 and 8) found no such load
either.

**Mutant 21.** ``remainder_lag`` changes only in decode steps 2 to 13, so from
decode step 14 to the next packet's decode both versions of ``lag_tile`` hold
the same value. ``lag_tile`` is read only through ``lag_tile_middle``, by the
bank controller and the list generator at ``start_middle``, two cycles after
decode step 15.

**Mutant 25.** The grant order changes neither the data of a word nor the order
in which a tile receives its words, so only a late word, reported on
``res_tuser``, could show the mutant. The arbitration was rerun in the
schedule model over all 256 legal lattices at 16 tiles, once as designed (an
oldest-tile pointer and the lowest onward tile first) and once with the mutant.
The designed version gives the least slack of 4 steps that the sequencer model
reports. With the mutant the least slack is 3 steps (8x2x2x6), and no lattice
has a late word. The run list does reach the change. A probe that formed the
mutant's grant beside the design's found them different in bank 6 on 2
(``backtoback``) to 160 (``workload``) steps of each run, and the mutant
passed every run. No formal proof covers it, because the slack is a property
of the whole schedule, not of the arbiter. The sign-off's own testbench cannot
see the mutant, because that testbench may not reach inside the design and the
mutant changes no port. The bank arbitration check that
``make arbitration-check`` binds into the controller does see it. A hand-made
copy of the mutant fails all 10 runs of the run list on bank 6
(``make arbitration-check-broken``). In ``backtoback``, for example, tiles 3
(round 19) and 5 (round 21) of ``small2`` ask for bank 6 at run step 455, and
the copy grants tile 5.

**Mutant 26.** ``reset_east`` is ``reset_middle`` one cycle later, so every
cycle in which the mutant drives ``error_east`` to 1 is a reset cycle of the
result collector. A beat pushed in such a cycle goes into a FIFO entry whose
count and pointers are cleared at the same edge, and the entry is written
again before it can be read. One cycle after ``reset_middle`` falls,
``error_east`` takes ``error_1 | fault``, which are both cleared by then.

**Mutant 90.** Slot 57 is written at most once in a run. For slices of 64 and
128 sites it is one of the first ``2S`` slots, which hold slices ``nt-1`` and
0. For smaller slices there are at most 256 odd sites, so the ring does not
wrap.
The mutant keeps the slot's written flag at 1 after its eighth reader, but no
later read or write of the slot follows in the run. Reset and the next run
start clear it.

**Mutant 91.** The tile's reset lasts at least 16 cycles, and the control clock
gate is open during reset. A drain in progress therefore ends within six
cycles, and no drain can start after the first reset cycle, because a launch
needs round registers that reset clears. ``drain_valid`` is 0 when reset
ends. The other drain registers keep stale
values until the next launch loads them, but every use is qualified by
``drain_valid``, ``read_valid`` or ``round_valid``. The exception is the tile's
``out_odd``, which may differ while ``out_valid`` is 0. The top reads it only
as ``out_valid & out_odd``.

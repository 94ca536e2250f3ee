Sequencer model
===============

The sequencer model (``model/schedule.py``) runs the schedule of one run in
logical time, step by step, exactly as the Interface specification defines it:
the rounds and their start steps, the operand and spinor beats, the slot ring,
the hazard table and the bank arbitration. It holds no data. It tells you
whether a lattice runs without a scheduling fault at a given tile count, and it
gives the figures that the packet check and the throughput targets rest on.

A second model (``model/engine_model.py``) adds the data. It builds the operand
and spinor beats of a run from the site data, drives a model of the tiles and
banks with those beats and with the bank grants of the sequencer model, taking
every element and word at the round step where the specification says the tile
takes it, and compares the result words with the direct operator of the
reference model. Both models use Python 3 and its standard library only.

Running the models
------------------

.. list-table::
   :header-rows: 1

   * - command
     - what it does
     - time
   * - ``make model-check``
     - unit tests of the reference model, the stream cross-check on six small
       lattices and the schedule check on six lattices, each at 12 and 16
       tiles
     - 10 s
   * - ``make limits``
     - the derivation below, over all 512 lattices with extents of 2 to 16
       and even nt up to 16, at both tile counts, on two worker processes
     - 3 min
   * - ``make cases``, ``make cases-check``
     - write the test cases into ``tests/cases``, or write them into the
       build folder and fail on any difference from the committed ones
     - 10 s
   * - ``python3 model/schedule.py 4x4x8x16 --tiles 16``
     - one lattice, one line of figures
     - 1 s

Every check prints one line a run and ends with PASS or FAIL, and exits with
1 on any fault. ``schedule.py`` and ``derive_limits.py`` take ``--lag-offset N``
to run with a lag of 2S + N, and all three scripts take ``--role-rule`` (see
Spinor roles). ``make limits`` also writes one line a lattice to
``build/model/limits.txt``.

Checks
------

.. list-table::
   :header-rows: 1

   * - fault
     - rule
   * - ``lane``
     - a spinor lane carries two words in one step
   * - ``tile_word``
     - a tile gets two spinor words in one step
   * - ``vector_window``
     - a word of spinor vector d arrives outside round steps 9d - 12 to 9d - 4
   * - ``bank_access``
     - a bank sees two accesses in one step
   * - ``unwritten_read``
     - a granted read finds a word that the site it reads has not written
   * - ``busy_write``
     - the first word of an odd result reaches a slot whose reader count is
       not 0
   * - ``late_word``
     - a bank word of neighbor d arrives after round step 140 + 9d, or is
       never granted
   * - ``slots``
     - more than 336 slots are in use, or slices nt - 1 and 0 alone need
       more than the banks hold
   * - ``read_count``
     - an odd site is not read exactly 8 times

The model grants reads from the written flag and the reader count alone, as
the hardware does, and checks each granted word against a record of what was
written where. A read of the previous occupant of a ring slot is therefore
caught as ``unwritten_read``, even when no write fault follows.

Where the specification leaves a choice, the model takes the following one:

* A tile asks for the words of neighbor d from the step after it has taken
  neighbor d - 2. The first phase-two round of a tile has no earlier neighbors
  6 and 7, so its neighbors 0 and 1 have room from the start of the run.
* The written flag is set at the end of round step 160 of the writing round,
  so the first read can be granted at round step 161 and arrives at 165.
* A ring slot is in use from the step in which the first word of its site
  reaches the bank until the step in which the eighth reader is granted the
  sixth word. The 2S slots of slices nt - 1 and 0 count as in use for the
  whole run.
* Of the tiles that ask for one bank, the one with the lowest round index
  wins, which is the round that started earliest.

Derived figures
---------------

All figures below come from ``make limits`` and ``model/schedule.py``. With the
planned lag no legal lattice has a bank or slot fault, at 12 or at 16 tiles.

**Lag, fill and drain.** With ``S = nx*ny*nz/2`` the lag is ``L = 2S + 2``
rounds. The first L rounds do phase one only (the fill) and the last L rounds
phase two only (the drain). At ``nt = 2`` the run has only 2S odd sites, so
rounds 2S and 2S + 1 do neither phase. Lower lags were tried on every legal
lattice. A lag of 2S - 1 still runs without a fault everywhere. At 2S - 2
every lattice with nt of 4 or more faults at 12 tiles, because the +t
neighbor is then written by the round two after the reading one and its words
arrive late. At 16 tiles only the 2x2x2 slices fault there (neighbor 0, one
step late). At 2S - 3 every lattice with nt of 4 or more faults at both tile
counts. The planned lag therefore has a margin of three rounds.

**Steps per run.** A run has ``R = V/2 + L`` rounds and

``steps = 12 + 216*((R-1) / N) + (216*((R-1) mod N)) / N + 216``

steps that take beats, with ``N = NUM_TILES`` and integer divisions, followed
by 24 flush steps.

.. list-table::
   :header-rows: 1

   * - lattice
     - L
     - R
     - steps at 16 tiles
     - steps at 12 tiles
   * - 2x2x2x2
     - 10
     - 18
     - 457
     - 534
   * - 4x4x4x4
     - 66
     - 194
     - 2,833
     - 3,702
   * - 4x4x4x16
     - 66
     - 578
     - 8,017
     - 10,614
   * - 4x4x8x8
     - 130
     - 642
     - 8,881
     - 11,766
   * - 4x4x8x16
     - 130
     - 1,154
     - 15,793
     - 20,982

**Slots and slack.** The most slots in use at any legal lattice is 261 at 16
tiles and 260 at 12 tiles, reached by every lattice with a slice of 128 sites
from ``nt = 6`` on (4x4x8x16, 8x4x4x16, 2x8x8x16, 16x4x2x16 and the others).
That leaves 75 of the 336 slots unused. The least slack of any bank word
against its deadline is 4 steps over all legal lattices (at 16 tiles, slices
of 8 to 64 sites), and 5 steps at 16 tiles and 6 steps at 12 tiles for slices
of 128 sites.

**Legal limit.** Slices of up to 128 sites run without a fault at every nt.
A slice of 256 sites faults at every nt from 4 on. The ring then has only 80
slots, and in 2x8x16x4, for example, the site with phase-one index 336 is
written into slot 256 while 7 readers of its previous occupant are still to
come. At ``nt = 2`` a slice
of 256 sites happens to run, because all its odd sites stay in slots 0 to 255.
From 512 sites on, slices nt - 1 and 0 alone need more than 336 slots. The
packet check therefore refuses ``nx*ny*nz > 128`` at every nt.

**Whole-run rate.** The steady-state rate is 216 / NUM_TILES steps a result,
13.5 at 16 tiles and 18 at 12 tiles. Over a whole run the fill, the drain and
the flush add to that. The table gives (steps + 24) / (V/2), the fewest cycles
a result that a run can take at full rate. The testbench measures the real
figure, which adds the pipeline latency of the engine.

.. list-table::
   :header-rows: 1

   * - lattice
     - 16 tiles
     - 12 tiles
   * - 4x4x8x16
     - 15.45
     - 20.51
   * - 4x4x4x16
     - 15.71
     - 20.78
   * - 4x4x8x8
     - 17.39
     - 23.03
   * - 4x4x4x4
     - 22.32
     - 29.11
   * - 2x2x2x2
     - 60.12
     - 69.75

Spinor roles
------------

A first version of the Interface specification gave vector ``d`` the role
``d mod 3``. At 16 tiles the tiles of one lane pair start exactly three windows
apart, so the vectors that share a window are d, d - 3 and d - 6, which then
have the same role, and their words met on one lane from step 27 of every run.
The model found this, and the specification now uses role ``d / 3``, which
gives three different roles in every shared window at both tile counts.
``--role-rule mod3`` runs the old rule, and ``make model-check`` then fails at
16 tiles.

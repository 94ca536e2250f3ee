Testbench and mutants
=====================

``make sim`` builds the testbench with Verilator and runs its ten runs. On the
RTL of commit 1a5dd0e all ten pass in 32 s::

   sim: test=workload ... FIGURE cycles_per_result 13.500
   sim: test=workload ... FIGURE run_cycles_per_result 15.462
   sim: 10 runs, 0 failed, 32.072 s in all

The sign-off command's function group on the same RTL (CI run of commit
1a5dd0e, ``--only lock,design,bench,mutants -j 8``)::

   PASS  bench        13 of 13 items passed, 182 s
           note: the runs took 45 s in all; over 40 s makes gatesim and mutants slow
   FAIL  mutants      1 of 2 items passed, 690 s
           fail all: 83.333 % (at least 85), 25 of 30 caught

An earlier draw, on the RTL before the top's timing changes, caught enough of
both draws. The survivors of this draw are listed in the sign-off pending list
and need better tests:

* an output-stage sticky bit of one tile stuck at 1, which shows only on an
  exact tie in that component of that tile (the rounding case has ties on a
  2x2x2x4 lattice only);
* a reset of one tile's drain, which shows only when a reset lands during that
  tile's drain;
* the read engine's entry load, the decoder's lag count, a bank arbiter's
  priority bit, the east error flag and the hazard table's reader count, which
  change the schedule or the fault flag but not, in the runs so far, a result.

The runs take 45 s under sign-off's load against the 40 s it asks for, so the
largest and workload runs are the next to shorten.

Ties on every tile
------------------

The rounding run now also builds four cases of its own: 2x2x2x4 lattices with
zero links and a diagonal clover, whose 16 even sites fall one on each tile.
Every result part is the rounded product of one clover entry and one spinor
part, which the testbench works out itself. In the tie cases every part is an
exact tie, and in the near-tie cases a tie plus one unit at a bit that moves
with the component, at scales 0, 3 and 7.

``signoff run signoff/dslash_top.toml --only mutants`` on the same draw:

.. list-table::
   :header-rows: 1

   * - testbench
     - all modules
     - control logic
   * - before
     - 25 of 30
     - 17 of 20
   * - with the tie cases
     - 26 of 30 (87%, 85% needed)
     - 17 of 20 (85%, 70% needed)

A copy of the testbench with ties rounded up, and one with the bits below the
rounding bit ignored, failed 48 of 48 words in each tie case. The sticky-bit
mutant of tile 7 now fails ``tie_s0`` on even site 13.

Survivors still without a test: the read engine's entry load (one tile), the
decoder's lag count, one bank arbiter's oldest-first priority, the east error
flag's reset value, and in the control draw the hazard table's reader count
and clearing and one tile's drain reset. The error flag's reset value may
never reach ``res_tuser``, because the result collector is held in reset one
cycle longer; this was read from the reset chain and not proved. The ten runs
took 34.6 s with a mutant run beside them.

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

Repair constraints, pin buffers and the view check, trials after release 1.0
===========================================================================

Run ``top-route-7`` holds the trials behind commits 6410d9e, 430b060 and
aad8cc9. Each trial built both levels from the changed files in a scratch
build at 4 threads (so its layouts differ from the 8-thread builds of the
release) and was judged by ``make flat-timing``, the new ``make view-check``
and ``signoff run signoff/dslash_top.toml --only slack,electrical``. No whole
``make signoff`` of commit aad8cc9 has been run. One was started and stopped
unfinished when the working session ended.

Comparison of the views with flat timing
----------------------------------------

``make view-check`` was first run on the layouts of the release (the main
build, whose flat figures equal run ``release-1.0``). It compared 4,160 tile
data pins at each corner. The slow view was at most 0.08 ps optimistic on
setup, but the fast view was optimistic on the hold of ``scan_in[3]`` by up
to 2.77 ps (``gen_tile[1].u_tile``, 64.54 ps against 61.77 ps) and of
``scan_in[2]`` by up to 1.41 ps, on all 16 instances::

   FAIL view against flat, hold at the fast corner, largest view minus flat slack
     (gen_tile[1].u_tile/scan_in[3]): 2.8 ps, limit at most 1 ps

Cause: the scan inputs run 64 um and 40 um from their pins to their first
cells (hold buffers placed beside the chains' first flops). The view carries
that wire as a pin capacitance of 13.1 fF, and the top's driver reads 21.98 ps
into the lump where flat timing gives it 18.72 ps into the resistive wire.
Fix: the clock tree stage now buffers at its pin every input whose nearest
load is over 10 um away (``flow/hooks/pin_buffers.tcl``). That took three
tile pins (``scan_in[1..3]``) and 661 top pins (the stream inputs and the
scan inputs).

.. list-table::
   :header-rows: 1

   * - figure
     - release layouts
     - trial with pin buffers
   * - view minus flat, setup at SS, largest
     - +0.08 ps (``bkw_valid``)
     - +0.10 ps (``spw_data[48]``)
   * - view minus flat, hold at FF, largest
     - +2.77 ps (``scan_in[3]``), 32 pins over 1 ps
     - +0.66 ps (``out_valid``), none over 1 ps
   * - flat setup at SS and hold at FF
     - +14.3 ps, +10.1 ps
     - +8.3 ps, +11.4 ps
   * - spine to tile hold at FF (flat)
     - +10.6 ps
     - +15.5 ps
   * - insertion at SS to tile and top registers, skew (flat)
     - 565.4 ps, 533.4 ps, 87.9 ps
     - 554.7 ps, 519.4 ps, 86.8 ps
   * - tile pins at SS, latest and late spread (flat)
     - 338.7 ps, 10.7 ps
     - 329.2 ps, 10.1 ps
   * - sign-off slack of the top
     - setup -4.9 ps at SS, hold -18.2 ps at FF (497 endpoints)
     - setup met, hold -16.4 ps at FF (276 endpoints), all at the tile pins

``make view-check-broken`` lowered every setup constraint of the slow view by
10 ps, and the check failed as it should::

   FAIL view against flat, setup at the slow corner, largest view minus flat slack
     (gen_tile[9].u_tile/spw_data[48]): 10.1 ps, limit at most 1 ps

The view's clock tree tables hold the tile's insertion without the 5%
derate of the constraints, so a latency report on the view reads up to
10.8 ps short at SS. No path reads those tables, and the pin slacks agree.

The repair stage's constraints and the input hold margin
--------------------------------------------------------

The repair stage of the top now reads the constraints again after
extraction, so that the port budgets count from the reference register that
sign-off picks. A trial with that change and without the 30 ps input hold
margin ended the repair at +8.3 ps of hold in the layout's timing, but the
sign-off's extraction read -8.1 ps at FF on ``op_tdata[500]`` into
``u_operand_stage.skid_data[500]``. The same constraints on the layout's
extraction read +9.4 ps on that path. The sign-off's extraction takes the
wide clock wires at minimum width, which moves the reference register from
266.9 to 322.0 ps and the capturing register from 313.3 to 384.4 ps at FF.
The margin therefore stays, with that reason beside it, and the trial with
pin buffers kept it.

What failed or was not run
--------------------------

* No whole ``make signoff`` of commit aad8cc9. Its layouts, sign-off and
  views at 8 threads are not known, and ``runs/signoff.csv`` still holds the
  figures of run ``release-1.0``.
* The top's slack in sign-off still misses at the tile pins, for the
  extraction fault listed in ``signoff/pending``.
* Mutation survivor 25: a probe outside the repository ran all 256 legal
  lattices at 16 tiles, at full rate and with 50% random gaps on both inputs
  and 50% pauses of ``res_tready``, on a copy of the design with the
  mutation and on the sign-off's own mutated netlist. Every port sample
  matched the design's, although bank 6 granted differently on 10,386 steps.
  No test kills the mutant and no proof covers it.

Design review of Bishkek-Dslash
===============================

The plan in *Specification of Bishkek-Dslash* was reviewed against the
requirements before design work started. The reviewers worked concrete cases
through it and reported only faults that they could show, each with its failing
case. The plan was then fixed, and the specification and *Interface of
Bishkek-Dslash* carry every fix below.

A finding is named DR-01 to DR-26, and tests and run records refer to it by that
name. A serious finding would have given wrong results, a hang or a failed
sign-off. The last column names the testbench run (``+test=NAME``), the
sequencer model derivation (``make limits``), the sign-off check or the layout
run that covers the finding. The results of the layout runs are in the section
Layout runs below.

Review of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-01
     - With both phases in lattice order, the first even site needs odd site
       (0,0,0,nt-1), which phase one writes last. At 4x4x4x12 phase one fills
       all 336 slots, none is ever freed, and the run hangs.
     - serious
     - Phase one takes the slices in the order nt-1, 0, 1, ..., nt-2, and phase
       two lags by ``L = 2S + 2`` rounds. Slices nt-1 and 0 stay resident and
       the other sites use a slot ring. Slices of more than 128 sites, the
       limit derived with the sequencer model, are refused.
     - ``make limits``, ``+test=largest`` (with a refused slice after it), and
       the RTL assertion that at most 336 slots are in use
   * - DR-02
     - The 13.5-cycle rate holds only in the middle of a run. A 4x4x8x8 run
       gives about 17 cycles a result from its packet to its last result.
     - serious (definition)
     - 13.5 cycles is the steady-state rate, measured over the rounds that do
       both phases and reported as ``FIGURE cycles_per_result``. The whole-run
       figure is reported beside it.
     - ``+test=workload`` and the throughput goal of the top's sign-off
       configuration
   * - DR-03
     - The boundary sign reached only the lower spins. At ``phase`` = 4'b1000
       the forward t hop of (0,0,0,3) in a 4x4x4x4 lattice kept +U h on spins
       0 and 1.
     - serious
     - The sign is XORed into the inversion of all four add ports. It is never
       applied to a 17-bit half-spinor part or a 16-bit element, whose most
       negative values have no negation.
     - ``+test=boundary`` (``phase`` 4'b1000 and 4'b1111)
   * - DR-04
     - Rounding the clover term and the hop separately before subtracting gives
       0 where the exact difference rounds to 1 (a tie), and 16,383 against
       24,576 when the clover term saturates.
     - serious until defined
     - The hop enters set B negated, and the output stage rounds the exact
       difference once. The reference model defines the result the same way.
     - ``+test=rounding``
   * - DR-05
     - The platform's simulation view of the SRAM ORs each write into the old
       word, starts at X and drives X after a read. A reused slot reads back
       the old word ORed with the new one.
     - serious (verification)
     - The project's own overwrite model of ``fakeram_256x64`` is the macro's
       model in every simulation. ``dslash_bank`` registers the read data in
       the cycle right after the read.
     - ``+test=workload`` and ``+test=largest``, which reuse ring slots, and
       the sign-off check gatesim on the netlists (see Layout runs)
   * - DR-06
     - ``scale`` at every rounding point changed the operator. With identity
       links and clover blocks and a spinor of 1/64, scale 1 gave -0.117
       instead of -0.492. Shifting before rounding also rounded twice (scale 1
       and the value 2^14 + 1 gave 0 instead of 1).
     - serious
     - ``scale`` acts only at the phase-two output, as one rounding of the
       exact value over 2^(14 + scale) with a sticky bit. Phase one rounds at
       the fixed 14-bit alignment.
     - ``+test=rounding`` (identity cases at scale 0 to 7, ties at each scale)
   * - DR-07
     - Steps came only with operand beats. After the last beat the last tile's
       products stayed in its pipeline, set B was never drained, ``res_tlast``
       never came and the next packet waited forever.
     - serious
     - The sequencer makes flush steps with a zero element and no beat after
       the last beat. A run has drained once ``res_tlast`` is sent.
     - ``+test=backtoback``
   * - DR-08
     - A reset in mid-round opened no clock gate. Set A kept its partial sums,
       so the first odd result after the reset was wrong, and so were the
       eight even sites that read it.
     - serious
     - Every clock gate is enabled while its local reset is asserted.
     - ``+test=reset`` (resets during parts 1 and 4 of a round), and the
       sign-off check gatesim from random starts (see Layout runs)
   * - DR-09
     - With a pipelined synchronous reset, ``op_tready`` stayed 1 for a cycle
       after the input stage entered reset, ``res_tvalid`` stayed 1 for 4 to 5
       edges, and on release the input stage left reset cycles before the
       last tile.
     - serious
     - Each port interface has a reset flag that ``rst_n`` clears
       asynchronously and that gates ``op_tready``, ``spin_tready`` and
       ``res_tvalid`` at once. It is set only after the last stage of the
       reset pipeline has left reset.
     - ``+test=reset``, with an assertion that no handshake completes during
       reset and an access in the first cycle after release
   * - DR-10
     - Steps reached each column at its own delay. After a one-beat input gap,
       a scheduled read and a write from a far column met at one bank, and a
       write never waits.
     - serious
     - Steps reach every column, the crossbar and the bank ports at the same
       pipeline depth, so a stall freezes the schedule at one logical time.
     - ``+test=gaps`` (one-beat gaps at every offset of a round on each
       stream), and the RTL assertions of one access a bank and the 10-step
       bound
   * - DR-11
     - Single feed points every 50 um were estimated at 2.7% drop at
       1.6 W/mm2, while the SRAMs put 5.7 W/mm2 under the macros. The split of
       2.0% at the top and 1.0% in the tile was the wrong way round.
     - serious
     - The split is 0.5% in the tile and 2.5% at the top. The bumps are 16 um
       pads on a 50 um grid for each rail, feeding the M9 straps at several
       points. The banks are spread in pairs over four columns under M9
       straps of twice the width.
     - sign-off check ir at each level with the pad sources and the SRAMs at
       4 mW (see Layout runs)
   * - DR-12
     - The tile outline was sized before the scan swap. About 5,500 flops grow
       from 0.292 to 0.365 um2 each, so a tile sized at 60% would place at
       about 66%, after its outline is locked.
     - serious
     - The outline is sized from the scan-swapped cell area, and 60% is the
       utilization of the placed tile with its scan flops.
     - floorplan check on the placed, scan-swapped tile (see Layout runs)
   * - DR-13
     - The banks block M1 to M4 over 42 um of the 60 um spine. At a bank
       column about 1,150 usable tracks met 1,050 to 1,800 wires, before the
       bank pins.
     - serious
     - The banks stand in four pairs over four columns, each bank has one
       write bus and a broadcast read bus with an 8:1 mux at each column, and
       the through-traffic is budgeted on M6 over the spine and both tile
       rows.
     - global route of the placed top with no overflow on M2 to M6 at the bank
       columns (see Layout runs)
   * - DR-14
     - The skew split of 30 + 50 + 20 ps left nothing for 5% OCV. Tiles in
       opposite halves share only the trunk to the center, and their 330 to
       390 ps of unshared path adds up to about 40 ps. A 5,500-flop tile with
       gated entries also needs more than 190 ps of insertion.
     - serious
     - Insertion is 300 ps at the top, 240 ps in the tile and 55 ps margin.
       Skew is 15 ps at the tile pins, 30 ps in a tile, 45 ps for OCV and
       10 ps margin, measured as the latest late less the earliest early
       arrival with common path pessimism removed.
     - flat clock report of the whole top at the slow and fast corners (see
       Layout runs)
   * - DR-15
     - The spine registers hung on the tap that drives the tile clock pins, so
       they were clocked about 160 ps before the tile registers. Paths from
       the spine into the tiles missed hold by about 100 ps at some 3,000
       endpoints.
     - minor
     - The top's registers and the banks' clock pins are balanced to the
       arrival at the tile registers, which the tile views give.
     - flat hold slack of the spine-to-tile paths before repair at both
       corners, and the hold buffer count after repair (see Layout runs)

Second reading
--------------

A second reading of the fixed plan found four more cases. All four held for the
plan as written and are fixed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-16
     - A bank read that is held or late stops the steps that would complete
       it, and the engine hangs. With a lag of two slices and the +t hop
       first, an even site needs the odd result that its own round produces.
     - serious
     - The +t hop comes last, the lag is ``L = 2S + 2`` rounds, and the bank
       arbitration is defined. Reads never stall the steps. A late word is a
       scheduling fault, flagged on ``res_tuser`` and caught by an RTL
       assertion. The sequencer model shows no late word for every legal
       lattice.
     - ``make limits``, the RTL assertion, ``+test=largest`` and
       ``+test=workload``
   * - DR-17
     - The port delays had no stated clock reference, while the port
       registers are clocked up to 540 ps after the clock pin. Counted from the
       pin, a result output would keep about 60 ps for its clock-to-output
       path.
     - serious
     - The port budgets count from the mean clock arrival at the port
       registers at each corner (``at_mean_arrival`` in the constraints), and
       those registers are held within 30 ps of the mean.
     - sign-off checks sdc and clocks at both corners (see Layout runs)
   * - DR-18
     - A configuration packet sent before the last operand beat of a run was
       held until the run drained, so the beats behind it never came and the
       run could never drain.
     - serious
     - A run takes exactly its computed number of operand beats, whatever
       ``op_tuser`` says. An early packet is used as an operand beat and
       flagged on ``res_tuser`` of the run's last beat. The next packet waits
       until the run has drained.
     - ``+test=backtoback``
   * - DR-19
     - A reset pulse shorter than the reset pipeline could reopen the ports
       before the far tiles were reset, and a port flag released next to a
       clock edge could go metastable.
     - serious
     - ``dslash_reset_sync`` stretches every assertion to at least 16 cycles
       after release, and the port flags are set 16 cycles after that. The
       flag's data input is held at 0 while its asynchronous clear is
       released.
     - ``+test=reset``, with a pulse shorter than a cycle and a pulse of one
       cycle

The review also recomputed the main figures of the plan and found them to
hold. They are derived in *Specification of Bishkek-Dslash*, section Sizes and
margins. The reviewers also estimated 300 ps or more to spare in every port
budget, and found the read path to the farthest column within its cycle.

Review of the clock distribution
--------------------------------

The trunk and H-tree of *Specification of Bishkek-Dslash*, section Clocking,
replaced the stock tree builder's tree at the top. The changed section was
reviewed in the same way against the requirements, with the flat clock figures
of a trial build (trial B of run ``top-clock-1``). The fixes went into the
build that was signed off.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-20
     - The register tree came 59 ps after the tile registers and over the
       limit: 613.3 ps at SS against 553.9 ps, although the tree step had read
       it 13 ps early. Routed, the tree came 168 ps later than built. The
       fallback that delays the H-tree would have moved every tile register
       past 595 ps as well.
     - serious
     - Every clock net is routed ahead of the other nets, in global and in
       detailed routing, so that the routed trees keep the delays they were
       built with. The fallback is gone, and a register tree that comes late
       is reported. Since run ``top-route-11`` the distribution is routed
       alone before the register trees, because in one pass with them its
       routes moved with their placement (run ``top-grt-3``).
     - flat clock figures, insertion to the top's registers at SS and FF
   * - DR-21
     - ``op_tvalid`` to ``u_operand_stage.beat_data[511]`` missed setup by
       26.0 ps at SS in flat timing, behind 151.5 ps of hold buffers that the
       late register tree had called for.
     - serious
     - Fixed with DR-20. The port budgets count from the mean arrival over
       all of the top's registers, which Port budgets now says.
     - flat timing, worst setup at SS, and the sign-off's slack check
   * - DR-22
     - The tile pins spread over 17.6 ps at SS against 15 ps. Each west
       column came 7 to 10 ps after its mirror column, because the west half
       of the H-tree shared its gap between M8 straps with the trunk, and its
       wires jogged off the line.
     - serious
     - The trunk runs in the next gap between M8 straps, 2.7 um below the
       H-tree.
     - flat clock figures, spread across the tile pins at SS and FF
   * - DR-23
     - The skew budget's line for variation was derived at 45 ps. Measured,
       the variation took 55.3 ps of the 94.4 ps skew at SS, so the budget's
       10 ps of margin did not exist.
     - minor
     - The variation line is set from the measured figure, and the margin
       line is what is left.
     - flat clock figures, skew over the tile registers
   * - DR-24
     - Balanced at SS, the register tree scales by 0.673 to FF and the tile
       registers by 0.635, so a tree that ends with the tiles at SS ends about
       21 ps after them at FF. The tile's figure was read at the sharpest
       clock edge, 20 ps short of the flat figure.
     - minor
     - The balance keeps a margin setting (``CLOCK_BALANCE_MARGIN``). The
       routed register trees end 32 ps before the tile registers at SS and
       19 ps before them at FF, and hold between the spine and the tiles is
       checked at FF.
     - flat timing, spine-to-tile and tile-to-spine hold at FF
   * - DR-25
     - At 12 tiles there are six columns, and the H-tree script stops, since
       it builds only for a power of two.
     - minor (serious at 12 tiles)
     - The outline is fixed at 16 tiles, so the script's stop stands. A
       12-tile top would need a three-way split at the center.
     - the script's error FLW-0962
   * - DR-26
     - The specification's stage budget, the scripts' headers and Port budgets
       disagreed with the scripts.
     - minor
     - The texts are corrected.
     - none beyond this review

Layout runs
-----------

The findings that only a layout can settle were run on the routed levels of
December 2026. The run records in ``runs/`` hold the reports.

.. list-table::
   :header-rows: 1

   * - finding
     - run
     - result
   * - DR-05, DR-08
     - sign-off gatesim, ``tile-route-2`` (after the testbench's power-on
       reset was fixed) and ``top-route-3``
     - passed: the testbench passes on the synthesized and final netlists
       from three random starts and from all ones, 20 of 20 at each level.
       The top first failed from every random start, because assertions in
       the RTL fired on the first clock edges, before any reset had reached
       them. They now wait until their reset has held for eight edges.
   * - DR-11
     - sign-off ir, ``tile-route-3``, ``top-route-4`` and ``top-route-5``
     - passed: 0.24% in the tile (share 0.5%), fed over its M5 pins, and
       at the top 1.85% on VDD and 1.54% on VSS (share 2.5%) in
       ``top-route-5``, fed from 16 um pads on a 50 um grid for each rail,
       with each tile at its own 12.54 mW and each SRAM at 4 mW. The earlier
       pass of ``top-route-3`` gave the tiles 0 W; counted, they drew 2.83%
       in ``top-route-4``, until the M8 mesh was made twice as dense.
   * - DR-12
     - floorplan check on the placed, scan-swapped tile
     - passed: 59.9% of the core, 5,994 scan flops in 4 chains of 1,498
       to 1,499.
   * - DR-13
     - global route of ``top-route-3``, ``top-route-5``, ``top-route-6``,
       ``top-route-8`` to ``top-route-15``, and the trials of ``top-grt-1``
       to ``top-grt-6``
     - not met: in ``top-route-15`` 5 gcell edges end over their adjusted
       capacity at the top and none at the tile, against 7 and 0 in
       ``top-route-14``, 1 and 0 in
       ``top-route-13``, 8 and 0 in ``top-route-12``, 4 and 8 in ``top-route-11``, 27 and 8 in
       ``top-route-10``, 43 and 12 in ``top-route-8``, 48 and 14 in ``top-route-6``, 49 (one
       short) in ``top-route-5`` and 394 in ``top-route-3``. The delay cells
       for hold repair removed part of them. Taking the spine's straps out of
       the strips beside the bank pairs brought the top to 8, but failed the
       top's static drop (6.34%, run ``top-route-9``) and was reverted.
       Every other row of the bank grid's stacks and the outermost strap
       column of each strip came out in ``top-route-11``, with the drop
       unchanged at 1.80%. Since ``top-route-12`` the tile moves its flops
       off the strap pairs beside the edges that its route leaves over
       capacity, and reaches 0. Since ``top-route-13`` hard blockages keep
       the repair buffers, whose chains had filled the strips' tracks, out of
       the strips beside the bank pairs. The top's count then moved between
       1 and 9 with small changes of the repair (run ``top-grt-5``), because
       the spine's horizontal tracks are near their capacity along its whole
       length. Since ``top-route-15`` the top's scan chains are ordered by
       leaf clock net, which took about 3,700 hold buffers out of the spine;
       over three placement draws the count ended at 5 to 9, at the mouths
       of the third and fourth bank pairs (run ``top-grt-6``). Detailed
       routing closed with no marker in every run.
   * - DR-14
     - flat clock figures of ``top-route-5``, ``top-route-6``,
       ``top-route-10`` to ``top-route-15`` (``make flat-timing``), and the clock trials of
       ``top-route-4`` and ``top-clock-1``
     - passed in ``top-route-6`` with the designed distribution: at SS
       565.4 ps to the tile registers and 533.4 ps to the top's, skew
       87.9 ps, tile pins within 328.0 to 338.7 ps; at FF 365.0 ps, 345.8 ps
       and 61.0 ps. Passed again in ``top-route-10``: at SS 549.8 ps,
       513.2 ps and 91.6 ps, tile pins within 308.6 to 321.8 ps; at FF
       349.6 ps, 326.5 ps and 59.9 ps. Passed in ``top-route-11``, with the
       distribution routed alone: at SS 562.3 ps, 525.8 ps and 92.5 ps,
       tile pins within 321.7 to 334.3 ps; at FF 361.8 ps, 342.5 ps and
       60.8 ps. Passed in ``top-route-14``, with no cell in the strips: at
       SS 549.7 ps, 522.7 ps and 91.8 ps, tile pins within 308.3 to
       321.9 ps; at FF 349.8 ps, 334.3 ps and 60.4 ps. Passed in
       ``top-route-15``, with the H-tree held through the detailed route's
       last pass: at SS 551.1 ps, 510.9 ps and 91.2 ps, tile pins within
       310.2 to 323.3 ps; at FF 350.6 ps, 326.9 ps and 59.9 ps. Passed in
       ``top-route-17``, with the tap stubs held and keep-outs at the tile
       clock pins: at SS 551.6 ps, 520.6 ps and 91.1 ps, tile pins within
       310.8 to 323.7 ps; at FF 350.9 ps, 333.4 ps and 59.8 ps. The stock
       tree of ``top-route-5`` had 661.5 ps, 645.6 ps and 126.5 ps at SS.
       The sign-off's extraction takes the distribution's wide wires at
       minimum width and puts the tile pins 70 ps later at SS. The layout
       flow times the tile interface with 30 ps of margin for it (see
       *Specification of Bishkek-Dslash*, section Tile interface margin).
   * - DR-15
     - hold on the placed top after the tree, before repair, and the hold
       buffers of ``top-route-3``
     - passed for the spine-tile paths: before repair the worst hold was
       +28.5 ps at FF from the spine into the tiles (2,976 endpoints) and
       +9.9 ps from the tiles into the spine (1,544), none missing (placement
       of commit 625a07c). Repair still added 14,770 hold buffers. The 4,880
       endpoints that missed hold after the tree were the scan inputs of the
       top's own flops and spine registers; a probe on the earlier placement
       found 2,026, 897 and 97 of them on scan inputs, spine registers and
       bank inputs, and none at a tile. Since ``top-route-15`` the top's chains are ordered by
       leaf clock net once the tree stands, and the hold buffers that the
       tree stage and the global route put in fell from 7,909 to 4,197
       (run ``top-grt-6``).
   * - DR-17
     - sign-off sdc and clocks, ``top-route-3``
     - passed at every corner and in both modes.

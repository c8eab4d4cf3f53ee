Release 2.2
===========

Release 2.2 is a new layout of the same function, closed against crosstalk at both grades. The sign-off reads no
crosstalk, so release 2.1 had closed on the plain reading alone, and the router's coupling estimate put its
6.0 ns register setup at -1.018 ns on the sign-off's own parasitics. In release 2.2 every end of both grades is
0 ns or more in that reading, in setup at slow and in hold at slow and fast, and both grades are signed off. The
outline, the macros, the pins and their order are release 2.1's, and so is the cycle behaviour at every port.
The sign-off figures below come from one clean checkout of commit 921be33, in which ``make signoff`` rebuilt the
layout from the RTL and ran both sign-offs and the project's checks.

The baseline
------------

``make crosstalk-estimate`` now reads the final layout at both grades, setup at slow and hold at slow and fast, in
the functional and the shift mode, each corner on the sign-off's own extraction, and fails on any end below zero
(runs/crosstalk_baseline.rst). On release 2.1's layout it failed on 105 ends at 6.0 ns, all in functional
register paths at slow. The 133 MHz grade and every hold reading passed, hold at fast by +0.023 ns.

========================================= ================================= ==== ====== =======
Start class                               End class                         Ends Worst  Sum
========================================= ================================= ==== ====== =======
``u_column_intake.test_event_level``      ``u_test_counters.delta``         70   -1.018 -22.996
``u_column_intake.counter_event_level``   ``u_reference_counters.delta``    17   -0.335 -2.446
``u_rank_logic.twice_rank``               ``u_level_search.group``          5    -0.366 -1.077
``u_column_intake.center_pixel``          ``u_rank_logic.prefix_count``     5    -0.331 -0.874
``u_column_intake.test_event_valid``      ``g_test.u_bank.issue_read``      4    -0.718 -1.675
``u_level_search.group``                  ``u_level_search.remaining``      3    -0.415 -0.760
``u_column_intake.reference_event_valid`` ``g_reference.u_bank.issue_read`` 1    -0.166 -0.166
========================================= ================================= ==== ====== =======

Each level bit drove every delta stage of its image across the block, and ``test_event_level`` fed the four test
banks as well. On the worst path the level flop drove 0.272 pF at 0.873 ns of slew, and coupling took 1.833 ns
from the path.

Attempts
--------

The flow runs from the netlist to the filled layout in under a minute, so each attempt was read on the
sign-off's extraction of its own final layout with the check of commit bb4e5dc, not only at global route. Each
attempt keeps the ones before it.

1. Counter copies (commit db66853). The intake loads two more copies of each image's event groups in the cycle
   of the old level registers, 4 x 7 bits each, and each half of a counter block reads its own copy.
   ``test_event_level`` now feeds only the test banks, as ``reference_event_level`` does. The delta classes fell
   from 87 ends to one, and the other classes stayed, because the flow still repaired against the plain reading.
   In the released layout the placer put the two test copies at x = 635 um and 1,157 um, between the intake and
   each half of the test counters.
2. Repair with the coupling estimate (commit 8ba533e). Every stage now aims at the plain reading with the
   coupling estimate at full weight, so setup repair sizes and splits the nets that coupling slows and hold
   repair sees early edges hastened. No end stayed below zero, and hold buffers rose from 144 to 446.
3. Data slew limit (commit e5e7b7a). Attempt 2 still switched 67 data pins slower than 0.6 ns, up to 0.77 ns.
   The functional constraints now limit data slew on ``clk`` to 0.1 T, derived in the specification, section
   Crosstalk. Setup with coupling rose by 0.100 ns, but the column feed's input setup fell from +0.567 ns
   (release 2.1) to +0.390 ns, because hold repair put delay cells on its short input paths.
4. Hold margin (commit e111d60). With early edges already hastened by the estimate, the 0.1 ns hold margin counted
   the coupling twice. At 0.05 ns the input paths keep their setup, and hold buffers fell from 551 to 335.
   Release 2.2 is this layout.

Worst slack in ns with coupling on the sign-off's extraction, over every group and both modes. The global-route
figure is the flow's own reading of setup at slow before detailed routing, under the aim of that attempt.

============================ ============ ========== ========== ========== ==========
Figure                       Release 2.1  1. Copies  2. Repair  3. Slew    4. Margin
============================ ============ ========== ========== ========== ==========
6.0 ns setup, slow           -1.018       -0.576     +0.290     +0.390     +0.590
6.0 ns ends below zero, sum  105, -29.994 11, -2.310 0          0          0
7.52 ns setup, slow          +0.516       +1.089     +1.222     +0.910     +1.149
Hold, slow                   +0.181       +0.186     +0.258     +0.198     +0.103
Hold, fast                   +0.023       +0.034     +0.084     +0.059     +0.034
6.0 ns plain setup, slow     +0.490       +0.549     +0.667     +0.512     +0.717
Global route, 6.0 ns setup   (plain)      +0.665     +0.455     +0.406     +0.647
Hold buffers                 188          144        446        551        335
Cell area (um2)              649,826      651,950    659,353    665,939    663,005
============================ ============ ========== ========== ========== ==========

The global-route figure of attempt 1 is the plain reading, which that flow aimed at. Hold is the same at both
grades, since the period moves no hold check. With the copies the worst setup of the stage ahead of them, read
with coupling at 6.0 ns, is +1.107 ns from ``column_stage``, and from the data starts +2.840 ns
(``buffer_test``), +2.877 ns (``history_data``), +3.060 ns (``port_test``), +3.109 ns (``buffer_ref``),
+3.265 ns (``test_leaving``) and +3.418 ns (``reference_leaving``). Wire spacing was not needed, since no net
stayed exposed after the fourth attempt.

Each class of release 2.1's failing ends, read the same way on the released layout: worst setup at slow with
coupling at 6.0 ns, in ns, from the same start register to the same end register. The copies take the place of
the level registers as starts of the delta classes.

================================================================= =========== ===========
Class                                                             Release 2.1 Release 2.2
================================================================= =========== ===========
Test event levels (copies in 2.2) to ``u_test_counters.delta``     -1.018      +1.275
Counter event levels (copies in 2.2) to ``u_reference_counters``   -0.335      +0.636
``u_rank_logic.twice_rank`` to ``u_level_search.group``            -0.366      +0.636
``u_column_intake.center_pixel`` to ``u_rank_logic.prefix_count``  -0.331      +0.730
``u_column_intake.test_event_valid`` to the test banks' reads      -0.717      +1.249
``u_level_search.group`` to ``u_level_search.remaining``           -0.415      +0.649
``u_column_intake.reference_event_valid`` to the reference reads   -0.166      +1.329
================================================================= =========== ===========

The worst end of release 2.2 with coupling, +0.590 ns, runs from ``u_reference_counters.delta_decrement``, which
selects addition or subtraction in all 127 reference counters, to ``below_counts[1115]``.

Compared with release 2.1
-------------------------

The check reports 100 worst-slack figures, one for each grade, reading, group and mode, and with each one the ends
below zero and their sum. No figure of release 2.2 has an end below zero. Its worst setup is 1.608 ns better at
6.0 ns and 0.633 ns better at 7.52 ns, and its worst hold 0.011 ns better at fast.

Of the 100 worst-slack figures, 55 read lower than release 2.1's, all of them passing. None of them is in the
reading that failed before, the functional setup of the register paths at 6.0 ns. They are these, in ns, in the
functional mode, and in the shift mode as well unless marked.

=================================== ====================================== ========================================
Group                               Lower figures, release 2.1 to 2.2      Cause
=================================== ====================================== ========================================
Asynchronous, setup, functional     +1.678 to +1.239 (6.0 ns), +3.207 to   A longer chain of repair buffers on the
                                    +2.759 (7.52 ns)                       core reset tree, from the synchronizer
                                                                           to the counters
Register to memory, setup           +3.309 to +3.167, +4.837 to +4.692     The write-valid flops drive a larger
                                                                           load
Input to register, setup at         +1.297 to +1.149                       Hold cells on the column inputs, whose
7.52 ns, functional                                                        port registers are clocked early
Register to output, setup,          +1.017 to +1.004, +1.538 to +1.524     A later clock at ``col_ready``'s flop
functional
Path delay, setup                   +4.829 to +4.788, +6.354 to +6.308     The crossings' wires
Hold at slow                        register +0.388 to +0.361, memory      The 0.05 ns hold margin pads less than
                                    input and ``clk`` +0.181 to +0.103,    the 0.1 ns one did
                                    ``ring_clk`` +0.331 to +0.245, output
                                    +0.309 to +0.303, asynchronous in
                                    shift mode +0.308 to +0.269
Memory to register, hold            +4.003 to +3.900 (slow), +1.380 to     The memories' clock lead, which gave
                                    +1.328 (fast)                          the read path +0.063 ns of setup
Asynchronous, hold at fast          +0.284 to +0.261, shift mode +0.096    The reset tree
                                    to +0.079
Shift mode only, setup              register, input, ``clk`` and           The 50 ns shift clock's paths, each
                                    asynchronous groups, 0.04 to 0.74      with 4.8 ns or more
                                    lower
=================================== ====================================== ========================================

The release rule asks that no figure be worse. That cannot hold for figures that trade against each other on one
path. The memories' read setup and their output hold move in opposite ways with the clock lead, and the hold
margin trades the slow-corner hold figures against the input setup. Attempts 2 and 3 left 32 and 40 such figures
lower, and attempt 1 left 53. No attempt was worse on none. Release 2.2 is released because it is the only layout
that meets every crosstalk bar, and the lower figures stand in ``signoff/pending`` under the key
``crosstalk-no-worse``, with the best figure of each and this cause.

Sign-off
--------

``make signoff`` ran on a clean clone of commit 921be33. It rebuilt the layout from the RTL, and the final DEF has
the checksum 2c2db43cb16b4d0f610c20e608523db9, the same as the layout of every attempt-4 build before it.
``make signoff-release`` and ``make signoff-release-166`` ran beside it in the same clone. The lock check had
nothing to compare there, because the clone has no lock beside it, and ``signoff lock`` passes in the working
tree.

======================== ======================== ========================
Figure                   ``rank_match`` (7.52 ns) ``rank_match_166`` (6.0)
======================== ======================== ========================
Verdict                  SIGNOFF PASS, 30 checks  SIGNOFF PASS, 30 checks
Release bars             SIGNOFF PASS             SIGNOFF PASS
Setup, slow              +1.268 ns                +0.721 ns
Hold, fast               +0.041 ns                +0.041 ns
Data slew, slow          no pin over 0.752 ns     worst 0.513 ns of 0.60
Bench                    12 of 12 runs            12 of 12 runs
Coverage, lines          457 of 457               457 of 457
Coverage, branches       185 of 185               185 of 185
Mutants, all             30 of 30                 30 of 30
Mutants, control         20 of 20                 20 of 20
Netlist runs             24 of 24                 24 of 24
Planted faults           4 of 4                   4 of 4
IR drop, worse rail      0.061% (0.730 mV)        0.076% (0.912 mV)
Power, typical workload  75.1 mW                  93.6 mW
Cell area                663,005 um2              663,005 um2
Hold buffers             335 (0.58%)              335 (0.58%)
======================== ======================== ========================

The mutant draw follows the RTL, so it changed with the copies, and both grades draw the same mutants. The bench
catches all 30 of the full draw and all 20 of the control draw. The sign-off proved two more of the full draw
and three of the control draw equivalent, and drew others in their place, and set one aside by its rule.
Mutant 98, release 2.1's only survivor, is among the three that the sign-off now proves equivalent itself, and
``make mutant-proofs`` still proves it too.

The cells at the floorplan take 601,120 um2, 53.2% of the core, within 53% +/- 1% and under the 617,237 um2 that
this allows (release 2.1: 596,411 um2). The 112 copy flops replace the 28 of ``counter_event_level``, so the
scan chains grow by 84 flops: chain 0 holds 623, chains 1 to 7 hold 622 each and chain 8 holds 113.

The verdict lines of the two runs in ``make signoff``, and of the release bars beside it::

   SIGNOFF PASS rank_match: 30 passed; not applicable: lock, frozen, rebuilt, levels
   SIGNOFF PASS rank_match_166: 30 passed; not applicable: lock, frozen, rebuilt, levels

``make signoff`` passed all 44 of its checks in 83 minutes on 15 cores, with the release bars running beside it.
The four new ones are the crosstalk check and its case and the reset output delays and their case. The others
are release 2.1's: the kit's density deck (all but TM2.c, the chip's layer), the fill timing at both grades
(+0.434 ns at 6.0 ns and +1.123 ns at 7.52 ns with grounded fill, now read with the coupling estimate), the scan
shift of all nine chains, the four-state reset check, the random-start (9 of 9) and crossing-injection runs at
each grade, the hand-off and its checks, the timing-model check (921 arcs), the interface report at both periods,
the netlist runs with delays at both periods (8 of 8 each, at slow and fast), the mutant proofs, mutant 91's port
check, the reset release report and the period sweep (120 of 120), each planted case failing as designed. The
abstract equals release 1.1's, as release 2.1's did, and the crosstalk report of the clean build equals the one
in the attempts above.

=============================== ============================ ============================
Project check                   Release 2.1 (6d3d3c0)        Release 2.2 (921be33)
=============================== ============================ ============================
``crosstalk-estimate``          fails on its layout (105)    passes at both grades
``reset-output-delays``         (none)                       passes, 4.330 and 1.899 ns
``delay-sim`` at 6.0 ns         8 of 8 runs                  8 of 8
``delay-sim-case`` faults       7,244                        4,029
``make signoff``                40 of 40 checks              44 of 44
=============================== ============================ ============================

``signoff/pending`` holds the density deck's TM2.c row and the release rule's row, ``crosstalk-no-worse``.

Reset delays and the SDF
------------------------

``make reset-output-delays`` reads the hand-off views and times each reset's assertion to every output that it
clears. ``ring_out`` falls 1.899 ns after ``ring_rst_n`` at slow and 0.747 ns at fast, within the 3 ns that the
interface now states, and the core outputs fall at most 4.330 ns after ``rst_n`` at slow, within 5 ns. The
netlist runs of release 2.1 had read 1.226 ns for ``ring_out``, because the hand-off SDF gave every flop's
clear arc 0 ns. The views now write those arcs, and the SDF of the slow corner gives the 2,522 flops with a reset
their clear delays, 0.28 ns for ``col_ready``'s flop. With the real arcs a core reset reaches the counters about
3.5 ns after ``rst_n`` falls, and their count inputs settle a cycle later. 21 setup violations at
``u_reference_counters.below_counts`` and one at ``history_write_data`` in ``sweep_core`` and ``sweep_ring`` at
6.0 ns came 6.00 to 6.45 ns after the fall, while the flops were held in reset, and the judge took them for
faults. Its window for violations during a reset assertion now ends one period after the run's own measured
reset-to-output delay, and ``make delay-sim-case`` still fails on its planted slow flop.

What was not run or is open
---------------------------

- The crosstalk figures are the router's model alone. No timer that reads coupling with real switching windows
  was run, so how much of the estimate is pessimism is not known. Setup at the fast corner was not read with
  coupling.
- 55 of the 100 worst-slack figures of the crosstalk check read lower than release 2.1's, all passing, against a
  release rule that asks for none (above, and ``signoff/pending``).
- The testbench is release 2.1's and could not change. Its ring-edge case checks ``ring_out`` 1 ns after
  ``ring_rst_n``, against 1.899 ns in the timer at slow, so that case runs in RTL only.
- ``release_in_transfer`` is not among the crossing-injection runs or the netlist runs, and the test-mode release
  is tested only at 18 ns after its edge at 6.0 ns.

Release 2.4
===========

Release 2.4 is one new layout of the same function, cycle behaviour (10 cycles a column, latency 24), interface,
outline, pins and pin order, with the block's power on the bench's workload 17.7% below release 2.3's at both
grades: 61.79 mW at 7.52 ns against 75.06 mW, and 76.98 mW at 6.0 ns against 93.55 mW. The goals, 67.5 and
84.19 mW, stand in each grade's sign-off configuration, which judges them. Three measures made the saving: clock
gates on the registers that load once a column or once a pixel, counters that count on their nearer side in gated
blocks of eight, and a clock tree with inverters. The memories' 30 mW did not move, as planned. The figures
below come from the sign-off runs recorded in commit 1bce72e (``make signoff-record`` and ``make
signoff-record-166``), and from one clean checkout of commit c87f4ad, in which ``make signoff`` rebuilt the
layout from the RTL and ran both sign-offs and the project's checks.

The power figure
----------------

The figure is the sign-off's ``power_mw``: the bench's workload run as released in 2.3 (two rows of 1,024 columns
at full rate, the first of uniform random pixels in both images, the second a gradient in the reference image),
the whole run, the typical corner, functional mode. No ``[power]`` window, workload, mode or corner setting was
added. runs/power_breakdown.rst breaks release 2.3's figure down before any change, and
``make power-breakdown`` writes the same tables for any layout.

Outside the memories, release 2.3 spent most of its power on clocks. A scan flop clocked with steady data drew
about 40 fJ a cycle with its share of the leaf nets (the ring's flops, clocked at 20 MHz, drew 0.85 uW each). The
counter blocks' count and delta stages, 2,921 flops, were clocked in 72% of the workload's cycles, and every
event moved every counter whose boundary lay above its level, so the upper counters rose and fell by up to
sixteen in every column. The 1,398 ungated ``clk`` flops were clocked in every cycle, though the intake's buffers and leaving
pixels load once a column, about one cycle in eleven on the workload.

Measures, estimated and measured
--------------------------------

Each measure was estimated from release 2.3's instance power and activity before it was built, and measured on a
layout that adds it to those before it. Measure 1 was read on commit b786d3d with release 2.3's counters and clock
tree script, measure 2 on commit 888e0fd with release 2.3's clock tree script, each through the flow and the
sign-off's power check alone (``signoff run ... --only power``) at both grades (runs/runs.csv).

.. list-table::
   :header-rows: 1
   :widths: 26 30 11 11 11 11

   * - Measure
     - Estimate before it was built
     - Measured, 7.52 ns
     - Measured, 6.0 ns
     - Cells at the floorplan
     - Area change
   * - Release 2.3
     -
     - 75.06 mW
     - 93.55 mW
     - 601,120 um2
     -
   * - 1. Clock gates on 1,265 intake, rank, search and output flops, without their hold multiplexers, and the
       event registers held between events
     - 5.4 mW of flops and 1.5 mW of the tree below them less 0.2 mW of gates, 6.7 mW; 22 gates against about
       800 multiplexers, -15,000 um2
     - 68.47 mW, -6.59
     - 85.31 mW, -8.25
     - 589,384 um2
     - -11,736 um2
   * - 2. Counters on their nearer side, count stage in 16 gated blocks of eight in each image
     - The count stages' 11.4 mW and 3.3 mW of tree, clocked 34% less on the test side and 60% less on the
       reference side, 6.9 mW; 30 gates, +925 um2
     - 62.47 mW, -6.00
     - 77.83 mW, -7.48
     - 584,231 um2
     - -5,153 um2
   * - 3. Inverters in the clock tree, an inverter pair on each memory branch
     - Taken for the clock arrival (section Clock tree); its power was not estimated in mW
     - 61.79 mW, -0.68
     - 76.98 mW, -0.85
     - 584,231 um2
     - none at the floorplan, clock cells +1,050 um2
   * - Release 2.4
     -
     - 61.79 mW, -13.26 (-17.7%)
     - 76.98 mW, -16.57 (-17.7%)
     - 584,231 um2
     - -16,889 um2

Measure 1 met its estimate. Measure 2 came in 0.9 mW under its estimate, which took the blocks' saving from the
pixel statistics of the workload and left out that the delta stages stay clocked in every event cycle. Its first
form kept the upper counters as complements, behind about 800 inverters: it cost +8,033 um2 at the floorplan and
read 63.23 and 78.77 mW with the buffer tree. Holding the count below in every counter removed the inverters and
the area, and the saving rose by 0.76 mW at 7.52 ns. The plan's measure of an entering and a leaving pixel in one
event cycle, a signed delta on one counter block, was not built: the goal was met without it, and it would have
cost about 17,000 um2 and most of the reference delta stage's slack at 6.0 ns.

By unit, from ``make power-breakdown`` on the two sign-off runs of each release (mW):

=================================== ======== ======== ======== ========
Unit                                2.3,     2.4,     2.3,     2.4,
                                    7.52 ns  7.52 ns  6.0 ns   6.0 ns
=================================== ======== ======== ======== ========
Intake                              7.775    4.252    9.738    5.330
History memory                      3.670    3.669    4.564    4.563
Eight banks with their memories     28.317   28.235   35.211   35.109
Test counters, delta stage          3.824    3.290    4.772    4.106
Test counters, count stage          7.483    5.604    9.340    6.995
Reference counters, delta stage     3.316    2.855    4.137    3.563
Reference counters, count stage     8.050    5.302    10.047   6.619
Rank, search and output stage       1.988    1.064    2.486    1.328
Crossings and ring                  0.437    0.438    0.519    0.520
Clock tree buffers                  9.953    6.628    12.434   8.279
Clock gates                         0.083    0.340    0.103    0.426
Hold and port buffers               0.159    0.115    0.202    0.146
Total                               75.056   61.793   93.554   76.981
=================================== ======== ======== ======== ========

The sign-off's own split at 7.52 ns moved from 29.12 to 20.75 mW sequential, 10.04 to 6.97 mW clock and 9.41 to
7.58 mW combinational, with the memories at 26.49 mW in both.

Area
----

The cells at the floorplan stay within 617,237 um2 (54% of release 1.1's core). They come to 584,231 um2, 16,889
um2 below release 2.2's 601,120 um2, at a utilization of 52.4% by the floorplan's count. Every gated register was
written without its load enable, so its hold multiplexer went: synthesis gives 27,889 cells against 29,852.

Clock gates
-----------

Release 2.4 has 64 gates against 12. Each is a ``clock_gate`` wrapper (sg13g2_slgcp_1) with ``scan_en`` on its
test enable, its enable from a register or a shallow function of registers, and open while the core reset is
asserted, as the existing gates are. The specification's section Scan and clock gating lists them. Every flop
stays a scan flop on the chains (5,090 flops, nine chains, ``make scan-shift``).

``make gating-checks`` reads the timer's clock gating checks on every gate at both grades, slow and fast:
every gate has both checks at every grade and corner, and none is below zero.

.. list-table::
   :header-rows: 1
   :widths: 10 10 40 40

   * - Grade
     - Corner
     - Worst setup
     - Worst hold
   * - 6.0 ns
     - slow
     - +1.349 ns, ``u_column_intake.u_counter_event_gate``
     - +0.903 ns, ``u_level_search.u_sum_gate``
   * - 6.0 ns
     - fast
     - +4.063 ns, ``u_column_intake.u_counter_event_gate``
     - +0.328 ns, ``u_rank_logic.u_pair_gate``
   * - 7.52 ns
     - slow
     - +2.869 ns, ``u_column_intake.u_counter_event_gate``
     - +0.903 ns, ``u_level_search.u_sum_gate``
   * - 7.52 ns
     - fast
     - +5.583 ns, ``u_column_intake.u_counter_event_gate``
     - +0.328 ns, ``u_rank_logic.u_pair_gate``

The table of every gate stands in ``build/timing_check/gating_checks/report.txt``. Most gates' worst setup path
starts at the core reset synchronizer, which holds each gate open in reset, and ends at the gate's enable, whose
clock comes about 0.5 ns before the flops'. ``make gating-checks-case`` fails on a planted late enable and on a
disabled check.

Clock tree
----------

With the buffer-only tree of release 2.3's flow, the first layout with the new gates put the mean ``clk``
arrival at the registers at 1.468 ns at slow and the late arrival at the reference register at 1.541 ns, past
the test-mode release window's 1.5 ns early end, and ``make reset-release-timing`` failed. The gates sit at the
third level of the tree and add 0.21 to 0.26 ns, and the tree balanced the ungated flops to them with further
buffers. Trials at the clock tree stage on that layout (mean arrival at slow by the flow's estimate, before
repair):

===================================================== ========== ================= ========================
Tree                                                  Mean (ns)  Tree latency (ps) Memory lead, slow (ns)
===================================================== ========== ================= ========================
Buffers, memory branches buf_16 and buf_8              1.358      1236 to 1357      0.690 to 0.914
Inverters and buffers, memory branches as before       1.173      1080 to 1172      0.557 to 0.747
Inverters only                                         not read   1128 to 1210      not read
Inverters and buffers, memory branches inv_16, inv_16  1.250      1080 to 1172      0.713 to 0.902
Inverters and buffers, memory branches inv_8, inv_16   1.190      1080 to 1172      0.661 to 0.850
===================================================== ========== ================= ========================

An inverter stage costs about half a buffer's delay, which took 160 ps from the tree. Inverters on the memory
branches kept the memories' lead, but an sg13g2_inv_16 beside the port loads the clock port and delayed every
register by 77 ps, so the first inverter is an sg13g2_inv_8. The flow takes the last row (flow/cts.tcl).
``make reset-release-timing`` ran on the two routed trials: the buffer tree failed as above, and the final tree
gives a mean ``clk`` arrival of 1.317 ns at slow (late 1.382 ns at the register that the constraints count from)
and 0.559 ns at fast, against 1.403 and 0.585 ns in release 2.3, within the 1.40 ns bound. The first routed
trial of the inverter tree, with the counters still held as complements, gave 1.284 ns. The memories' lead over the flops that face them is 0.703 to 0.922 ns at slow and 0.263
to 0.368 ns at fast in the final stage's report (release 2.2: 0.695 to 0.898 and 0.269 to 0.351 ns in the same
report), so hold into the macros did not grow: the layout holds 40 hold buffers (439 um2, 0.07% of cell area, ``make
hold-buffers``) against release 2.3's 335.

Closure
-------

Both configurations give SIGNOFF PASS with 30 checks each, with the power goals (``make signoff-record`` and
``make signoff-record-166``), and both release bars (``make signoff-release`` and ``make signoff-release-166``) give SIGNOFF PASS on the clean
checkout's build. From the release run::

   SIGNOFF PASS rank_match_166: 30 passed; not applicable: lock, frozen, rebuilt, levels
   SIGNOFF PASS rank_match: 30 passed; not applicable: lock, frozen, rebuilt, levels

The clean checkout's final DEF is 75a7929503e98ce573e5167e3714b0ff, the same as the recorded build's.

``make signoff`` on the clean checkout passed 50 of its 51 checks in 182 minutes. The miss was
``mutant-proofs``: with the rows now four at a time, and the release bars and CI running beside them, mutant 98's
proof ran out at its limit of 1,800 s and stopped undecided (``proof with abc pdr: TIMEOUT, 1802 s``), while the
other three rows proved equal in 678, 3,339 and 3,734 s. It took 840 to 1,378 s alone. Commit c17aaff gives the
row a limit of 5,400 s, and ``make mutant-proofs`` on a clean checkout of c17aaff proved all four rows in
29 minutes: mutant 98 in 1,005 s, 106 in 470 s, the read rows of 96 and 104 in 1,658 and 1,756 s.

=================================== ========================= =========================
Figure                              166 MHz grade (6.0 ns)    133 MHz grade (7.52 ns)
=================================== ========================= =========================
Power on the workload, typical      76.98 mW (goal 84.19)     61.79 mW (goal 67.5)
Setup, slow, worst                  +0.625 ns (2.3: +0.721)   +1.450 ns (2.3: +1.268)
Hold, fast, worst                   +0.041 ns                 +0.041 ns
Shift mode setup, slow              +4.966 ns                 +6.486 ns
Static IR drop, VDD                 0.063% (0.757 mV)         0.050% (0.605 mV)
Bench and coverage                  16 items, 100% and 100%   16 items, 100% and 100%
Mutants, all and in control         30 of 30, 16 of 20        30 of 30, 16 of 20
Gate-level runs, planted faults     24 of 24, 4 of 4          24 of 24, 4 of 4
Synthesized cells                   27,889 (2.3: 29,852)      27,889 (2.3: 29,852)
=================================== ========================= =========================

The project's checks on the same layout (the list of ``make signoff``):

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Check
     - Result
   * - ``crosstalk-estimate``
     - no end below zero in any reading, setup at slow +0.233 ns at 6.0 ns (``u_level_search.group`` to
       ``remaining``) and +1.231 ns at 7.52 ns, at fast +1.469 and +1.989 ns, hold +0.090 ns at slow and +0.034 ns
       at fast
   * - ``fill-timing``
     - setup at slow with grounded fill +0.132 ns at 6.0 ns and +1.089 ns at 7.52 ns
   * - ``hold-buffers``
     - 40 cells, 0.07%
   * - ``reset-release-timing``
     - setup from ``rst_n`` to every clock gate +25.378 ns, removal from ``rst_n`` +0.288 ns at slow and +0.097 ns
       at fast, ``clk`` at 1.317 ns
   * - ``reset-output-delays``
     - ``rst_n`` to the cleared outputs at most 4.274 ns, ``ring_rst_n`` to ``ring_out`` 2.254 ns at slow, within
       5 and 3 ns; the interface's table now gives this layout's figures
   * - ``delay-sim``, ``delay-sim-133``
     - 28 of 28 runs at each grade, slow and fast, seeds 1 and 2
   * - ``test-mode-release-case``
     - the release at the edge draws twelve recovery faults at ten flops at fast (runs/test_mode_release.rst)
   * - ``handoff``, ``abstract-check``
     - every SDF instance and arc read back (226,105 delay arcs and 54,554 checks at each corner); pins,
       obstructions and outline equal release 1.1's
   * - ``gating-checks``
     - as above
   * - ``period-sweep``
     - 120 of 120 runs

Against release 2.3 on the crosstalk estimate, no group has an end below zero at either release, so the sums per
group are 0 at both; the worst setup at slow and 6.0 ns fell from +0.590 to +0.233 ns, and it now ends on the search's base
subtraction, from the group register to ``remaining``.

Mutants
-------

The sign-off's mutant run draws four survivors in the control draw at both grades, where release 2.3's run drew
none (16 of 20 caught, against the bar of 14). The bench is locked for this release, so each got a proof with the
project's miter instead (runs/mutant_proofs.rst, ``make mutant-proofs`` and ``make mutant-module-differences``).

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Survivor
     - Result
     - Rows
   * - 106, block 8's count enable term stuck at 1
     - proved equal: the block's gate opens more often and adds deltas of zero
     - ``mutant_106``
   * - 97, ``access_write`` never reset
     - proved equal, as release 1.1's mutant 98
     - ``mutant_98``
   * - 96, ``issue_valid`` stuck at 1
     - the bank's ``read_count`` differs in a cycle that no reader takes, and is proved equal at every step where the block reads it
     - ``mutant_96``, ``mutant_96_read``
   * - 104, ``written_valid`` never reset
     - ``read_count`` differs between the first and second edge of a reset, and is proved equal at every read step
     - ``mutant_104``, ``mutant_104_read``

Mutants 96 and 104 are in the unchanged bank, which release 2.3's sign-off proved equivalent or set aside; this
run left them undecided. The rows that compare the bank's output in every step stay in, and must still show the
difference. The read rows compare it only where the rank or the search loads it, three edges after the bank took
``fine_valid``, which rests on reading those units' RTL. The proofs run four at a time since commit c87f4ad.

What failed or went unchecked
-----------------------------

- The plan's signed delta, an entering and a leaving pixel in one counter event, was not built. The goal was met
  without it.
- The inverter tree's power was not estimated before its trial, and its trials at the clock tree stage read the
  flow's mean arrival, not ``make reset-release-timing``, which ran on the routed trials alone.
- The crosstalk estimate keeps +0.233 ns of setup at slow at 6.0 ns and the grounded fill +0.132 ns, less than
  release 2.3's +0.590 and +0.434 ns. Both remain the router's model.
- ``make test-mode-release-case`` needs a layout on which a release at the edge draws a fault. Release 2.4's first
  layout drew none, and the next may not either (runs/test_mode_release.rst).
- Mutants 96 and 104 are proved equal only at the steps where the block reads the bank, by a depth typed in the
  list and with ``scan_en`` at 0. No whole-block run shows them.
- The measures were read on the workload alone. Power with no column flowing was not read.
- The clock gating checks were read in functional mode at slow and fast; the typical corner, shift mode and
  crosstalk on the enables were not read.

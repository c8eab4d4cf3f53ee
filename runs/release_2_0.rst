Release 2.0
===========

Release 2.0 is the 166 MHz speed grade, built from release 1.1's RTL on release 1.1's outline and pins and signed
off at 6.0 ns and at 7.52 ns on one layout. Its figures come from one clean checkout, in which ``make signoff``
rebuilt the layout from the RTL, ran ``signoff run`` on both grades' configurations and ran the project's checks.
That checkout was made of commit afae307 and pulled to a1e4f91 after its layout was built, since a1e4f91
changes only a planted case of the netlist runs. Its DEF equals the working build's byte for byte. The release
bars ran beside it in the same checkout (``make signoff-release`` and ``make signoff-release-166``). The lock
check had nothing to compare there, because the clone has no lock beside it, and it passes in the working tree.

The build
---------

The RTL is release 1.1's, folded into the mainline at commit 1fbffbe. The folded sources equal the copy that
release 1.1's patches built, byte for byte, and the equivalence check proved release 1.1's synthesized netlist
equal to the folded RTL. The locked bench passes every run at N = 32, 64 and 128 at 7.52 ns
(``runs/bench_sizes.rst``). Synthesis at 6.0 ns gives 29,922 cells, 28,676 without buffers and ties, and 5,006
registers, against 29,911 for release 1.1's patched RTL at 7.52 ns.

The floorplan states release 1.1's die, core rows and signal pins. The cells at the floorplan, flops counted as
scan flops, come to 596,411 um2, 53.0% of the core with the macros. The layout follows release 1.1's, with three
changes made for 6.0 ns (``runs/speed_grade_baseline.rst``): the router aims its timing at the sign-off's plain
reading, the memories are clocked from three branches of their own from the clock port, and every register that a
port or a memory output reaches through buffers sits in a fenced band before its pins. Delay cells serve hold
repair alone.

=========================== ================= =================
Figure                      Release 1.1       Release 2.0
=========================== ================= =================
Cells, placed               36,650            35,182
Cell area after routing     665,272 um2       649,826 um2
Hold buffers                1.74%             0.35%
Memory clock lead, slow     0.52 to 0.86 ns   0.64 to 0.83 ns
Wire length                 1,950,720 um      2,019,736 um
=========================== ================= =================

Sign-off
--------

======================== ======================== ========================
Figure                   ``rank_match`` (7.52 ns) ``rank_match_166`` (6.0)
======================== ======================== ========================
Verdict                  SIGNOFF PASS, 30 checks  SIGNOFF OPEN, 26 pass
Release bars             SIGNOFF PASS             fail on the open items
Setup, slow              +1.418 ns                +0.491 ns
Hold, fast               +0.071 ns                +0.071 ns
Scan shift setup, hold   +6.519, +0.071 ns        +4.999, +0.071 ns
IR drop, worse rail      0.062% (0.745 mV)        0.077% (0.929 mV)
Power, typical workload  74.1 mW                  92.4 mW
Clock skew, slew         0.095 ns, 68 ps          the same
======================== ======================== ========================

The 166 MHz configuration stays open on the three bench runs that the locked bench fails at 6.0 ns for reasons
inside itself (``runs/bench_at_166.rst``), and on coverage, mutants and the netlist simulations, which need every
run to pass. Every layout, timing, power, IR, DRC and LVS check passes in it. Shift mode's setup is lower there only
because the crossings' bounds take the grade's core period.

Worst path of each group
------------------------

Worst slack in ns of each group in functional mode, from the hand-off netlist and parasitics (``make
interface-timing``, ``make interface-timing-133``), release 1.1 at 7.52 ns against release 2.0 at 7.52 and at
6.0 ns. Release 1.1's figures are those of ``runs/release_1_1.rst``. The interface report times the hand-off
views' parasitics, while the sign-off extracts its own, so the two differ by up to 0.1 ns.

==================== ======= ======== ======== ======== ======== ======== ========
Group                Check   1.1 slow 2.0 slow 2.0 slow 1.1 fast 2.0 fast 2.0 fast
                             7.52     7.52     6.0      7.52     7.52     6.0
==================== ======= ======== ======== ======== ======== ======== ========
Register to register setup   +1.306   +1.919   +0.399   +4.898   +5.146   +3.626
Register to register hold    +0.310   +0.372   +0.372   +0.095   +0.119   +0.119
Input to register    setup   +1.186   +1.387   +0.731   +1.919   +1.998   +1.478
Input to register    hold    +0.446   +0.337   +0.337   +0.144   +0.087   +0.087
Register to output   setup   +1.727   +1.703   +1.183   +2.108   +2.125   +1.605
Register to output   hold    +0.535   +0.561   +0.561   +0.184   +0.186   +0.186
Register to memory   setup   +5.365   +5.017   +3.497   +6.480   +6.337   +4.817
Register to memory   hold    +0.300   +0.263   +0.263   +0.118   +0.081   +0.081
Memory to register   setup   +2.155   +2.187   +0.667   +5.427   +5.424   +3.904
Memory to register   hold    +3.991   +3.983   +3.983   +1.393   +1.372   +1.372
==================== ======= ======== ======== ======== ======== ======== ========

The worst paths of release 2.0:

.. list-table::
   :header-rows: 1
   :widths: 18 8 37 37

   * - Group
     - Check
     - At slow
     - At fast
   * - Register to register
     - setup
     - ``u_column_intake.center_pixel[3]`` to ``u_rank_logic.prefix_count[5]``
     - ``u_test_counters.delta_decrement`` to ``below_counts[70]``
   * - Register to register
     - hold
     - ``u_reference_counters.below_counts[80]`` to ``u_rank_logic.twice_rank[8]`` (scan data pin)
     - ``u_level_search.read_valid[0]`` to ``g_reference[0].u_bank.issue_address[7]`` (scan data pin)
   * - Input to register
     - setup
     - ``pix_ready`` to ``u_output_stage.pixel_count[7]`` at 6.0 ns, ``col_valid`` to ``col_ready`` at 7.52 ns
     - ``col_valid`` to ``u_column_intake.col_ready``
   * - Input to register
     - hold
     - ``scan_in[2]`` to ``u_reference_counters.delta[96]`` (scan data pin)
     - ``scan_in[4]`` to ``g_reference[2].u_bank.settled_count[2]`` (scan data pin)
   * - Register to output
     - setup and hold
     - ``col_ready`` to its port
     - the same
   * - Register to memory
     - setup
     - ``g_reference[0].u_bank.write_valid`` to ``B_MEN``
     - the same
   * - Register to memory
     - hold
     - ``g_reference[1].u_bank.issue_address[4]`` to ``A_ADDR[4]``
     - ``g_test[2].u_bank.write_address[0]`` to ``B_ADDR[0]``
   * - Memory to register
     - setup
     - history ``A_DOUT[22]`` to ``history_data[22]``
     - the same
   * - Memory to register
     - hold
     - reference bank 2 ``A_DOUT[2]`` to ``data_count[2]``
     - reference bank 2 ``A_DOUT[5]`` to ``data_count[5]``

The register-to-register path at 6.0 ns and the slow corner, from the interface report:

::

    1.39    1.39   clock network delay (propagated)
    0.42    1.82 ^ u_column_intake.center_pixel[3]$_DFFE_PP_/Q (sg13g2_sdfrbpq_2)
    0.31    2.87 v _38079_/X (sg13g2_and2_2)
    0.41    5.40 v remap8208/X (sg13g2_or3_2)
    0.12    6.32 v _39055_/Y (sg13g2_o21ai_1)
    1.27    7.27   clock network delay (propagated)
   -0.23    7.04   clock uncertainty
   -0.38    6.72   library setup time
            0.40   slack (MET)

Release 1.1's worst register-to-register path, the search's prefix select into ``remaining[8]``, is no longer the
worst, because the layout placed the search beside the reference counters. The memory reads gain 0.17 ns of setup
at slow from the memories' own clock branches.

Project checks
--------------

``make signoff`` ran 33 checks after the two sign-offs. These passed: the density deck (all but TM2.c,
the chip's layer), the supply feed points, the withdrawn-cell check of every stage, the layout check, hold buffers
(188 cells, 0.35% of cell area), the density report, the fill timing at both grades, the scan shift through all
nine chains and its case, the four-state reset check and its case, the reset and crossing runs at 7.52 ns, the
crossing case, the model's self-test, the timing-model check (921 arcs at three corners) and its case, the
interface report at both periods and its case, the hand-off and its cases, the abstract against release 1.1's and
its case, the netlist runs with delays at 7.52 ns (eight of eight) and the delay case at 6.0 ns (7,244 timing
faults drawn), the mutant miters (mutant 98 proved equal at every bank output in 883 s), their planted case,
and mutant 91's bench case. The whole ``make signoff`` took 98 minutes on 15 cores, with the two release bars
running beside it.

Three checks failed, each on the 166 MHz grade and each listed in ``signoff/pending``:

======================== ======================== ===========================================================
Check                    Result at 6.0 ns         Cause
======================== ======================== ===========================================================
``random-start``         6 of 9 runs              ``sweep_ring`` from each start, on the bench's status window
``crossing-injection``   6 of 10 runs             ``ring`` and ``sweep_ring`` from both seeds, the same window;
                                                  the crossing's own checks found no fault
``delay-sim``            5 of 8 runs              ``sweep_ring`` at both corners on the same window, and
                                                  ``resets`` at slow in its test-mode phase
                                                  (``runs/delay_sim_test_mode_reset.rst``)
======================== ======================== ===========================================================

What was not run or is open
---------------------------

- The 166 MHz configuration is OPEN on the locked bench's three runs (``signoff/pending``), and
  ``signoff run signoff/rank_match_166.toml --release`` fails for that reason alone.
- The netlist runs with delays at 6.0 ns fail the resets run at the slow corner in its test-mode phase, where the
  reset bypasses its synchronizer at speed, and the sweep_ring run on the bench's status window
  (``runs/delay_sim_test_mode_reset.rst``). Both pass at 7.52 ns.
- Each figure of the interface report rests on the hand-off views' extraction, not on the sign-off's.
- ``make mutant-91-ports``, which shows mutant 91 reaching ``ring_out``, joined ``make signoff`` after this run
  and ran on its own at commit fc5e54b (``runs/mutant_proofs.rst``).

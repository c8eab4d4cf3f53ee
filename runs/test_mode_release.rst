Test-mode reset release at both ends of the window
==================================================

In test mode both reset synchronizers are bypassed, and the interface asks you to release ``rst_n`` no earlier than
a rising edge of ``clk`` and at most 20 ns after it, with the next rising edge at least 30 ns after the release,
and ``ring_rst_n`` likewise against ``ring_clk``. The bench released the resets only in the test-mode phase of
``resets``, at the latest point that keeps the clock's grid: 18 ns after the edge at 6.0 ns and 15.12 ns at
7.52 ns. No run released ``rst_n`` at the edge or at 20 ns, or ``ring_rst_n`` at the edge. The new bench test
``test_mode_release`` now releases both resets at each end of the window, in the RTL runs of the sign-off and in
the netlist runs with delays of both grades. At the edge, the fast corner's SDF checks find a recovery fault at
three counter flops.

The test
--------

``test_mode_release`` asserts both resets, sets ``test_mode``, releases ``ring_rst_n`` and then ``rst_n`` at the
edge of their own clocks, and checks that ``col_ready`` first rises 257 cycles after the release. It then writes a
configuration of 20 columns a row, sends a row, checks its five outputs and reads the status. It repeats this with
both releases 20 ns after the edge, and ends by leaving test mode under reset and sending a row in functional mode.
Every release point is printed and held to its plan and to the window.

The bench changes, case by case. Interface stands for Interface of the rank-order gray-level matching unit, and
Specification for Rank-order gray-level matching unit: specification.

.. list-table::
   :header-rows: 1
   :widths: 40 36 24

   * - Change
     - Rule
     - Document, section
   * - The new test releases each reset 0 ns and 20 ns after a rising edge of its own clock
     - Release no earlier than a rising edge and at most 20 ns after it
     - Interface, section Resets; Specification, section Resets
   * - The clock generator can hold ``clk`` low after a falling edge until a requested time, and the test asks for
       the next rising edge exactly 30 ns after each release. Later edges follow that edge at the period
     - The next rising edge at least 30 ns after the release, with ``clk`` held low from the falling edge before
       the release until 30 ns after it
     - Interface, section Resets
   * - ``ring_clk`` keeps its 50 ns period, so its next edge comes 30 ns after the release at 20 ns and 50 ns
       after the release at the edge
     - ``ring_clk`` runs at 20 MHz, and both clocks at 50 ns in shift mode
     - Interface, section Ports; Specification, section Scan and clock gating
   * - A release at the edge is made after the edge's own updates, so no simulator lets that edge take it
     - The window counts a release from the edge that it follows
     - Interface, section Resets
   * - An edge at the very instant of a ``rst_n`` release counts as in reset in every test, so the bench counts
       the init sequence from the next edge
     - Every count of edges after a release starts from the first edge at least 1 ns after it
     - Interface, section Resets
   * - ``col_ready`` must first rise exactly 257 cycles after each release in this test, where the check of
       every test allows 256 or 257 after a test-mode release
     - 256 cycles of init and one for ``col_ready``'s register, with both synchronizer edges bypassed
     - Specification, section Resets; Interface, sections Resets and Column feed
   * - A configuration, a row of 20 columns and a status read follow each release
     - The ring reset restores the configuration, and the core then works from the ring's configuration
     - Interface, sections Resets and Control ring
   * - The test leaves test mode with both resets asserted and brings ``clk`` back to its grid there, with one
       low phase of at most 1.5 periods
     - ``test_mode`` is 0 in functional mode, and an assertion needs no clock
     - Interface, sections Ports and Resets
   * - The sign-off's ``sweep_ring`` run goes on with ``test_mode_release``, which keeps the bench at twelve runs,
       and the netlist runs with delays list it
     - The release rule holds with ``clk`` at the functional period of either grade
     - Specification, section Resets

The test-mode phase of ``resets`` is unchanged and still releases at 18 ns and 15.12 ns.

Release points
--------------

The bench places every release exactly, so the RTL runs and the netlist runs test the same points at each grade.
The bench prints them as follows (sign-off run at 6.0 ns)::

   test_mode_release: ring_rst_n released 0.000 ns after a ring_clk rising edge, next rising edge 50.000 ns after the release
   test_mode_release: rst_n released 0.000 ns after a clk rising edge, next rising edge 30.000 ns after the release
   test_mode_release: col_ready first rose 257 cycles after the release
   test_mode_release: ring_rst_n released 20.000 ns after a ring_clk rising edge, next rising edge 30.000 ns after the release
   test_mode_release: rst_n released 20.000 ns after a clk rising edge, next rising edge 30.000 ns after the release
   test_mode_release: col_ready first rose 257 cycles after the release

========================== ========== ===================== ===================== ==================================
Test                       Grade      ``rst_n`` (ns)        ``ring_rst_n`` (ns)   Runs
========================== ========== ===================== ===================== ==================================
``test_mode_release``      6.0 ns     0 and 20, next 30     0, next 50; 20,       sign-off bench, period sweep,
                                                            next 30               delay-sim
``test_mode_release``      7.52 ns    0 and 20, next 30     the same              sign-off bench, period sweep,
                                                                                  delay-sim-133
``resets``                 6.0 ns     18, next 30           20, next 30           the same
``resets``                 7.52 ns    15.12, next 30        20, next 30           the same
========================== ========== ===================== ===================== ==================================

Only the edge 30 ns after a release at the edge at 6.0 ns falls on the clock's grid. The other edges after a
release come off it, at 7.52 ns 0.08 ns and 2.64 ns before the grid's next edge, and the test brings ``clk`` back
to its grid under reset as it leaves test mode. The points read "next 50" for ``ring_clk`` because a 30 ns cycle
would be shorter than the ring clock's period.

Results
-------

``signoff run signoff/rank_match_166.toml --only bench --out build/so166_bench`` and ``signoff run
signoff/rank_match.toml --only bench --out build/so133_bench`` passed 16 of 16 items each, at commit 1c9c353. The
run ``test=sweep_ring,then=test_mode_release`` passed at both grades. ``make period-sweep`` passed all 120 runs at
commit 1c9c353, 12 runs at five periods from 6.0 to 7.52 ns and two seeds. ``make delay-sim`` and ``make
delay-sim-133`` at commit 1c9c353 passed 9 of 10 runs each. Both failures are ``test_mode_release`` at the fast
corner.

=================== ====== ======= ======== =========================================== ======
Run                 Corner Grade   Time (s) Timing checks at the four releases          Result
=================== ====== ======= ======== =========================================== ======
test_mode_release   slow   6.0 ns  4        none                                        PASS
test_mode_release   fast   6.0 ns  6        3 recovery, at the release of ``rst_n`` at  FAIL
                                            the edge
test_mode_release   slow   7.52 ns 6        none                                        PASS
test_mode_release   fast   7.52 ns 4        3 recovery, at the release of ``rst_n`` at  FAIL
                                            the edge
=================== ====== ======= ======== =========================================== ======

The bench passed in all four runs, with no unknown output. ``resets``, ``sweep_core``, ``sweep_ring`` and
``workload`` passed at both corners and both grades, so the change to the count of edges after a release moved
none of them. The fast run at 6.0 ns reports::

   delay_sim: fast test_mode_release: timing fault recovery at u_test_counters.below_counts[355]$_DFF_PP0_, 1 times from 2979.538 ns, short by up to 6 ps
   delay_sim: fast test_mode_release: timing fault recovery at u_test_counters.below_counts[373]$_DFF_PP0_, 1 times from 2979.538 ns, short by up to 6 ps
   delay_sim: fast test_mode_release: timing fault recovery at u_test_counters.below_counts[356]$_DFF_PP0_, 1 times from 2979.539 ns, short by up to 5 ps
   delay_sim: fast test_mode_release: FAIL (timing faults), bench PASS, 0 unknown output samples, 156 violations (3 faults, 0 synchronizer, 153 reset assertion, 0 power-up), reset to outputs 1.359 ns, 6 s

The finding
-----------

``rst_n`` is released at 2979.000 ns, at a ``clk`` edge. At the fast corner the release reaches ``RESET_B`` of
the three ``sg13g2_sdfrbpq_2`` flops 0.457 ns later and the edge reaches their ``CLK`` 0.538 ns later. The release
thus comes 81 ps (82 ps at ``[356]``) before the clock, inside the window between the recovery limit of 87 ps and
the removal limit of -73 ps, and the flop may leave reset at that edge or at the next. The run at 7.52 ns gives
the same flops and margins, since no period enters them. The releases at 20 ns and the releases of ``ring_rst_n``
drew no check.

``make reset-release-timing`` at commit 1c9c353 passes, with the worst removal from ``rst_n`` at +0.151 ns at fast
and +0.401 ns at slow, at ``u_core_reset.release_stages[0]``. Its shift-mode constraints count each input delay
from the mean clock arrival at the registers, which is 1.403 ns after the edge at the port at slow and 0.585 ns at
fast for ``clk``, and 0.486 and 0.205 ns for ``ring_clk``, as a scratch timer session read them with the
sign-off's own procedure. A scratch run of the same script, ``SPEED_GRADE=166 python3
scripts/reset_release_timing.py --views-dir build/views --sdc SCRATCH.sdc``, with a copy of the shift-mode
constraints whose two reset ports take a minimum input delay of 0 ns from the edge at the port, reads the
interface's window as written:

============== ====== =========================== ============== ========================================================
Release        Corner Removal, worst (ns)         Ends below 0   Worst ends
============== ====== =========================== ============== ========================================================
``rst_n``      slow   -0.932                      11             ``u_core_reset.release_stages[0]``, ``[1]`` at -0.737,
                                                                 ``below_counts[373]``, ``[355]`` at -0.152
``rst_n``      fast   -0.404                      85             the same, ``below_counts[373]``, ``[355]`` at -0.142
``ring_rst_n`` slow   -0.158                      2              ``u_ring_reset.release_stages[0]`` and ``[1]``
``ring_rst_n`` fast   -0.097                      2              the same
============== ====== =========================== ============== ========================================================

Setup at the 20 ns end stays above +26.4 ns in that run. With the releases counted from 1.0 ns after the edge at the
port, every removal is met, the worst at +0.068 ns at slow. A scratch netlist run, ``SOURCE_ROOT=COPY
DELAY_SIM_RUNS=test_mode_release CLK_PERIOD_NS=6.0 scripts/netlist_delay_sim.sh``, with a bench copy that releases
at 1.0 ns instead of 0 ns, passed at both corners with no check at any release. All scratch runs ran at commit
1c9c353.

The interface's window is at fault, not the layout. The layout meets the window that its constraints time, which
starts at the mean clock arrival, but the interface and the specification, each in section Resets, start it at the
edge at the port, up to 1.40 ns earlier. The timer and the netlist run agree on the flops, and the timer's derate
and uncertainty explain why it also finds ends that the SDF checks pass. Either the window's early end moves to
1.0 ns or more after the edge at the port, or the reset paths gain about 1 ns of delay in a new layout.

What failed or stays unchecked
------------------------------

``test_mode_release`` fails at the fast corner at both grades, so ``make delay-sim`` and ``make delay-sim-133``
now fail until the window or the layout changes. The run stays in the list as a known miss.

At the slow corner the SDF checks find nothing, although the timer puts 11 ends below zero. A release that reaches
a flop well before its clock edge passes the checks and lets that flop leave reset one edge early, which only the
bench's outputs could show. They were right in every run, but not every such flop was examined. The judge puts
recovery and removal at the synchronizers' own flops in a class that never fails, also in test mode, where those
flops are bypassed. None was reported at a release here.

The ``ring_clk`` edge after a release at the edge comes 50 ns after it, not 30 ns. The netlist runs take one seed.
The scratch runs (the port-edge constraints, the 1.0 ns constraints and the 1.0 ns bench) used copies in the
build folder and are not part of the repository.

Two probes in scratch copies showed that the new checks fail. With the bypass removed from ``reset_sync``, the test
failed on ``col_ready first rose 259 cycles after release in test mode, not 257`` at both releases. With the
clock's requested edge left out, it failed at 7.52 ns on ``rst_n not released at its planned point`` and
``released outside the test-mode window``, with the next edge 7.52 ns and 2.56 ns after the releases.

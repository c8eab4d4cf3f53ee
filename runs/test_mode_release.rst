Test-mode reset release at both ends of the window
==================================================

In test mode both reset synchronizers are bypassed, and a reset release is timed by the shift-mode constraints
as an input of its own clock. The interface first asked you to release ``rst_n`` no earlier than a rising edge of
``clk`` and at most 20 ns after it, with the next rising edge at least 30 ns after the release, and
``ring_rst_n`` likewise against ``ring_clk``. The bench test ``test_mode_release`` released both resets at each
end of that window, and at the edge the fast corner's netlist run drew recovery faults at three counter flops.
That finding moved the window. The interface and the specification, each in section Resets, now ask for the
release no earlier than 1.5 ns after the rising edge at the block's pin and at most 20 ns after it. The bench
releases at the new ends, a case keeps the release at the edge as a failing run, and the reset release report
now reads the clock arrival that the window's early end must cover.

The finding at the edge
-----------------------

At commit 1c9c353 the bench released ``rst_n`` at 2979.000 ns, at a ``clk`` edge. At the fast corner the release
reached ``RESET_B`` of three ``sg13g2_sdfrbpq_2`` flops 0.457 ns later and the edge reached their ``CLK`` 0.538 ns
later. The release thus came 81 ps (82 ps at ``[356]``) before the clock, inside the window between the recovery
limit of 87 ps and the removal limit of -73 ps, and the flop could leave reset at that edge or at the next. The
run at 7.52 ns gave the same flops and margins, since no period enters them. ``make delay-sim`` and ``make
delay-sim-133`` passed 9 of 10 runs each, and both failures were ``test_mode_release`` at fast::

   delay_sim: fast test_mode_release: timing fault recovery at u_test_counters.below_counts[355]$_DFF_PP0_, 1 times from 2979.538 ns, short by up to 6 ps
   delay_sim: fast test_mode_release: timing fault recovery at u_test_counters.below_counts[373]$_DFF_PP0_, 1 times from 2979.538 ns, short by up to 6 ps
   delay_sim: fast test_mode_release: timing fault recovery at u_test_counters.below_counts[356]$_DFF_PP0_, 1 times from 2979.539 ns, short by up to 5 ps

The cause lay in the window, not in the layout. The shift-mode constraints count every port budget, the reset
releases included, from the clock's mean arrival at the port registers, which is 1.403 ns after the edge at the
pin at slow and 0.585 ns at fast for ``clk``, and 0.486 and 0.205 ns for ``ring_clk``. The interface counted the
window from the edge at the pin. A scratch run of the reset release report at commit 1c9c353, with both reset
ports given a minimum input delay of 0 ns from the edge at the pin, put these removal ends below zero:

============== ====== =================== ============ ========================================================
Release        Corner Removal, worst (ns) Ends below 0 Worst ends
============== ====== =================== ============ ========================================================
``rst_n``      slow   -0.932              11           ``u_core_reset.release_stages[0]``, ``[1]`` at -0.737,
                                                       ``below_counts[373]``, ``[355]`` at -0.152
``rst_n``      fast   -0.404              85           the same, ``below_counts[373]``, ``[355]`` at -0.142
``ring_rst_n`` slow   -0.158              2            ``u_ring_reset.release_stages[0]`` and ``[1]``
``ring_rst_n`` fast   -0.097              2            the same
============== ====== =================== ============ ========================================================

Counted from 1.0 ns after the edge at the pin, every removal was met, the worst at +0.068 ns at slow, and a
scratch netlist run releasing at 1.0 ns passed at both corners. The window's early end therefore moved to
1.5 ns after the edge at the pin, which covers the latest mean arrival, 1.403 ns at slow.

The corrected window
--------------------

Interface stands for Interface of the rank-order gray-level matching unit, and Specification for Rank-order
gray-level matching unit: specification.

.. list-table::
   :header-rows: 1
   :widths: 40 36 24

   * - Change
     - Rule
     - Document, section
   * - ``test_mode_release`` releases each reset 1.5 ns and 20 ns after a rising edge of its own clock. The early
       end is one constant of the bench, ``TEST_RELEASE_EARLY_NS``
     - Release no earlier than 1.5 ns after a rising edge at the pin and at most 20 ns after it
     - Interface, section Resets; Specification, section Resets
   * - The test's window check and the check of the test-mode phase of ``resets`` both take 1.5 ns as the early
       end, where they took the edge itself
     - The same
     - Interface, section Resets
   * - ``clk`` is held low until exactly 30 ns after each release. ``ring_clk`` keeps its 50 ns period, so its
       next edge comes 48.5 ns after the release at 1.5 ns and 30 ns after the release at 20 ns
     - The next rising edge at least 30 ns after the release, and ``ring_clk`` at 20 MHz
     - Interface, sections Resets and Ports
   * - The plusarg ``+core_release_early_ns`` moves the early ``rst_n`` release. Only the failing case sets it
     - A release outside the window must show as a failing run
     - Interface, section Resets

The test-mode phase of ``resets`` still releases at the latest grid point within 20 ns, 18 ns after the edge at
6.0 ns and 15.12 ns at 7.52 ns, and ``ring_rst_n`` at 20 ns. Its check now holds these to 1.5 ns as well, and
none is earlier at either grade. The period sweep's other periods release ``rst_n`` at 14.10 ns (6.3 ns),
16.20 ns (6.6 ns) and 19.00 ns (7.0 ns). Any period up to 18.5 ns leaves that release at 1.5 ns or later.

Release points
--------------

The bench prints every release as follows (sign-off bench run at 6.0 ns)::

   test_mode_release: ring_rst_n released 1.500 ns after a ring_clk rising edge, next rising edge 48.500 ns after the release
   test_mode_release: rst_n released 1.500 ns after a clk rising edge, next rising edge 30.000 ns after the release
   test_mode_release: col_ready first rose 257 cycles after the release
   test_mode_release: ring_rst_n released 20.000 ns after a ring_clk rising edge, next rising edge 30.000 ns after the release
   test_mode_release: rst_n released 20.000 ns after a clk rising edge, next rising edge 30.000 ns after the release
   test_mode_release: col_ready first rose 257 cycles after the release

========================== ========== ===================== ===================== ==================================
Test                       Grade      ``rst_n`` (ns)        ``ring_rst_n`` (ns)   Runs
========================== ========== ===================== ===================== ==================================
``test_mode_release``      6.0 ns     1.5 and 20, next 30   1.5, next 48.5; 20,   sign-off bench, period sweep,
                                                            next 30               delay-sim
``test_mode_release``      7.52 ns    1.5 and 20, next 30   the same              sign-off bench, period sweep,
                                                                                  delay-sim-133
``resets``                 6.0 ns     18, next 30           20, next 30           sign-off bench, period sweep
``resets``                 7.52 ns    15.12, next 30        20, next 30           the same
========================== ========== ===================== ===================== ==================================

Results
-------

All runs below ran at commit f4bfb22. ``signoff run signoff/rank_match_166.toml --only bench --out
build/so166_bench`` passed 16 of 16 items in 54 s, and ``signoff run signoff/rank_match.toml --only bench --out
build/so133_bench`` passed 16 of 16 in 52 s. The run ``test=sweep_ring,then=test_mode_release`` passed at both
grades. ``make period-sweep`` passed all 120 runs, 12 runs at five periods from 6.0 to 7.52 ns and two seeds.

``make delay-sim DELAY_SIM_RUNS=test_mode_release`` and ``make delay-sim-133 DELAY_SIM_RUNS=test_mode_release``
passed at both corners. No timing check fired from 1 ns before to 60 ns after any of the four releases.

=================== ====== ======= ======== ============================================ ======
Run                 Corner Grade   Time (s) Timing checks seen in the run                Result
=================== ====== ======= ======== ============================================ ======
test_mode_release   slow   6.0 ns  4        74 at reset assertions                       PASS
test_mode_release   fast   6.0 ns  5        153 at reset assertions                      PASS
test_mode_release   slow   7.52 ns 5        187 at reset assertions, 3 at                PASS
                                            ``u_config_req_sync`` first stage
test_mode_release   fast   7.52 ns 5        21 at reset assertions, 2 at                 PASS
                                            ``u_status_ack_sync`` first stage
=================== ====== ======= ======== ============================================ ======

The checks at reset assertions and at the synchronizers' first stages fall in the classes that the runs list
without failing. The synchronizer rows at 7.52 ns come with configuration and status transfers, at 11.4 us and
later at slow and at 5.9 and 10.6 us at fast, away from every release.

The failing case
----------------

``make test-mode-release-case`` runs ``test_mode_release`` alone at the fast corner at 6.0 ns, in
``build/delay_sim/test_mode_release_case``, with ``+core_release_early_ns=0``. It expects exit 1 and the recovery
faults at the counter flops, and it passed at commit f4bfb22 in 6 s with the finding's faults::

   delay_sim: fast test_mode_release: timing fault recovery at u_test_counters.below_counts[355]$_DFF_PP0_, 1 times from 2979.538 ns, short by up to 6 ps
   delay_sim: fast test_mode_release: timing fault recovery at u_test_counters.below_counts[373]$_DFF_PP0_, 1 times from 2979.538 ns, short by up to 6 ps
   delay_sim: fast test_mode_release: timing fault recovery at u_test_counters.below_counts[356]$_DFF_PP0_, 1 times from 2979.539 ns, short by up to 5 ps
   delay_sim: fast test_mode_release: bench error: bench: rst_n released outside the test-mode window
   delay_sim: fast test_mode_release: FAIL (bench, timing faults), bench FAIL, 0 unknown output samples, 156 violations (3 faults, 0 synchronizer, 153 reset assertion, 0 power-up), reset to outputs 1.359 ns, 6 s

The bench's own window check fails there too. The case looks for the fault lines and the word ``timing faults``
in the verdict, so the bench error alone would not pass it.

The window in the timer
-----------------------

``make reset-release-timing`` now also reads, at each corner, the mean clock arrival at the port registers for
``clk`` and ``ring_clk`` as the constraints compute it, and the register that the constraints take as the
reference for their input delays, with its early and late arrival. It fails where the mean or the reference
register's arrival is later than 1.5 ns after the edge at the pin, since the interface's window then no longer lies
inside what the constraints time. It also fails where it cannot read them. At commit f4bfb22 it passed, with the
same release slacks as before (worst hold from ``rst_n`` +0.401 ns at slow and +0.151 ns at fast, from
``ring_rst_n`` +0.304 and +0.098 ns):

============ ====== ========= ========== ========= ==============================================
Clock        Corner Mean (ns) Early (ns) Late (ns) Reference register
============ ====== ========= ========== ========= ==============================================
``clk``      slow   1.403     1.333      1.473     ``u_reference_counters.delta[255]``
``clk``      fast   0.585     0.556      0.614     ``u_test_counters.below_counts[581]``
``ring_clk`` slow   0.486     0.462      0.511     ``u_control_crossing.ring_status[21]``
``ring_clk`` fast   0.205     0.195      0.215     ``u_ring_node.segment[14]``
============ ====== ========= ========== ========= ==============================================

``make reset-release-timing SPEED_GRADE=133`` gave the same figures. ``make reset-release-timing-case`` passed.
Its new part runs the report with the early end at 1.0 ns and expects exactly these two failures::

   FAIL slow: clk mean arrival at the port registers 1.403 ns, later than the window's early end of 1.000 ns
   FAIL slow: clk arrival at the reference register u_reference_counters.delta[255]$_DFF_P_/CLK 1.473 ns, later than the window's early end of 1.000 ns

============================================ =============================== ===============================
Item                                         Before (commit 1c9c353)         After (commit f4bfb22)
============================================ =============================== ===============================
Early release in ``test_mode_release``       0 ns, ``ring_clk`` next at 50   1.5 ns, ``ring_clk`` next at
                                                                             48.5
Window checks in the bench, early end        0 ns                            1.5 ns
``test_mode_release`` netlist run, fast      FAIL, 3 recovery faults, both   PASS, both grades
                                             grades
``test_mode_release`` netlist run, slow      PASS, both grades               PASS, both grades
Release at the pin's edge                    the bench test                  ``make test-mode-release-case``,
                                                                             fails as expected
Clock arrival against the window's early end not checked                     at most 1.473 ns, checked at
                                                                             1.5 ns
============================================ =============================== ===============================

What failed or stays unchecked
------------------------------

Nothing failed in these runs except the cases, which failed as expected. Only ``test_mode_release`` was run in
the netlist runs with delays. ``resets``, ``sweep_core``, ``sweep_ring`` and ``workload`` were not run again at
commit f4bfb22, although the bench change reaches ``resets`` only through its window check.

The early end leaves little room at the slow corner. The reference register's late arrival of ``clk``,
1.473 ns, is 27 ps inside 1.5 ns, and the mean 97 ps. A layout whose clock tree comes later fails the report,
and the window would then have to move again.

The report holds the mean and the reference register to the early end, since the constraints count from these
alone. Removal at each register against its own clock arrival is left to the timer's hold check, which times
the release from the reference register's early arrival, before 1.5 ns.

The check of the test-mode phase of ``resets`` against the new early end was seen to fail only in a scratch run,
``+test=resets +period_ns=31``, where the release comes 1.0 ns after the edge. The report's failure on
constraints without the mean arrival was seen in a scratch run with a copy of the shift-mode constraints that
removes ``at_mean_arrival``, which failed at both clocks and corners. Neither is a case of the repository.

At the slow corner the SDF checks find nothing at the releases. A release that reaches a flop well before its
clock edge passes the checks and lets that flop leave reset one edge early, which only the bench's outputs could
show. They were right in every run, but not every such flop was examined. The judge puts recovery and removal at
the synchronizers' own flops in a class that never fails, also in test mode, where those flops are bypassed. None
was reported at a release here. The netlist runs take one seed.

Two probes in scratch copies at commit 1c9c353 showed that the test's checks fail. With the bypass removed from
``reset_sync``, the test failed on ``col_ready first rose 259 cycles after release in test mode, not 257`` at both
releases. With the clock's requested edge left out, it failed at 7.52 ns on ``rst_n not released at its planned
point`` and ``released outside the test-mode window``.

Release 2.4's layout
--------------------

Release 2.4 gates most registers, clocks the counters in blocks and builds the tree of ``clk`` from inverters as
well as buffers. The mean ``clk`` arrival at the registers fell from 1.403 to 1.284 ns at slow and from 0.585 to
0.560 ns at fast, so the release of ``rst_n`` at the clock edge at the pin meets each flop at another point of its
clock. Two layouts of the release were read with the case's command, ``+core_release_early_ns=0`` at 6.0 ns.

=============================================== ====== ========================================================
Layout                                          Corner Release at the edge
=============================================== ====== ========================================================
Commit 1937f28, upper counters held as          slow   0 faults, 173 violations at reset assertions
complements                                     fast   0 faults, 82 violations at reset assertions
Release 2.4's layout, every counter holding     slow   0 faults, 173 violations at reset assertions
the count below                                 fast   12 recovery faults at 10 flops, short by 1 to 11 ps
=============================================== ====== ========================================================

On the first layout the release reached every test counter flop 0.080 to 0.791 ns after its clock edge at fast, by
scratch copies of the SDF with every counter flop's removal limit raised, and the case found no fault to show.
Commits 5824df7 to 6ac2d2d made it plant a removal limit of 0.3 ns at one counter flop instead. Release 2.4's
layout, in which the upper counters hold the count below themselves and about 800 inverters left the netlist, puts
the edge release inside the recovery window of ten flops again at fast, twelve faults in all::

   delay_sim: fast test_mode_release seed 1: timing fault recovery at u_test_counters.g_block[11].counts[47]$_DFF_PP0_, 1 times from 2979.508 ns, short by up to 1 ps
   delay_sim: fast test_mode_release seed 1: timing fault recovery at u_test_counters.g_block[8].counts[21]$_DFF_PP0_, 1 times from 2979.514 ns, short by up to 11 ps
   delay_sim: fast test_mode_release seed 1: timing fault recovery at u_column_intake.row_open$_DFFE_PP0P_, 1 times from 2979.544 ns, short by up to 3 ps
   delay_sim: fast test_mode_release seed 1: FAIL (bench, timing faults), bench FAIL, 0 unknown output samples, 130 violations (12 faults, 0 synchronizer, 118 reset assertion, 0 power-up)

The faults fall on four test counter flops and six row-tracking flops of the intake, ``row_open`` and five bits
of ``row_remaining``. The case therefore runs the
hand-off SDF unplanted again, as in section The failing case, and the planted generator was removed. The window's
early end at 1.5 ns stays needed, and the releases at 1.5 and 20 ns drew no fault in the netlist runs of the
release (runs/release_2_4.rst).

The case depends on the layout. A later tree that brings every flop's clock before the edge release, as the first
layout above did, would leave it without a fault to show, and it would then need a planted limit again.

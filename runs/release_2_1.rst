Release 2.1
===========

Release 2.1 signs off the 166 MHz grade on release 2.0's layout. The RTL and the layout are release 2.0's. The
testbench now takes every wait that reaches a check from its own windows and the period that it runs at. Release
1.1's bench, which release 2.0 kept unchanged, failed three of its twelve runs at 6.0 ns although every word that
it read was right (``runs/bench_at_166.rst``). The sign-off figures below come from one clean checkout of commit
6d3d3c0, in which ``make signoff`` rebuilt the layout from the RTL and ran both sign-offs and the project's checks,
with both release bars run beside it in the same checkout.

The layout
----------

No input of the layout changed in a way that moves it. The clean checkout's final DEF has the checksum
a177940960e859518b0c9620091f93ef, the same as the release 2.0 build of commit a1e4f91. The flow's list of speed
grades is now read from the grade table in ``constraints/grades.tcl`` alone, by ``scripts/speed_grades.py``, where
``flow/views.tcl``, the fill-timing and hand-off rules and ``GRADE_CONFIGS`` each had their own copy. A rebuild
with ``make -B gds`` at commit 30770c9 gave the same netlist and the same DEF at every stage, and the views, the
fill-timing slacks and both interface reports came out byte-equal. ``flow/cts.tcl`` no longer says that the
memories run about a nanosecond ahead. No run measured that. The final stage reports a lead of 0.638 to 0.833 ns
at slow and 0.219 to 0.328 ns at fast (``report_memory_leads``), as the specification states.

Bench waits
-----------

The bench's model trusts a status read only once ``CONVERGE_NS`` (500 ns) plus ``status_age_ns`` have passed since
the last configuration update or reset release, and the rows run limited a time in columns. The three failing
runs reached those times through counts of core cycles, ring cycles or fixed ns. Each wait now follows from the
windows and the running period. No window, bound or expected word changed (commits 4be5886 and d64e55b).

.. list-table:: Changed waits
   :header-rows: 1
   :widths: 22 38 40

   * - Wait
     - Before
     - After
   * - Settled status read (``ring``, ``sweep_ring`` and every ``expect_status``)
     - two drains of 32 ``clk`` cycles, then ``status_age_ns`` + 10 ns
     - also until ``CONVERGE_NS`` + ``status_age_ns`` after the last update or release of either reset
   * - Status read in the init sequence (``round_status``)
     - 1300 ns after the core release
     - the same settled time
   * - Ring write inside a row (``rows``)
     - row of 40, the write must end by position 30
     - the row is long enough at the running period for the write from position 6 plus the interface's 0.5 us,
       and the check states in columns of the period that the word reaches the core before the row's last
       column
   * - Ring writes and ring resets inside a row (``round_mid_row``, ``round_rows``, ``resets``)
     - row position only
     - the same rule in columns of the period, in addition

.. list-table:: The three runs before and after, seed 1
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Figure
     - 7.52 ns before
     - 7.52 ns after
     - 6.0 ns before
     - 6.0 ns after
   * - ``rows``: position at the end of the write, row length
     - 28 of 40
     - 28 of 40, in the core by 35
     - 33 of 40, fails
     - 33 of 46, in the core by 41
   * - ``ring``: capture after the update at the fifth edge
     - 1050 ns
     - 1050.0 ns
     - 950 ns, fails
     - 1050.0 ns
   * - ``sweep_ring``: earliest capture after a ring release
     - 1025.0 ns
     - 1025.0 ns
     - 975.7 ns, 25 of 90 fail
     - 1025.0 ns
   * - ``round_status``: read in the init sequence after the release
     - 1300 ns and the next edge
     - 1069.6 ns
     - 1300 ns and the next edge
     - 1071.7 ns

The update in ``rows`` still lands in mid-row at both grades, so the run still shows that a row keeps the length
latched at its start.

Test-mode reset release
-----------------------

The specification and the interface, each in its section Resets, now state how a reset is released in test mode.
Test mode is specified for scan at the 50 ns shift clock, and the shift-mode constraints time a release there
with a 20 ns input delay against the reset's own clock. A release therefore comes no earlier than a rising edge of
its clock and at most 20 ns after it, and the next rising edge follows at least 30 ns after the release. At a
functional ``clk`` period the tester holds ``clk`` low from the falling edge before the release until then.

The bench's test-mode phase in ``resets`` releases both resets so, at the least time the rule allows (commit
d64e55b). The clock generator leaves out rising edges of ``clk`` on its own grid, so every later edge keeps its
place::

   test mode: rst_n released 18.00 ns after a clk rising edge, next rising edge 30.00 ns after the release

``ring_rst_n`` is released 20 ns after a ``ring_clk`` edge. ``rst_n`` is released 18 ns after a ``clk`` edge at
6.0 ns and 15.12 ns after one at 7.52 ns, the latest points within 20 ns that keep the clock grid.

``make reset-release-timing`` (commit 773dbb5, ``runs/reset_release_shift.rst``) times the release on the hand-off
netlist and parasitics in shift mode. The path from ``rst_n`` through the synchronizer bypass to the enable of
``u_reference_counters.u_count_gate.u_cell`` takes 3.404 ns after the input delay, with +25.042 ns of setup slack
at slow and +1.484 ns of hold at fast. The worst release of ``ring_rst_n`` has +28.307 ns of setup slack at slow
and +0.132 ns of hold at fast. The sign-off's own shift-mode report reads +25.243 ns for the count gate's path on
its own extraction. With the release as stated, the netlist runs with delays at 6.0 ns pass at both corners
(section Sign-off).

Reset on a clock edge
---------------------

At 6.6 ns ``sweep_ring`` had lowered ``rst_n`` at the instant of a ``clk`` rising edge (816080.1 ns) and failed
with "col_ready or pix_valid high during core reset". A probe showed that the bench's edge check ran in that
instant after ``rst_n`` had fallen but before the asynchronous reset had cleared the output flops. ``col_ready``
was 0 one picosecond, 1 ns and one period later, so the unit cleared its outputs as the interface asks, and the
bench sampled too early. No design fault was found and the RTL is unchanged.

Each edge check now reads its reset through a copy that takes the change only after the instant's processes have
run (commit 7fc62ae). A reset asserted at any instant is therefore checked from the first edge after it. The check
1 ns after an assertion stays, and the netlist build keeps the interface's 5 ns. The ``resets`` run now asserts
``rst_n`` exactly on a ``clk`` rising edge, once with ``col_ready`` high and once with ``pix_valid`` high, and the
``ring`` run asserts ``ring_rst_n`` exactly on a ``ring_clk`` rising edge with ``ring_out`` high. With the old
sampling all three cases fail at every period from 6.0 to 7.52 ns, and with the new one they pass at both grades.

Mutant 91
---------

The new ``release_in_transfer`` case, run after ``review``, writes a configuration word while the core is in reset,
releases the core in the second ring period of the transfer that carries the word, and expects the first status
word to carry that word exactly (commit d6fff35). It follows the case in ``runs/mutant_proofs.rst``, with the word
``0x00010015`` first and two random words after it. The unchanged crossing passes at 6.0, 6.3, 6.6, 7.0 and
7.52 ns. The crossing with mutant 91's patch fails all three of the case's words at each period, reading
``00010400`` where ``00010015`` is expected. The patch is also planted as a fault of both configurations (below).

The sign-off's mutant draw is the same at both grades. With the new bench it catches 30 of 30 mutants drawn over
all modules and 19 of 20 in control logic at 7.52 ns and at 6.0 ns, where release 2.0's bench caught 18 of 20 at
7.52 ns. Every mutant that the old bench caught is still caught, and mutant 91 is added. Mutant 98
(``access_write`` of reference bank 2 without its reset) is the only survivor, and ``make mutant-proofs`` proves it
unable to change any output of the bank from reset. Mutants 9, 26, 93 and 104 are proved equivalent by the
sign-off, and 96 is set aside by its rule for a RAM's idle pins.

Planted faults
--------------

Both configurations plant four faults, each a patch under ``tests/cases/`` that must fail the bench. Two are new
in this release, and mutant 91 joins them. The table counts the bench runs that fail, from the sign-off's faults
check (commit b6859bc, ``--only bench,faults``) against release 2.0's bench (commit 45c4c07).

.. list-table:: Bench runs that fail with each fault
   :header-rows: 1
   :widths: 30 35 9 9 9 8

   * - Fault
     - Change
     - 2.0 bench, 7.52 ns
     - 2.0 bench, 6.0 ns
     - 2.1 bench, 7.52 ns
     - 2.1 bench, 6.0 ns
   * - ``bank_collision_read``
     - a bank reads the bin that its write port writes at the same edge
     - 12
     - 12 (9 that pass without it)
     - 12
     - 12
   * - ``config_request_late``
     - the configuration request rises 15 ring edges after its word is loaded, so an update reaches the core
       0.82 to 1.72 us later instead of within 0.5 us
     - 10
     - 11 (8)
     - 10
     - 10
   * - ``row_length_unlatched``
     - the row position is compared with the live row length, so a mid-row change applies at once
     - 6
     - 8 (5)
     - 6
     - 6
   * - mutant 91
     - ``config_ack_sync`` held at 1 in the term that drops the configuration request
     - 0
     - 3 (0)
     - 1
     - 1

Without a fault the release 2.1 bench passes all twelve runs at both grades. Every run that failed a fault with the
old bench, and passed without it, fails it with the new one, at both grades. ``row_length_unlatched`` fails the rows run directly at both grades now,
where at 6.0 ns that run failed on its own write window before.

Period sweep
------------

``make period-sweep`` runs each of the twelve bench runs at 6.0, 6.3, 6.6, 7.0 and 7.52 ns from seeds 1 and 2.
Release 2.0's bench failed 16 of the 120: ``rows`` and ``ring`` from 6.0 to 6.6 ns, ``sweep_ring`` at 6.0 ns on the
status window, and ``sweep_ring`` at 6.6 ns on the reset at a clock edge. The release 2.1 bench passes all 120
(commit 6d3d3c0, 45 s), and the sweep now runs in ``make signoff``. ``make period-sweep-case`` shows the sweep
failing on a copy with the bank collision fault.

============================================= ======== ======== ======== ======== ========
Run                                           6.0      6.3      6.6      7.0      7.52
============================================= ======== ======== ======== ======== ========
``rows``, release 2.0 bench                   fail     fail     fail     pass     pass
``ring``, release 2.0 bench                   fail     fail     fail     pass     pass
``sweep_ring``, release 2.0 bench             fail     pass     fail     pass     pass
Every other run, release 2.0 bench            pass     pass     pass     pass     pass
Every run, release 2.1 bench                  pass     pass     pass     pass     pass
============================================= ======== ======== ======== ======== ========

Each cell holds for both seeds.

Crosstalk estimate
------------------

The sign-off reads no crosstalk, and neither does the router's plain aim on which the flow closes.
``make crosstalk-estimate`` reads the final layout at 6.0 ns and the slow corner with the router's coupling
estimate alone, without its extra share on data delays (``runs/crosstalk_estimate.rst``). These figures are the
router's estimate and bound no check.

====================== ======================= ==========================
Group                  Plain reading (ns)      Coupling estimate (ns)
====================== ======================= ==========================
Register to register   +0.490                  -1.018
Memory to register     +0.649                  +0.629
Input to register      +0.777                  +0.567
Register to output     +1.175                  +1.017
Register to memory     +3.531                  +3.309
====================== ======================= ==========================

Both columns read the sign-off's own parasitics of the 166 MHz grade, and the plain reading matches the sign-off's
+0.491 ns. With the coupling estimate, register to register falls below zero on 105 ends, with a sum of -30.0 ns.
The worst is ``u_column_intake.test_event_level[2]`` to ``u_test_counters.delta[133]``, one of the long, weakly
driven nets into the counters' delta stage. The README lists this as a risk of the 166 MHz grade.

Sign-off
--------

``make signoff`` ran on a clean clone of commit 6d3d3c0. It rebuilt the layout from the RTL, and the final DEF has
the checksum a177940960e859518b0c9620091f93ef, release 2.0's. Every hand-off view equals release 2.0's byte for
byte (``build/handoff/MANIFEST`` of both builds), except the GDS, whose records differ only in the dates of the
library and its cells. ``make signoff-release`` and ``make signoff-release-166`` ran beside it in the same clone.
The lock check had nothing to compare there, because the clone has no lock beside it, and ``signoff lock`` passes
in the working tree.

======================== ======================== ========================
Figure                   ``rank_match`` (7.52 ns) ``rank_match_166`` (6.0)
======================== ======================== ========================
Verdict                  SIGNOFF PASS, 30 checks  SIGNOFF PASS, 30 checks
Release bars             SIGNOFF PASS             SIGNOFF PASS
Setup, slow              +1.418 ns                +0.491 ns
Hold, fast               +0.071 ns                +0.071 ns
Bench                    12 of 12 runs            12 of 12 runs
Coverage, lines          450 of 450               450 of 450
Coverage, branches       185 of 185               185 of 185
Mutants, all             30 of 30                 30 of 30
Mutants, control         19 of 20                 19 of 20
Netlist runs             24 of 24                 24 of 24
Planted faults           4 of 4                   4 of 4
IR drop, worse rail      0.062% (0.745 mV)        0.077% (0.929 mV)
Power, typical workload  74.1 mW                  92.4 mW
======================== ======================== ========================

The verdict lines of the two runs in ``make signoff``::

   SIGNOFF PASS rank_match: 30 passed; not applicable: lock, frozen, rebuilt, levels
   SIGNOFF PASS rank_match_166: 30 passed; not applicable: lock, frozen, rebuilt, levels

and of the 6.0 ns run's function checks::

   PASS  coverage     3 of 3 items passed, 135 s
   PASS  bench        16 of 16 items passed, 265 s
   PASS  gatesim      24 of 24 items passed, 353 s
   PASS  mutants      2 of 2 items passed, 480 s
   PASS  faults       4 of 4 items passed, 67 s

The layout, timing, power and IR figures are release 2.0's, as the layout is. The netlist runs are the sign-off's
own, every bench run on the synthesized and the final netlist from three random starts and from all ones.

``make signoff`` passed all 40 of its checks in 95 minutes on 15 cores, with the release bars running beside it.
Among them are the kit's density deck (all but TM2.c, the chip's layer), the fill timing at both grades (+0.467 ns
at 6.0 ns and +1.307 ns at 7.52 ns with grounded fill), the scan shift of all nine chains, the four-state reset
check, the random-start runs (9 of 9) and crossing-injection runs (10 of 10) at each grade, the hand-off and its
checks, the timing-model check (921 arcs), the interface report at both periods, the netlist runs with delays at
both periods (8 of 8 each, at slow and fast), the mutant proofs (mutant 98 proved in 587 s), mutant 91's port
check, the reset release report and the period sweep, each planted case failing as designed.

=============================== ============================ ============================
Project check                   Release 2.0 (a1e4f91)        Release 2.1 (6d3d3c0)
=============================== ============================ ============================
``random-start`` at 6.0 ns      6 of 9 runs                  9 of 9
``crossing-injection`` at 6.0   6 of 10 runs                 10 of 10
``delay-sim`` at 6.0 ns         5 of 8 runs                  8 of 8
``make signoff``                32 of 35 checks              40 of 40
=============================== ============================ ============================

``signoff/pending`` now holds only the density deck's TM2.c row.

What was not run or is open
---------------------------

- ``ring_out`` falls 1.226 ns after ``ring_rst_n`` on the netlist at the slow corner, later than the 1 ns that
  the bench allows it in every build. The interface states no time for it, so the ring-edge case stays out of the
  netlist runs and this path is not checked in a delay simulation.
- ``release_in_transfer`` counts the crossing's handshake schedule, which late synchronizer edges move, so it is
  not among the crossing-injection runs or the netlist runs.
- The test-mode release is tested only at the latest point within 20 ns of its edge that keeps the clock grid,
  not at 20 ns exactly or at the edge itself.
- The crosstalk estimate is the router's model alone. Hold and the fast corner were not read with it.

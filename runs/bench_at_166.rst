Bench at 6.0 ns: the three failing runs
=======================================

At 6.0 ns the sign-off bench fails three of its twelve runs, all of which pass at 7.52 ns. Each of the three was
built outside the repository with the sign-off's own build options, on commit f540bae (the RTL and the bench
are unchanged at 60f5804), and run one at a time at 6.0 ns, at 7.52 ns and at periods in between. A probe bound
into ``rank_match`` in that scratch build timed both crossings at the ports of ``u_control_crossing``, and a
scratch copy of the bench printed its spans and read times. The repository's bench and RTL were not changed.
The scratch runs reproduce the sign-off logs line for line. All three failures come from the bench.

.. list-table:: Failing runs, clk at 6.0 ns against 7.52 ns (runs with seed 1)
   :header-rows: 1
   :widths: 17 29 16 16 10 12

   * - Run
     - Bench check that fails
     - At 7.52 ns
     - At 6.0 ns
     - First failing period
     - Verdict
   * - ``rows``, then ``round_rows``, ``round_mid_row``
     - ``run_rows`` wants the row of 40 open at position 30 or less once ``ring_write`` ends
     - position 28
     - position 33
     - 6.7 ns
     - bench
   * - ``ring``, then ``round_status``
     - ``settled_status`` after an update at the fifth edge after a ring reset must be exact
     - capture 1050 ns after the update
     - capture 950 ns after the update
     - 6.95 ns
     - bench
   * - ``sweep_ring``
     - ``settled_status`` in ``sweep_point`` after each ring reset must be exact
     - capture 1025.0 ns or more after the release
     - 25 of 90 captures 975.7 to 998.9 ns after it
     - 6.1 ns
     - bench

Row length run
--------------

In ``rank_match_tb``, task ``run_rows`` waits until the row of 40 reaches position 6, calls ``ring_write`` and
then fails unless ``row_open`` holds and ``row_position`` is at most 30. The write lasts 34 ``ring_clk`` cycles
whatever the core clock, 1672.3 ns in the 6.0 ns run (from 58881.0 to 60553.3 ns). At full rate a column takes
10 cycles, 60 ns instead of 75.2 ns, so 27 columns pass during the write instead of 22, and the write ends at
position 33 instead of 28. The limit is a column count while the write is a fixed time, so the check holds down
to 6.8 ns (position 30) and first fails at 6.7 ns (position 31). The update still lands inside the row. The ring
took word 10018 at 60528.3 ns, the core copy changed at 60645.0 ns, and position 39 of the row of 40 was
transferred at 60861.0 ns, after which the next row closed at position 23. Every output matched the bench's
expectation, so the design kept the row's latched length as the interface specification, section Rows, asks.

Ring run
--------

Task ``run_ring`` releases ``ring_rst_n`` at 202753.3 ns and loads configuration 0 at the fifth edge, 202978.3 ns.
Function ``config_update`` lets the core hold the old word until ``CONVERGE_NS`` (500 ns) after an update, here
203478.3 ns. Function ``check_status`` counts a read as exact only if a single word was held between the capture
less ``status_age_ns`` (500 ns in the sign-off build) and the capture less ``status_lag_ns`` (3 Tr + Tc, 156 ns
at 6.0 ns). A read is therefore exact only if the capture comes more than 1000 ns after the update, which on the
ring grid means 1050 ns. The task reaches the capture through ``drain`` twice, once before ``expect_status`` and
once inside ``settled_status``, each 32 clk cycles (latency plus 8), then waits ``status_age_ns`` + 10 ns and
the next ring edge. The two drains took 474.1 ns at 7.52 ns but 381.7 ns at 6.0 ns, so the capture came 1050 ns
after the update at 7.52 ns and 950 ns after it at 6.0 ns (at 203928.3 ns, whose window from 203428.3 to
203772.3 ns still meets the old word). The drains must last more than about 440 ns, which the 64 cycles give
only above 6.9 to 7.0 ns, depending on the clock phase. The word read, 26740000, is the expected one, and the
core copy took word 0 at 203295.0 ns, 316.7 ns after the update. The ``round_status`` part passes.

Ring reset sweep
----------------

Task ``run_sweep`` calls ``sweep_point`` at 90 points with a ring reset and at 90 with both resets, moving the
reset 6.71 ns later at each point after an update. At a release of ``ring_rst_n`` the bench holds every
configuration span until ``CONVERGE_NS`` after the release, so a read is exact only if it is captured more than
1000 ns after the release. ``sweep_point`` then idles ``QUIET_EDGES`` + 2 ring cycles, ending 250 to 300 ns
after the release, and ``settled_status`` drains 32 clk cycles and waits 510 ns before the next ring edge. The
32 cycles and 510 ns come to about 750 ns at 7.52 ns but 696 to 702 ns at 6.0 ns, which straddles 14 ring
cycles, so for some clock phases the capture moves one ring cycle earlier. At 7.52 ns every capture comes 1025.0
ns or more after its release. At 6.0 ns 25 of the 90 ring-reset points capture between 975.7 and 998.9 ns after
it and fail. Point 0, for example, released at 4329.4 ns and captured at 5328.3 ns, which the log reports at
6953.3 ns. The sign-off bench stops at 20 errors, so its log shows 20. The both-resets points also wait for the
init sequence and never fail. The window is narrow in period, since the run passes from 6.15 ns to 7.52 ns and
fails 15 points at 6.1 ns and 43 at 5.95 ns. Every status word read matched the expected one.

Crossing times and crossing checks
----------------------------------

The probe measured the time from each change of the ring's configuration to the core copy ``core_config``, and
from each change of the core's status word to ``ring_status``, counting from the release after a reset. The
simulation has no late synchronizer edges, so the figures compare with the plain schedule in Rank-order
gray-level matching unit: specification, section Control ring and crossings, and with the interface
specification's 0.5 us and 0.6 us from its section Control ring.

.. list-table:: Measured crossing times at 6.0 ns (scratch build, seed 1)
   :header-rows: 1
   :widths: 34 33 33

   * - Run
     - Largest update to core copy
     - Largest status change to ring copy
   * - ``ring``
     - 316.7 ns (37 updates)
     - 337.3 ns (944 changes)
   * - ``rows``
     - 316.7 ns (38 updates)
     - 337.3 ns (1,674 changes)
   * - ``sweep_ring``, all 180 points
     - 316.7 ns (208 updates)
     - 337.3 ns (1,220 changes)
   * - ``ring`` at 7.52 ns, for comparison
     - 322.0 ns
     - 334.7 ns
   * - Bound at 6.0 ns, plain schedule
     - 7 Tc + 6 Tr = 342.0 ns
     - 7 Tr + 6 Tc = 386.0 ns
   * - Bound with one late edge at each pass
     - 10 Tc + 8 Tr = 460.0 ns
     - 10 Tr + 8 Tc = 548.0 ns
   * - Interface
     - 500 ns
     - 600 ns

The crossing checks ran in the simulator with random start states, as the crossing-injection target runs them,
at 6.0 ns for ``ring`` and ``sweep_ring`` at seeds 1 and 2. They reported no crossing fault in any run. The
``ring`` runs saw 2,921 and 2,929 late synchronizer edges, no torn capture, 34 configuration words and 255 and
253 status words checked, and failed only the same settled read. The ``sweep_ring`` runs stop at 20 bench errors
after 252.5 us, so they were also run from the scratch copy without that stop. Over all 180 points they saw
16,778 and 16,676 late edges, no torn capture, 170 and 181 configuration words and 630 and 633 status words
checked. With the checks ``status_age_ns`` becomes 548.0 ns, so a read needs 1048 ns after the release and 41 of
the 90 ring-reset points fail the same bench check, all on the configuration echo. At 7.52 ns both runs pass
with the checks at seed 1.

Verdict and what stays open
---------------------------

No design fault was found. The configuration and status reach the other side well inside the interface's
bounds at 6.0 ns, and every word the bench read was right. The three runs fail because the bench's waits are
fixed in ring cycles, in core cycles or in ns while its own model needs a capture more than ``CONVERGE_NS`` +
``status_age_ns`` after the last update or release, and a row length in columns. The bench is locked, so these
rows stay pending against the bench.

The scan also showed one other failure. At 6.6 ns ``sweep_ring`` reported "col_ready or pix_valid high during
core reset" at 816080.1 ns, where ``sweep_point`` lowers ``rst_n`` on the same instant as a clk rising edge. The
task keeps only the release clear of a clock edge. This run passes at 6.0 ns and the race was not examined
further. The crossing checks were not run at 6.0 ns for the ``resets``, ``sweep_core`` and ``random`` runs, and
the scratch measurements have no late synchronizer edges. No netlist or layout timing entered these runs.

Release 2.1
-----------

Release 2.1 took the bench out of the lock and mended each of these waits, and the reset at a clock edge, at their
causes (``runs/release_2_1.rst``). The three runs pass at both grades there, with every window unchanged.

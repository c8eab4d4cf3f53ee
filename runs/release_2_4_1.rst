Release 2.4.1
=============

Release 2.4.1 keeps release 2.4's RTL, constraints, flow and layout, and is the first release whose one run of
``make signoff`` on one commit passes every check with the lock judged. It also reads the block's power with no
column flowing and with the core held in reset, at both grades, on release 2.4's final netlist and parasitics.
The figures below come from one clean checkout of commit c100ebe, cloned beside the lock so that the sign-off
judges it, in which ``make signoff`` rebuilt the layout from the RTL and ran both sign-offs and the project's
checks, followed by both release bars on the same build. Later commits change documents, raise mutant 104's
read proof to a limit of twice its time in this run, and let the power-state table take two helpers from the
breakdown script, after which its case and its table on the release layout were run again.

The release run
---------------

``make signoff`` passed all 53 of its checks in 184 minutes, among them both grades' whole sign-off runs, which
judged the lock and passed it, and the new ``power-states`` and ``power-states-case``. Both release bars
(``make signoff-release`` and ``make signoff-release-166``) then ran on the same build. From the run::

   SIGNOFF PASS rank_match: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS rank_match_166: 31 passed; not applicable: frozen, rebuilt, levels
   lock: 0 of 12 locked files are missing or changed
   53 passed, 0 failed
   SIGNOFF PASS rank_match: 31 passed; not applicable: frozen, rebuilt, levels   (--release)
   SIGNOFF PASS rank_match_166: 31 passed; not applicable: frozen, rebuilt, levels   (--release)

Release 2.4's run listed the lock as not applicable, because its checkout did not stand beside the lock, and so
judged 30 checks; this one judged 31. The density deck's run stays open on the TopMetal2 density row, which
``signoff/pending`` lists as the chip's (SIGNOFF PARTIAL with ``drc`` open, as in every release).

Every figure of the sign-off and of the project's checks equals release 2.4's: setup +0.625 and +1.450 ns, hold
+0.041 ns, power 76.98 and 61.79 mW, IR drop 0.063% and 0.050%, the crosstalk estimate's worst setup +0.233 ns
at slow and 6.0 ns with no end below zero, grounded fill +0.132 and +1.089 ns, 40 hold buffers, reset output
delays at most 4.274 ns, 28 of 28 netlist runs at each grade and 120 of 120 runs of the period sweep. The
README's table was read against the run. Two of its figures were stale and now follow the run: the hand-off SDF
holds 226,105 delay arcs and 54,554 timing checks at each corner (the README gave release 2.3's 238,222 and
54,294), and the floorplan check prints 52.5% (the README gave 52.4%).

The clean checkout's final DEF is 75a7929503e98ce573e5167e3714b0ff, release 2.4's. Its hand-off folder equals
release 2.4's file for file by SHA-256, except the GDS, whose records differ only in the time stamps of the
library and of its 309 structures.

Proof time limits
-----------------

Each proof row of the mutant list now has a limit of at least twice its time in release 2.4's release run, with
the times written above the row. The proofs still run four at a time.

=================== ============ ======================= ============== ===============
Row                 Limit (s)    Release 2.4 run (s)     Alone (s)      This run (s)
=================== ============ ======================= ============== ===============
``mutant_98``       5,400        out of time at 1,802    1,005          884
``mutant_106``      2,700        678                     470            327
``mutant_96_read``  7,200        3,339                   1,658          1,743
``mutant_104_read`` 7,800        3,734                   1,756          3,992
=================== ============ ======================= ============== ===============

Power with no column flowing and in reset
-----------------------------------------

The sign-off's own power check reads both states, through an analysis configuration for each grade
(``signoff/rank_match_states.toml`` and ``signoff/rank_match_166_states.toml``), which is no release
configuration. Each runs an own bench of the block (``tests/cases/power_states_tb.sv``) on the final netlist at
the grade's period, with the extracted parasitics at the typical corner in functional mode, and reads one window
of that run, named by the figures that the bench prints. The bench resets both domains, writes the workload's
configuration over the ring (row length 1,024, rounding down), streams one row of uniform random pixels at the
full column rate and drains it, and then waits and asserts ``rst_n``:

============ ========================================================================================
Window       Stretch of the run
============ ========================================================================================
``stream``   From the transfer of column 200 of the row to that of column 800, at full rate
``idle``     2,000 ``clk`` cycles, from 200 cycles after the last output left, with ``col_valid`` low,
             ``pix_ready`` high and the column bus holding the last column
``reset``    2,000 ``clk`` cycles, from 200 cycles after ``rst_n`` fell, with ``ring_rst_n`` high
============ ========================================================================================

``make power-states`` runs the six windows, breaks each down with the script of ``make power-breakdown``, which
takes the layout's figures from the grade's whole sign-off run after checking that both read the same final DEF,
and tabulates them by unit with the workload's run. The table fails where a window is missing, the power check
did not pass, or the runs read different layouts. ``make power-states-case`` shows it failing on an idle run that
was read without its window. Both are part of ``make signoff`` and ran in the release run::

   power-states: 133: workload 61.793 mW over the whole run
   power-states: 133: stream 72.945 mW over 18548 to 63668 ns
   power-states: 133: idle 4.413 mW over 82693 to 97733 ns
   power-states: 133: reset 35.197 mW over 99237 to 114277 ns
   power-states: 166: workload 76.981 mW over the whole run
   power-states: 166: stream 91.385 mW over 15507 to 51507 ns
   power-states: 166: idle 5.490 mW over 66687 to 78687 ns
   power-states: 166: reset 44.076 mW over 79887 to 91887 ns
   power-states: every state of 2 grade(s) read over its window on one final DEF

================================ ========= ========= ========= ========= ========= ========= ========= =========
Unit (mW)                        Workload  Stream    No column In reset  Workload  Stream    No column In reset
                                 6.0 ns    6.0 ns    6.0 ns    6.0 ns    7.52 ns   7.52 ns   7.52 ns   7.52 ns
================================ ========= ========= ========= ========= ========= ========= ========= =========
Eight banks with their memories  35.11     42.43     0.00      4.70      28.24     33.85     0.00      3.75
History memory                   4.56      5.44      0.00      0.00      3.67      4.34      0.00      0.00
Coarse counters, both images     21.28     26.00     0.02      15.24     17.05     20.74     0.02      12.16
Intake                           5.33      5.67      2.11      8.18      4.25      4.53      1.69      6.52
Rank, search and output stage    1.33      1.48      0.25      1.46      1.06      1.18      0.20      1.16
Crossings and ring               0.52      0.52      0.54      0.53      0.44      0.44      0.45      0.44
Clock tree buffers and gates     8.71      9.73      2.56      13.97     6.97      7.77      2.05      11.16
Hold and port buffers            0.15      0.11      0.00      0.00      0.12      0.09      0.00      0.00
Total                            76.98     91.39     5.49      44.08     61.79     72.94     4.41      35.20
================================ ========= ========= ========= ========= ========= ========= ========= =========

With no column flowing only the port gate stays open of the 64, because its enable is ``col_ready``, which stays
high while the unit waits. At 7.52 ns the 133 ungated ``clk`` flops with the buffers of the clock root draw
2.07 mW and the port register's branch 1.90 mW of the 4.41 mW, and the ring's flops and the crossings most of the
rest. The memories draw leakage alone. In reset every gate but the two delta gates opens, as the specification
states, so 4,213 of the 4,977 ``clk`` flops are clocked with steady data. The counters' count stages then draw
12.1 mW and the tree 11.2 mW, and the figure reaches 57% of the workload's at both grades. The memories are not
accessed in either state.

The stream window reads 18% above the workload's figure at both grades, because the workload's figure averages
its run's start-up, configuration and drain with the two rows, and its second row is a gradient.

No design change is made in this release. Two figures point at one:

- In reset, the gates open for the whole assertion. Keeping them shut while ``rst_n`` is asserted would bring the
  reset figure near the idle one, about 31 mW less at 7.52 ns and 39 mW less at 6.0 ns. The gates open in reset
  so that a simulation that starts in reset loads every gated register (specification, section Scan and clock
  gating), so such a change needs the four-state reset check and the netlist runs from random starts to show that
  no unloaded register reaches an output.
- With no column flowing, the port register's branch is 43% of the figure. Its gate cannot take ``col_valid``,
  because the column feed leaves 1.87 ns after the input delay at 6.0 ns (specification, section Timing
  budgets), so this part stays unless the feed's budget changes.

Documents
---------

The integration notes' Power section gives the three states by unit at both grades and says what a waiting or
reset unit draws, and their new section Changes in release 2.4.1 says that no view changes. The specification's
Power section gives each clock gate's state in each state. The design review records the review of the
withdrawn plan for an outline 15% smaller, whose first fault, the starting utilization, ended it.

What failed or went unchecked
-----------------------------

- The states were read with one seed, one row length and a steady column bus. A bus that toggles while
  ``col_valid`` is low raises the idle figure through the port register, and that was not read.
- The reset state was read with ``ring_rst_n`` released. Both resets together, and the ring reset alone, were not
  read.
- The project's own benches (reset, scan shift, the mutant 91 trace and this one) each repeat the block's port
  list and instance; no shared file serves them.
- Earlier open items stand (README).

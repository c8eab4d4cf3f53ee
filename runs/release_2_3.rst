Release 2.3
===========

Release 2.3 keeps release 2.2's layout (final DEF 2c2db43cb16b4d0f610c20e608523db9) and closes what release 2.2
left open in the testbench and in one view. Every bench case that stayed in RTL now also runs on the netlist with
the delays of the slow and the fast corner, at both grades and from two seeds. The hand-off SDF now reads in full
in the sign-off's timer, the crosstalk check reads setup at the fast corner too, and layouts are compared with
the last release on the crosstalk ends below zero. No run found a fault in the layout, so it is unchanged. One run
found a fault in the interface: the test-mode release window started at the clock edge at the pin, which the
block is not timed for, and it now starts 1.5 ns later. The figures below come from one clean checkout of commit
79d2667, in which ``make signoff`` rebuilt the layout from the RTL and ran both sign-offs and the project's
checks.

Bench changes
-------------

The testbench left the lock for this release. Every change follows the specification or the interface, no case,
check or run was dropped, and no window is wider than the interface states. The run records Bench cases in the
netlist runs and Test-mode reset release at both ends of the window give each change with its rule in full.
Interface stands for Interface of the rank-order gray-level matching unit, and Specification for Rank-order
gray-level matching unit: specification.

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - Case
     - Change
     - Rule, document and section
   * - Core reset assertion
     - The five outputs that ``rst_n`` clears (``pix_valid``, ``pix_eor``, ``pix_test``, ``pix_mapped``,
       ``col_ready``) are checked 5 ns after the assertion and at every ``clk`` edge after that while the reset
       lasts, in RTL and netlist runs. RTL runs took 1 ns and two of the outputs.
     - Each falls within 5 ns of the assertion. Interface, section Resets
   * - Ring reset assertion
     - ``ring_out`` is checked 3 ns after ``ring_rst_n`` falls instead of 1 ns, and at every ``ring_clk`` edge
       after that while the reset lasts.
     - ``ring_out`` falls within 3 ns. Interface, sections Resets and Control ring
   * - Ring reset on a ``ring_clk`` edge
     - The case is also the test ``ring_reset_edge``, which the netlist runs take. The ``ring`` test still ends
       with it.
     - Interface, section Resets
   * - ``release_in_transfer``
     - The case takes one transfer's load edge from the rise of ``col_ready`` when the word's ``enable`` bit
       arrives, and releases the core so that its copy edges fall in the middle of the time in which the next
       transfer's synchronized request is surely high. The count of ring edges from a ring reset is gone, so
       the case joins the crossing-injection and netlist runs.
     - The four-phase handshake and its phases, one late edge at every pass where late edges are injected.
       Specification, sections Control ring and crossings, Checking the crossings and Resets
   * - Test-mode release
     - The new test ``test_mode_release`` releases both resets in test mode 1.5 ns and 20 ns after a rising edge of
       their clock, with the next ``clk`` edge exactly 30 ns later, and checks the init sequence, a row and the
       status after each. The clock generator can place one rising edge off its grid for it. It runs after
       ``sweep_ring`` in the sign-off's bench and alone in the netlist runs.
     - The release window in test mode. Interface and Specification, section Resets
   * - Edge at the instant of a release
     - A ``clk`` edge at the very instant of an ``rst_n`` release counts as in reset in every test.
     - Edges after a release count from the first edge at least 1 ns after it. Interface, section Resets

With the changes the sign-off's bench still has twelve runs at each grade.

Netlist runs with delays
------------------------

``make delay-sim`` (6.0 ns) and ``make delay-sim-133`` (7.52 ns) now run seven tests at slow and fast from seeds 1
and 2, 28 runs a grade, where release 2.2 ran four tests from one seed. All 56 runs pass at commit 79d2667, with no
timing fault and no unknown output, and the workload gives 10 cycles a column and a latency of 24 at both corners
and both periods. Each run has its own folder ``build/delay_sim/GRADE_CORNER/TEST_seedN``. The delays are the
wrapper's, from the fall at the port to the fall of ``col_ready`` and ``pix_valid`` for ``rst_n`` and of
``ring_out`` for ``ring_rst_n``, the same at both grades and both seeds. Violations are those of seed 1 at 6.0 ns,
all sorted as expected, at a synchronizer's first stage or at a flop under its own reset.

.. list-table::
   :header-rows: 1
   :widths: 25 13 13 13 13 23

   * - Run, seeds 1 and 2
     - ``rst_n``, slow (ns)
     - ``rst_n``, fast (ns)
     - ``ring_rst_n``, slow (ns)
     - ``ring_rst_n``, fast (ns)
     - Violations, slow and fast
   * - ``resets``
     - 3.793
     - 1.485
     -
     -
     - 212, 217
   * - ``sweep_core``
     - 3.405
     - 1.359
     -
     -
     - 865, 507
   * - ``sweep_ring``
     - 3.405
     - 1.359
     -
     -
     - 1167, 767
   * - ``workload``
     -
     -
     -
     -
     - 32, 153
   * - ``release_in_transfer``
     - 3.405
     - 1.359
     -
     -
     - 65, 153
   * - ``ring_reset_edge``
     -
     -
     - 1.734
     - 0.681
     - 32, 153
   * - ``test_mode_release``
     - 3.405
     - 1.359
     -
     -
     - 57, 153

Against the runs on release 2.2's SDF, the slow delays from ``rst_n`` fell by 0.096 ns (3.889 to 3.793 ns and
3.502 to 3.405 ns) and from ``ring_rst_n`` by 0.076 ns (1.810 to 1.734 ns), and the fast ones stayed. The slow
file is now written before any constraints are read, like the typical and fast files always were, so the reset
ports no longer carry the functional constraints' input driver (``sg13g2_buf_2``) in it. The first buffer after
``rst_n`` went from 0.168 ns to 0.138 ns and the port's wire from 0.030 ns to 0.001 ns. The divider alone changed
nothing: on the same delays, the runs gave the same logs line for line. Each grade's runs took 777 s (6.0 ns) and
746 s (7.52 ns) in the release run, beside the two release bars, against 359 s and 581 s for eight runs in
release 2.2. The first clean run, of commit 18aec34, gave every one of these lines the same.

Three cases show the runs failing. ``make delay-sim-case`` moves one flop's clock-to-output near the period, as
before. ``make delay-sim-clear-case`` sets the clear arc of ``ring_out``'s register to 3.5 ns, and
``ring_reset_edge`` fails at slow on ``ring_out still high 3.0 ns after ring_rst_n fell``. ``make
test-mode-release-case`` releases ``rst_n`` at the clock edge itself at fast and fails on recovery faults at three
counter flops.

The test-mode window
--------------------

The interface had asked for a release in test mode no earlier than a rising edge of the clock. Released at that
edge, ``rst_n`` reached ``u_test_counters.below_counts[355]``, ``[356]`` and ``[373]`` 81 to 82 ps before the clock
at fast, inside their 87 ps recovery time, at both grades. The shift-mode constraints count a release, like every
port budget, from the clock's mean arrival at the port registers, which is 1.403 ns after the edge at the pin at
slow and 0.585 ns at fast for ``clk``. The layout meets those constraints (removal +0.401 ns at slow and
+0.151 ns at fast), so the interface's window was wrong, not the layout. The window now starts 1.5 ns after the
edge at the pin, and ``make reset-release-timing`` fails where a clock's arrival at the port registers passes
1.5 ns. The other way out, about 1 ns more delay on the path from each reset port to the reset pins in test
mode, would need a new layout and would have to sit on the bypass input alone, because the shared reset tree also
carries the functional assertion, which has 0.670 ns left to its 5 ns bound at slow. It was not taken.

The hand-off SDF
----------------

Release 2.2 wrote the SDF with ``.`` as the divider. The sign-off's timer (OpenSTA) reads an escaped dot in a
flat instance name as a step down the hierarchy, so it found none of the 5,111 flops, clock gates and memories,
and annotated 175,523 of 238,222 delay arcs and no timing check. Its first message at every corner::

   Warning 186: build/views/rank_match_slow.sdf line 593, pin g_reference\[2\]\/u_bank\/issue_valid$_DFF_PP0_/D not found.

The views now write ``/`` as the divider, and every instance, all 238,222 delay arcs and all 54,294 timing checks
are annotated at each corner, in the timer and in the simulator. ``make handoff`` reads each corner's SDF back
in the timer and fails on any instance not found or arc left out, and ``make handoff-check-case`` shows it failing
on one misnamed instance. The netlist runs gave the same logs line for line on both files, since the simulator
had read either divider in full.

Two more faults of the SDF were found and fixed. The slow session had read both modes' constraints before it
wrote its SDF, so 880 arcs on the ``scan_en`` buffer tree and the bypass multiplexers' selects held 0 ns there;
each SDF is now written before any constraints are read. And the SDF was not in the hand-off folder; it now is,
with its MANIFEST line. The run record Hand-off SDF read back in the sign-off's timer gives the counts.

Crosstalk
---------

``make crosstalk-estimate`` now reads setup at the fast corner as well, on the sign-off's fast extraction, at
both grades. Every end is at 0 ns or more.

=================== ========================== ==========================
Reading, worst (ns)  6.0 ns                    7.52 ns
=================== ========================== ==========================
Setup at slow       +0.590 (+0.717 plain)      +1.149 (+1.250 plain)
Setup at fast       +1.414 (+1.453 plain)      +1.934 (+1.973 plain)
Hold at slow        +0.103 (+0.126 plain)      +0.103 (+0.126 plain)
Hold at fast        +0.034 (+0.041 plain)      +0.034 (+0.041 plain)
=================== ========================== ==========================

The worst setup end at fast is ``col_test[33]`` into ``u_column_intake.port_test[33]`` at both grades, since the
column feed's input delay is a fixed share of the period at every corner. Coupling takes 0.039 ns from it. The
run record Crosstalk estimate, section Setup at the fast corner, gives every group. ``make crosstalk-estimate-case``
now also shows the fast setup reading failing on a missing file, a planted load and a timer script that leaves it
out.

From this release a layout is compared with the last release on the crosstalk ends below zero and their sum, per
group, and on the specification's bars, not on every passing figure. Release 2.2's rule held every figure to
release 2.1's, and passing figures on one path trade against each other (the memories' read setup against their
output hold through the clock lead, the hold margin against the column inputs' setup), so it could not be met.
The row ``crosstalk-no-worse`` left ``signoff/pending``, the specification says so in section Crosstalk, and the
design review's fallback row is closed. Release 2.2's record keeps its comparison table.

Sign-off
--------

Both configurations give SIGNOFF PASS with 30 checks each, and both release bars (``make signoff-release`` and
``make signoff-release-166``) give SIGNOFF PASS on the same build. Every figure equals release 2.2's, since the
layout, the netlist and the constraints are the same.

=================================== ========================= =========================
Figure                              166 MHz grade (6.0 ns)    133 MHz grade (7.52 ns)
=================================== ========================= =========================
Setup, slow, worst                  +0.721 ns                 +1.268 ns
Hold, fast, worst                   +0.041 ns                 +0.041 ns
Shift mode setup, slow              +4.956 ns                 +6.476 ns
Bench, twelve runs                  12 of 12                  12 of 12
Coverage, lines and branches        457 of 457, 185 of 185    457 of 457, 185 of 185
Mutants, all and in control         30 of 30, 20 of 20        30 of 30, 20 of 20
Gate-level runs, planted faults     24 of 24, 4 of 4          24 of 24, 4 of 4
Static IR drop, VDD                 0.076%                    0.061%
Power on the workload, typical      93.55 mW                  75.06 mW
=================================== ========================= =========================

From the release run::

   SIGNOFF PASS rank_match_166: 30 passed; not applicable: lock, frozen, rebuilt, levels
   SIGNOFF PASS rank_match: 30 passed; not applicable: lock, frozen, rebuilt, levels
   PASS  faults       4 of 4 items passed
   mutants/control: 100 % (at least 70), 20 of 20 caught (3 others proved equivalent, 1 set aside)
   reset release: every release meets setup and hold in shift mode, and both clocks reach their port registers within 1.500 ns of the edge at the pin
   46 passed, 0 failed

Mutant 91 fails ``release_in_transfer`` at both grades (``first status word after the core release 00010400,
expected 00010015``), and the late configuration request fails ``backpressure``.

``make signoff`` on a clean checkout of commit 18aec34 passed 45 of its 46 checks. The one failure was
``test-mode-release-case``: the run drew the three recovery faults as it should, but the case's patterns did not
name the seed, which every netlist run's lines carry since the runs take two seeds. Commit 79d2667 adds the seed
to the patterns, and a second clean checkout, of 79d2667, passed all 46 in 109 minutes. The final DEF is
2c2db43cb16b4d0f610c20e608523db9 in both, and the hand-off's files equal release 2.2's apart from the new SDFs and
the GDS's date records.

Project checks of the second run, with the figures that changed or are new:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Check
     - Result
   * - ``crosstalk-estimate`` and its case
     - pass, setup at fast read at both grades, no end below zero
   * - ``delay-sim``, ``delay-sim-133``
     - 28 of 28 runs each
   * - ``delay-sim-case``, ``delay-sim-clear-case``, ``test-mode-release-case``
     - each run fails as planted (4,029 faults, ``ring_out`` 4.826 ns after the assertion, three recovery faults)
   * - ``reset-release-timing`` and its case
     - removal from ``rst_n`` +0.401 ns at slow and +0.151 ns at fast, ``clk`` at the port registers 1.403 ns
       after the pin's edge at slow (at most 1.473 ns at the reference register), within 1.5 ns
   * - ``handoff`` and its case
     - every instance, 238,222 delay arcs and 54,294 timing checks annotated at each corner
   * - ``crossing-injection``, ``crossing-injection-133``
     - 12 runs each, ``release_in_transfer`` among them
   * - ``period-sweep``
     - 120 of 120
   * - ``reset-output-delays``
     - 4.330 ns and 1.899 ns at slow, as in release 2.2

What failed or went unchecked
-----------------------------

- Nothing in the release run failed but the case's pattern above, which was fixed.
- The netlist runs time ``rst_n`` only to ``col_ready`` and ``pix_valid``, so ``pix_eor``, ``pix_test`` and
  ``pix_mapped`` are held to 5 ns by the bench's check alone, and no planted case slows a clear that ``rst_n``
  drives.
- In the crossing-injection build the core's copy edges fall where mutant 91's request is high as well, so only
  the plain bench catches that mutant. The case releases the core at one point of each transfer, not over a range.
  It times the transfer by the rise of ``col_ready`` three to five ``clk`` periods after the ring edge that loaded
  the word, a delay that the specification's phases give but the interface does not state. The bench fails the
  run where the rise comes within two ``clk`` periods of the last ring edge or a whole ring period after it.
- ``ring_clk`` keeps its 50 ns period in ``test_mode_release``, so its next edge comes 48.5 ns after the release at
  1.5 ns, not 30 ns. The release at 20 ns exercises the 30 ns.
- The window's early end leaves 0.027 ns over the late ``clk`` arrival at the reference register at slow. At slow,
  a release that reaches a flop well ahead of the clock draws no SDF check, so only the bench's outputs show it.
- The judge accepts violations at a synchronizer's first stage in test mode as well, where the synchronizers are
  bypassed. None came near a release.
- The SDF read-back uses no constraints, and no reader besides the sign-off's timer, the router's timer and the
  simulator was tried. The workload's two seeds differ only in pixel values.
- The crosstalk figures are the router's model alone, and the typical corner is not read with coupling.
- The kit's TopMetal2 density rule TM2.c stays in ``signoff/pending``, since TopMetal2 belongs to the chip.

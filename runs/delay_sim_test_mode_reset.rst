Delay simulation at 6.0 ns: the test-mode reset release
=======================================================

The netlist simulation with annotated delays failed its ``resets`` run at the slow corner with ``clk`` at 6.0 ns.
After the phase in which test mode bypasses both reset synchronizers, all fifteen outputs of row 13, the one row
that the phase sends, came out with mapped level 99 where the bench expects 172. The run was repeated alone with
the project's delay simulation script on the hand-off netlist and slow SDF of the failing run, whose checksums
match, at commit ebdb818. The runs at 6.0 and 6.05 ns ran at c6e5abf, which has the same bench, RTL and scripts.
A read-only probe, added as a second top in a scratch file list, dumped the unit from 60 ns before to 120 ns
after the test-mode release of ``rst_n`` and read the nine memories when ``col_ready`` first rose. Neither the
bench nor the netlist was changed, and the rerun at 6.0 ns repeats the failing log line for line. Its log shows
the release and the first error.

::

   NETLIST reset ring_rst_n 1 at 67253.300 ns
   NETLIST reset rst_n 1 at 67254.000 ns
   [72069.0 ns] ERROR output 152 of column at cycle 11987, row 13 rounded down: eor 0 test 174 mapped 99, expected eor 0 test 174 mapped 172

Cause
-----

The release itself is clean. Every ``clk`` flop whose clock runs leaves reset at the first rising edge after the
release, which reaches the flops 4.26 to 4.4 ns after the release at the port, with at least 1.09 ns of recovery
margin against limits of 0.18 to 0.28 ns. The ``ring_clk`` flops on ``rst_n`` leave it 24.9 ns later. When
``col_ready`` rose, every bank word held its init value and the history was all zero, so neither the init
sequence nor the memories and their clock branches play a part.

The fault lies in the reference coarse counters. Their count stage's clock gate is enabled while ``delta_valid``
is high or ``rst_n`` is low, so that it also runs during reset. In test mode the enable comes from the ``rst_n``
port through three buffers, the bypass multiplexer, eleven buffers of the reset net and one NAND gate, which
takes 3.24 ns at the slow corner. The bench releases ``rst_n`` at a falling ``clk`` edge, 3.0 ns before the next rising one, and that edge reaches
the gate 0.32 ns after the port. The enable thus falls only 0.08 ns before the gate's clock, later than the end
of its hold window at 0.19 ns before the clock, so the gate passes that edge as the SDF's limits say it should.
The counter flops had left reset 1.09 ns before the same edge, so they applied the stale deltas left from the
traffic before the reset. C_R[49] to C_R[126] dropped from 256 to between 252 and 255, and the search for row 13
stops in group 49 at level 99 instead of group 86. The test counters' gate sits earlier on the reset net, and
its enable fell 0.97 ns before its clock. The dump of the 6.0 ns run shows the reference gate passing the edge.

::

   67257.244 u_reference_counters.u_count_gate.u_cell GATE 0
   67257.324 u_reference_counters.u_count_gate.u_cell CLK 1
   67257.565 u_reference_counters.u_count_gate.u_cell GCLK 1

The SDF's maximum values add up to 3.242 ns from the ``rst_n`` port to the gate's enable and 0.323 ns from the
``clk`` port to its clock. With the setup limit of 0.268 ns for a falling enable, a release at a falling ``clk``
edge needs half a period of at least 3.19 ns, that is a period of 6.37 ns or more. Through the synchronizer in
functional mode the same net starts at ``release_stages[1]``, 1.68 ns after the edge, reaches the enable 4.54 ns
after it and meets the next edge with 1.51 ns to spare.

Release phase
-------------

The bench always releases ``rst_n`` at a falling edge, so a change of period moves the release against the
rising edge by half the change. The failure follows that phase exactly as the sums above predict. At 6.3 ns the
enable falls inside the gate's setup window and the run records the gate's setup fault, short by 38 ps, while
the counters and the bench stay correct.

.. list-table:: Resets run with seed 1, test-mode release, scratch runs in /var/cache/rank_match/delay_diag
   :header-rows: 1
   :widths: 12 10 16 16 16 14 16

   * - Period (ns)
     - Corner
     - Enable falls after the release (ns)
     - Gate clock after the release (ns)
     - Enable ahead of the gate clock (ns)
     - C_R[49] after the release
     - Result
   * - 5.95
     - slow
     - 3.244
     - 3.299
     - 0.055
     - 255
     - bench fails, 15 errors
   * - 6.0
     - slow
     - 3.244
     - 3.324
     - 0.080
     - 255
     - bench fails, 15 errors
   * - 6.05
     - slow
     - 3.244
     - 3.349
     - 0.105
     - 255
     - bench fails, 15 errors
   * - 6.2
     - slow
     - 3.244
     - 3.424
     - 0.180
     - 255
     - bench fails, 15 errors
   * - 6.3
     - slow
     - 3.244
     - 3.474
     - 0.230
     - 256
     - bench passes, gate setup fault
   * - 6.5
     - slow
     - 3.244
     - 3.574
     - 0.330
     - 256
     - passes
   * - 7.52
     - slow
     - 3.244
     - 4.084
     - 0.840
     - 256
     - passes
   * - 6.0
     - fast
     - 1.256
     - 3.091
     - 1.835
     - 256
     - passes

The check of release 1.1's period on the new layout, ``make delay-sim-133``, passed all four runs at both
corners.

Verdict
-------

This is a case the layout is not constrained for. The interface specification, sections Ports and Resets, sets
``test_mode`` to 0 in functional mode and bypasses the synchronizers in test mode so that the scan chains control
every reset pin. The specification, section Resets, leaves the reset ports in test mode to the tester, and its
section Scan and clock gating runs both clocks at 50 ns in shift mode. Neither gives a release time for ``rst_n``
against a 6.0 ns ``clk`` in test mode, and the sign-off times this path in test mode only at 50 ns. In functional
mode the path starts at the synchronizer and, by the same sums, has 1.51 ns to spare at 6.0 ns, so a chip in its
specified use does not show the fault. The simulation set-up is sound, since the annotation is complete, the
memories hold the init state and the gate's own checks act, as the 6.3 ns run shows. No flop was released inside
its recovery window.

What stays unchecked
--------------------

Only the ``resets`` run at seed 1 was repeated. The path was timed from the SDF and the dumps, not by the
sign-off's static timing in a test-mode set-up at 6.0 ns. Release 1.1's layout was not examined. The eight bank
gates also hold a reset term in their enable, but the init sequence keeps them open after the release, so no
edge can be gained or lost there, and this rests on the RTL rather than on a measurement. Whether the chip's test
program will release ``rst_n`` with ``clk`` running at speed in test mode is not stated in either specification.

Release 2.1
-----------

The specification now states the release in test mode, as shift mode times it, and the bench releases both resets
that way at either grade. The delay runs at 6.0 ns pass at both corners, and ``make reset-release-timing`` gives the
path +25.04 ns of setup slack in shift mode (``runs/release_2_1.rst``, ``runs/reset_release_shift.rst``).

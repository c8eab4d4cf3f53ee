Test-mode reset release in shift mode
=====================================

The specification and the interface, each in its section Resets, now state that a reset release in test mode
is timed by the shift-mode constraints, with both clocks at 50 ns and an input delay of 20 ns on each reset port
against its own clock. The netlist run at 6.0 ns had shown the path from ``rst_n`` through the synchronizer
bypass to the reference counters' clock gate taking 3.24 ns (run record Delay simulation at 6.0 ns: the
test-mode reset release), but no project check reported what shift mode makes of that path.

The run
-------

``make reset-release-timing`` (commit 773dbb5) times the hand-off netlist with the hand-off parasitics and the
shift-mode constraints of the 166 MHz grade, one corner a session, as the interface report does. It writes the
worst setup and hold path from ``rst_n`` to the enable of ``u_reference_counters.u_count_gate.u_cell`` (pin
``GATE``), and the worst path from each reset port to any end. It fails on a negative slack, a missing path or a
timer that stops or warns. The build's final DEF has the checksum a177940960e859518b0c9620091f93ef, the release
layout's. The delay counts from the release at the port, after its input delay, to the end.

======================== ====== ====== =========== ========== ==========================================================
Release                  Check  Corner Slack (ns)  Delay (ns) End
======================== ====== ====== =========== ========== ==========================================================
``rst_n`` to count gate  setup  slow   +25.042     3.404      ``u_reference_counters.u_count_gate.u_cell/GATE``
``rst_n`` to count gate  hold   fast   +1.484      1.131      the same
``rst_n``, worst         setup  slow   +25.042     3.404      the same
``rst_n``, worst         hold   fast   +0.121      0.145      ``RESET_B`` of ``u_core_reset.release_stages[0]``
``ring_rst_n``, worst    setup  slow   +28.307     1.165      ``RESET_B`` of ``u_control_crossing.ring_status[26]``
``ring_rst_n``, worst    hold   fast   +0.132      0.145      ``RESET_B`` of ``u_ring_reset.release_stages[1]``
======================== ====== ====== =========== ========== ==========================================================

The release of ``rst_n`` reaches the count gate's enable through an input buffer, two buffers, the bypass
multiplexer ``_25362_``, eleven buffers of the reset net and the NAND gate ``_25400_``, and the gate's setup
check leaves 25.04 ns of the 50 ns period. The worst ``ring_rst_n`` path is the recovery of a ring status flop.
The hold figures are the removal of each synchronizer's own flops, whose reset pins the ports reach directly.
``make reset-release-timing SPEED_GRADE=133`` gave the same figures, since only the crossings' bounds take the
grade's period.

::

   20.00   21.36 ^ input external delay
    0.19   21.96 ^ _25362_/X (sg13g2_mux2_2)
    0.36   24.76 v _25400_/Y (sg13g2_nand2b_2)
    0.01   24.77 v u_reference_counters.u_count_gate.u_cell/GATE (sg13g2_slgcp_1)
          49.81   data required time
          25.04   slack (MET)

Against the sign-off
--------------------

The sign-off of the 166 MHz grade in the release run reads +25.243 ns for the same path at slow in shift mode.
A scratch run of the same script, with the sign-off's slow and fast parasitics in place of the hand-off ones,
gave +25.243 ns as well, and +0.129 and +0.136 ns for the two hold figures, where the sign-off reads +0.1291 and
+0.1358 ns. The 0.20 ns between the two setup figures is therefore the parasitics. With the hand-off extraction the path
is 0.15 ns slower, the mean clock arrival that the input delay counts from 0.07 ns later and the gate's own clock
0.03 ns later.

The planted cases
-----------------

``make reset-release-timing-case`` passed. With constraints that release both resets 49 ns after their edges,
the report failed on -3.958 ns of setup at slow from ``rst_n`` to the count gate and -0.693 ns from
``ring_rst_n``. With constraints that hold ``test_mode`` low, which leaves the bypass off, it failed on the
missing path from ``rst_n`` to the count gate at both corners.

What stays unchecked
--------------------

A release in test mode with ``clk`` at a functional period lies outside the specified rule and is not timed here.
The figures rest on the hand-off parasitics, not on the sign-off's extraction. Only the reference counters' gate
is named. The bank gates' enables and every other end count only through the worst path from each port.

Release 2.5: clock gates shut in reset
======================================

Release 2.5 keeps release 2.4's function, transfers, outline and pins, and keeps every one of the 64 clock gates
shut while ``rst_n`` is held. Release 2.4.1's run read the block at 35.20 mW at 7.52 ns and 44.08 mW at 6.0 ns in
reset, because 62 of the gates opened for the whole assertion and clocked 4,080 flops with steady data (the run
record Release 2.4.1, section Power with no column flowing and in reset). The change is made as an ECO on release
2.4's routed database (final DEF 75a7929503e98ce573e5167e3714b0ff), so that a chip that has placed the eight
instances exchanges only the views.

The RTL change is the patch ``eco/rtl.patch`` of commit 0b77b01. The core's reset synchronizer gains a register,
``released``, that releases the core one ``clk`` edge after the synchronizer, and the sweep, ``reset_sweep``, is 1
in the cycle between the two releases. Each enable that had the reset term ``|| !rst_n`` has ``|| reset_sweep``
instead, and the init term becomes ``init_running = rst_n && !init_done`` in the intake and
``(rst_n && init_active)`` in each bank's ``busy``. So no gate opens while ``rst_n`` is held, every gate but the
two delta gates opens at the sweep edge, and ``col_ready`` first rises one cycle later after a core reset. The
crossing's core side still leaves reset with the synchronizer, as in release 2.4. ``make eco-synth`` on commit
0b77b01's patch gives 28,085 cells, 5,091 of them registers, none withdrawn (27,882 at commit f224325).

Two earlier forms failed. The first, commit 5eb3d0c, only took the reset term out and failed the sign-off's bench
(section First form of the patch). The second, commit f224325, added the sweep but released the crossing's core
side with the rest of the core, and failed two runs of crossing injection (section Crossing injection after a
release). Section Read first reads the patched RTL before any layout run, and estimates the reset power from
release 2.4.1's breakdowns. On the committed patch's development layout the assertion of ``rst_n`` reaches the
outputs later than the interface allows (section Reset output delays on the development build).

Read first
----------

The clock gates
~~~~~~~~~~~~~~~

Every enable of release 2.5 reads only registers that the core reset clears, except the 32 count gates, which
also read their block's outermost delta. While ``rst_n`` is held every one of them is 0. The table leaves out the
sweep term. Every enable but the delta gates' also has ``|| reset_sweep``, which reads the synchronizer's last
stage and ``released``, both cleared by the reset, and is 1 only in the cycle before the sweep edge. Stages are
counted from the column's transfer (specification, section Column schedule), and at N = 128 the reference events
take stages 7 to 14.

.. list-table::
   :header-rows: 1
   :widths: 20 6 24 24 26

   * - Gate
     - Count
     - Enable in release 2.4
     - Enable in release 2.5
     - Registers read, all with reset unless named
   * - Port (intake)
     - 1
     - ``col_ready || !rst_n``
     - ``col_ready``
     - ``col_ready``
   * - Init (intake)
     - 1
     - ``!init_done || !rst_n``
     - ``rst_n && !init_done``
     - ``init_done``, and the core reset itself
   * - Column (intake)
     - 1
     - ``column_stage[0] || !rst_n``
     - ``column_stage[0]``
     - ``column_stage``
   * - History write (intake)
     - 1
     - ``!init_done || |column_stage[8:5] || !rst_n``
     - ``init_running || |column_stage[8:5]``
     - ``init_done``, ``column_stage``, and the core reset itself
   * - History read (intake)
     - 1
     - ``|column_stage[6:2] || !rst_n``
     - ``|column_stage[6:2]``
     - ``column_stage``
   * - Leaving pixels (intake), test low and high, reference low and high
     - 4
     - ``column_stage[k] || !rst_n``, k = 3, 4, 6, 7
     - ``column_stage[k]``
     - ``column_stage``
   * - Center (intake)
     - 1
     - ``column_stage[5] || !rst_n``
     - ``column_stage[5]``
     - ``column_stage``
   * - Test, counter and reference events (intake)
     - 3
     - ``|column_stage[7:0]``, ``[12:5]`` and ``[14:7]``, each ``|| !rst_n``
     - The same without ``|| !rst_n``
     - ``column_stage``
   * - Bank, one in each of the eight banks
     - 8
     - ``!rst_n || init_active || event_valid || fine_valid`` or any of the bank's five valid flags
     - ``(rst_n && init_active) || event_valid || fine_valid`` or any of the five flags
     - ``init_done``, the intake's event valid, the rank's or the search's ``fine_valid``, the bank's
       ``issue_valid``, ``access_valid``, ``data_write``, ``write_valid`` and ``written_valid``, and the core
       reset itself
   * - Delta, one in each counter block
     - 2
     - ``event_valid``
     - ``event_valid``, unchanged
     - ``test_event_valid`` or ``counter_event_valid``
   * - Count, 16 in each counter block
     - 32
     - ``(delta_valid && delta[KEY] != 0) || !rst_n``
     - ``delta_valid && delta[KEY] != 0``
     - ``delta_valid``, and ``delta[KEY]``, which has no reset
   * - Rank prefix, pair and rank sum
     - 3
     - ``read_valid[0] && !read_valid[1]``, ``read_valid[2]``, ``pair_valid``, each ``|| !rst_n``
     - The same without ``|| !rst_n``
     - ``read_valid``, ``pair_valid``
   * - Search group, pair, sum and remainder
     - 4
     - ``rank_valid``, ``read_valid[2]``, ``pair_valid``, ``base_pending || sum_valid``, each ``|| !rst_n``
     - The same without ``|| !rst_n``
     - The rank's ``rank_valid``, ``read_valid``, ``pair_valid``, ``base_pending``, ``sum_valid``
   * - Search level
     - 1
     - ``(sum_valid && !found) || !rst_n``
     - ``sum_valid && !found``
     - ``sum_valid``, ``found``
   * - Output queue
     - 1
     - ``push || entry_valid[0] || !rst_n``
     - ``push || entry_valid[0]``
     - The search's ``result_valid`` (``push``), ``entry_valid``

Only the ten enables with the init term still read the core reset, and they read it to stay shut until the
core's release. In test mode that term follows ``rst_n`` through the synchronizer's bypass and rises at the
release, and the sweep stays 0, so every other enable stays 0 across the release until a register behind it is
loaded.

The gated registers
~~~~~~~~~~~~~~~~~~~

Bits are the RTL's. Flops are release 2.4's layout's, from the clock tree table of release 2.4.1's power-states
run, and differ where synthesis dropped bits that nothing reads.

.. list-table::
   :header-rows: 1
   :widths: 18 30 34 9 9

   * - Gate
     - With reset (bits)
     - Without reset (bits)
     - Bits
     - Flops
   * - Port
     - none
     - ``port_ref`` 128, ``port_test`` 128, ``port_sor`` 1
     - 257
     - 257
   * - Init
     - ``init_done`` 1, ``init_address`` 8
     - none
     - 9
     - 9
   * - Column
     - ``row_open`` 1, ``row_remaining`` 16, ``row_position`` 4, ``row_round_up`` 1, ``column_output`` 1,
       ``column_end_of_row`` 1
     - ``buffer_ref`` 128, ``buffer_test`` 128
     - 280
     - 280
   * - History write
     - none
     - ``history_write_data`` 64
     - 64
     - 64
   * - History read
     - none
     - ``history_data`` 64
     - 64
     - 64
   * - Leaving pixels, four gates
     - none
     - ``test_leaving_low``, ``test_leaving_high``, ``reference_leaving_low``, ``reference_leaving_high``, 64
       each
     - 256
     - 240
   * - Center
     - ``center_output``, ``center_end_of_row``, ``center_round_up``, 1 each
     - ``center_pixel`` 8
     - 11
     - 11
   * - Test events
     - none
     - ``test_event_level`` 32, ``test_counter_group`` 56
     - 88
     - 88
   * - Counter events
     - none
     - ``reference_counter_group`` 56
     - 56
     - 56
   * - Reference events
     - none
     - ``reference_event_level`` 32
     - 32
     - 32
   * - Bank, each of eight
     - ``issue_valid``, ``issue_write``, ``issue_read``, ``access_valid``, ``access_write``, ``data_write``,
       ``write_valid``, ``written_valid``, 1 each
     - ``issue_address``, ``access_address``, ``data_address``, ``write_address``, ``written_address`` 8 each,
       ``issue_decrement``, ``access_decrement``, ``data_decrement`` 1 each, ``data_match`` 3, ``data_count``,
       ``write_count``, ``written_count``, ``settled_count`` 7 each
     - 82
     - 82
   * - Delta, each of two
     - none
     - ``delta`` 381 (127 x 3), ``delta_decrement`` 1
     - 382
     - 382
   * - Count, each of 32
     - ``counts``, 9 bits for each of the block's 8 counters (7 in block 0), reset to 256
     - none
     - 72 or 63
     - 72 or 63, test side 64 or 56
   * - Rank prefix, pair, rank sum
     - none
     - ``prefix_count`` 8, ``pair_low`` and ``pair_high`` 16, ``twice_rank`` 10
     - 34
     - 34
   * - Search group, pair, sum, remainder, level
     - none
     - ``group`` 7 with ``result_pixel`` 8 and ``result_end_of_row`` 1, ``pair_low`` and ``pair_high`` 16,
       ``level_sum`` 9, ``remaining`` 9, ``result_level`` 8
     - 58
     - 58
   * - Output queue
     - ``entry_valid`` 4, ``entry`` 68 (4 x 17)
     - none
     - 72
     - 72

``test_leaving_high`` keeps 48 flops, because banks 2 and 3 take their first leaving test pixel straight from
``history_data``. The test counters keep 8 bits each, because the rank reads bits 7:0 of their counts. Of the
4,844 gated flops, 2,331 have a reset and 2,513 have none, and 133 ``clk`` flops are ungated, 134 with
``released``.

Enables that read a register without reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The count gates alone do. Each reads ``delta[KEY]``, three bits of the delta stage, which has no reset. The AND
with ``delta_valid`` masks it. The reset clears ``delta_valid``, and after the release it is set only at the
edge that loads the delta stage, since both follow the event valid. The delta gates never had a reset term, so
the delta stage already went unloaded through every reset of release 2.4, and release 2.4's four-state reset
check passed with the same mask in place.

The search's level gate reads ``found``, which has a reset, and ``sum_valid``, which has one too. Every other
enable reads only flags and stage bits with a reset, and no enable reads a port.

Registers that the reset leaves unloaded
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the gates shut, a register without reset keeps its value while ``rst_n`` is held. After power-up it holds
whatever the flop came up with, and after a reset in mid-traffic the last value that it loaded. The sweep edge then
loads it once, from what its input holds, as one reset cycle of release 2.4 did, and leaves every flag with a reset
cleared, so the masks below hold through it. In release 2.4 the open gates loaded these registers in every reset
cycle, but mostly from other registers without reset, so few of them held a defined value even then. The history
write data took 0 and the banks' write registers their first init word. The table follows each register to its
first reader and names what keeps a held value out of every register with reset, every enable and every output
until the register's first functional load.

.. list-table::
   :header-rows: 1
   :widths: 22 20 30 28

   * - Registers
     - First load after the release
     - Read before that load by
     - Masked by
   * - Port register
     - Every edge while ``col_ready`` is high, from the init sequence's end. The transfer's edge loads it
     - The framing flag, the row state and the test pick of stage 0
     - ``column_stage[0]``, set by the same edge. The row state sits behind the column gate
   * - Column buffer
     - Stage 0 of the first column
     - The picks and the history write data
     - The one-hot picks by ``column_stage``, and the write data's own stages
   * - ``history_write_data``
     - The first edge after the release, with 0
     - The history macro's data input
     - ``history_write``, set by the same edge, so the first write, one edge later, writes 0
   * - ``history_data``, the leaving pixels, ``center_pixel``
     - Stages 2 to 7 of the first column
     - The picks, the rank's ``fine_address`` into the test banks, the rank's prefix and sums, the search's
       ``result_pixel``
     - ``column_stage`` in the picks, ``issue_read`` at the macros, each gated register's own valid flag
   * - Event levels and event groups
     - The first event cycle
     - The banks' request address and collision compare, the delta stage
     - ``event_valid`` and ``data_write`` in the bank, the delta gate's ``event_valid``
   * - Delta stage
     - The first event cycle
     - The count gates' enable and the counts
     - ``delta_valid``, as above
   * - Banks' pipeline registers
     - Every edge of the init sequence, which clocks each bank throughout
     - Port A's address, the collision compare, ``data_match``, ``read_count``
     - ``issue_read`` (port A stays disabled), ``data_write``, ``write_valid`` and ``written_valid``. The rank
       and search read ``read_count`` only after ``read_valid[2]``
   * - Rank's prefix, pair sums, ``twice_rank``
     - The first center pixel's fine reads
     - The search's compare and ``group``, and its remainder
     - ``rank_valid`` and ``base_pending``, which follow the loads
   * - Search's ``group``, ``result_pixel``, ``result_end_of_row``
     - The first ``rank_valid``
     - The reference banks' ``fine_address``, the remainder, ``result_level``, the output queue's push data
     - ``issue_read`` at the macros, ``base_pending``, ``sum_valid`` and ``found``, ``result_valid`` (``push``)
   * - Search's pair sums, ``level_sum``, ``remaining``, ``result_level``
     - The first group's fine reads
     - ``found``, the remainder's own update, the push data
     - ``sum_valid``, with ``base_pending`` ahead of it, and ``result_valid``

The level search's ``group`` is the case that the plan named. It holds the group of the last rank before the
reset, or the power-up value. During the init sequence it reaches the reference banks' ``issue_address`` at every
edge, through ``fine_address``, while ``issue_read`` is 0, so port A of each reference macro sees an address and
no enable. The remainder reads it only at ``base_pending``, and ``result_level`` only while ``sum_valid`` is
high, both after the edge that loads it. The banks' pipeline addresses are the other case. They are loaded at
every init edge, but from the event levels and the fine addresses, which are themselves held values, so after
the init sequence they hold stale addresses. Each is masked as the table says until the first event or fine
read.

By this reading no held value reaches a register with reset, an enable or a control output before its first
functional load. Held values do reach port A's address pins with the port disabled, the ``read_count`` buses and
the pick network, and in the layout a chain's last flop drives its ``scan_out`` bit, which carries no meaning in
functional mode. The four-state reset check and the netlist runs from random starts decide it.

The output queue
~~~~~~~~~~~~~~~~

The plan has the output queue's entries without a reset. The RTL gives them one. ``entry`` and ``entry_valid``
share an asynchronous reset to 0 in ``output_stage.sv``, so the reset clears the queue with its gate shut, as it
did with the gate open. ``pix_test``, ``pix_mapped`` and ``pix_eor`` are the head entry and read 0 in reset.

Power in reset, estimated
~~~~~~~~~~~~~~~~~~~~~~~~~

The estimate takes release 2.4.1's reset window (release run of commit c100ebe, ``make power-states``, typical
corner) and removes what the 62 open gates clocked, using the power-states run's clock tree and unit tables of its
reset and idle windows. Each open gate's branch stops: its flops, its buffers and its own clock output. Its clock
input stays, at the 0.002 mW that a shut gate draws in the idle window (0.002 to 0.003 mW at 6.0 ns). At 7.52 ns
that takes off 23.158 mW of 4,080 flops, 9.177 mW of branch buffers and 0.349 mW of gate output from the
window's 35.197 mW::

   35.197 - 23.158 - 9.177 - 0.349 = 2.513 mW

At 6.0 ns the same terms are 29.027, 11.506 and 0.447 mW, which leaves 3.096 mW. What stays is the ``clk`` root's
68 buffers and its 133 ungated flops (2.059 and 2.579 mW), the memories' six clock inverters (0.165 and
0.206 mW), the ``ring_clk`` root with its 113 flops (0.134 and 0.135 mW), the 64 shut gates (0.128 and
0.141 mW) and the other cells (0.028 and 0.033 mW). The memories themselves draw 0.001 mW and the leakage of the
whole block is 0.009 mW, both inside those figures. The idle window gives the same result from the other side.
There only the port gate is open, and taking its branch off leaves 2.517 mW at 7.52 ns and 3.113 mW at 6.0 ns,
since a reset holds ``col_ready`` low and shuts the port gate too.

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Unit (mW)
     - Reset, release 2.4, 7.52 ns
     - Estimate, 7.52 ns
     - Reset, release 2.4, 6.0 ns
     - Estimate, 6.0 ns
   * - Eight banks with their memories
     - 3.75
     - 0.00
     - 4.70
     - 0.00
   * - History memory
     - 0.00
     - 0.00
     - 0.00
     - 0.00
   * - Coarse counters, both images
     - 12.16
     - 0.02
     - 15.24
     - 0.02
   * - Intake
     - 6.52
     - 0.20
     - 8.18
     - 0.26
   * - Rank, search and output stage
     - 1.16
     - 0.22
     - 1.46
     - 0.27
   * - Crossings and ring
     - 0.44
     - 0.44
     - 0.53
     - 0.53
   * - Clock tree buffers and gates
     - 11.16
     - 1.63
     - 13.97
     - 2.02
   * - Hold and port buffers
     - 0.00
     - 0.00
     - 0.00
     - 0.00
   * - Total
     - 35.20
     - 2.51
     - 44.08
     - 3.10

The estimate lies 1.90 mW under the bar of 4.41 mW at 7.52 ns and 2.39 mW under 5.49 mW at 6.0 ns. It leaves
out the ECO's added cells and rerouted nets, and it assumes the ungated flops keep the activity that they had in
release 2.4's reset window. The sweep edge follows the release and lies outside the window. Once the core is out
of reset every enable equals release 2.4's, so the no-column figure should move only by the ECO's cells, among
them one more ungated flop, and the workload's figure only by the bench's reset at its start.

First form of the patch
-----------------------

The first form of the patch, commit 5eb3d0c, took ``|| !rst_n`` out of every enable and kept the core's release
at the second ``clk`` edge. The sign-off runs the locked bench in a two-state simulator, Verilator, from zero and
from random start states, and 11 of its 12 runs failed. The project's runs from random starts failed 36 of 42.
The lines below come from runs of that form at commit f224325, with commit 5eb3d0c's patch applied to the copy in
``build/eco/src`` in place of the committed one (``signoff run signoff/rank_match_eco.toml --only bench``, and
``make eco-random-start`` and ``make eco-crossing-injection`` at both grades)::

   FAIL  bench        5 of 16 items passed, 52 s
   [4207.4 ns] ERROR output 0 of column at cycle 535, row 1 rounded down: eor 0 test 233 mapped 1, expected eor 0 test 233 mapped 224
   eco_random_start_166: resets, seed 1: FAIL (exit 1, log in build/eco_random_start_166/rtl/resets_seed1/sim.log)
   [429.0 ns] ERROR col_ready high 3 cycles after reset release, inside the init sequence
   eco_random_start_166: FAIL (6 of 9 runs)

The cause lies in how a simulator models a flop with an asynchronous reset. It clears the flop when the reset
falls, or at a clock edge while the reset is low. When the synchronized core reset is already low at time zero,
it never falls, and with every gate shut until the release a gated register with a reset sees no clock edge in
reset either, so it keeps its start value. From zero the counters start at 0 instead of 256, and the bench's
mapped levels come out wrong. From a random start ``init_done`` can start at 1, and ``col_ready`` then rises
inside the init sequence. In the random-start runs every run of seeds 1 and 2 failed, and none of seed 3. In
silicon the clear is level-sensitive and the first form would work. Release 2.4 hid the case by opening the
gates through the whole reset.

The gates cannot open one edge early from the synchronizer's first stage, because the sign-off's synchronizer
structure rule lets every stage but the last feed only the next flop. The sweep form of commit f224325 therefore
releases the core one edge after the synchronizer, through ``released``, and opens every gate but the two delta
gates for that edge. ``col_ready`` first rises one cycle later after a core reset, which the locked bench allows,
since it checks the init window with slack. The same runs on that form (``make eco-src`` at commit f224325), with
``make eco-reset-x-check`` besides::

   PASS  bench        16 of 16 items passed, 58 s
   XCHECK 64 clock gate enables checked through 2 core resets, 3806 samples, 0 not 0
   XCHECK 2 sweep edges, 0 enables shut at a sweep
   XCHECK PASS

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Run
     - First form, commit 5eb3d0c
     - Sweep form, commit f224325
   * - Sign-off bench, ``--only bench``, runs passed
     - 1 of 12
     - 12 of 12
   * - ``make eco-random-start``, 6.0 ns
     - 3 of 9
     - 9 of 9
   * - ``make eco-random-start SPEED_GRADE=133``
     - 3 of 9
     - 9 of 9
   * - ``col_ready`` first rises after a core reset, in the bench
     - after edge 259
     - after edge 260
   * - ``col_ready`` first rises after a release in test mode
     - 257 cycles
     - 257 cycles

Crossing injection after a release
----------------------------------

The sweep form released the crossing's core side with the rest of the core, one edge later than release 2.4.
Under ``make eco-crossing-injection`` at 6.0 ns, ``release_in_transfer`` then failed with seeds 1 and 2, and every
other run passed::

   eco_crossing_injection_166: release_in_transfer, seed 1: FAIL (exit 1, log in build/eco_crossing_injection_166/rtl/release_in_transfer_seed1/sim.log)
   [26603.3 ns] ERROR first status word after the core release 000666eb, expected 000366eb from the word in transfer
   eco_crossing_injection_166: FAIL (2 of 12 runs)

The run releases the core inside a configuration transfer and times its capture on the first status word coming
``SYNC_STAGES + 3`` edges after the release, as release 2.4's core sends it (specification, section Checking the
crossings). With the crossing's core side released one edge later, its first status transfer started one edge
later too. Under late synchronizer edges the capture, 228.3 ns after the release, read the ring's copy from
before the reset, with ``enable`` 0 from the run's first write and ``init_done`` 1. The crossing checks count
their bounds from that side's own release and reported nothing, so each failing run has this one error. Release
2.4's RTL passes the same twelve runs.

The committed patch keeps the crossing's core side on the synchronizer. ``reset_sync`` gives the synchronized
reset as ``rst_sync_n``, and the 24 ``clk`` registers of ``u_control_crossing`` with a reset, ``core_config``,
``status_armed``, ``status_req`` and ``u_status_ack_sync``, take it. They leave reset at the second edge, as in
release 2.4, one edge ahead of the rest of the core. None of them is gated, so they need no sweep, and the status
word that they send first still carries the reset core's ``init_done``, framing flag and pixel count. In the
layout the two tree buffers that clear only crossing registers, ``fanout8588`` and ``rebuffer3606``, take the
synchronized reset at their inputs and 14 clear pins take it themselves, so the edits reconnect 35 inputs where
the sweep form reconnected 19. With the committed patch (``make eco-src`` on commit 0b77b01's patch), seed 1's
third capture reads the word at the same time after the release as with release 2.4's RTL::

   release_in_transfer: first status word 000366eb, captured 232.3 ns after the release
   eco_crossing_injection_166: PASS (12 runs)
   eco_crossing_injection_133: PASS (12 runs)

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Runs passed
     - First form, commit 5eb3d0c
     - Sweep form, commit f224325
     - Committed, commit 0b77b01
   * - ``make eco-crossing-injection``, 6.0 ns
     - 0 of 12
     - 10 of 12
     - 12 of 12
   * - ``make eco-crossing-injection SPEED_GRADE=133``
     - 0 of 12
     - 12 of 12
     - 12 of 12

Two checks fixed for the patch
------------------------------

``make eco-reset-x-check-case`` stopped without a verdict on the sweep form, because the planted output buffer of
its second part, ``tests/cases/reset_x_bad/output_stage.sv``, has no ``reset_sweep`` port. Its second part now
reads ``tests/cases/reset_x_bad/output_stage_eco.sv`` (commit 0b5ffeb), the same fault of entry valid flags
without reset written for the patched copy, and the case finds both of its planted faults on commit 0b77b01's
patch::

   XCHECK gate u_column_intake.u_port_gate enable = 1 in core reset at     50.00 ns, further samples counted only
   XCHECK 2527 unknown samples of pix_valid
   eco-reset-x-check-case: release 2.4's open gates and the planted output buffer were found

The walk of ``scripts/reset_output_delays.tcl`` passed a register's clear arc only at the synchronizer, and took
every later register as one that the reset clears. On the ECO layout it therefore stopped at ``released``, did
not find the outputs behind the core's reset cleared, though the timer found paths from ``rst_n`` to them, and
the check failed. The walk now also passes the first register after the synchronizer whose output clears other
registers in turn (commit 0b77b01), and it finds ``released`` with the synchronizer's two stages.

Reset output delays on the development build
--------------------------------------------

With the crossing reset the ECO layout no longer meets the interface's 5 ns bound on the assertion of ``rst_n``.
On commit 0b77b01's development build (24 cells added), 13 outputs fall later than 5 ns at the slow corner, the
slowest ``pix_eor`` at 5.118 ns, where release 2.4's layout reads 4.274 ns. The figures come from
``scripts/reset_output_delays.py`` as ``make eco-reset-output-delays`` runs it, on a copy of that build's hand-off
views::

   rst_n       pix_eor         slow        5.118     5.118  pix_eor                  5  states 4.274
   rst_n       pix_mapped      slow        4.825     5.116  pix_mapped[4]            5  states 3.981 to 4.272
   FAIL slow: rst_n clears pix_eor 5.118 ns after its assertion, over the interface's bound of 5 ns

The stage's repairs buffered the synchronized reset, which now also runs to the crossing, and put one of the new
buffers, ``load_slew8670``, between the synchronizer's bypass and the clear of ``released``. The slowest path
runs from ``rst_n`` through the synchronizer's last stage, the bypass, that buffer, ``released``, the new bypass
and the core's reset tree to the output flop, and the buffer alone takes 0.25 ns of it. An earlier reading with
the mended walk, 4.819 ns at ``pix_mapped``, ran before this build's layout was written and so read the sweep
form's layout of 20 cells, where the slowest output was ``pix_eor`` at 4.821 ns.

The fix, commit 3bc5252, gives the crossing's 24 clears a buffer of their own, ``eco_crossing_reset_buffer``,
fed by the old bypass multiplexer, so that the multiplexer's output drives only ``released``, the sweep cell and
that buffer, and the repairs find nothing to buffer before the clear of ``released``. The edits come to 10 new
cells, the repairs still add 15 buffers, and the ECO adds 25 cells. On that commit's development build::

   rst_n       pix_eor         slow        4.830     4.830  pix_eor                  5  states 4.274
   rst_n       pix_mapped      slow        4.538     4.829  pix_mapped[4]            5  states 3.981 to 4.272
   reset output delays: every output that a reset clears is timed and within the interface's bound

The bound holds with 0.17 ns to spare, where release 2.4's layout has 0.73 ns. The two cells that the assertion
now passes, the clear of ``released`` and the new bypass multiplexer, take most of the 0.56 ns.

What failed or went unchecked
-----------------------------

- No release run has been made. The release run is one ``make signoff``, now release 2.4's 53 checks and the
  ECO's 47 in three lanes, and every bar of release 2.5 on the ECO layout is its to decide.
- The reset output delays of the development build exceed the interface's bound (section Reset output delays on
  the development build). This is open.
- The development figures below stand until the release run replaces them. They come from commit 0b5ffeb's ECO
  layout, before the crossing reset. The ECO sign-off at 6.0 ns (``rank_match_eco_166``) passed, 31 checks with
  the lock judged, at setup +0.694 ns, hold +0.033 ns and a workload of 76.899 mW. The final netlist was
  equivalent to the patched RTL. The gating checks passed on all 64 gates at both grades and corners, the worst
  setup 0.597 ns at 6.0 ns and slow, at ``g_test[3]``'s bank gate.
- The crossing checks count their bounds from the release of the crossing's core side, so they do not see that
  side released late. Only ``release_in_transfer`` under injected late edges found it, and only at 6.0 ns.
- In test mode both inputs of the sweep's cell follow ``rst_n``, each through its own bypass, so an edge of
  ``rst_n`` may pulse the sweep for the skew between the two paths. At a release the test-mode rule holds ``clk``
  low through it. At an assertion with ``clk`` running, such a pulse could clock the gated registers once while
  their reset is asserted. This comes from reading the edits and was not simulated with delays.
- The counters' start at 0 in the first form is read from the bench's mapped levels and the simulator's model of
  the clear, and no run printed the counts. Which start states make seeds 1 and 2 fail was not looked at.
- The reading of the held values covers the RTL. Synthesis may merge a mask into deeper logic, where a
  four-state netlist simulation can be more pessimistic than the RTL.
- The power estimate comes from release 2.4's layout and breakdown, not from the ECO layout.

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
release 2.4.1's breakdowns. On commit 0b77b01's development layout the assertion of ``rst_n`` reached the
outputs later than the interface allows, until commit 3bc5252 gave the crossing's clears a buffer of their own
(section Reset output delays on the development build).

The release run
---------------

The figures of this record come from one clean checkout of commit 2490a51, cloned beside the lock so that the
sign-off judges it, in which ``make signoff`` rebuilt release 2.4 and the ECO from the RTL and ran release 2.4's
53 checks and the ECO's 54 in three lanes, both ECO release bars among them. All 107 passed, in 139 minutes. A
first release run, on commit 11ff650, had passed all 102 checks that ``make signoff`` then held, in 116 minutes
and with the same figures. The timing model comparison and the tests of the ECO sign-off's surviving mutants came
after it, so the run was repeated with them. Later commits change documents only. From the run::

   SIGNOFF PASS rank_match: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS rank_match_166: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS rank_match_eco: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS rank_match_eco_166: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS rank_match_eco: 32 passed; not applicable: rebuilt, levels   (--release)
   SIGNOFF PASS rank_match_eco_166: 32 passed; not applicable: rebuilt, levels   (--release)
   lock: 0 of 13 locked files are missing or changed
   107 passed, 0 failed in 3 lanes

The ECO configurations judge the lock, the frozen table and the record besides release 2.4's checks. The density
deck's runs on both layouts stay open on the TopMetal2 density row, which ``signoff/pending`` lists as the chip's
(SIGNOFF PARTIAL with ``drc`` open, as in every release). Release 2.4's final DEF in the clean checkout is
75a7929503e98ce573e5167e3714b0ff, the one that the ECO starts from, and the ECO's is
71c0d2a85253dc5be8efd11b71792048, equal to the development build's.

The ECO layout
--------------

The ECO stage adds 25 cells to release 2.4's 33,895 and moves, resizes and removes none, as the frozen check of
both ECO configurations reads it, and 160 nets are routed again. The 10 cells of the edits and the 35 reconnected
inputs are listed on the ECO page (ECOs on a routed database, section Release 2.5: clock gates shut in reset), and
the repairs add 15 buffers on 12 of the touched nets. The router reports no violation and no antenna fault, every
changed fill shape lies within 10.6 um of an edit (``make eco-fill-check``, bound 40 um), the equivalence check
proves the ECO's final netlist equal to the patched RTL (``make eco-equivalence``), and withdrawn cells stand in
no netlist of the ECO::

   compare_fill: farthest changed shape 10.6 um from an edit (Metal4 at 1617.0, 598.0 um)
   check_cells: PASS build/eco/pnr/6_final.v: no withdrawn cell in 94256 cell instances

The abstract's 309 pins, 12 obstruction lines and outline equal release 2.4's and release 1.1's, and the feed
points of the supply straps are unchanged. Chain 4 holds 623 flops, and the scan shift passes through all nine
chains of the ECO's final netlist.

Timing and power before and after
---------------------------------

Both layouts were signed off and checked in the same run. Power figures are at the typical corner, timing at the
slow corner unless the row says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure, 6.0 ns and 7.52 ns
     - Release 2.4's layout
     - ECO layout
   * - Setup slack (sign-off)
     - +0.625 and +1.450 ns
     - +0.623 and +1.450 ns
   * - Hold slack (sign-off, fast)
     - +0.041 ns
     - +0.042 ns
   * - Scan shift setup at 50 ns
     - +4.966 and +6.486 ns
     - +4.966 and +6.486 ns
   * - Crosstalk estimate, worst setup at slow, worst hold at fast
     - +0.233 and +1.231 ns, +0.034 ns
     - +0.232 and +1.230 ns, +0.036 ns
   * - Grounded fill, setup at slow
     - +0.132 and +1.089 ns
     - +0.127 and +1.089 ns
   * - Gating checks, worst setup at slow
     - +1.349 and +2.869 ns, counter event gate
     - +0.577 and +2.097 ns, bank gate of test bank 0
   * - Test-mode release, setup at slow, ``clk`` mean arrival
     - +25.378 ns, 1.317 ns
     - +24.576 ns, 1.316 ns
   * - Reset to outputs, slowest at slow
     - 4.274 ns (``pix_eor``)
     - 4.830 ns (``pix_eor``)
   * - Hand-off SDF, delay arcs and timing checks at each corner
     - 226,105 and 54,554
     - 226,179 and 54,564
   * - Hold buffers
     - 40, 0.07% of the cell area
     - 40, 0.07%
   * - Synthesized cells, placed cells, cell area
     - 27,889, 33,895, 641,634 um2
     - 28,076, 33,920, 641,978 um2
   * - Power on the workload (sign-off)
     - 76.98 and 61.79 mW
     - 76.88 and 61.73 mW
   * - Power mid-row at the full column rate
     - 91.39 and 72.95 mW
     - 91.40 and 72.96 mW
   * - Power with no column flowing
     - 5.490 and 4.413 mW
     - 5.501 and 4.421 mW, +0.19% at both
   * - Power in reset, both clocks running
     - 44.076 and 35.197 mW
     - 3.103 and 2.506 mW
   * - Static IR drop, worse rail
     - 0.063% and 0.050%
     - 0.063% and 0.050%

The ECO's own synthesis counts 28,076 cells where release 2.4's gave 27,889, because the sign-off's size check reads
the patched copy's synthesis, which is no netlist of the layout. The gating checks' worst setup moves to the bank
gates, whose enables now start at ``released`` through the sweep, and keeps 0.577 ns at 6.0 ns. The test-mode
release through the init term keeps 24.6 ns of its 50 ns period. The reset output delays keep 0.17 ns of the 5 ns
bound.

The init term reaches ten gates: the init gate, the history write gate and the eight bank gates. In functional
mode their enables start at ``released``, through the sweep and the init term, and the gating checks read them at
both grades and corners (``make eco-gating-checks``, worst bank gate shown, first five columns)::

   Gate                                                  Grade  Corner   Setup (ns)  Hold (ns)
   u_column_intake.u_init_gate.u_cell                    133    slow          3.684      1.732
   u_column_intake.u_init_gate.u_cell                    166    slow          2.164      1.732
   u_column_intake.u_init_gate.u_cell                    166    fast          4.346      0.640
   u_column_intake.u_history_write_gate.u_cell           166    slow          1.445      1.603
   u_column_intake.u_history_write_gate.u_cell           166    fast          4.091      0.567
   g_test[0].u_bank.u_clock_gate.u_cell                  133    slow          2.097      1.203
   g_test[0].u_bank.u_clock_gate.u_cell                  166    slow          0.577      1.203
   g_test[0].u_bank.u_clock_gate.u_cell                  166    fast          3.768      0.453

In test mode the synchronizers and the release register are bypassed, so ``rst_n`` reaches the same ten enables
through the init term, and ``make eco-reset-release-timing`` times that release in shift mode::

   rst_n to the clock gates setup  slow         24.576       4.285  rst_n       g_test[0].u_bank.u_clock_gate.u_cell/GATE
   rst_n to the clock gates hold   fast          0.619       0.459  rst_n       u_test_counters.g_block[11].u_count_gate.u_cell/GATE

``make eco-timing-model-compare`` evaluates release 2.4's and the ECO's timing models at the port slews and loads of the ECO's model check and gives each port group's change.
Every arc stands in both models. The largest change is ``rst_n``'s recovery arc, 13.9 ps later at slow, because
the release register and the new bypass now stand between the port and the core's reset tree. ``scan_out[8]``
moves by 9.2 ps at slow and every other arc by less than 4.1 ps::

   Corner  Ports                 Arc        Arcs  Mean (ps)  Worst (ps)  Worst arc
   slow    column inputs         setup       516      +0.38       +0.43  col_ref[84] setup rise
   slow    resets                setup         2      +6.95      +13.93  rst_n setup rise
   slow    ring inputs           setup         8      -1.42       -4.10  ring_shift setup rise
   slow    scan outputs          delay        36      +0.46       +9.20  scan_out[8] max rise

Power by state and unit
-----------------------

``make eco-power-states`` read the three windows of release 2.4's power-states bench on the ECO's final netlist
and parasitics, at the typical corner, and ``make power-states`` the same windows on release 2.4's layout, in the
same run. Every gate is shut in the reset window at both grades, where release 2.4 clocked 62 of them::

   power-states: 133: reset 2.506 mW, within the goal of 4.41 mW
   power-states: 133: idle 4.421 mW against 4.413 mW of rank_match, +0.19%
   power-states: 166: reset 3.103 mW, within the goal of 5.49 mW
   power-states: 166: idle 5.501 mW against 5.490 mW of rank_match_166, +0.19%
   power-states: every state of 2 grade(s) read over its window on one final DEF, and every goal met

The table adds up the breakdown's rows by unit (mW):

================================ ========= ========= ========= ========= ========= ========= ========= =========
Unit                             Reset     Reset     Idle      Workload  Reset     Reset     Idle      Workload
                                 2.4       2.5       2.5       2.5       2.4       2.5       2.5       2.5
                                 6.0 ns    6.0 ns    6.0 ns    6.0 ns    7.52 ns   7.52 ns   7.52 ns   7.52 ns
================================ ========= ========= ========= ========= ========= ========= ========= =========
Eight banks with their memories  4.70      0.00      0.00      35.10     3.75      0.00      0.00      28.23
History memory                   0.00      0.00      0.00      4.56      0.00      0.00      0.00      3.67
Coarse counters, both images     15.24     0.02      0.02      21.25     12.16     0.02      0.02      17.03
Intake                           8.18      0.26      2.11      5.30      6.52      0.20      1.69      4.24
Rank, search and output stage    1.46      0.25      0.25      1.32      1.16      0.20      0.20      1.06
Crossings and ring               0.53      0.54      0.55      0.53      0.44      0.45      0.46      0.44
Clock tree buffers and gates     13.97     2.04      2.57      8.67      11.16     1.64      2.06      6.95
Hold and port buffers            0.00      0.00      0.00      0.15      0.00      0.00      0.00      0.12
Total                            44.08     3.10      5.50      76.88     35.20     2.51      4.42      61.73
================================ ========= ========= ========= ========= ========= ========= ========= =========

The reset figure lies within 0.01 mW of the estimate of section Power in reset, estimated (2.513 and 3.096 mW).
What stays is the clock root with the 134 ungated ``clk`` flops, the ring side, the crossings and the gates' own
clock inputs. The idle figure rises 0.19% at both grades, by the ECO's new flop and cells, inside the 1% bar. The
workload's figure falls by 0.06 and 0.10 mW, because the bench's reset at the start no longer clocks the gated
registers.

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

The sign-off's goal on the reset window
---------------------------------------

The plan has the reset bar judged by the sign-off's power check where it can serve, as a goal in an analysis
configuration of the reset window. Such a configuration at 7.52 ns, with release 2.4's power-states bench on the
ECO layout and a goal of at most 4.41 mW on ``power_mw``, was run on commit bdc7166's development build with
``--only power,goals`` and is not kept. The power check read the window at 2.506 mW, and of the goals check's five
items only the reset goal passed. The other four are the locked limits' goals, which every configuration of the
grade includes and which need figures that only the main bench and the placement give (first error line shown)::

   ERROR goals        1 of 5 items passed, 0 s
           error column_cycles_over_cadence: this run measured no figure bench_column_cycles
   figures: power_mw=2.5059

Read on release 2.4's layout through its layout and synthesis variables, the same configuration failed the reset
goal as well::

           fail power_mw: 35.197 (at most 4.41)

The power check takes its window from the bench of the configuration's design, and the main bench has no reset
window, so adding the bench and placement checks cannot supply the missing figures. The goals check cannot pass in
such a configuration whatever the power, and the power-states table judges the bar, as the plan allows. ``make
eco-power-states`` fails where a grade's reset window draws more than 4.41 or 5.49 mW, and ``make
eco-power-states-case`` shows it failing on release 2.4's own runs.

What failed or went unchecked
-----------------------------

- The sign-off's goals check cannot judge the reset bar in an analysis configuration of the reset window (section
  The sign-off's goal on the reset window). The power-states table judges it.
- The ECO sign-off's mutant run left six survivors on the patched copy, one of 30 and five of 20 in control: 23
  (``access_valid`` inverted in a reference bank's ``busy``), 92 (``issue_valid`` without reset), 95
  (``issue_valid`` stuck at 1), 96 (``access_write`` without reset), 99 (a count enable's delta term stuck at 1)
  and 103 (``written_valid`` without reset). Release 2.4's run drew the same kinds of mutant but for 23 and 92, and
  its proofs read them on release 2.4's RTL. In the release run ``make eco-mutant-reset-cases`` showed the
  four-state reset check failing on 23, 92, 95 and 103, each on its own bank's gate, and ``make eco-mutant-proofs``
  proved 96 and 99 equal on the patched modules in functional mode, in 1,104 and 530 s (the run record Mutant proofs, section Release
  2.5's survivors). The sign-off's record still lists the six, and test mode is not covered by the two proofs.
- The ECO layout's test-mode release case draws no recovery fault at a release on the clock edge, so ``make
  eco-test-mode-release-case`` shows only the bench's own window check failing. On release 2.4's layout the same
  release draws recovery faults at the counter flops, and that case still requires them.
- The ECO's checks that call make again take the ECO's layout files as up to date. In a build whose ECO layout
  changed after its views or fill-timing logs were written, those are not written again, so remove
  ``build/eco/views``, ``build/eco/handoff`` and ``build/eco/pnr/fill_timing_*.log`` first. A clean checkout, as in
  the release run, builds them once from the ECO layout.
- The crossing checks count their bounds from the release of the crossing's core side, so they do not see that
  side released late. Only ``release_in_transfer`` under injected late edges found it, and only at 6.0 ns.
- In test mode both inputs of the sweep's cell follow ``rst_n``, each through its own bypass, so an edge of
  ``rst_n`` may pulse the sweep for the skew between the two paths. At a release the test-mode rule holds ``clk``
  low through it. At an assertion with ``clk`` running, such a pulse could clock the gated registers once while
  their reset is asserted. This comes from reading the edits and was not simulated with delays.
- The counters' start at 0 in the first form is read from the bench's mapped levels and the simulator's model of
  the clear, and no run printed the counts. Which start states make seeds 1 and 2 fail was not looked at.
- The reading of the held values covers the RTL. The netlist runs from random starts with the ECO's SDF, 28 of 28
  at each grade, cover the final netlist, but only for their start states and tests.
- The sweep edge opens 62 gates while the core's own reset is still asserted, where the plan allowed no open gate
  while that reset is asserted. The bar is read from the assertion of ``rst_n`` to the synchronizer's release, as
  the design review records.

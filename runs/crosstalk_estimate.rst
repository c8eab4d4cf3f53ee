Crosstalk estimate of the release 2.0 layout at 6.0 ns
======================================================

The sign-off times the layout without crosstalk, and the router's plain aim, on which the flow closes, leaves it
out as well. The router's default aim adds 15% on data delays and its coupling estimate together, and it read the
first 6.0 ns layout 0.8 ns worse than the sign-off did (run record 166 MHz baseline and RTL freeze, section The
flow's reading). This record separates the coupling from that derate on the final layout of release 2.0. Every
figure below is an estimate by the router's own model of coupling. No sign-off check reads crosstalk, so none of
them bounds a check or stands for the sign-off.

The run
-------

``make crosstalk-estimate`` (commit a0c54a5) reads the final database and the parasitics of the slow corner twice
in the router's timer at 6.0 ns. The plain reading is the flow's own. The estimate takes the router's coupling
estimate at full weight and adds no share on data delays. Both read the same files, and the report marks its
figures as an estimate. It ran on a rebuild whose final DEF has the checksum a177940960e859518b0c9620091f93ef, the
release layout's, once with the hand-off parasitics and once with ``CROSSTALK_SPEF`` set to the parasitics that
the sign-off of the 166 MHz grade extracted from the same DEF.

Worst setup slack at the slow corner in ns. The first five groups are those of the interface report, and the rest
are the timer's own path groups. The group of gated clocks holds no path in either reading, since the clock gates'
enables time in the group of their clock.

====================== ================= ==================== =================== ======================
Group                  Plain, hand-off   Estimate, hand-off   Plain, sign-off's   Estimate, sign-off's
====================== ================= ==================== =================== ======================
Register to register   +0.398            -1.347               +0.490              -1.018
Memory to register     +0.660            +0.634               +0.649              +0.629
Input to register      +0.659            +0.365               +0.777              +0.567
Register to output     +1.172            +0.983               +1.175              +1.017
Register to memory     +3.496            +3.262               +3.531              +3.309
Group clk              +0.398            -1.347               +0.490              -1.018
Group ring_clk         +26.642           +25.609              +26.819             +25.910
Group asynchronous     +1.945            +1.446               +2.117              +1.678
Group path delay       +4.973            +4.763               +4.999              +4.829
Ends below zero        0                 238                  0                   105
Their sum              0                 -76.284              0                   -29.994
====================== ================= ==================== =================== ======================

The plain reading on the sign-off's parasitics gives +0.490 ns on ``u_rank_logic.twice_rank[5]`` to
``u_level_search.group[0]``, where the sign-off of the 166 MHz grade reads +0.491 ns on the same path. The reading
therefore times the layout as the sign-off does, and the difference between the columns is the coupling estimate
alone.

Worst paths
-----------

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Group
     - Estimate, hand-off parasitics
     - Plain, hand-off parasitics
   * - Register to register
     - ``u_column_intake.test_event_level[28]`` to ``u_test_counters.delta[313]``
     - ``u_column_intake.center_pixel[3]`` to ``u_rank_logic.prefix_count[5]``
   * - Memory to register
     - history ``A_DOUT[22]`` to ``u_column_intake.history_data[22]``
     - the same
   * - Input to register
     - ``pix_ready`` to ``u_output_stage.pixel_count[7]``
     - the same
   * - Register to output
     - ``u_column_intake.col_ready`` to its port
     - the same
   * - Register to memory
     - ``g_reference[0].u_bank.write_valid`` to ``B_MEN`` of reference bank 0
     - the same
   * - Group asynchronous
     - ``u_core_reset.release_stages[1]`` to ``RESET_B`` of ``u_test_counters.below_counts[704]``
     - the same
   * - Group path delay
     - ``u_control_crossing.status_hold[0]`` to ``u_control_crossing.ring_status[0]``
     - the same

With the sign-off's parasitics the estimate's worst path is ``u_column_intake.test_event_level[2]`` to
``u_test_counters.delta[133]``, of the same kind.

What the coupling costs
-----------------------

The estimate falls on the counters' delta stage. A scratch session with the same reading of the same files listed
the 238 ends below zero with the hand-off parasitics: 142 are ``u_test_counters.delta`` and 60
``u_reference_counters.delta``. Their paths start at the event levels of
the column intake, whose nets are long and lightly driven, and the estimate slows exactly those stages. On the
worst path the level flop's output, 0.16 pF at a 0.52 ns slew, takes 1.29 ns where the plain reading gives
0.75 ns, and an ``sg13g2_o21ai_1`` that drives 0.07 pF at a 1.07 ns slew takes 1.64 ns against 0.89 ns. The plain
reading, in another scratch session, gives the same path +0.58 ns, so the coupling costs it 1.93 ns. The memory reads, which start at the
memories' own drivers, lose only 0.02 to 0.03 ns.

::

     3    0.16    0.52    1.29    2.66 ^ u_column_intake.test_event_level[28]$_DFF_P_/Q (sg13g2_sdfrbpq_2)
     6    0.12    0.39    0.95    3.60 ^ rebuffer2189/X (sg13g2_buf_2)
     4    0.07    1.07    1.64    5.76 ^ _44317_/Y (sg13g2_o21ai_1)
                                  8.00   data arrival time
                                  6.65   data required time
                                 -1.35   slack (VIOLATED)

Setup at the fast corner
------------------------

``make crosstalk-estimate`` has since become a check of every grade, and it now reads setup at the fast corner as
well. Each grade's slow and fast extraction from the sign-off is read in a timer session of its own, once plain
and once with the coupling estimate, and each session judges setup and hold in the functional and the shift mode.
The report gives every group's worst slack with its ends below zero and their sum, and a class table of those
ends whose counts must add up to them, for setup at slow and fast and for hold at slow and fast. A reading that no
session made fails by its own name, such as ``grade 133 setup at fast: not read``, beside the corner's own line.

``make crosstalk-estimate`` at commit 4f94756 read release 2.2's layout (final DEF md5
2c2db43cb16b4d0f610c20e608523db9) in 40 s, with eight sessions of 4 to 5 s each on four threads. The extractions
came from ``signoff run signoff/<config>.toml -j 4 --only parasitics`` on the same DEF, 70 s for each grade, and
each holds the layout's 36,181 loaded nets. The check passed at both grades. Its worst figures at slow and in
hold, and every other figure that the release record gives, equal that record's (Release 2.2, sections Attempts
and Compared with release 2.1).

Worst setup slack at the fast corner in ns, plain and with coupling. No end is below zero in any reading, so every
count and sum is zero.

==================== ===== ========= ============= ========= =============
Group                Mode  133 plain 133 crosstalk 166 plain 166 crosstalk
==================== ===== ========= ============= ========= =============
Register to register func  +5.277    +5.182        +3.757    +3.666
Register to register shift +7.105    +7.054        +5.585    +5.534
Memory to register   func  +5.470    +5.456        +3.950    +3.936
Memory to register   shift +47.950   +47.929       +47.950   +47.929
Input to register    func  +1.973    +1.934        +1.453    +1.414
Input to register    shift +28.002   +27.793       +28.002   +27.793
Register to output   func  +2.071    +2.019        +1.551    +1.498
Register to output   shift +29.239   +29.176       +29.239   +29.176
Register to memory   func  +6.307    +6.229        +4.787    +4.709
Register to memory   shift +48.787   +48.721       +48.787   +48.721
Group clk            func  +1.973    +1.934        +1.453    +1.414
Group clk            shift +28.073   +27.733       +28.073   +27.733
Group ring_clk       func  +29.113   +28.955       +29.113   +28.955
Group ring_clk       shift +29.113   +28.958       +29.113   +28.958
Group asynchronous   func  +5.586    +5.480        +4.066    +3.963
Group asynchronous   shift +28.002   +27.793       +28.002   +27.793
Group path delay     func  +7.105    +7.025        +5.585    +5.505
Group path delay     shift +7.105    +7.054        +5.585    +5.534
Ends below zero            0         0             0         0
==================== ===== ========= ============= ========= =============

At both grades the worst end with coupling is ``col_test[33]`` into ``u_column_intake.port_test[33]``, +1.414 ns
at 6.0 ns and +1.934 ns at 7.52 ns. The column feed's input delay is a fixed share of the period at every corner,
so at fast its short inner path keeps the least margin of any group. Coupling costs it 0.039 ns, spread over the
input's delay cell, two hold buffers and the wire into the flop. The worst paths of the other functional groups
are the same at both grades.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Group
     - Worst path with coupling, setup at fast, functional mode
   * - Register to register
     - ``u_reference_counters.delta_decrement`` to ``u_reference_counters.below_counts[1115]``
   * - Memory to register
     - history ``A_DOUT[18]`` to ``u_column_intake.history_data[18]``
   * - Input to register
     - ``col_test[33]`` to ``u_column_intake.port_test[33]``
   * - Register to output
     - ``u_column_intake.col_ready`` to its port
   * - Register to memory
     - ``g_reference[1].u_bank.write_valid`` to ``B_MEN`` of reference bank 1
   * - Group ring_clk
     - ``ring_shift`` to ``u_ring_node.segment[0]``
   * - Group asynchronous
     - ``u_core_reset.release_stages[1]`` to ``RESET_B`` of ``u_reference_counters.below_counts[651]``
   * - Group path delay
     - ``u_control_crossing.config_hold[17]`` to ``u_control_crossing.core_config[17]``

::

                               3.900    4.468 v input external delay
        2    0.018    0.027    0.017    4.485 v col_test[33] (in)
        1    0.010    0.027    0.130    4.615 v input6304/X (sg13g2_dlygate4sd1_1)
        1    0.004    0.014    0.053    4.668 v hold9796/X (sg13g2_buf_2)
        1    0.014    0.023    0.065    4.733 v hold9938/X (sg13g2_buf_2)
                      0.023    0.014    4.747 v u_column_intake.port_test[33]$_DFF_P_/D (sg13g2_sdfrbpq_2)
                                        6.161   data required time
                                        1.414   slack (MET)

The sign-off's own slack run on the same layout, ``signoff run signoff/rank_match_166.toml -j 4 --only slack``
and the same for ``signoff/rank_match.toml``, each with its own output folder, reads this path at fast with
+1.437 ns at 6.0 ns and +1.957 ns at 7.52 ns, where the plain reading gives +1.453 ns and +1.973 ns. The
0.017 ns lies in the register that the column budget counts from. The check's session takes
``g_reference[0].u_bank.access_address[6]``, clocked at 0.568 ns, and the sign-off's fast run
``u_reference_counters.below_counts[846]``, clocked at 0.585 ns. In the shift mode both read +5.585 ns and
+7.105 ns.

``make crosstalk-estimate-case`` at commit 4f94756 passed in 66 s. Its run on the faulty files now also expects
``FAIL grade 133 setup at fast: not read`` for the missing fast file and ``FAIL grade 166 setup at fast: not
read`` for the fast file where the timer stops. The planted run adds 1.0 in the file's units (0.88 pF) to the net
of ``col_ready`` in the fast file, beside the 0.3 (0.34 pF) at slow. The plain reading keeps +0.882 ns at slow
and +1.219 ns at fast on that path, and the crosstalk reading fails it at both::

   FAIL grade 133 setup at slow: 1 end from u_column_intake.col_ready to col_ready below zero, worst -0.864 ns
   FAIL grade 133 setup at fast: 1 end from u_column_intake.col_ready to col_ready below zero, worst -0.346 ns

A third run reads the 133 MHz grade with a copy of the timer script whose fast sessions leave setup out. The
check fails it with 40 lines, such as ``FAIL grade 133 corner fast crosstalk: no setup ends listed in mode func``
and ``no setup path for register to register in mode func``.

What stays unchecked
--------------------

The estimate is the router's model alone. No timer that reads coupling with real timing windows was run, so how
much of the 1.5 to 1.7 ns is pessimism is not known. Only setup at the slow corner was read, not hold or the fast
corner. The layout is frozen, so nothing was repaired against the estimate, and the specification states no
crosstalk limit that the block must meet.

In the reading of setup at fast on release 2.2's layout, the port paths count from another register than in the
sign-off's fast run, so the column feed's worst path reads 0.017 ns better there than in the sign-off. No other
port path at fast was compared with the sign-off. The typical corner is not read with coupling. Only grounded
capacitance was planted at fast, as at slow. In a scratch run of the same check, 0.53 pF on the net of
``col_ready``, whose path keeps 2.0 ns at fast and 7.52 ns, did not fail the crosstalk reading, and the case's
0.88 pF does.

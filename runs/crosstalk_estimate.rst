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

What stays unchecked
--------------------

The estimate is the router's model alone. No timer that reads coupling with real timing windows was run, so how
much of the 1.5 to 1.7 ns is pessimism is not known. Only setup at the slow corner was read, not hold or the fast
corner. The layout is frozen, so nothing was repaired against the estimate, and the specification states no
crosstalk limit that the block must meet.

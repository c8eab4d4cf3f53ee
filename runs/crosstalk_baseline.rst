Crosstalk baseline of release 2.1's layout
==========================================

The sign-off times the layout without crosstalk. The router's coupling estimate at full weight, on the sign-off's
own parasitics, had put the 6.0 ns layout's register paths at -1.018 ns of setup at slow, and nothing else was read
with it (run record Crosstalk estimate of the release 2.0 layout at 6.0 ns). ``make crosstalk-estimate`` is now a
check: it reads the final layout at both grades, setup at slow and hold at slow and fast, in the functional and
the shift mode, each corner on the sign-off's own extraction and in a timer session of its own, and it fails on any
end below zero in the crosstalk reading. This record reads release 2.1's layout with it. Its figures are the bar
that the next layout must beat. They are an estimate by the router's model of coupling, not sign-off figures.

The run
-------

``make gds PNR_THREADS=4 LONG_STAGE_THREADS=4`` at commit f6f2400, whose RTL and flow are release 2.1's, rebuilt
the layout in 2 min 59 s. Its final DEF has the checksum a177940960e859518b0c9620091f93ef, release 2.1's, and its
final database is byte-equal to the release run's. ``make crosstalk-estimate`` at commit 390d554, on a clean tree
and the same layout, then ran in 3 min 29 s. It extracted each grade's
parasitics with ``signoff run signoff/<config>.toml -j 4 --only parasitics`` (64 s and 87 s of checks), then ran
eight timer sessions of 6 to 10 s each, four threads, one per grade, corner and reading. Both extractions equal
the release run's files but for their date line. The check failed, as it must on this layout::

   FAIL grade 166 setup at slow: 70 ends from u_column_intake.test_event_level to u_test_counters.delta below zero, worst -1.018 ns
   ...
   FAIL grade 166 setup at slow: 105 ends below zero in the crosstalk reading, worst -1.018 ns from
   u_column_intake.test_event_level[2]$_DFF_P_/Q to u_test_counters.delta[133]$_DFF_P_/D in mode func

Every reading was made. Each file holds the layout's 35,302 loaded nets, and every one of them has wire in every
timed scene. The 200 drivers without parasitics are the memories' unused data outputs, whose nets have no load.

Setup at slow
-------------

Worst slack in ns of each group, plain and crosstalk reading. The first five are the interface groups and the
rest the timer's own path groups. A crosstalk figure below zero gives its ends below zero and their sum.

==================== ===== ========= ============= ========= ==========================
Group                Mode  133 plain 133 crosstalk 166 plain 166 crosstalk
==================== ===== ========= ============= ========= ==========================
Register to register func  +2.010    +0.516        +0.490    -1.018 (105 ends, -29.994)
Register to register shift +6.519    +6.408        +4.999    +4.888
Memory to register   func  +2.169    +2.154        +0.649    +0.629
Memory to register   shift +44.649   +44.624       +44.649   +44.624
Input to register    func  +1.386    +1.297        +0.777    +0.567
Input to register    shift +26.047   +25.483       +26.047   +25.483
Register to output   func  +1.695    +1.538        +1.175    +1.017
Register to output   shift +28.494   +27.979       +28.494   +27.979
Register to memory   func  +5.051    +4.837        +3.531    +3.309
Register to memory   shift +47.531   +47.325       +47.531   +47.325
Group clk            func  +1.386    +0.516        +0.490    -1.018 (105 ends, -29.994)
Group clk            shift +25.211   +24.539       +25.211   +24.539
Group ring_clk       func  +26.819   +25.910       +26.819   +25.910
Group ring_clk       shift +26.819   +25.877       +26.819   +25.877
Group asynchronous   func  +3.637    +3.207        +2.117    +1.678
Group asynchronous   shift +26.047   +25.483       +26.047   +25.483
Group path delay     func  +6.519    +6.354        +4.999    +4.829
Group path delay     shift +6.519    +6.408        +4.999    +4.888
==================== ===== ========= ============= ========= ==========================

The 133 MHz grade meets the crosstalk reading everywhere, with +0.516 ns at least, on
``u_column_intake.test_event_valid`` to ``g_test[3].u_bank.issue_read``. At 6.0 ns the register paths of the
functional mode fail. The plain reading of the 166 MHz grade gives +0.490 ns, where the sign-off of the release
run reads +0.491 ns. No group of the shift mode comes near zero.

Hold at slow and fast
---------------------

The hold figures are the same at both grades, since a hold check compares edges that the period does not move.

==================== ===== ========== ============== ========== ==============
Group                Mode  Slow plain Slow crosstalk Fast plain Fast crosstalk
==================== ===== ========== ============== ========== ==============
Register to register func  +0.404     +0.388         +0.108     +0.084
Register to register shift +0.404     +0.388         +0.108     +0.084
Memory to register   func  +4.011     +4.003         +1.382     +1.380
Memory to register   shift +4.011     +4.003         +1.382     +1.380
Input to register    func  +0.332     +0.187         +0.072     +0.023
Input to register    shift +0.332     +0.187         +0.072     +0.023
Register to output   func  +0.425     +0.309         +0.143     +0.096
Register to output   shift +0.424     +0.309         +0.143     +0.096
Register to memory   func  +0.254     +0.181         +0.079     +0.030
Register to memory   shift +0.254     +0.181         +0.079     +0.030
Group clk            func  +0.254     +0.181         +0.072     +0.023
Group clk            shift +0.254     +0.181         +0.072     +0.023
Group ring_clk       func  +0.512     +0.331         +0.167     +0.069
Group ring_clk       shift +0.512     +0.331         +0.167     +0.069
Group asynchronous   func  +0.906     +0.771         +0.334     +0.284
Group asynchronous   shift +0.389     +0.308         +0.130     +0.096
==================== ===== ========== ============== ========== ==============

No end is below zero in hold, but the coupling estimate takes most of the margin at fast. The worst end is
``scan_in[4]`` into the scan input of ``g_reference[2].u_bank.settled_count[2]`` at +0.023 ns, and the history
memory's write data from ``u_column_intake.history_write_data[63]`` keeps +0.030 ns. The plain reading's
+0.072 ns stands beside the sign-off's +0.071 ns. The group of gated clocks holds no path in either mode or
check, and the group of path delays none in hold, where the constraints set the crossings false. The report
lists both.

Classes of the ends below zero
------------------------------

Each end below zero in the crosstalk reading, 166 MHz grade, setup at slow, functional mode, by the register class
at the start and the end of its worst path. The counts add up to the 105 ends.

========================================= ================================= ==== ====== =======
Start class                               End class                         Ends Worst  Sum
========================================= ================================= ==== ====== =======
``u_column_intake.test_event_level``      ``u_test_counters.delta``         70   -1.018 -22.996
``u_column_intake.counter_event_level``   ``u_reference_counters.delta``    17   -0.335 -2.446
``u_rank_logic.twice_rank``               ``u_level_search.group``          5    -0.366 -1.077
``u_column_intake.center_pixel``          ``u_rank_logic.prefix_count``     5    -0.331 -0.874
``u_column_intake.test_event_valid``      ``g_test.u_bank.issue_read``      4    -0.718 -1.675
``u_level_search.group``                  ``u_level_search.remaining``      3    -0.415 -0.760
``u_column_intake.reference_event_valid`` ``g_reference.u_bank.issue_read`` 1    -0.166 -0.166
========================================= ================================= ==== ====== =======

========================================================== ==== ========
Kind                                                       Ends Sum (ns)
========================================================== ==== ========
The counters' delta stage, from both event levels          87   -25.442
``center_pixel`` to the rank logic                         5    -0.874
``twice_rank`` to the search                               5    -1.077
Others: event valid to the banks' reads, the search's loop 8    -2.601
========================================================== ==== ========

Worst path
----------

Both failing groups, register to register and the clock group, have the same worst path. Its start flop, an
``sg13g2_sdfrbpq_2``, drives 0.272 pF at a 0.873 ns slew and takes 2.094 ns, where the plain reading of the same
path, in a scratch session on the same files, gives 0.960 ns. The ``sg13g2_nand3_1`` at 0.772 ns of slew takes
1.129 ns against 0.710 ns. The slews are the same in both readings, since the estimate moves delays alone. The
plain reading gives the path +0.814 ns, so the coupling costs it 1.833 ns.

::

   Fanout      Cap     Slew    Delay     Time   Description
        6    0.272    0.873    2.094    3.366 ^ u_column_intake.test_event_level[2]$_DFF_P_/Q (sg13g2_sdfrbpq_2)
        5    0.022    0.110    0.579    3.945 ^ rebuffer5396/X (sg13g2_buf_2)
        4    0.054    0.181    0.367    4.565 ^ rebuffer7551/X (sg13g2_buf_2)
        3    0.054    0.772    1.129    5.694 v _44380_/Y (sg13g2_nand3_1)
        2    0.023    0.383    0.418    6.499 ^ _44928_/Y (sg13g2_o21ai_1)
                      0.111    0.006    7.620 v u_test_counters.delta[133]$_DFF_P_/D (sg13g2_sdfrbpq_2)
                                        6.602   data required time
                                       -1.019   slack (VIOLATED)

The check
---------

``make crosstalk-estimate-case`` passed in 53 s. On copies of the sign-off's files it failed, with each expected
line, on the 133 MHz grade without its fast file, on the same grade's slow file without the net of
``pix_valid`` (35,301 nets against 35,302, and the net without wire in every scene), on the 166 MHz grade's slow
file cut after 17,651 of its nets, and on a word in its fast file where the timer stopped. With 0.3 in the file's
units (0.34 pF) added to the net of ``col_ready`` in the 133 MHz grade's slow file, the plain reading kept
+0.913 ns on that path, and the crosstalk reading failed it at -0.778 ns::

   FAIL grade 133 setup at slow: 1 end from u_column_intake.col_ready to col_ready below zero, worst -0.778 ns

By hand, a sign-off report that names another DEF and a fast file older than the database each failed the check
as well.

What stays unchecked
--------------------

The figures are the router's model alone. No timer that reads coupling with real timing windows was run, so how
much of the 1.8 ns on the worst path is pessimism is not known, and the specification states no crosstalk limit.
Setup at the fast corner is not read. The sign-off's corners differ only in the capacitance scale of one
extraction (1.12 at slow, 0.88 at fast), with the resistance nominal at both. The timer's report of partly
annotated nets covers only its first scene, so a fast session reads the fast file into that slow scene as well,
for the report alone, and counts the wire of each timed scene net by net. Drivers of nets without a load may lack
parasitics, as long as their count equals the layout's. A group with no path in any reading is listed and not
failed. Only grounded capacitance was planted, not a coupling between two nets.

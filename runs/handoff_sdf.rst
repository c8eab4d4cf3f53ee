Hand-off SDF read back in the sign-off's timer
==============================================

The views write one SDF a corner from the final layout, for netlist simulation with delays at the chip and in
the project's own netlist runs. Release 2.2 wrote them with ``.`` as the hierarchy divider. The netlist is flat,
and every flop, clock gate and memory in it, 5,111 of the 34,380 cells, carries an escaped name that holds dots,
such as ``\u_core_reset.release_stages[1]$_DFF_PN0_``. The file writes such a name as
``u_core_reset\.release_stages\[1\]\$_DFF_PN0_``.

Cause
-----

The sign-off's timer (OpenSTA) reads an escaped dot under the divider ``.`` as a step down the hierarchy. It
looks for ``u_core_reset/release_stages\[1\]...`` in a netlist that has no hierarchy, finds nothing and goes on,
so the session ends without an error. Its first message at every corner is the wire to a bank flop's ``D`` on
line 593 of the file, and its first missing cell entry is a bank clock gate on line 446629::

   (INTERCONNECT _25216_.X g_reference\[2\]\.u_bank\.issue_valid\$_DFF_PP0_.D (0.0082::0.0082) (0.0081::0.0081))
   Warning 186: build/views/rank_match_slow.sdf line 593, pin g_reference\[2\]\/u_bank\/issue_valid$_DFF_PP0_/D not found.

   (INSTANCE g_reference\[0\]\.u_bank\.u_clock_gate\.u_cell)
   Warning 195: build/views/rank_match_slow.sdf line 446629, instance g_reference\[0\]\/u_bank\/u_clock_gate\/u_cell not found.

The same reader inside OpenROAD, which the project's timer reports run, fails in the same way and stops printing
after 1,000 messages of each kind. The router's own timer finds every name under either divider, and so does the
simulator. That is why the netlist runs annotated in full while a chip team's timer could not.

The fix
-------

``flow/views.tcl`` now writes the SDF with ``write_sdf -divider /`` (commit 011579f). The names keep their
escaped dots, and only the divider between an instance and its pin changes. Against release 2.2's files, 92,373
of the 687,257 lines of each corner change, and every changed line equals the old one with the divider swapped.
The netlist, the parasitics, the timing models, the constraints and the abstract are byte for byte as before, and
the final DEF keeps its checksum 2c2db43cb16b4d0f610c20e608523db9.

Three readers of the file follow it. The netlist runs' header check now expects ``(DIVIDER /)``. The slow clear arc
case of ``make reset-output-delays-case`` had rewritten the divider of its copy to ``/`` and now stops on any
other divider. The simulator's wrapper told an output port from an instance pin by the absence of a dot. Under
``/`` that would have let about 10,000 zero-delay wires to instance pins go unapplied, where only wires to the
ports may, so it now takes the divider from the header (commit b0305ab). Its allowance stays at 0, 21 and 26
port wires at slow, typical and fast on either divider.

``make handoff`` now reads each corner's SDF back in the sign-off's timer, on the hand-off netlist with that
corner's cell and memory libraries, and fails on any instance or pin not found, any delay arc or timing check
left unannotated (arcs held by constants included), any other reader message, a reader that stops, or a report
that is missing or has a line that it cannot parse (commit 5e67290). No arc of a cell's library goes without a
value on any instance, so no arc needed a rule of its own.

Read-back counts
----------------

Each reader took the hand-off netlist and one corner's libraries as ``flow/views.tcl`` lists them. The figures
before come from the views of commit 927217f, read in scratch sessions of each timer and by
``scripts/check_views.py --sdf`` at commit 5e67290. The figures after come from ``make handoff`` at commit
5e67290 and the same scratch sessions. The simulator's figures come from the netlist runs below, and at typical
from one ``resets`` run on each file. The three corners give the same counts in the timers.

=========================== ======================= ================ =============== ===============================
Reader, divider             Instances, pins missing Delay arcs       Timing checks   Corners
=========================== ======================= ================ =============== ===============================
Sign-off's timer, ``.``     5,111 and 49,122        175,523 of       0 of 54,294     slow, typical and fast
                                                    238,222
Sign-off's timer, ``/``     0 and 0                 238,222 of       54,294 of       slow, typical and fast
                                                    238,222          54,294
Router's timer, either      0 and 0                 238,222 of       54,294 of       slow, typical and fast
                                                    238,222          54,294
=========================== ======================= ================ =============== ===============================

The 62,699 missing delay arcs were 20,692 cell arcs and 42,007 wires into the named instances. The wires from the
input ports and to the output ports were all annotated.

The simulator matched all 34,380 cells, applied all 145,850 path delays and all 93,284 timing checks, and matched
the nine memories at both dividers. Of its 92,372 wire delays it applied 92,372 at slow, 92,361 at typical and
92,360 at fast, and the rest are wires to the ports that round to 0 ps.

The planted case
----------------

``make handoff-check-case`` (commit 5e67290) copies the slow SDF and writes the cell entry of
``u_ring_node.segment[0]$_DFFE_PP0P_`` with its dots as the divider, as the old reading saw it. The check
fails on it::

   check_views: FAIL sdf rank_match_slow.sdf: 1 instance not found, first u_ring_node/segment\[0\]$_DFFE_PP0P_ (line 574540)
   check_views: FAIL sdf rank_match_slow.sdf: cell arcs: 4 of 145850 not annotated
   check_views: FAIL sdf rank_match_slow.sdf: cell setup arcs: 3 of 16944 not annotated

A copy cut at 14 MB, checked by hand at the same commit, failed on ``the reader stopped: Error: 170 ... line 238743, syntax error``
and on 88,655 cell arcs without a value. Release 2.2's own files fail with the counts of the table above.

Netlist runs
------------

``make delay-sim`` and ``make delay-sim-133`` ran on the old SDF at commit 927217f and on the new one at commit
5e67290. At each grade, corner and run the simulator's annotation summary, its list of timing-check violations,
the judge's classified list and every other line of the log are the same. Only the run times differ. All 16 runs
pass both times.

=============== ======= ================================== ================================== ==================
Grade, corner   Run     Violations (synchronizer, reset)   Reset to outputs (ns)              Before and after
=============== ======= ================================== ================================== ==================
6.0 ns, slow    resets  195 (2, 193)                       3.889                              the same
6.0 ns, slow    sweeps  825 (5, 820) and 1,102 (5, 1,097)  3.502                              the same
6.0 ns, fast    resets  217 (0, 217)                       1.485                              the same
6.0 ns, fast    sweeps  507 (0, 507) and 767 (1, 766)      1.359                              the same
7.52 ns, slow   resets  268 (20, 248)                      3.889                              the same
7.52 ns, slow   sweeps  1,110 (133, 977) and               3.502                              the same
                        1,117 (172, 945)
7.52 ns, fast   resets  94 (2, 92)                         1.485                              the same
7.52 ns, fast   sweeps  82 (1, 81) and 490 (39, 451)       1.359                              the same
=============== ======= ================================== ================================== ==================

The workload runs give 10 cycles a column and a latency of 24 at every grade and corner, with 49, 153, 199 and 21
violations, all at reset assertion. No run has a timing fault. ``make delay-sim-case`` still draws 4,029 faults
from its planted slow flop, as in the release record.

Other checks that read the views
--------------------------------

At commit 5e67290 ``make reset-output-delays`` gives 4.330 ns at slow from ``rst_n`` and 1.899 ns from
``ring_rst_n``, the release record's figures. Its figures and interface table are byte for byte those of an
earlier run on the same views in the build folder, made before this work at a commit that was not recorded, and
so are the figures of the timing-model check and of the interface report at 6.0 ns.
``make reset-output-delays-case`` fails on ``ring_out`` at 4.096 ns, as the case script of commit 927217f did on
the old SDF, and on the row without a path. ``make timing-model-check`` passes 921 checks, and ``make interface-timing``,
``make interface-timing-133`` and ``make handoff-check-case`` pass. No earlier run of the 133 MHz interface report
on these views was kept to compare with. ``make handoff`` passes 21 checks, the 18 of before and one for each SDF. Apart from the
two cases and the hand-off check itself, none of these reads the SDF.

What failed or stayed unchecked
-------------------------------

The SDF was not among the files that ``make handoff`` collected in ``build/handoff``, so its MANIFEST listed no
SDF. Commit 280a1c6 adds the three files to the hand-off and its MANIFEST, and the check now reads the delivered
copies (238,222 delay arcs and 54,294 timing checks annotated at each corner).

The read-back uses no constraints, so no arc is held by a constant in it. A reading with the functional or shift
constraints was not checked.

The writer leaves arcs that constants hold out of timing and writes 0 for them. That covers the clear arcs of the
2,568 flops without a reset at every corner. At slow only, the session has read both modes' constraints before
it writes the file, which hold ``scan_en`` and ``test_mode`` constant. 880 further rows then hold 0, on 874 cell
inputs of the buffer tree of ``scan_en`` and on the selects of the two bypass multiplexers that ``test_mode``
drives, where the typical and fast files carry their delays. A netlist run of shift mode, or of the test-mode
phase, at slow therefore saw those cells switch without delay. Commit 5a851dc writes each corner's SDF before
any mode's constraints are read, and the slow file now holds 3,034 rows of 0, the same count as the typical and
fast files, instead of 3,914.

Only the divider was tried, since it alone made every reader annotate in full. Other readers that a chip team may
use were not run.

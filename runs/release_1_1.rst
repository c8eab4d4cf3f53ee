Release 1.1
===========

Release 1.1 adds the rounding option for the rank, made as an ECO on release 1.0's routed and filled database. Its figures come from one clean checkout. There ``make signoff`` at commit 86c0d8f
rebuilt release 1.0 from the RTL and signed it off against ``runs/signoff.csv``, built the ECO from its final
database, signed that off and ran the project's checks on both. Every release 1.0 check and the ECO's sign-off
passed, but two ECO checks failed: the scan shift on chains 3, 4 and 8, and the fill-change check (107 um). The
run was stopped after 99 minutes, before its last check (the ECO's netlist runs with delays). Commit 53be49d
mended both faults (below). In the same checkout, pulled to 53be49d, the ECO was built again from release 1.0's
database, and its sign-off and every ECO check ran again. The path-group figures come from ``make interface-
timing`` and ``make eco-interface-timing`` in that checkout.

What the ECO changed
--------------------

The patched RTL synthesized to 29,911 cells, against 29,735 for release 1.0. Simulating both netlists from the
same random register, port and memory values found 16 register inputs whose values differ (``twice_rank[7:0]``,
``group[6:0]`` and ``found``) and seven new registers. One more input, ``twice_rank[8]``, is rebuilt because a new
register reaches it: the random values never hit the carry that changes it, and the equivalence check found the
first ECO netlist wrong there. The cones of these 24 inputs needed 925 new logic cells, and 627 release cells were
left without a reader and removed.

.. list-table::
   :header-rows: 1
   :widths: 26 22 52

   * - Figure (sign-off frozen check)
     - Release 1.1
     - Note
   * - Cells added
     - 1,429
     - 925 logic cells, 7 registers, repair and hold buffers, ties and clock leaf twins
   * - Cells removed
     - 627
     - only where the rank and search logic changed
   * - Cells resized
     - 20
     - delay cells of the release swapped for ``sg13g2_buf_4``, and ``input7064``, a buffer that hold repair made a delay cell
   * - Cells moved
     - 3
     - ``port_sor``, ``input7064`` and ``load_slew8651``, to the ``col_sor`` pin
   * - Nets rerouted
     - 3,679
     - every net whose pins or cells changed, and the neighbours that the router moved
   * - Filler cells left out
     - 1,776
     - the others are back in their places
   * - Metal fill shapes changed
     - 80,046 of 427,088
     - all within 14.3 um of an edit or a rerouted wire (limit 40 um)
   * - Scan chain lengths
     - 612, 611, 612, 612, 613, 611, 611, 611, 113
     - release 1.0: 8 x 611 and 111

Timing by path group
--------------------

Worst slack in ns of each group in functional mode, from the hand-off netlist and parasitics (``make
interface-timing``), release 1.0 against release 1.1. Setup binds at slow and hold at fast.

==================== ======= ============== ============== ============== ==============
Group                Check   1.0 slow       1.1 slow       1.0 fast       1.1 fast
==================== ======= ============== ============== ============== ==============
Register to register setup   +1.673         +1.306         +5.003         +4.898
Register to register hold    +0.334         +0.310         +0.109         +0.095
Input to register    setup   +0.781         +1.186         +1.827         +1.919
Input to register    hold    +0.393         +0.446         +0.114         +0.144
Register to output   setup   +1.732         +1.727         +2.107         +2.108
Register to output   hold    +0.535         +0.535         +0.184         +0.184
Register to memory   setup   +5.364         +5.365         +6.480         +6.480
Register to memory   hold    +0.300         +0.300         +0.098         +0.118
Memory to register   setup   +2.154         +2.155         +5.427         +5.427
Memory to register   hold    +3.992         +3.991         +1.394         +1.393
==================== ======= ============== ============== ============== ==============

The worst paths:

.. list-table::
   :header-rows: 1
   :widths: 16 8 38 38

   * - Group
     - Check
     - Release 1.0
     - Release 1.1
   * - Register to register
     - setup
     - ``u_test_counters.delta_decrement`` to ``below_counts[403]``
     - ``u_level_search.group[0]`` to ``remaining[8]``
   * - Register to register
     - hold
     - ``u_reference_counters.below_counts[205]`` to ``u_control_crossing.core_config[2]`` (scan data pin)
     - the same
   * - Input to register
     - setup
     - ``col_sor`` to ``u_column_intake.port_sor``
     - ``col_valid`` to ``u_column_intake.col_ready``
   * - Input to register
     - hold
     - ``col_ref[63]`` to ``port_ref[63]``
     - ``scan_in[4]`` to ``u_control_crossing.status_hold[25]`` (scan data pin)
   * - Register to output
     - setup
     - ``col_ready`` to its port
     - the same
   * - Register to output
     - hold
     - ``u_ring_node.segment[0]`` to ``ring_out``
     - the same
   * - Register to memory
     - setup
     - ``history_write`` to the history's ``A_WEN``
     - the same
   * - Register to memory
     - hold
     - ``g_reference[0].u_bank.write_count[0]`` to ``B_DIN[0]``
     - ``write_count[3]`` to ``B_DIN[3]`` of the same bank
   * - Memory to register
     - setup
     - reference bank 2 ``A_DOUT[0]`` to ``data_count[0]``
     - the same
   * - Memory to register
     - hold
     - history ``A_DOUT[61]`` to ``history_data[61]``
     - the same

Two figures lost more than 50 ps:

- Register to register setup at slow lost 0.367 ns (+1.673 to +1.306 ns). The new worst path is the search's new remainder bit: from
  the found group through the release's prefix select (29 stages) into ``remaining[8]``, a new flop in a free
  site beside the search. Release 1.0's worst path, in the test counters, is unchanged at +1.673 ns.
- Nothing else lost more than 14 ps. Input to register setup gained 0.405 ns, because the ``col_sor`` port register
  now sits at the pin. Of the interfaces, the ring inputs' hold fell from +0.654 to +0.502 ns at slow and from
  +0.223 to +0.172 ns at fast, as the ``ring_in`` net was rerouted beside the ring's new flops; both keep ample margin.

The register-to-register setup paths of both releases, from the reports::

    1.0  Startpoint: u_test_counters.delta_decrement$_DFF_P_    Endpoint: u_test_counters.below_counts[403]$_DFF_PP0_
            0.43    2.02 v u_test_counters.delta_decrement$_DFF_P_/Q (sg13g2_sdfrbpq_2)
                         ... 12 stages, 2.04 ns
            0.00    6.79 ^ u_test_counters.below_counts[403]$_DFF_PP0_/D (sg13g2_sdfrbpq_2)
                    1.67   slack (MET)
    1.1  Startpoint: u_level_search.group[0]$_DFFE_PP_          Endpoint: u_level_search.remaining[8]$_DFFE_PP_
            0.44    2.10 ^ u_level_search.group[0]$_DFFE_PP_/Q (sg13g2_sdfrbpq_2)
                         ... 14 stages, 2.49 ns
            0.00    7.20 v u_level_search.remaining[8]$_DFFE_PP_/D (sg13g2_sdfrbpq_2)
                    1.31   slack (MET)

Release 1.0's worst setup path of all was the ``col_sor`` input at +0.891 ns in the sign-off's own extraction
(+0.781 ns in the hand-off views), and release 1.1's is +1.190 ns in the sign-off's extraction.

The col_sor port register
-------------------------

Release 1.0 placed ``u_column_intake.port_sor`` at (535.2, 362.9) um among the level search, 1,012 um from its pin,
and its input wire set the block's setup slack. The ECO moves the register and its two input buffers to the pin,
hangs the register on the clock leaf of the port register ``port_test[89]`` and stitches it into chain 0 ahead of
that flop. The column inputs' worst setup at slow is now +1.186 ns (``col_valid`` into ``col_ready``).

The next full build should keep every port register beside its pin. The flow should find the flops that a
column-feed input reaches through buffers alone, by query, and give them a placement region along the west
edge before global placement, as ``flow/eco.tcl`` finds ``port_sor`` from the ``col_sor`` pin.

Delay cells
-----------

Of the release's 635 delay cells, 611 are hold repairs. The other 24, and ``input7064``, which the ECO's hold
repair made a delay cell after the move, were read one by one: each was swapped for ``sg13g2_buf_4`` (the same
footprint) and kept so where the worst hold slack through it stayed above the repair's 0.1 ns margin.

.. list-table::
   :header-rows: 1
   :widths: 50 12 38

   * - Cells
     - Decision
     - Worst hold slack through the cell, fast corner
   * - ``rebuffer2338``, ``3958``, ``4311``, ``5523``, ``5712``, ``5715``, ``6080``, ``6455`` to ``6459``,
       ``6623``, ``6879``, ``9057``
     - swapped
     - +0.13 to +0.43 ns as a buffer
   * - ``input7196``, ``input7201``, ``input7209``, ``load_slew8652``
     - swapped
     - +0.10 to +0.11 ns as a buffer
   * - ``input7202`` to ``input7205``
     - kept
     - +0.06 to +0.08 ns as a buffer, +0.11 to +0.13 ns as a delay cell
   * - ``input7064``, ``load_slew8651`` (``col_sor`` at the pin)
     - kept
     - +0.09 ns as a buffer, +0.11 ns as a delay cell

The ECO's own repairs may not use the delay cell except for hold, and the next full build should do the same:
mark ``sg13g2_dlygate4sd1_1`` as not to be used for every repair but hold, and free it only for
``repair_timing -hold``.

Runs that decided the ECO
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Attempt
     - Setup slow (ns)
     - What was seen and what followed
   * - New cells legalized from their seeds
     - -0.69
     - The 9-bit coarse compare scattered over free sites, with repair inverter pairs and 0.42 ns slews on its wires
   * - Compare written as a select of the 8-bit compares
     - -1.45
     - Synthesis rebuilt more logic (1,658 cells), not less; the RTL patch went back to the plain 9-bit compare
   * - Start cells beside the new logic free for repair
     - -0.69
     - 74 start cells moved for 8 ps; dropped
   * - Timing-driven global placement of the new cells
     - +0.22
     - Kept; every later run starts from it
   * - Equivalence of the first ECO netlist
     - failed
     - ``twice_rank[8]`` differed from the RTL; inputs that a new register reaches are now rebuilt
   * - Full metal refill
     - met
     - 120,000 fill shapes changed up to 470 um from any edit; fill now comes off only around the edits
   * - Kept fill beside rerouted wires
     - met
     - 126 fill-to-metal spacing faults in the sign-off DRC; fill within 0.42 um of a changed wire now comes off
   * - Input tapping through clock trees
     - met
     - six clock leaves drove nine pins; clock trees are left out of the tapping
   * - Scan shift on the clean checkout's ECO
     - met
     - chains 3, 4 and 8 failed: with the test inputs held at 0, the new registers' resets were matched to a reset
       synchronizer's flop, which scan shift toggles; the test inputs now stay free in the simulation
   * - Fill-change check on the clean checkout's ECO
     - met
     - 107 um: the check measured only from the ECO's own nets, not from the neighbours that the router moved; it
       now takes every net whose wiring differs
   * - Nine new bench runs
     - 
     - the sign-off allows twelve runs; the new tests now run after release runs in the same simulations

The setup figures in this table are the router's own timing after extraction. The sign-off reads the final ECO
at +1.189 ns.

Sign-off
--------

``make signoff`` signed off release 1.0 again (``signoff-run``: SIGNOFF PASS, 31 checks, record 20 of 20, setup
+0.891 ns and hold +0.085 ns as released). After 53be49d, ``signoff run signoff/rank_match_eco.toml --release``
gave for release 1.1::

    PASS  equiv        6 of 6 items passed, 237 s
    PASS  frozen       6 of 6 items passed, 327 s
    PASS  bench        16 of 16 items passed, 558 s
    PASS  rtl          6 of 6 items passed, 705 s
    PASS  lvs          11 of 11 items passed, 707 s
    PASS  slack        42 of 42 items passed, 827 s
    PASS  drc          3 of 3 items passed, 871 s
    PASS  ir           2 of 2 items passed, 985 s
    PASS  mutants      2 of 2 items passed, 1094 s
            note: survivor 91 (control): build/eco/src/rtl/control_crossing.sv:45: u_control_crossing.config_ack_sync ...
            note: survivor 98 (control): build/eco/src/rtl/histogram_bank.sv:95: g_reference[2].u_bank.access_write ...
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       1 of 1 items passed, 48 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS rank_match-eco: 32 passed; not applicable: rebuilt, levels

Setup +1.190 ns and hold +0.239 ns at slow, hold +0.086 ns at fast, scan shift +6.471 and +0.086 ns, IR drop
0.061% (0.73 mV), power 74.4 mW, cell area 665,272 um2 (release 1.0: 657,177 um2), hold buffers 1.74% of it.
The workload with each rounding rule takes a column every 10 cycles and returns its pixel 24 cycles later.

The project's checks: in the first run all 24 of release 1.0 passed (signoff-run, signoff-density, power-sources-
check, stage-cells, layout-check, hold-buffers, density-report, fill-timing, scan-shift and its case, reset-x-
check and its case, random-start, crossing-injection and its case, model-test, timing-model-check and its case,
interface-timing and its case, handoff and its case, delay-sim and its case). After 53be49d, every ECO check
passed (``17 passed, 0 failed``)::

    eco-frozen-check eco-fill-check eco-fill-check-case eco-stage-cells eco-equivalence eco-scan-shift
    eco-layout-check eco-density-report eco-handoff eco-abstract-check eco-timing-model-check eco-interface-timing
    eco-reset-x-check eco-random-start eco-crossing-injection eco-crossing-injection-case eco-delay-sim

and the density deck on the ECO's layout left open only the chip's rule::

    OPEN  drc          3 of 4 items passed, 1058 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' ... [open: not the block's ...]

The full ECO sign-off with the kit's extra DRC rules (``make signoff-eco``) also gave SIGNOFF PASS at 53be49d (32
checks, record 22 of 22).

Not run or open
---------------

- Mutant 91 survives in both releases, for the reason that the README gives. Mutant 98 (``access_write`` of
  reference bank 2 without its reset), drawn only in release 1.1's mutant run, survives as well: the bank's clock
  gate is open during reset, so the first edge of a reset clears the flop from ``issue_write``, which the reset
  holds at 0, before ``data_write`` behind it is released. That reading was not proved, and no test was written.
- TM2.c fails in the density configuration on both layouts, as the chip's layer (``signoff/pending``).
- That release 1.1 with the bit at 0 behaves as release 1.0 at every port in every cycle was compared once, while
  the bench was written: the 12 release runs gave the same values at every output on every clock edge on both
  RTLs. No make target repeats that comparison; the release runs passing unchanged on release 1.1 cover it in
  part.
- The new tests ran at N = 32 and 64 only on an earlier revision of the patched bench.
- The port-register placement region and the delay-cell rule for the next full build are written here and not
  in the frozen flow, which stays as released.
- The ECO's worst register-to-register setup path fell by 0.367 ns, for the reason above. No slack target is
  missed.

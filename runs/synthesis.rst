First synthesis and the choice of N
===================================

The complete RTL (commit 6d5fc9e) was synthesized at each allowed number of coarse groups, to set N by the rule of
Rank-order gray-level matching unit: specification, Size: the allowed value whose cell count lies nearest 31,000.
Each build used the restricted cell list at the slow corner (1.08 V, 125 C), the functional constraints, and the
register policy that keeps every RTL register under its own name. You can repeat the three builds with
``make synth-trials``.

Results
-------

Counts are standard cells of the flat netlist. The nine SRAM macros (510,654 um2) come on top in every build.
Slack is the synthesis estimate of the layout (wires, clock tree and port buffers), then the plain timing of the
netlist with ideal clocks and wires by fan-out. Hold is not timed in synthesis.

===== ============ ============== ======= ===== ========== =============== ===============
N     All cells    Without        Buffers Flops Cell area  Slack, estimate Slack, netlist
                   buffers, ties                  (um2)    (ns)            (ns)
===== ============ ============== ======= ===== ========== =============== ===============
32    12,417       11,612         803     2,795 245,342    +0.10           +0.33
64    18,943       17,761         1,180   3,528 344,107    +0.01           +0.15
128   30,465       28,392         2,071   4,999 531,274    +0.42           +1.01
===== ============ ============== ======= ===== ========== =============== ===============

Every build holds two tie cells and the 12 instantiated clock gates, has no withdrawn cell, and is proved equal to
the RTL at its own N by the equivalence check.

N = 128 lies 535 cells below 31,000 and N = 64 lies 12,057 below it, so **N is 128**. Its cell area of
0.53 mm2 also matches the 0.54 mm2 from which the floorplan's outline was derived. The cadence becomes 10 cycles a
column and the latency 24 cycles, both inside the locked goals. The top's default is now 128, so ``make synth``
builds this size.

Where the cells go
------------------

A scratch build with the hierarchy kept shows why the rule moves N. The counters follow the plan closely at
N = 64, but the banks and the control logic take far less than planned.

======================================= ========== ============ =============
Unit                                    Planned,   Built,       Built,
                                        N = 64     N = 64       N = 128
======================================= ========== ============ =============
Column intake                           5,000      3,459        3,518
Histogram banks and their wrappers      8,000      2,231        2,234
Coarse counters                         9,000      8,974        18,696
Rank and search                         6,000      3,114        5,566
Output stage, ring, crossings, wrappers 3,000      705          712
======================================= ========== ============ =============

Worst paths
-----------

At N = 32 and 64 the latest paths run from ``delta_decrement`` of a counter block to the counter bits. That
register steers the add or subtract of every counter. At N = 64 it reaches 1,172 gate inputs in the test block and
1,691 in the reference block, and synthesis spreads them over 208 and 285 inverters, up to 14 deep, which takes
3.7 to 4.1 ns before the counter adder. A balanced tree under the fan-out limit of 8 needs four levels, so these
paths have room to gain in the layout's repair. At N = 128 the counters' paths keep over 2 ns in the netlist timing, and the latest path
is the level search's remaining-count subtract.

===== =========================================== ============================================ ======== ======
N     Start                                       End                                          Slack    Levels
                                                                                               (ns)
===== =========================================== ============================================ ======== ======
32    ``u_reference_counters.delta_decrement``    ``u_reference_counters.below_counts[278]``   +0.098   26
64    ``u_test_counters.delta_decrement``         ``u_test_counters.below_counts[169]``        +0.010   24
64    ``u_reference_counters.delta_decrement``    ``u_reference_counters.below_counts[269]``   +0.011   27
128   ``u_level_search.group[1]``                 ``u_level_search.remaining[7]``              +0.420   28
128   ``pix_ready``                               ``u_output_stage.entry[41]``                 +0.687   11
===== =========================================== ============================================ ======== ======

Slacks and levels are those of the estimate. At N = 64 synthesis reported 18,952 cells, 3,528 of them registers,
and an area of 854,760.5 um2, and met the 7.52 ns clock with 0.01 ns to spare.

A first build without the crossing bounds in the constraints timed the configuration word from ``config_hold``
to ``core_config`` against the nearest edges of the two clocks and missed by 0.87 ns. With the bounds in place the
crossings take one core period and sit far from the worst paths.

Not checked here
----------------

Synthesis times setup at the slow corner only, with ideal clocks and estimated wires. Hold, the fast corner, the
clock tree and the scan flops come with layout. The bench has not yet run at N = 128.

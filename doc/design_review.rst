Rank-order gray-level matching unit: design review
==================================================

The plan was reviewed against the requirements alone, and each fault was shown with a failing case. The fixes
stand in Rank-order gray-level matching unit: specification. Faults found while the layout was built are kept in
the same form. A row stays open until its test or run exists and passes. Rows marked closed were closed by the
whole sign-off run of commit 253839a (runs/signoff.rst), in which every testbench run, the goals, the timing,
grid and IR-drop checks and the planted bank-collision fault passed, and by the testbench at each allowed size
(runs/bench_sizes.rst).

Findings on the plan
--------------------

.. list-table::
   :header-rows: 1
   :widths: 32 8 30 22 8

   * - Case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - At N = 64 the rank read the test counters in cycles 14 to 18, after the next column's events began in
       cycle 14. With t = 100 and four pixels of the next column below 100, C[24] and the rank came out 4 high.
       The reference compare also read counters still taking window k's events.
     - high
     - The test side registers C[g - 1] during its fine reads, and the reference counters take their events in
       cycles 7 to 14, so both hold window k when read.
     - ``+test=workload`` against the model at full rate, ``+test=review`` with every entering pixel of the next
       column below t
     - closed
   * - If N = 64 synthesizes to 36,000 cells and N = 32 to 31,000, the size rule picks N = 32, with 16 cycles a
       column and a latency of 36, against goals of 12 and 28.
     - high
     - The goals follow the requirements at the design's N, 8 + 256/N cycles a column and a latency of 28, or 36
       at N = 32, and the workload run prints N. Allowing only 64 and 128 was not taken, because the
       requirements set the size rule.
     - Goals of the sign-off run on the ``+test=workload`` figures, cell counts of the trial synthesis at each N
     - closed
   * - A fixed reference lag of nine cycles fits only N = 64. At N = 32 the next column's reference events
       start in cycle 27 while window k's reference fine reads run in cycles 23 to 30, so port A is booked twice.
     - medium
     - The lag is 5 + F cycles (13, 9 or 7), with the schedule worked out for every N.
     - ``+test=workload`` at N = 32, 64 and 128 before N is fixed
     - closed
   * - The crossings' toggles made a one-sided reset depend on their parity. A ring reset after one update
       loaded the reset configuration in mid-row, after two it transferred nothing, a core reset after an even
       count left the core on its reset values, and a ring reset 20 ns after an update could change the held
       word under the core's sample.
     - high
     - Four-phase handshakes that repeat without pause, holding registers without reset that change only while
       no copy can be in progress, and a minimum reset of 200 ns.
     - ``+test=resets``, each reset alone in mid-traffic at its minimum length, in every cycle of a handshake,
       from a random start state, with configuration and status compared afterwards
     - closed
   * - A host that shifts from the first ``ring_clk`` edge after a ring reset loses bits, unequally across the
       units, because each reset synchronizer releases after the second or third edge.
     - medium
     - The ring ignores its controls at the first four edges after the release, as specified.
     - ``+test=ring``, an access at the first edge (ignored) and at the fifth (taken)
     - closed
   * - The locked ceiling of 62,000 cells, as applied, passes a netlist of 93,000 cells, three times the
       estimate.
     - low
     - None to the limit, a ceiling at twice the estimate because synthesis settings alone move the count by
       half. The size rule and the project's own count report hold the design to 31,000.
     - Cell count report at each synthesis (runs/synthesis.rst: 30,465 cells at N = 128)
     - closed
   * - The SRAM budget gave the input hold as setup. The setup is negative, but the hold is 0.74 to 0.89 ns at
       slow and 0.36 ns at fast, so a flop 20 um from ``B_ADDR`` misses hold by 0.51 ns at slow and 0.21 ns at
       fast, on about 290 pins. The read path leaves 1.25 to 1.4 ns, not 1.6.
     - low
     - The macros' clock pins run ahead of the flops that face them, in the routed layout by 0.54 to 0.81 ns at
       slow and 0.22 to 0.33 ns at fast, and hold cells fix the rest within the 8% limit.
     - Sign-off timing run, hold at slow and fast, and the hold-buffer area report
     - closed
   * - The history's ``VDDARRAY!`` band is 19 um tall, so Metal5 straps at a regular 40 um pitch can pass either
       side of it and leave it unconnected.
     - low
     - The grid script finds each macro's supply bands by query and lays a strap inside each.
     - Sign-off grid and IR-drop checks
     - closed

Cases from a second review of the plan
--------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 32 8 30 22 8

   * - Case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - Bank collision. At N = 128 the test-bank event read in cycle 7 removes a pixel of level 100, and port B
       writes bin 100 at edge 11, the edge at which the first fine read of group 50 reads bin 100. The macro model
       corrupts both the read data and the stored word. The reference banks meet the same case at edge 18.
     - high
     - A port-A read of the address that port B writes at the same edge is suppressed, and the count being
       written is forwarded to it.
     - ``+test=review`` with this case, ``+test=workload`` with the macro model, and the planted fault that
       removes the suppression, which the bench fails
     - closed
   * - Columns without ``col_sor`` when no row is open. After a core reset the aligner resumes in mid-row, and
       the plan left open whether those columns give outputs and which one carries ``pix_eor``.
     - medium
     - Rows begin only at ``col_sor``. Such columns enter the window, give no output and set the framing flag.
     - ``+test=rows``
     - closed
   * - Row-length change or ring reset in mid-row. With L = 512 in force, an update to 1024 or a ring reset at
       position 300 moves the row's end, so ``pix_eor`` is lost and the next ``col_sor`` sets the framing flag.
     - medium
     - The core latches L when the ``col_sor`` column is transferred and keeps it for the whole row, including
       the check of the next ``col_sor``.
     - ``+test=rows`` for the update, ``+test=resets`` for the ring reset
     - closed

Faults found while building the layout
--------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 32 8 30 22 8

   * - Case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - History across the west part. Flush with the west edge in the center band, the history closed Metal1 to
       Metal4 over 784 um and cut the west half in two, since Metal5 crosses it only east-west. The 135 nets
       with pins both above and below it were routed round its east end, up to 1.5 mm out of the way. Setup on
       the global routes fell from +0.87 ns after the clock tree to -13.46 ns at slow (TNS -257 ns), and fast
       hold to -0.47 ns.
     - high
     - The history sits in the north-west corner at R0 with its pins facing down to the intake, and the
       ``col_*`` pins lie on the west edge below it. Global-route setup on the same flow came to +0.873 ns.
     - Routed layout of the run route_first_signoff (First routed layout at N = 128, section Sign-off): setup
       +0.986 ns, no overflow, DRC and LVS pass
     - closed
   * - Grid vias across the rows. Each Metal5 core strap was joined to the Metal1 rail beneath it, which laid a
       via array on Via1 to Via4 along the whole row (4,172 cuts over 1,710 um) under each of about 32 straps and
       closed those rows to vertical wires. The first global route stopped with 9,861 gcell edges short of
       tracks, almost all on Metal2 and Metal4, while the signal layers were 22% used on average.
     - high
     - The core grid feeds the Metal1 rails from the TopMetal1 straps through via stacks, and Metal5 carries
       straps only over the memories' supply bands.
     - Routed layout of the run route_first_signoff (First routed layout at N = 128, section Sign-off): setup
       +0.986 ns, no overflow, DRC and LVS pass
     - closed

Review of the changed floorplan
-------------------------------

The plan was reviewed again after N became 128, the bank pipeline took five stages, the history moved to the
north-west corner and the rails were fed from TopMetal1. The review found no fault in the column input budget,
the bus fan-out to the banks, hold into the SRAMs, the forwarding window, the schedule at N = 128, the history
port or the grid itself.

.. list-table::
   :header-rows: 1
   :widths: 32 8 30 22 8

   * - Case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - IR-drop share. The integration notes gave the whole 3% to the block, which leaves 0% for the chip grid,
       although the drops of the two levels add.
     - medium
     - The block takes 1% and leaves 2% to the chip grid. The sign-off's limit stays the specification's 3%, and
       the block's figure is compared with its 1% share in the README.
     - Sign-off IR-drop check, 0.061% per rail from the chip strap crossings
     - closed
   * - TopMetal1 density. The block's straps cover 10.4% of its outline, and its abstract blocks TopMetal1 over
       the whole outline. With eight instances (17.2 mm2) a die under 22.8 mm2 cannot reach the kit's 25% minimum.
     - low
     - The block is filled on every layer it owns (see the first row of the hand-off review below).
     - ``make signoff-density``, TopMetal1 at 40.1%
     - closed
   * - Count bounds. The specification said that no bank word rises above 64 and no counter above 256, but a
       column's entering events come before its leaving ones, so a word reaches 68 and a counter 272 for a few
       cycles.
     - low
     - The sentence now gives the transient bounds. The 7-bit and 9-bit fields hold them, and every read is taken
       while the window is complete.
     - ``+test=extremes`` (all-zero and all-equal images drive the largest transients)
     - closed
   * - Pin pitch. Four Metal3 tracks of 0.42 um per column pin fit the west span only if the flow does not take
       the platform's 0.48 um Metal3 pitch.
     - low
     - None needed. The floorplan lays its own tracks at 0.42 um on the signal layers.
     - Routed layout, router and DRC checks
     - closed
   * - Core reset release. A release of ``rst_n`` inside the first synchronizer flop's recovery window is taken
       at that edge or the next, so ``col_ready`` rises after edge 259 or 260.
     - low
     - The interface specification now counts edges from the first edge at least 1 ns after a release, for both
       resets.
     - ``+test=resets`` (the bench allows the one-edge spread). A netlist simulation with delays is not run
     - closed

Review of the hand-off
----------------------

The signed-off block was read again as the chip's owner reads it, who places all eight instances without opening
them. The rows below were closed by the release run (runs/release.rst) and the closure runs
(runs/fill_antenna_ir.rst).

.. list-table::
   :header-rows: 1
   :widths: 32 8 30 22 8

   * - Case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - No fill, and an abstract that keeps the chip's fill out. TopMetal1 covered 10.4% and Metal2 to Metal5 8% to
       18% of the outline against the kit's 25% and 35%, and every 800 um density window fits inside one
       instance, where the chip's fill cannot reach.
     - high
     - The finish stage fills Metal1 to TopMetal1 from the project's fill rules and the stream step adds Activ and
       GatPoly fill clear of every cell, never on TopMetal2 or on the memories' own layers. The kit's density deck
       runs on the filled block in a configuration of its own, since it judges the outline as a whole chip; its
       TopMetal2 rule TM2.c is listed there as the chip's. The fill costs at most 0.30 ns of setup and 0.03 ns of
       hold.
     - ``make signoff-density`` (only TM2.c), main sign-off DRC and LVS on the filled GDS, ``make
       density-report``, ``make fill-timing``
     - closed
   * - No antenna data at the pins. The abstract gave no diffusion area on any input, so the chip's router could
       neither check nor repair a long wire into ``col_ref[0]``.
     - high
     - A diode beside every input's port, kept on the port's net through the clock tree and repairs. The abstract
       states each pin's gate and diffusion areas from the layout, and the view check holds them to the cells on
       the pin's net.
     - ``make handoff`` and ``make handoff-check-case`` (a pin stripped of its areas fails)
     - closed
   * - IR drop fed along every TopMetal1 strap. The sign-off fed each supply at all of its TopMetal1 pins, so the
       straps' own resistance never counted.
     - medium
     - The integration notes state the chip's TopMetal2 strap pattern, and the sign-off feeds each supply only at
       its 180 crossings with the block's straps, written from the floorplan.
     - Sign-off IR-drop check, 0.061% against the 1% share; ``make power-sources-check``
     - closed
   * - Crossing mutants. Four mutants copy a held word more often or drop a request early, which only makes the
       copy fresher without delays, while in silicon a word changing during its copy tears.
     - medium
     - No design change. The bench bounds each crossing's earliest arrival at the ports, and a build of its own
       adds random late synchronizer edges and torn captures with whole-word checks. Mutant 91 still survives in
       the sign-off's run: with the acknowledge ignored the request stays high one ring period, the core still
       copies a stable word no sooner than the full handshake allows, and only the internal handshake check sees
       it, which the sign-off's bench may not hold.
     - Sign-off mutants (30 of 30, 19 of 20 in control), ``make crossing-injection`` and its planted case
     - closed, one survivor listed
   * - Status crossing bound. With one late edge at each of the five synchronizer passes, a status change takes
       up to 560.16 ns to reach the ring's copy, over the 0.5 us that the interface gave.
     - low
     - The interface gives 0.6 us for the status and keeps 0.5 us for the configuration (475.20 ns at worst).
     - ``make crossing-injection``, which holds both bounds with late edges
     - closed
   * - The sign-off recorded its own figures. ``make signoff`` ran with ``--record``, so its record check had
       nothing to compare with, and a run 0.3 ns slower would have passed and moved the figures.
     - medium
     - ``make signoff`` compares with runs/signoff.csv, and ``make signoff-record`` records after a change that
       moves the figures.
     - The record check of the release run
     - closed
   * - Port budgets without figures. The README said the column feed, pixel and ring budgets were met within the
       setup slack, while the aligner's owner needs the column feed's own slack first.
     - low
     - The README gives each interface's worst setup and hold slack at slow and fast, the clock latency and skew
       and the memories' clock lead.
     - ``make interface-timing``
     - closed
   * - Timing models against the block. The models were never compared with the block's own timing, and the
       writer's setup arcs on ``ring_capture`` and ``ring_shift`` read up to 9.9 ps stricter than the timer.
     - low
     - The model check sets the writer's condition (other data inputs at the tables' last slew for setup, at 0
       for hold) and holds every arc to a derived tolerance.
     - ``make timing-model-check`` and its planted case
     - closed
   * - No simulation with cell delays. Reset release and the crossings ran only without delays.
     - medium
     - The final netlist runs the reset runs and a short workload with the slow and the fast SDF annotated in the
       simulator. It showed that the reset reaches the outputs in 3.1 ns at slow, so the interface now allows
       5 ns, and that ``scan_out`` is undefined in functional mode, which the interface now says.
     - ``make delay-sim`` (8 runs pass) and ``make delay-sim-case``
     - closed

Review of the release 1.1 change
--------------------------------

The rounding option (ECOs on a routed database, section Release 1.1: the rounding option) was reviewed before
any work on it. The first four rows were found when the change was specified and were fixed in the plan. The
other four come from a fresh
reading of the requirements, the specifications, the plan and the RTL patch, which worked rank 256, rank 0 and 1,
single and full equal counts, a rule change at a row start at full rate, the bit crossing in the row start's cycle,
and both resets in mid-row through the patched RTL. None of those cases found a fault in the RTL.

.. list-table::
   :header-rows: 1
   :widths: 32 8 30 22 8

   * - Case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - Rank 256 wraps. A center pixel that is its window's only maximum gives 2 x 255 + 1 + 1 = 512 in a 9-bit
       sum, so the rank reads 0 and maps to level 0. The search's 8-bit remainder wraps as well.
     - high
     - The sum is 10 bits, and the rank, coarse compare and remainder are 9 bits.
     - Bench run with a rank of 256 and the reference window inside one coarse group, pixels on its upper level
     - closed in the plan
   * - The rule register is overwritten by the next row. The bit is used at the rank, 12 to 14 cycles after the
       transfer, after the next row's first column may have been transferred at cycle 10.
     - medium
     - The bit travels with its column (``row_round_up`` to ``center_round_up``), as the end-of-row mark does.
     - Back-to-back rows at full rate with the bit changed at row boundaries, every ``pix_eor`` output checked
     - closed in the plan
   * - A status word written back sets bit 18. Status bit 18 is ``init_done``, and release 1.0 ignores
       configuration bits 31:18.
     - medium
     - The interface and the integration notes state that bit 18 is written on purpose and bits 31:19 as 0, as a
       change for the chip's ring software.
     - Interface specification, Configuration word; integration notes
     - closed
   * - The frozen fill rule against the moved port register. Moving ``port_sor`` vacates sites and reroutes a
       1,000 um net, which "filler and fill only where new cells go" forbids.
     - medium
     - Filler cells change only at sites that ECO cells take or leave, metal fill only in the fill tiles that the
       new cells and rerouted nets cross, and the frozen table names the moved cells.
     - ECO sign-off, frozen check
     - closed
   * - The testbench, reference model and vector generator draw bits 31:18 at random, so about half of the
       release bench's configuration writes turn rounding on, and the crossing checker builds a 33-bit status
       source word.
     - medium
     - The model and testbench changes are patches in ``eco/`` beside the RTL patch. They draw bit 18 on purpose,
       keep bits 31:19 random, latch the rule at the ``col_sor`` transfer, and widen the checker to 19 bits.
       The new tests run after release runs in the same simulations, since the sign-off allows twelve runs.
     - ``make eco-bench``, ``make eco-crossing-injection``
     - closed
   * - The interface did not state the new bit's range, its timing at a row start, that it has no status echo, or
       what an open row does across a ring reset.
     - low
     - The interface specification states both rules, that the row takes bit 18 from the same configuration word
       as its length at the ``col_sor`` transfer, that the status word does not echo it, and that an open row
       keeps its rule through a ring reset.
     - Interface specification, Function and Configuration word
     - closed
   * - Moving the ``col_sor`` port register without its clock and scan. Left on its old leaf and chain place, the
       register would take about 930 um of clock wire and two 1 mm scan hops back to the level search.
     - low
     - The ECO hangs the moved register on the clock leaf of the nearest port register and stitches it into
       chain 0 beside them. The move was kept, because it cuts the block's worst setup path.
     - ``make eco-scan-shift``, ECO sign-off clock and slack checks
     - closed
   * - The plan named only a sign-off configuration, not the project's own checks on the ECO layout.
     - low
     - ``make signoff`` runs the withdrawn-cell check on every ECO netlist, the scan shift through the new chains,
       the equivalence proof, the hand-off views with the abstract compared to release 1.0's, the timing-model
       check and the interface report on the ECO.
     - ``make signoff``
     - closed

Review of the 166 MHz plan
--------------------------

The plan for release 2.0 was read against the requirements, release 1.1's record, specification, constraints,
bench and floorplan scripts, with every budget worked again at 6.0 ns. The port budgets, the memory read path,
hold, the hold-buffer area and the rise in power held. These three faults were found.

.. list-table::
   :header-rows: 1
   :widths: 32 8 30 22 8

   * - Case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - The floorplan script sized the core from the netlist at 53% and 1.4:1. Release 1.1's 176 extra cells
       alone round the core up to 3,569 sites by 324 rows, a die of 2,162,093 um2, over the locked
       2,152,560 um2, and every pin moves with it.
     - high
     - The floorplan states release 1.1's die, its core of 3,564 sites by 323 rows and every signal pin's layer,
       position and size, taken from release 1.1's final layout. It fails where the cells at the floorplan fall
       outside 53% +/- 1% of the core, at most 617,237 um2.
     - ``make floorplan`` (53.0%, 596,411 um2), the sign-off's die-area goal, ``make abstract-check`` against
       release 1.1's abstract
     - closed
   * - The bench ran at the design's one clock period, and the power check fails where the workload's clock is
       over 1% slower than the mode's. The 166 MHz grade's power would have been simulated at 7.52 ns, and setting
       6.0 ns would fail the 133 MHz grade. The netlist runs with delays fixed 7.52 ns as well.
     - medium
     - Each grade's sign-off configuration runs its bench at its own period, the 166 MHz one from a design file
       that make writes from the grade table. The delay, reset and crossing runs take the grade's period from
       make, and run at both.
     - The power check of both sign-off runs (92.4 mW at 6.0 ns, 74.1 mW at 7.52 ns), ``make delay-sim`` and
       ``make delay-sim-133``
     - closed
   * - Grounded fill cost 0.30 ns of setup in release 1.0, inside its +0.891 ns. At 6.0 ns the counter update was
       estimated at +0.15 ns, so the bound as a report would have hidden a miss.
     - medium
     - ``make fill-timing`` fails where the slow corner's setup slack with every fill shape grounded falls below
       0, at each grade, and ``make fill-timing-case`` shows it failing on a negative slack.
     - ``make fill-timing`` (+0.467 ns at 6.0 ns, +1.307 ns at 7.52 ns)
     - closed

Review of the crosstalk plan
----------------------------

The plan for release 2.2 was read against the requirements, release 2.1's records, specification, intake and
counter RTL, constraints and flow. The utilization headroom (20,826 um2), the hold-buffer bound and the cycle
behaviour of copied registers held. These four faults were found.

.. list-table::
   :header-rows: 1
   :widths: 32 8 30 22 8

   * - Case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - The sign-off reads no crosstalk, so a first attempt that moved the long wire ahead of the copies and read
       -1.10 ns would have passed it and been released. Release 2.1 had never been read for hold, at the fast
       corner or at 7.52 ns, so nothing could rank the two layouts.
     - high
     - Release 2.1's layout is read on every bar first, at both grades, setup at slow and hold at slow and fast.
       A new layout is released only if it passes the sign-off and is no worse on any crosstalk figure.
     - ``make crosstalk-estimate`` on release 2.1's layout (runs/crosstalk_baseline.rst) and on the released
       layout, compared in runs/release_2_2.rst. Release 2.2 has no end below zero where release 2.1 had 105.
       55 of the 100 worst-slack figures read lower, all passing, because passing figures on one path trade
       against each other. From release 2.3 a layout is compared with the last release on the ends below zero
       and their sum, per group, and on the specification's bars (specification, section Crosstalk)
     - closed
   * - The named cause, the counters' delta stage, covered 202 of the 238 failing ends on the hand-off
       parasitics. The other 36 were not named, the 105 on the sign-off's parasitics were never broken down, and
       the plain reading's worst register paths, ``center_pixel`` to the rank logic (+0.398 ns) and
       ``twice_rank`` to the search (+0.490 ns), lay within reach of a 1.5 to 1.9 ns coupling loss.
     - high
     - Every end below zero is listed by its start and end register class before the first attempt, and each
       class gets its fix.
     - The class table of ``make crosstalk-estimate`` on release 2.1's layout (105 ends in seven classes at
       6.0 ns) and on the released layout (none)
     - closed
   * - Slot 0 of the test pick comes from the port registers and the first leaving pixels from ``history_data``,
       both fenced beside their pins, so copies moved east stretch paths whose start cannot move.
     - medium
     - The plan names every start point of the stage ahead of the copies, and each is read with coupling at
       6.0 ns.
     - Crosstalk reading of the released layout at 6.0 ns, worst setup into the event registers and copies from
       each start: ``column_stage`` +1.107 ns, ``buffer_test`` +2.840 ns, ``history_data`` +2.877 ns,
       ``port_test`` +3.060 ns, ``buffer_ref`` +3.109 ns, ``test_leaving`` +3.265 ns, ``reference_leaving``
       +3.418 ns (runs/release_2_2.rst)
     - closed
   * - At N = 128 the counters read bits 7:1 of each event level, so four flops of a 32-flop copy would have no
       load.
     - low
     - A counter copy holds the group number alone, 4 x log2 N bits. Release 2.1's netlist shows that synthesis
       had already dropped the four unread flops of ``counter_event_level``, which held 28 flops, so the
       loadless flops would not have reached the layout, but the RTL now states only what is read.
     - The synthesis register list, 112 copy flops (4 x 28) at N = 128, and the equivalence proof of the
       synthesized netlist
     - closed

Review of the release 2.4 plan
------------------------------

The plan for release 2.4 lowers the block's power on the bench's workload by more than 10% at both grades, with
the same function, cycle behaviour, interface, outline and pins (specification, section Power). Its review found
the first three faults below, and the fourth was found while the layout was built. The rows were closed by the
sign-off runs of release 2.4's layout and the release run (runs/release_2_4.rst).

.. list-table::
   :header-rows: 1
   :widths: 32 8 30 22 8

   * - Case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - The goal rested on a measure that did not fit the outline. A signed delta for both counter blocks adds
       254 delta bits (18,434 um2), 112 copy flops (8,129 um2) and at least 1,016 comparator cells (about
       7,400 um2). That is about 34,000 um2, against the 16,117 um2 left under the utilization bound of 54%.
     - high
     - Every measure has an area budget, and gated registers lose their load multiplexers. The signed delta is
       built only if it fits, and the goal is reached by a saving that the power breakdown finds.
     - The floorplan's utilization check (584,231 um2 of cells, 52.4%, within 617,237 um2), and each measure's
       estimate against its measured figure in the release record. The signed delta was not built.
     - closed
   * - New gates push the clock past the test-mode release window. Moving about 1,070 flops behind gates of
       0.22 to 0.29 ns raises the mean ``clk`` arrival from 1.403 to about 1.450 ns, so the late arrival at the
       reference register reaches about 1.52 ns, past the window's early end of 1.5 ns.
     - medium
     - The mean arrival at slow stays at or below 1.40 ns. Each gate replaces its flops' leaf driver, or the tree
       above it is shortened, and the check runs on every clock-tree trial.
     - ``make reset-release-timing`` on the routed trials and in the release run: mean arrival 1.317 ns at slow,
       late 1.382 ns at the reference register
     - closed
   * - The 6.0 ns goal was rounded up, so it asked for less than 10%. Release 2.3 draws 93.5544 mW at 6.0 ns,
       and 93.5544 x 0.9 = 84.199 mW.
     - low
     - The goal is 84.19 mW.
     - The power goal in the 166 MHz configuration, met at 76.98 mW
     - closed
   * - The first layout with the new gates, on a tree of buffers alone, put the mean ``clk`` arrival at 1.468 ns
       at slow and the late arrival at the reference register at 1.541 ns, and failed the reset-release timing
       check.
     - medium
     - The clock tree takes inverters as well as buffers, and each memory branch is a pair of inverters
       (specification, section Clocking).
     - ``make reset-release-timing`` on the release layout, 1.317 ns
     - closed

Review of a plan for a smaller outline, withdrawn
-------------------------------------------------

A plan put the same design, function, pins and grades on an outline 15% smaller than release 2.4's, at most
1,829,000 um2 against 2,152,557 um2. Its review recomputed the outline, the macro arrangement, the pin spans,
the clock arrival, the feed and the power grid. The first fault ended the plan before any work, so no layout was
built and no row needed a new run.

.. list-table::
   :header-rows: 1
   :widths: 32 8 30 22 8

   * - Case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - The smaller outline breaks the starting utilization. The floorplan counts the cells at the floorplan and
       the macros over the core, (584,231 + 510,654) um2 = 1,094,885 um2, which is 61.9% of the planned core
       of 1,769,926 um2, against 53% +/- 1%. At 54% the core must be at least 2,027,565 um2, so at today's cell
       area the outline can shrink by about 2.9% at most. A 15% outline needs the cells at or below about
       445,000 um2, 24% less than release 2.4's.
     - high
     - The plan is withdrawn and no requirement is eased. An outline derivative is planned only after a measured
       reduction of cell area, with its outline derived at 53% again.
     - The floorplan check (``scripts/check_floorplan.py``, 53% +/- 1%), which fails on a core this small
     - closed, plan withdrawn
   * - The history was read as standing in the west part of the center band, and the pair of the history and
       the test cluster as 1,744 um wide.
     - rejected
     - None. The history stands in the north-west corner, 10.08 to 794.56 um east and 26.24 um west of the test
       cluster, as it has since the first layout, and the pair is 784.48 + 26.24 + 899.95 = 1,710.67 um wide.
     - The specification's floorplan section and the layout picture
     - closed, plan withdrawn
   * - In the plan's corner arrangement, the test cluster lowered by only 84 um left 105 to 135 um of the
       history's pin edge over test bank 0's north side, across a 19.64 um halo with no rows for the history's
       registers.
     - medium
     - None needed with the plan withdrawn. A later outline plan lowers the cluster by the history's height,
       halo and fence depth, or keeps rows along the whole pin edge.
     - No run, as nothing was built
     - closed, plan withdrawn
   * - The plan's IR bar was the chip's 3%, not the block's share of it.
     - low
     - Later plans state the block's share of 1% per rail, as set in release 2.0.
     - The IR figures of every release (0.063% and 0.050% in release 2.4)
     - closed

Release 2.5 plan (clock gates shut in reset, as an ECO)
-------------------------------------------------------

The plan for release 2.5 keeps all 64 clock gates shut while the core reset is asserted, as an ECO on release
2.4's routed database, with the same function, cycle behaviour, interface, outline and pins (ECOs on a routed
database, section Release 2.5: clock gates shut in reset). Its review found the first three faults below. The
fourth came from the first build of the patch, which took the reset term out of every enable and failed the
sign-off's bench (the run record Release 2.5: clock gates shut in reset, section First form of the patch). Each
row was closed by its runs on the ECO layout in release 2.5's release run (the run record Release 2.5: clock gates
shut in reset, section The release run).

.. list-table::
   :header-rows: 1
   :widths: 32 8 30 22 8

   * - Case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - Shutting a gate in reset is only safe if every enable is known and 0 throughout the reset. An enable that
       read a register without reset could be unknown from power-up, or 1 after a reset in mid-traffic, and a
       gated register with reset would then be clocked, or one without reset loaded, while the reset is
       asserted.
     - high
     - The reset term of every enable becomes the sweep, which is 0 until the synchronizer releases, and the init
       term becomes ``rst_n && !init_done``. Every enable reads registers with reset. The count gates also read
       ``delta[KEY]``, which has none, masked by ``delta_valid``, which has one. The level gate's ``found`` has a
       reset.
     - The four-state reset check, asserting all 64 enables at 0 and known from the assertion of ``rst_n`` until
       the synchronizer releases, through a reset from power-up and through one asserted in mid-traffic
     - closed
   * - The plan's bar for the block with no column flowing had no margin. The ECO's cells and rerouted nets move
       that figure a little, and a figure read in another run may differ as well, so a bar at release 2.4's
       4.41 and 5.49 mW can fail by a fraction of a percent with nothing wrong.
     - medium
     - The no-column figure must stay within 1% of release 2.4's figure read in the same release run, on both
       layouts.
     - ``make power-states`` and ``make eco-power-states`` in the release run, +0.19% at both grades
     - closed
   * - The plan claimed that no port changes. The enables change only in reset, but the interface did not say
       what the pixel outputs carry while ``pix_valid`` is low, so the claim could not be checked there, and
       ``scan_out`` shows a chain's last flop, which may now keep its value through a reset.
     - low
     - The claim covers the transfers and the control outputs, but for the first rise of ``col_ready`` after a
       core reset, which the fix of the fourth row moves one cycle later. The interface states that cycle and
       what ``pix_test``, ``pix_mapped`` and ``pix_eor`` carry while ``pix_valid`` is low.
     - The locked bench and the four-state reset check
     - closed
   * - Gates shut for the whole reset leave gated registers with a reset unloaded in a two-state simulation that
       starts in reset. A simulator clears such a register only when its reset falls or at a clock edge while
       the reset is low. When the core's reset is already low at time zero it never falls, so a register behind
       a shut gate keeps its start value, and the counters start at 0 instead of 256.
     - high
     - The core is released one ``clk`` edge after its synchronizer, and at that edge, the sweep edge, every gate
       but the two delta gates opens. Each gated register with a reset is clocked there while its reset is
       still asserted. ``col_ready`` first rises one cycle later after a core reset. The synchronizer's first
       stage cannot open the gates sooner, because every stage but the last must feed the next flop alone.
     - The locked bench in the ECO sign-off on the RTL and on the synthesized and final netlists, from zero and
       from random starts, the random-start runs of the patched copy at both grades, and the sweep samples of
       the four-state reset check
     - closed

The fix of the fourth row breaks the plan's bar as the plan wrote it. For the one sweep edge the 62 enables are
open while the core's own reset is still asserted, and the plan allowed no gate open while that reset was
asserted. The bar is now read from the assertion of ``rst_n`` to the synchronizer's release, and the four-state
reset check holds every enable at 0 over that span, that release's edge included, and every enable but the delta
gates' at 1 at the sweep edge. In silicon the sweep edge clocks registers that their reset holds at 0, and those
without reset load values that nothing reads before their first functional load, so the reset itself still draws
no gated clock while ``rst_n`` is held.

Release 2.6 change (crossing load terms, as an ECO)
---------------------------------------------------

The change makes each crossing's holding register load only on a term that a reset assertion cannot raise at an
edge, as an ECO on release 2.5's routed database (ECOs on a routed database, section Release 2.6: load terms of
the crossings' holding registers). One review read the requirements, the specification's sections on the
crossings and resets, the RTL and the first form of the patch, in which the acknowledge synchronizers cleared to
"not idle", and worked each phase of a transfer, both resets alone and together, the first edges after a
release, ``clk`` stopped during ``rst_n``, test mode and scan through it. The bounds, the crossings rule of the
sign-off, the locked crossing checks' signal names and the other registers without reset were found to hold.
The last are read only inside the core reset, and the output queue's entries have their own reset. The review
reported the three faults below, each closed by the runs named in the release run of release 2.6 (the run record
Release 2.6: crossing load terms).

.. list-table::
   :header-rows: 1
   :widths: 32 8 30 22 8

   * - Case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - With the acknowledge stages clearing to "not idle", the first stage differs from its input at the first
       edge after a release, and the locked crossing checks then delay it by an edge at random. In
       ``release_in_transfer`` at 7.52 ns, seed 1, the first status load moved from edge 5 to edge 6 after the
       core's release, missed the ring edge after it and, with a late request edge as well, reached the ring's
       copy at the edge of the bench's capture, which read the word from before the reset.
     - high
     - The acknowledge synchronizers leave reset, as the request synchronizers do, and are not inverted. A clear
       then never moves ``!config_ack_sync``, and nothing differs at the first edge after a release.
     - ``make eco-crossing-injection`` at both grades, and the same runs at seeds 3 to 8
     - closed
   * - A load that is due at the edge that the assertion reaches still goes ahead where the armed stage's and the
       request's clears land after the edge. With the ring node's word cleared 0.47 ns before ring edge E, the
       edge loads the word as it clears and raises the request, which its clear ends 0.34 ns later. A ``clk``
       edge at E + 0.28 ns takes the pulse, and the core copies that word at E + 15.3 ns and keeps it through
       the ring reset.
     - medium
     - The core copies only while its synchronized request has stood for two edges. The configuration bound
       grows by one ``clk`` period to 11 Tc + 8 Tr (482.72 ns), inside the interface's 0.5 us, and the locked
       crossing checks hold that bound. The status copy cannot wait, since it would take 610.16 ns against
       0.6 us. In steady traffic no status load falls within a pulse's length before a ``ring_clk`` edge, and
       ``rst_n`` stays released for at least 8 ``clk`` cycles, so no assertion meets the first load after a
       core release.
     - The crossing reset bench, which asserts a ring reset 100 ps before a loading edge with the word cleared at
       once and the term's flops 300 ps later, and its random cases at every phase
     - closed
   * - The plan said that a reset can only lower the load term. Where the request's clear lands 0.55 ns before a
       ``clk`` edge and the armed stage's 0.43 ns after it, that edge sets the armed stage, since the request is
       already 0, and the term is 1 until the armed stage's clear lands. No edge falls inside that time.
     - low
     - The specification says that no assertion raises the term at an edge, and gives the time for which it may
       be 1 after one.
     - The crossing reset bench, which judges the copies, not the term
     - closed

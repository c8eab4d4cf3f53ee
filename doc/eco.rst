ECOs on a routed database
=========================

Three releases of ``rank_match`` were made as ECOs on the routed and filled database of the release before them,
so that a chip that has placed and routed the eight instances only exchanges the views. Release 1.1 added the
rounding option, release 2.5 keeps the clock gates shut in reset, and release 2.6 mends the load terms of the
crossings' holding registers on release 2.5's database.

Release 1.1: the rounding option
--------------------------------

Release 1.1 adds one function to ``rank_match``, a rounding rule for the rank that the ring selects per row. It is
made as an ECO on release 1.0's routed and filled database, so that a chip that has placed and routed the eight
instances from release 1.0's views only exchanges the views. Release 1.0's RTL, flow scripts and database stay as they
are, and the build still makes and signs off release 1.0 before it builds the ECO from it.

This section describes the ECO as built at commit 53be49d, where its patches, stage scripts and sign-off
configuration live. From release 2.0 on, the rounding option is part of the mainline RTL, and the make targets
named below exist only in a checkout of that commit. A later ECO on a routed database starts from those scripts.

The change
~~~~~~~~~~

Configuration bit 18 is ``round_up``, with reset value 0. With 0 the rank is the number of test-window pixels
below the center pixel t plus half, rounded down, of those equal to t, exactly as in release 1.0. With 1 the equal
half is rounded up, so the rank lies between 1 and 256. The mapped level is still the smallest level g with
cum(g) >= rank, so a rank of 256 maps to the highest reference level in the window. Rank 256 only occurs when the
center pixel is its test window's only maximum.

The rule is taken at a row start, as the row length is, so every output of a row follows one rule. The bit is
used at the rank, 12 to 14 cycles after the column's transfer, when the next row's first column may already have
been transferred. It therefore travels with its column, as the output and end-of-row marks do:

============================ ============= ==========================================================
Register                     Loaded        Holds
============================ ============= ==========================================================
``core_config[18]``          handshake     The core's copy of bit 18
``row_round_up``             stage 0       Bit 18 at the transfer of the row's ``col_sor`` column
``center_round_up``          stage 5       The rule of the column whose window is ranked
============================ ============= ==========================================================

The rank enters the sum as the lowest bit of the first partial sum, so the accumulator ``twice_rank`` holds
twice the rank plus the rule bit. Its largest value is 2 x 255 + 1 + 1 = 512, so it grows from 9 to 10 bits, and
the rank, the coarse compare against the reference counters and the search's remainder grow from 8 to 9 bits. The
cadence (10 cycles a column) and the latency (24 cycles) do not change, because no stage is added.

The status word is unchanged. Its bit 18 is ``init_done``, which is 1 after every init, so a host that writes a
captured status word back as configuration would turn the rounding on. From release 1.1 the ring software writes
bit 18 on purpose and bits 31:19 as 0.

Registers added: ``config_word[18]`` and ``config_hold[18]`` on ``ring_clk``, and ``core_config[18]``,
``row_round_up``, ``center_round_up``, ``twice_rank[9]`` and ``remaining[8]`` on ``clk``. No register is removed.

How the ECO is made
~~~~~~~~~~~~~~~~~~~

The RTL, reference model, testbench and test-case changes are patches in ``eco/``, applied by ``make eco-src`` to a
copy in ``build/eco/src``. The sign-off allows a bench twelve runs and release 1.0 has twelve, so the new tests
run after release runs in the same simulations (``eco/bench_runs.txt``), each after a clean restart of the DUT
and the bench. ``make eco`` then runs these steps on release 1.0's final database:

#. Synthesize the patched RTL with the release's script on the approved cell list.
#. Find the changed logic (``scripts/eco_patch.py``). The release layout's netlist and the new netlist are
   simulated from the same random values at every register output, input port and memory output, over 8,192
   states drawn at several biases. Every register input, memory input, clock-gate enable and output port whose
   values differ is changed, and so is every one that a new register reaches, since random values can miss a rare
   difference such as a carry out of a new bit.
#. Take each changed input's logic cone from the new netlist. Where a net of the cone that no new register
   reaches computes the same values as a release net, the release net is used and the cone stops there.
#. Remove the release cells that no longer drive anything, add the new ones, reconnect the changed register
   inputs and add the new registers as scan flops.
#. Move the ``col_sor`` port register and its input buffers next to the pin, and hang it on the clock leaf and
   chain of the port registers there.
#. Place the new cells by timing-driven global placement from the mean of their pins, with every release cell
   locked, then legalize them. Filler cells come off first and go back wherever no new cell stands.
#. Hang each new register on the clock leaf of the nearest register of its clock branch (on a twin of the leaf
   buffer where the leaf has eight loads) and stitch it into its clock's chain ahead of the nearest chained flop.
#. Tap each new input from the nearest buffer of its signal's buffer tree, so that the trees' roots keep their
   wires.
#. Repair slew, load and timing with every release cell held in size and place. Delay cells are kept out of every
   repair but hold. Each delay cell of the release that stands in for a buffer is swapped for ``sg13g2_buf_4``,
   of the same footprint, where its hold slack stays above the 0.1 ns repair margin.
#. Take the wires off the nets whose pins changed, route them globally and in detail, and repair antennas.
#. Take the metal fill off within 2 um of every new, moved, removed or resized cell and of the touched nets'
   route guides, and fill those places again in the release's finish stage.
#. Stream the GDS and write the views.

The ECO's sign-off configuration (``signoff/rank_match_eco.toml``) includes the same locked limits and keeps the
ports, pins, pin order, outline and the placement of every release cell. Its frozen table names the removed and
moved cells, and ``make eco-frozen-check`` shows that it names exactly what the ECO stage changed.
``make eco-abstract-check`` compares the abstract's pins, obstructions and outline with release 1.0's, and
``make eco-fill-check`` holds every changed fill shape to within 40 um of an edit. ``make signoff`` builds and
signs off release 1.0 first, then the ECO, and runs the project's checks on both.

Release 2.5: clock gates shut in reset
--------------------------------------

Release 2.5 keeps all 64 clock gates shut while ``rst_n`` is held. It releases the core one ``clk`` edge after its
synchronizer, one edge later than release 2.4, and opens every gate but the two delta gates for that one edge, the
sweep edge. The core's side of the crossings still leaves reset with the synchronizer. Nothing else changes. It is
made on release 2.4's final database, whose DEF is 75a7929503e98ce573e5167e3714b0ff. Release 2.4's RTL, flow and
database stay as they are, and ``make signoff`` still builds and signs off release 2.4.

The change
~~~~~~~~~~

The patch ``eco/rtl.patch`` changes the core's reset synchronizer and the enables.

* ``reset_sync`` takes a parameter ``SWEEP``, set for the core. The register ``released``
  (``u_core_reset.g_sweep.released``) has D = 1 and is cleared asynchronously by the synchronized reset,
  ``test_mode ? rst_in_n : release_stages[1]``, so it sets at the first ``clk`` edge after the synchronizer's
  last stage rises. The core's reset is ``test_mode ? rst_in_n : released``. The ring's synchronizer is unchanged.
* ``reset_sync`` also gives the synchronized reset as ``rst_sync_n``, and ``u_control_crossing`` takes it on
  ``clk``. Its 24 registers there with a reset, ``core_config``, ``status_armed``, ``status_req`` and
  ``u_status_ack_sync``, leave reset one edge ahead of the rest of the core, as the whole core did in release
  2.4, so that the first status word after a release comes at the same edge as in release 2.4.
* The sweep, ``synchronized_n && !rst_out_n``, is 1 for the one cycle between the synchronizer's release and the
  core's, and 0 in test mode, where both follow ``rst_n``.
* Each of the 62 enables that had ``|| !rst_n`` has ``|| reset_sweep`` instead. The two delta gates are unchanged.
* The init term waits for the core's release: ``init_running = rst_n && !init_done`` in the init and history
  write enables, and ``reset_sweep || (rst_n && init_active) || ...`` as each bank's ``busy``.

While ``rst_n`` is held no gate is open. The gates open at the sweep edge, at which every gated register with a
reset is clocked while its reset is still asserted, and the init sequence then runs as before, one cycle later.
Once the core is out of reset every enable equals release 2.4's. At the ports, ``col_ready`` first rises one
cycle later after a core reset, and nothing else moves. The specification's sections Resets and Scan and clock
gating give the design and the reason for the sweep, and the run record Release 2.5: clock gates shut in reset
tells how a first form without it failed.

How the ECO is made
~~~~~~~~~~~~~~~~~~~

#. ``make eco-src`` copies the RTL into ``build/eco/src`` and applies the patch. ``build/eco/src/design.json``
   and ``design_166.json`` point the RTL at the copy, and the bench, its data and the model stay the project's.
#. ``make eco-synth`` synthesizes the copy with the release's script on the approved cell list into
   ``build/eco/synth``. That netlist is the reference of the equivalence check.
#. ``scripts/eco_edits.py`` derives the edits from release 2.4's final netlist, with the DEF for the cells'
   places, the typical Liberty for their functions and the scan chains. It finds the 64 gates, the core reset's
   bypass multiplexer, ``init_done`` and the clear pins of the crossing's core side, and writes
   ``build/eco/gates/edits.json`` and the chains with the new register stitched in. It simulates all 64 edited
   enables against their targets over 1,024 random states of their inputs, and fails if one differs.
#. The ECO stage, ``flow/eco.tcl``, reads ``build/pnr/6_final.odb``, takes the filler cells off and keeps their
   places, adds the new cells where the edits place them, reconnects the inputs and legalizes the new cells with
   every start cell locked. It routes the touched nets again on the global grid and repairs slew, load and
   timing on those nets alone, with every start cell and every untouched net held. Delay cells serve hold
   alone. Repairs left free elsewhere buffered 75 nets that met every limit, because the global route's
   estimate is rougher than the release's extraction. The stage then legalizes the repair buffers, repairs
   antennas on the touched nets, and takes the metal fill off around the new cells and their routes.
#. ``flow/route.tcl`` routes the touched nets in detail with every other wire kept.
#. ``scripts/eco_fill_clearance.py`` lists the kept fill shapes that the new wires came too close to, and
   ``flow/eco_fillers.tcl`` puts the start filler cells back where they still fit and takes those shapes off.
#. The release's finish stage fills, checks and saves the layout in ``build/eco/gates`` under release 2.4's file
   names. Release 2.6's stage starts from it (below), and ``make eco-gds`` streams the GDS of the final layout. ``make eco-views`` writes the views into ``build/eco/views``, and
   ``make eco-handoff`` checks them and gathers them in ``build/eco/handoff``.

On release 2.4's final netlist the edits come to 10 new cells and 35 reconnected inputs, all in the reset and
enable logic (``scripts/eco_edits.py`` at commit 3bc5252, with the arguments of the rule for
``build/eco/gates/edits.json``):

.. list-table::
   :header-rows: 1
   :widths: 34 10 56

   * - New cell
     - Cells
     - Inputs reconnected to it
   * - ``released``, an sg13g2_sdfrbpq_2 scan flop on the nearest ``clk`` leaf, D from a constant-1 net, cleared by
       the old bypass multiplexer's output
     - 1
     - The scan input of the flop that followed the synchronizer's last stage in chain 4, so ``released`` joins
       the chain right after that stage and chain 4 grows from 622 to 623 flops
   * - The core reset's bypass, an sg13g2_mux2_2 that passes ``released``, or ``rst_n`` in test mode
     - 1
     - The root of the core's reset tree. The old bypass multiplexer now drives ``released``, the sweep cell and
       the crossing's buffer
   * - The crossing's reset buffer, fed by the old bypass multiplexer, placed as an sg13g2_buf_4, which the
       repairs resize to an sg13g2_buf_2
     - 1
     - The 24 clears of the crossing's core side, which take the synchronized reset. Fourteen clear pins take it
       from the buffer, and the other ten through the two tree buffers that clear only crossing registers,
       ``fanout8588`` and ``rebuffer3606``, whose inputs move to it
   * - The inverted sweep, an sg13g2_nand2b_2 of the core reset and the synchronized reset
     - 1
     - The two inverters at the roots of the enables' inverted-reset tree, so that the whole tree carries the
       sweep
   * - Inverters of the sweep, five sg13g2_inv_2, each fed from the nearest net of that tree
     - 5
     - The eight enable cells that read the reset itself, which now read the inverted sweep
   * - The init term or the sweep, an sg13g2_a21o_2
     - 1
     - The three loads of the old init term, among them the init gate's ``GATE``
   * - None
     - 0
     - Four inputs of shared enable logic that still carried the old init term. Two feed the history write gate
       and now read the new term and a net that carries the gate's other terms, and one each in reference banks
       1 and 3 now reads the bank's ``data_write`` directly

The crossing has a buffer of its own so that the clear of ``released`` hangs on the old bypass multiplexer's
output with only the sweep cell and that buffer beside it. Without it the stage's repairs buffered the
synchronized reset for its 24 new loads and put one buffer between the multiplexer and ``released``, which took
the assertion of ``rst_n`` to ``pix_eor`` 5.118 ns at the slow corner, past the interface's 5 ns bound (the run
record Release 2.5: clock gates shut in reset, section Reset output delays on the development build).

The old init term's cell, ``_23300_``, drives nothing after the edits, and the stage leaves it in place. The
stage's repairs then buffer the touched nets. On the development build of commit 3bc5252 (``make eco``) they
added 15 buffers on 12 nets: the crossing's reset behind its new buffer, ``test_mode`` on its way to both bypass
multiplexers, ``released``, the sweep's nets and the init term's. The ECO adds 25 cells, resizes no start cell
and moves and removes none, and 160 nets are routed again.

Each grade has an ECO sign-off configuration beside its release configuration. It includes the grade's locked
limits and power file, reads the design from ``build/eco/src`` and the layout from ``build/eco/pnr``, and holds a
``[frozen]`` table that starts from release 2.4's final DEF and keeps the ports, pins, pin order, outline and
placement. Its exceptions name each removed and moved start cell, written by ``make eco-frozen`` from the ECO
stage's lists, so that the frozen check shows the stage changed nothing else. Both configurations must pass with
the lock judged, on the same bars as release 2.4 and with the reset power bar of the specification's section
Power. The project's checks run on the ECO layout as on release 2.4's, the abstract's pins and blockages are
compared with release 2.4's, and ``make eco-fill-check`` holds every changed fill shape to within 40 um of an
edit.

``make signoff`` runs release 2.4's 53 checks and the ECO's 54, both ECO sign-off runs and release bars among
them, in three lanes side by side (``scripts/run_lanes.sh``), so that one run fits a working day. One lane runs the whole sign-offs
with the power tables that read them, one the mutant proofs with the density runs, and one every other check.
The inputs that the lanes share are built first, so that no two lanes make the same file.

In release 2.5's release run both ECO configurations gave SIGNOFF PASS with the lock judged, both release bars
passed, and every project check of the ECO layout passed. Held in reset with its clocks running, the block draws
3.10 mW at 6.0 ns and 2.51 mW at 7.52 ns, where release 2.4 drew 44.08 and 35.20 mW, and on the workload 76.88
and 61.73 mW (the run record Release 2.5: clock gates shut in reset).

Release 2.6: load terms of the crossings' holding registers
------------------------------------------------------------

Release 2.6 mends a fault of both crossings at a reset assertion. Each holding register loaded while an AND of
three flops was 1, ``config_armed[1] && !config_req && !config_ack_sync`` on the ring side and the same of the
``status_`` signals on the core side. A reset clears all three, each through its own clear pin, and during a
transfer the request or the synchronized acknowledge holds the AND at 0. Where that flop cleared before
``config_armed[1]``, the AND was 1 for the difference, and an edge inside it loaded the holding register while
the other side still copied it. The core then kept a configuration that the ring never held for the whole ring
reset, and the ring's status copy a word that the core never built for the whole core reset. The release is made
on release 2.5's final database, whose DEF is 71c0d2a85253dc5be8efd11b71792048, so that a chip that has placed
release 2.4's or 2.5's instances exchanges the views again. ``make`` builds release 2.4, release 2.5's stage and
this one in turn, and release 2.5's patch and scripts stay in the build as its first stage.

The change
~~~~~~~~~~

The patch ``eco/crossing.patch`` changes ``control_crossing`` alone, after ``eco/rtl.patch``.

* The second armed stage loads ``config_armed[0] && !config_req_next``, so it is 0 while a request is out.
* The acknowledge synchronizer has no reset, like the request synchronizer, so no clear moves
  ``!config_ack_sync``. With both changes no reset assertion raises the load term, ``config_armed[1] &&
  !config_req && !config_ack_sync``, at an edge, whatever order the clears land in.
* The core copies the configuration only while its synchronized request has stood for two edges, through the new
  register ``config_req_held``, which has no reset. A ring reset that reaches the request's clear just after the
  edge at which the request rose leaves a pulse that the synchronizer may pass for one edge, and the word loaded
  at that edge may be the ring's configuration as it clears.

The status side takes the first two changes. A status load never falls within a pulse's length before a
``ring_clk`` edge in steady traffic, and a second edge there would take the status bound over 0.6 us. The
handshake's edges stay as they were, and the core's copy waits one ``clk`` period more, so the configuration
bound grows from 10 Tc + 8 Tr to 11 Tc + 8 Tr, 482.72 ns at 7.52 ns, inside the interface's 0.5 us
(Rank-order gray-level matching unit: specification, section Control ring and crossings).

A first form of the patch kept the acknowledge synchronizers in reset and had them sample the inverse of the
other side's request, so that they cleared to "not idle". Their first stage then differed from its input at the
first edge after a release, where the crossing checks of ``make crossing-injection`` may delay it by an edge, and
``release_in_transfer`` failed in 1 of 12 runs at each grade (the run record Release 2.6: crossing load terms).

How the ECO is made
~~~~~~~~~~~~~~~~~~~

``scripts/eco_crossing_edits.py`` finds each crossing's request, armed and acknowledge flops by name in release
2.5's final netlist, checks their connections and clocks, and writes ``build/eco/pnr/edits.json`` and the chains
with the new register stitched in. The same ECO stage, routing, filler and finish steps as release 2.5's then run
on ``build/eco/gates/6_final.odb`` and write the final layout in ``build/eco/pnr``. The edits come to 4 new cells
and 11 reconnected inputs:

.. list-table::
   :header-rows: 1
   :widths: 34 10 56

   * - New cell
     - Cells
     - Inputs reconnected to it
   * - An sg13g2_nor2b_2 of the request's next state and the first armed stage, one a crossing
     - 2
     - The second armed stage's D
   * - ``config_req_held``, an sg13g2_sdfrbpq_2 scan flop on the nearest ``clk`` leaf with a free load, D from
       the synchronized request, its reset pin on a net held at 1
     - 1
     - The scan input of the flop that followed the synchronizer's last stage in chain 3, so chain 3 grows from
       622 to 623 flops
   * - An sg13g2_and2_2 of the synchronized request and ``config_req_held``
     - 1
     - The three copy selects that the synchronized request drove and the buffer in front of the other 16
   * - None
     - 0
     - The clear pins of both stages of each acknowledge synchronizer, four in all, which move from the reset
       trees to the nearest nets that tie cells hold at 1

ECOs on a routed database
=========================

Two releases of ``rank_match`` were made as ECOs on the routed and filled database of the release before them, so
that a chip that has placed and routed the eight instances only exchanges the views. Release 1.1 added the
rounding option, and release 2.5 keeps the clock gates shut in reset.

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

Release 2.5 keeps all 64 clock gates shut while the core reset is asserted, and changes nothing else. It is made
on release 2.4's final database, whose DEF is 75a7929503e98ce573e5167e3714b0ff. Release 2.4's RTL, flow and
database stay as they are, and ``make signoff`` still builds and signs off release 2.4.

The change
~~~~~~~~~~

The patch ``eco/rtl.patch`` takes the term ``|| !rst_n`` out of every enable that had one, 62 of the 64, and
makes the init term wait for the release: ``init_running = rst_n && !init_done`` in the intake, for the init and
history write gates, and ``(rst_n && init_active)`` in each bank's ``busy``. Every enable is then 0 while the
reset is asserted, and with ``rst_n`` high each equals release 2.4's. No register is added or removed, and the
specification's sections Scan and clock gating and Resets give the enables and what a reset leaves in the gated
registers.

How the ECO is made
~~~~~~~~~~~~~~~~~~~

#. ``make eco-src`` copies the RTL into ``build/eco/src`` and applies the patch. ``build/eco/src/design.json``
   and ``design_166.json`` point the RTL at the copy, and the bench, its data and the model stay the project's.
#. ``make eco-synth`` synthesizes the copy with the release's script on the approved cell list into
   ``build/eco/synth``. That netlist is the reference of the equivalence check.
#. The ECO stage reads ``build/pnr/6_final.odb`` and changes the enable logic of the gates alone. Where the new
   enable already exists as a net, the gate's ``GATE`` pin is connected to it. Where it does not, the stage adds
   the fewest cells in filler sites next to the gate, and removes the cells left without a load.
#. The touched nets are routed again, globally and in detail, with every other wire kept, and antennas are
   repaired on them.
#. The metal fill is taken off and laid again where the cells or the wiring changed.
#. The stage writes the ECO layout into ``build/eco/pnr`` under release 2.4's file names, streams the GDS, and
   writes the views into ``build/eco/views`` and ``build/eco/handoff``.

Each grade has an ECO sign-off configuration beside its release configuration. It includes the grade's locked
limits and power file, reads the design from ``build/eco/src`` and the layout from ``build/eco/pnr``, and holds a
``[frozen]`` table that starts from release 2.4's final DEF and keeps the ports, pins, pin order, outline and
placement. Its exceptions name each removed cell, written from the ECO stage's lists, so that the frozen check
shows the stage changed nothing else. Both configurations must pass with the lock judged, on the same bars as
release 2.4 and with the reset power bar of the specification's section Power. The project's checks run on the
ECO layout as on release 2.4's, and the abstract's pins and blockages are compared with release 2.4's.

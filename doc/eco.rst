Release 1.1: the rounding option as an ECO
==========================================

Release 1.1 adds one function to ``rank_match``, a rounding rule for the rank that the ring selects per row. It is
made as an ECO on release 1.0's routed and filled database, so that a chip that has placed and routed the eight
instances from release 1.0's views only exchanges the views. Release 1.0's RTL, scripts and database stay as they
are, and the build still makes and signs off release 1.0 before it builds the ECO from it.

The change
----------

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
-------------------

The RTL, reference model and testbench changes are patches in ``eco/``, applied by make to a copy in
``build/eco/src``. ``make eco`` then runs these steps on release 1.0's final database:

#. Synthesize the patched RTL with the release's script settings on the approved cell list.
#. Find the changed logic. Both the release layout's netlist and the new netlist are simulated with the same
   random values at every register output, input port and memory output, and every register input, memory input,
   clock-gate enable and output port whose values differ is taken as changed, along with the new registers.
#. Take each changed input's logic cone from the new netlist. Where a net of the cone computes the same values as
   a net of the release layout, the release net is used and the cone stops there.
#. Reconnect the changed register inputs to the new cones, add the new registers as scan flops, and remove the
   release cells that no longer drive anything.
#. Place the new cells in free sites next to the pins they connect to, with every release cell locked. Filler
   cells are removed only where new cells go.
#. Hang each new register on the clock-tree leaf net of the nearest register of the same clock branch, and stitch
   it into the scan chain of its clock next to its nearest chained neighbour.
#. Move the ``col_sor`` port register and its input buffers next to the pin, and swap the delay cells that stand
   in for buffers where hold allows it.
#. Repair slew, capacitance and timing on the touched nets only, route incrementally, repair antennas, and fill
   metal again within a fixed distance of the new cells and the rerouted nets.
#. Stream the GDS and write the views.

The ECO's sign-off configuration includes the same locked limits, keeps the ports, pins, pin order and outline
of release 1.0, and holds the placement of every start cell that the ECO does not name.

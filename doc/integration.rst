Rank-order gray-level matching unit: integration notes
=======================================================

``rank_match`` is a hard block of the image-computer ASIC. Eight identical instances sit behind the aligner, each
taking one aligned window column per transfer and returning one mapped pixel per window center to the defect
detector. The block comes placed and routed, and you place it as it is. Nothing inside it is
resized, rerouted or changed by an ECO at the chip level. The ports and registers are specified in Interface of
the rank-order gray-level matching unit, and the design in Rank-order gray-level matching unit: specification. Every
figure in these notes comes from the release run of release 2.5 (runs/release_2_5.rst), on the ECO layout where the
figure changed and on release 2.4's layout where it did not, unless another run is named.

Changes in release 2.6
----------------------

Release 2.6 mends both crossings at a reset assertion. Before it, a reset asserted near an edge in the middle of
a transfer could load a crossing's holding register while the other side still copied it, so that the core kept
a configuration that the ring never held for the whole of a ring reset, or the ring's status copy a word that
the core never built for the whole of a core reset. It is made as an ECO on release 2.5's routed and filled
database, so exchange the views and keep the placement and routing of the instances as they are. The function,
every transfer and every cycle count at the ports stay as in release 2.5.

These stay as in release 2.5: the outline, every pin's shape, layer and place, the pin order and the
obstructions, the supply straps and their feed points, the test-mode release window and the order of the scan
chains but for the one flop added to chain 3.

These change:

* A configuration update reaches the core up to one ``clk`` period later, because the core copies only a request
  that it has seen at two edges. The interface's 0.5 us stands (482.72 ns at worst at 7.52 ns).
* The register that holds the request for the second edge is a scan flop. It stands in chain 3 right after the
  request synchronizer's last stage, so chain 3 holds 623 flops. Take each chain's order from the new netlist.
* The GDS, both netlists, the final DEF, the parasitics, the timing models, the SDF and the abstract are written
  again from the new layout. Take them together.
* The ring software's rules are those of section Control ring below, which builds every unit's word from your own
  record of its configuration.

Changes in release 2.5
----------------------

Release 2.5 keeps every clock gate of the block shut while ``rst_n`` is held, where release 2.4 opened 62 of the
64 for the whole reset. The core now leaves reset one ``clk`` edge after its synchronizer, and the same 62 gates
open for that one edge. It is made as an ECO on release 2.4's routed and filled database, so exchange the views
and keep the placement and routing of the instances as they are. The function and every transfer stay as in
release 2.4.

The extra edge serves simulation. A two-state simulation that starts with the core's reset already low never
sees it fall, and a simulator clears a flop with an asynchronous reset only at that fall or at a clock edge while
the reset is low. With the gates shut through the reset, the gated registers with a reset would keep their start
values, and a run from zero would start the counters at 0. At the extra edge every gated register is clocked
while the core's reset is still asserted, so it is cleared in simulation, as the reset has already cleared it in
silicon (Rank-order gray-level matching unit: specification, section Resets).

These stay as in release 2.4: the outline, every pin's shape, layer and place, the pin order and the obstructions
(the abstract's pins and blockages are compared with release 2.4's), the supply straps and their feed points, the
ring software's rules, the test-mode release window, the cycle counts at the ports but the one below, and the
order of the scan chains but for the one flop added to chain 4.

These change:

* After a core reset ``col_ready`` first rises after the 260th ``clk`` edge from the release, one edge later than
  in release 2.4. The aligner need not hold columns back for it, since none is taken before ``col_ready`` rises.
  In test mode the release takes effect at once, as before, and ``col_ready`` first rises 257 cycles after it.
  The core's side of the crossings still leaves reset with the synchronizer, so the status reaches the ring's
  copy after a core reset at the same edge as in release 2.4.
* The core's release register is a scan flop. It stands in chain 4 right after the synchronizer's last stage, so
  chain 4 holds 623 flops. Take each chain's order from the new netlist.
* The GDS and both netlists, ``rank_match.v`` and ``rank_match_pg.v``, which hold the ECO's cells, the
  reconnected enables of the clock gates and the reconnected clears of the crossing's core side.
* The final DEF and the parasitics of each corner (SPEF), where nets were rerouted.
* The timing models (Liberty) and the SDF of each corner, written again from the ECO layout. Take both together
  with the new netlist.
* The abstract (LEF) is written again. Its pins and blockages equal release 2.4's.
* An assertion of ``rst_n`` passes two more cells on its way to the outputs, the release register's clear and its
  bypass (Interface of the rank-order gray-level matching unit, section Resets). The interface's bounds stand. At
  the slow corner the slowest output, ``pix_eor``, falls 4.830 ns after the assertion, within the 5 ns bound,
  where release 2.4's layout reads 4.274 ns.
* A unit held in reset with its clocks running now clocks only its ungated flops and the memories' clock pins,
  and draws 3.10 mW at 6.0 ns and 2.51 mW at 7.52 ns, against 44.08 and 35.20 mW. Budget no more for it than for
  a unit that waits for columns (section Power).
* The timing models move by at most 14 ps on any arc, the recovery arc of ``rst_n``, and by under 1 ps on the
  column and pixel ports.

Changes in release 2.4.1
------------------------

Release 2.4.1 keeps release 2.4's RTL, constraints and layout, and its clean rebuild gives the same final DEF
(75a7929503e98ce573e5167e3714b0ff). No view changes, so keep release 2.4's views and instances as they are.

The power section now gives the block in two more states, read on release 2.4's final netlist and parasitics:
budget 5.5 mW at 6.0 ns and 4.4 mW at 7.52 ns for a unit that waits for columns, and 44.1 and 35.2 mW for a unit
held in reset with its clocks running (section Power).

Changes in release 2.4
----------------------

Release 2.4 is a new layout of the same function, with 17.7% less power on the workload at both grades: 76.98 mW
at 6.0 ns and 61.79 mW at 7.52 ns, against 93.55 and 75.06 mW. Most registers that load once a column or once a
pixel now sit behind clock gates, the coarse counters are clocked only in the blocks that an event moves, and the
clock tree is built from inverters as well as buffers. The cycle behaviour at the ports is unchanged.

These stay as in release 2.3: the outline, every pin's shape, layer and place, the pin order and the obstructions
(``make abstract-check``), the supply straps and their feed points, the ring software's rules, every cycle count
at the ports, the test-mode release window and the scan chains' lengths.

These change:

* Every view file, built by ``make handoff``. Exchange the views and keep the placement and routing of the
  instances as they are.
* The clock insertion delay of the flops falls by about 0.11 ns at slow (Timing views below), and the mean
  ``clk`` arrival at the registers from 1.403 to 1.317 ns at slow. Balance your tree to the new models.
* Power on the workload and the static IR drop fall (section Power). Budget 77.0 mW an instance at 6.0 ns and
  61.8 mW at 7.52 ns, of which about 33 and 26 mW are the memories'.
* The scan chains keep their lengths but change their order. Take each chain's order from the new netlist. Of the
  ``clk`` chains only chain 2 now ends in a flop that ``rst_n`` clears, where chains 1 to 3 did, and the reset
  delays to the outputs changed within their bounds (Interface of the rank-order gray-level matching unit, section
  Resets).

Changes in release 2.3
----------------------

Release 2.3 keeps release 2.2's layout, and the clean rebuild gives the same final DEF
(2c2db43cb16b4d0f610c20e608523db9). The netlist, the abstract, the parasitics, the timing models and the
constraints are byte for byte release 2.2's, and the sign-off gives the same figures. Keep the placement and
routing of the instances, and exchange only the SDF.

* The SDF now writes ``/`` as the hierarchy divider. Instance names are unchanged and keep their escaped dots,
  such as ``u_core_reset\.release_stages\[1\]\$_DFF_PN0_``. Under the old ``.`` divider a timer built on
  OpenSTA took each escaped dot for a step down the hierarchy and annotated none of the 5,111 flops, clock gates
  and memories. Every instance and arc is now annotated at each corner, so drop any step that rewrote the divider.
* The slow corner's SDF now carries the delays of the ``scan_en`` buffer tree and of the bypass multiplexers'
  selects, where it held 0 ns on 880 arcs. The typical and fast files had them already.
* The SDFs are now part of the hand-off folder and its MANIFEST.
* A reset release in test mode must come at least 1.5 ns after the rising edge of its clock at the block's pin,
  not at the edge itself (section Clocks and resets). The end of the window, 20 ns, and the 30 ns to the next
  edge stay.

Changes in release 2.2
----------------------

Release 2.2 is a new layout of the same function, closed against crosstalk. The sign-off reads no crosstalk, and
the router's coupling estimate had put release 2.1's 6.0 ns register setup at -1.018 ns. In release 2.2 every
end of both grades is at 0 ns or more in that estimate, in setup at slow and in hold at slow and fast
(``make crosstalk-estimate``, runs/release_2_2.rst). The figures are an estimate by the router's model, not
sign-off figures.

============================== ==================== ====================
Crosstalk estimate, worst (ns) Release 2.1          Release 2.2
============================== ==================== ====================
Setup at slow, 6.0 ns          -1.018 (105 ends)    +0.590
Setup at slow, 7.52 ns         +0.516               +1.149
Hold at slow                   +0.181               +0.103
Hold at fast                   +0.023               +0.034
============================== ==================== ====================

These stay as in release 2.1: the outline, every pin's shape, layer and place, the pin order and the
obstructions (``make abstract-check``), the supply straps and their feed points, the ring software's rules and
every cycle count at the ports.

These change:

* Every view file, built by ``make handoff``. Exchange the views and keep the placement and routing of the
  instances as they are.
* The SDF now gives each flop's clear arc its delay. Before, it gave 0 ns, so a netlist simulation saw a reset
  reach the outputs about 0.8 ns early at slow.
* The interface now states each reset's delay to the outputs that it clears, with a bound that you may rely on
  (``ring_out`` within 3 ns of ``ring_rst_n``, the core outputs within 5 ns of ``rst_n``).
* The clock insertion delay of the flops grows by about 0.07 ns (Timing views below), and the scan chains change
  length (Scan below).
* Power on the workload at the typical corner is 93.6 mW at 6.0 ns and 75.1 mW at 7.52 ns.

Changes in release 2.1
----------------------

Release 2.1 signs off the 166 MHz grade on release 2.0's layout. The RTL and the layout are unchanged, and the
clean rebuild gives the same final DEF, so every view of release 2.0 stays valid and you exchange nothing. Only
the testbench changed, so that each of its waits follows the period it runs at.

The specification now states how a reset is released in test mode, and section Clocks and resets below gives the
rule for your test program.

The sign-off reads no crosstalk. An estimate with the router's coupling model put the 6.0 ns layout's
register-to-register setup slack at -1.02 ns at slow, on the long nets into the counters' delta stage
(runs/crosstalk_estimate.rst). Release 2.2 closes it.

Changes in release 2.0
----------------------

Release 2.0 adds a 166 MHz speed grade. It is built again from release 1.1's RTL, with the rounding option, and
one layout is signed off at both grades: ``clk`` at 6.0 ns against the 166 MHz limits and at 7.52 ns against the
133 MHz limits. If you placed and routed the eight instances from release 1.1's views, exchange the views and
keep the placement and routing as they are.

These stay as in release 1.1: the outline, every pin's shape, layer and place, the pin order and the
obstructions (``make abstract-check`` compares the abstract with release 1.1's), the supply straps and their feed
points, the ring software's rules and every cycle count at the ports (10 cycles a column, a latency of 24 cycles).

These change:

* Every view file, built by ``make handoff`` into ``build/handoff``. The layout inside the outline is new, so the
  antenna figures of the pins change too, and your antenna check reads them from the new abstract.
* The SDC comes in one pair of files for each grade (``rank_match_166.sdc`` and ``rank_match_shift_166.sdc``,
  ``rank_match_133.sdc`` and ``rank_match_shift_133.sdc``). Take the pair of the grade your chip runs.
* At 166 MHz the port budgets keep their shares of the period, so they tighten (Timing below). The ring and scan
  shift are unchanged.
* The memories are clocked from branches of their own, so the timing models' shortest clock path is now the
  memories' (0.32 ns at slow) and the longest the flops' (1.26 ns at slow).
* The scan chain lengths (Scan below): chains 0, 1, 3, 4 and 6 hold 612 flops, chains 2, 5 and 7 hold 611, and
  chain 8 holds 113.
* Power on the workload at the typical corner is 92.4 mW at 6.0 ns and 74.1 mW at 7.52 ns.

Changes in release 1.1
----------------------

Release 1.1 adds the rounding option, configuration bit 18 (``round_up``), as an ECO on release 1.0's layout.
If you placed and routed the eight instances from release 1.0's views, exchange the views and keep the
placement and routing as they are.

These stay as in release 1.0: the outline, every pin's shape, layer and place, the pin order, the
obstructions (``make eco-abstract-check`` compares the abstracts), the supply straps and their feed points, the
port budgets in the SDC, and the clock insertion of the timing models (1.512, 0.977 and 0.665 ns at slow,
typical and fast).

These change:

* Every view file: GDS, both netlists, the abstract, the Liberty models and SPEF at three corners, and the SDC
  files, built by ``make eco-handoff`` into ``build/eco/handoff``.
* The antenna figures of five pins (``col_sor``, ``ring_in``, ``scan_in[0]``, ``scan_in[8]`` and
  ``test_mode``), whose nets inside the block were rerouted. Each still has its diode, and your antenna check
  reads the new figures from the new abstract.
* The scan chain lengths (Scan below): chains 0, 2 and 3 grow to 612 flops, chain 4 to 613 and chain 8 to 113.
* The ring software's rule for configuration bit 18 (Control ring below): build each configuration word, and
  never shift a captured status word back unchanged.

Placing the instances
---------------------

The outline is 1,730.88 um by 1,243.62 um (2.153 mm2). It is fixed at RTL freeze and never grows. Pins sit on
three edges, at the positions below, measured from the block's south-west corner in its R0 orientation.

.. list-table::
   :header-rows: 1
   :widths: 12 40 22 26

   * - Edge
     - Pins
     - Span
     - Faces
   * - West
     - ``col_valid``, ``col_sor``, ``col_ref``, ``col_test``, ``col_ready`` (259 pins on Metal3, 1.68 um apart)
     - 719.12 to 1,154.24 um
     - The aligner
   * - East
     - ``pix_valid``, ``pix_eor``, ``pix_test``, ``pix_mapped``, ``pix_ready`` (19 pins on Metal3)
     - 377.55 to 863.18 um
     - The defect detector
   * - South
     - Clocks, resets, ring, scan and ``test_mode`` (29 pins on Metal4), with ``clk`` farthest east
     - 10.08 to 770.88 um
     - The ring host, the clock and reset sources, the tester

The column pins stop 89 um below the north-west corner, because the block's history memory fills that corner with
its pins facing down to the column logic below it.

You may place an instance R0, MX, MY or R180 to bring its edges toward their neighbours. MX moves the south pins
north and MY moves the column feed east. Never turn it by 90 degrees, because its supply straps must stay vertical
to cross the chip's horizontal TopMetal2 straps.

The block uses Metal1 to Metal5 for signals and TopMetal1 for its supply straps, and it holds its own fill on
each of these layers, so its abstract obstructs every one of them over the whole outline. Chip signals and chip
fill therefore stay outside the instances, and only TopMetal2 crosses them. Apart from the pins, the wires that
leave them and the TopMetal1 supply straps, which run to the north and south edges, every shape of the block,
fill included, stays 10.08 um inside its west and east edges, 11.34 um inside its south edge and 11.38 um inside
its north edge. Instances may therefore abut, but leave a channel wide enough for your wires to the pins of the
edges that face each other.

Power
-----

The supply pins are the block's vertical TopMetal1 straps, 4.0 um wide, running from the south edge to the north
edge. VDD and VSS alternate every 37.8 um, so each net repeats every 75.6 um. The first strap, a VDD strap, is
centered 28.98 um from the west edge, and there are 23 VDD and 22 VSS straps. Connect them with your horizontal
TopMetal2 straps through TopVia2 wherever the two cross. TopMetal2 stays free inside the block for this purpose.
Where your TopMetal2 lines are wider than 5 um and run side by side for more than 50 um, keep 5 um between them
(the kit's TM2.bR), in straps and rings alike.

Inside the block, via stacks under each TopMetal1 strap feed the Metal1 rails of the cell rows directly, so each
rail is fed every 75.6 um. Metal5 carries supply straps only over the nine memories, one 8 um strap on each of
their supply bands, joined to the TopMetal1 straps above. There is no Metal5 grid over the logic.

The requirements allow 3% of static IR drop per rail from the chip's supply to the cells, and the drops of the
levels add. The block takes 1% of that, measured from the TopVia2 landings on its TopMetal1 straps, and leaves 2%
for the chip grid down to those landings. The block's figure assumes the chip strap pattern below, and the
sign-off feeds each supply only at the crossings of that pattern with the block's straps, so the resistance of
the TopMetal1 straps between the crossings counts.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Chip TopMetal2 straps over the block
     - Assumed by the block's IR figure
   * - Direction
     - Horizontal, across every TopMetal1 strap of the block
   * - Pitch of each net
     - 300 um, with VDD and VSS alternating 150 um apart
   * - Width
     - 10 um or more, with TopVia2 arrays over the full width of each crossing
   * - Position, from the block's south edge in R0
     - VDD at 96.81, 396.81, 696.81 and 996.81 um, VSS at 246.81, 546.81, 846.81 and 1,146.81 um
   * - Feed points
     - 92 on VDD and 88 on VSS (signoff/rank_match.power.toml, written from the floorplan)

With that pattern the worst static drop is 0.063% (0.76 mV) on the worse rail at 6.0 ns and 77.0 mW, and
0.050% (0.61 mV) at 7.52 ns and 61.8 mW, against the block's 1% share.
The pattern is centered on the block, so 96.81 um of each strap's ends lie beyond its outermost crossing. If your straps fall elsewhere, keep at least four crossings of
each net on every block strap and no more than 300 um of strap beyond the outermost one; the drop then stays of
the same order, since it is set by the current of a strap's 37.8 um wide share of the rows.

The block's power depends on what its neighbours do. The table gives it in three states, each grade at its own
period, at the typical corner in functional mode, from the sign-off's power check on the ECO's final netlist and
parasitics (the run record Release 2.5: clock gates shut in reset, section Power by state and unit). The three
states are:

* Workload: the sign-off's figure, the bench's workload run (two rows of 1,024 columns at full rate) over the
  whole run.
* No column: out of reset and configured, both clocks running, ``col_valid`` low and ``pix_ready`` high, read
  over 2,000 ``clk`` cycles that start 200 cycles after the last output has left. The column bus holds the last
  column's data.
* In reset: ``rst_n`` asserted and ``ring_rst_n`` released, both clocks running, read over 2,000 ``clk`` cycles
  that start 200 cycles after the assertion.

The last two come from windows of one run of an own bench (``make power-states``, part of ``make signoff``), which
streams a row, drains and waits, and then asserts ``rst_n``. Each row adds up the breakdown's rows by unit
(``make power-breakdown``), in mW:

=================================== ========= ========= ========= ========= ========= =========
Unit                                Workload  No column In reset  Workload  No column In reset
                                    6.0 ns    6.0 ns    6.0 ns    7.52 ns   7.52 ns   7.52 ns
=================================== ========= ========= ========= ========= ========= =========
Eight banks with their memories     35.10     0.00      0.00      28.23     0.00      0.00
History memory                      4.56      0.00      0.00      3.67      0.00      0.00
Coarse counters, both images        21.25     0.02      0.02      17.03     0.02      0.02
Intake                              5.30      2.11      0.26      4.24      1.69      0.20
Rank, search and output stage       1.32      0.25      0.25      1.06      0.20      0.20
Crossings and ring                  0.53      0.55      0.54      0.44      0.46      0.45
Clock tree buffers and gates        8.67      2.57      2.04      6.95      2.06      1.64
Hold and port buffers               0.15      0.00      0.00      0.12      0.00      0.00
Total                               76.88     5.50      3.10      61.73     4.42      2.51
=================================== ========= ========= ========= ========= ========= =========

Release 2.4's layout read the same in every state but the reset, where it drew 44.08 mW at 6.0 ns and 35.20 mW
at 7.52 ns (the run record Release 2.4.1).

The nine SRAM macros draw 43% of the block's power on the workload. Mid-row at the full column rate, a window of
the same bench reads 91.40 mW at 6.0 ns and 72.96 mW at 7.52 ns. That is 18% (7.52 ns) and 19% (6.0 ns) above
the workload's figure, which averages in the start-up, the configuration and the drain, so budget the peak of a long row from it.

While a unit waits for columns, budget 5.5 mW at 6.0 ns and 4.4 mW at 7.52 ns. Nearly all of it is clock. The 134
ungated ``clk`` flops (crossings, synchronizers, handshake and output registers) and the buffers of the clock
root draw about half. The port register's 257 flops draw the rest, because their gate follows ``col_ready``,
which stays high while the unit waits. The memories draw leakage alone. The port flops load the bus at every
edge while ``col_ready`` is high, so if your column bus toggles while ``col_valid`` is low, the figure rises.
Hold the bus steady between columns where you can.

While a unit is held in reset with its clocks running, release 2.5 keeps every clock gate shut, the port gate
too, because the reset holds ``col_ready`` low. Only the 134 ungated ``clk`` flops with the clock root, the
memories' clock pins, the gates' own clock inputs and the ring side are clocked, and the memories are not
accessed, so it draws 3.10 mW at 6.0 ns and 2.51 mW at 7.52 ns. After the release the gates open for
the one edge that releases the core, and the init sequence then runs as in release 2.4. Release 2.4 opened every
gate but the counters' two delta gates in reset and read 44.08 mW at 6.0 ns and 35.20 mW at 7.52 ns there, 57% of the
workload's figure. To save the clock root's share as well, stop ``clk`` during the reset. Its flops are cleared
asynchronously, and ``clk`` must run again for the release (section Clocks and resets).

Fill and density
----------------

The block is filled on every layer that it owns, so you add no fill inside an instance. Metal1 to TopMetal1 are
filled by the layout's finish stage from the project's fill rules (flow/fill.json), which keep the kit's minimum
and maximum fill widths and its clearances. Activ and GatPoly fill is added to the layout stream, with the
kit's own filler pattern (3.4 um Activ squares at a 5 um pitch, 5 by 1.4 um GatPoly bars), 1.1 um clear of
every cell and memory. For room, the finish stage removes the filler cells from stretches of rows that no cell
comes within 2 um of. The memories get no fill on their own layers (Metal1 to Metal4) and none on TopMetal2.

.. list-table::
   :header-rows: 1
   :widths: 22 18 20 20 20

   * - Layer
     - Global density
     - Worst 800 um window
     - Kit's global limits
     - Kit's window limits
   * - Activ
     - 36.1%
     - 35.0% to 37.5%
     - 35% to 55%
     - 25% to 65%
   * - GatPoly
     - 19.4%
     - 19.2% to 21.8%
     - 15% or more
     -
   * - Metal1
     - 42.0%
     - 41.6% to 43.4%
     - 35% to 60%
     - 25% to 75%
   * - Metal2
     - 37.1%
     - 34.4% to 37.3%
     - 35% to 60%
     - 25% to 75%
   * - Metal3
     - 39.2%
     - 36.2% to 39.6%
     - 35% to 60%
     - 25% to 75%
   * - Metal4
     - 45.8%
     - 42.6% to 48.7%
     - 35% to 60%
     - 25% to 75%
   * - Metal5
     - 41.9%
     - 37.4% to 43.7%
     - 35% to 60%
     - 25% to 75%
   * - TopMetal1
     - 40.1%
     - 39.9% to 41.3%
     - 25% to 70%
     -
   * - TopMetal2
     - 0%
     -
     - 25% to 70%
     -

The windows are 800 um squares stepped by 400 um, plus one flush with each far edge (make density-report on the
release build, runs/release_2_0.rst). The kit's density deck, run on the filled block through the sign-off
(make signoff-density), passes every rule but TM2.c. TopMetal2 belongs to the chip, so the block has none, and
your straps and fill over the instances must bring TopMetal2 to its 25% minimum. The main sign-off's DRC and LVS
pass on the filled layout.

The fill adds capacitance to the wires beside it. The sign-off extracts the layout with its fill. As a bound, the
flow's timer with every fill shape tied to ground, against the same layout without fill, loses 0.14 ns of setup
slack at the slow corner at 6.0 ns (+0.609 to +0.467 ns) and 0.10 ns at 7.52 ns (+1.405 to +1.307 ns), and no
hold slack at the fast corner (make fill-timing, which fails where the grounded-fill setup slack falls below 0 at
either grade).

Antennas
--------

Every input of the block carries an antenna diode (sg13g2_antennanp, 2.02 um2 of diffusion) beside its port, so a
long chip wire into any input is protected inside the block. The abstract gives each pin the gate area and the
diffusion area that it presents, and the area of the block's own metal on the pin's net, all taken from the final
layout, so your router can check and repair the wire that it brings to the pin. The hand-off check holds every
pin's figures to the cells on its net in the layout.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Pins
     - Gate area (um2)
     - Diffusion area (um2)
     - Block metal on the pin's net (um2)
   * - ``col_valid``, ``col_sor``, ``col_ref``, ``col_test``
     - 0.213
     - 2.015
     - 1.9 to 5.9
   * - ``pix_ready``
     - 0.725
     - 2.015
     - 3.1
   * - ``clk``, ``ring_clk``
     - 1.451
     - 2.015
     - 157.0 and 7.3
   * - Ring inputs and resets
     - 0.109 to 0.213
     - 2.015
     - 0.1
   * - ``scan_in``, ``scan_en``, ``test_mode``
     - 0.109 to 0.814
     - 2.015
     - 0.1 to 73.6
   * - Every output
     - 0
     - 0.707
     - 0.1 to 2.9

Clocks and resets
-----------------

``clk`` runs at 166 MHz (6.0 ns) or 133 MHz (7.52 ns), as the speed grade says, and ``ring_clk`` at 20 MHz
(50 ns), asynchronous to it. In scan shift both run
at 20 MHz. ``clk`` may stop while ``rst_n`` is held and must run again for the release. ``ring_clk`` must run
throughout either reset. While one side alone is in reset, the other carries the crossings' handshakes on.

.. list-table::
   :header-rows: 1
   :widths: 16 26 58

   * - Reset
     - Minimum length
     - Notes for the chip
   * - ``rst_n``
     - 200 ns
     - ``col_ready`` stays low during the reset and the 256-cycle init sequence after it, and first rises after
       the 260th ``clk`` edge from the release (the 259th in release 2.4). The aligner need not hold columns back
       in that time, since none is taken.
   * - ``ring_rst_n``
     - 200 ns
     - Release it from the falling edge of ``ring_clk``, about 25 ns from every rising edge at every instance.
       The ring ignores its controls at the first four rising edges after the release, and a rising edge less
       than 1 ns after the release may or may not count, so a release near a rising edge can start the units
       one edge apart.

Both resets may be asserted together or alone. Each is asserted asynchronously and released through a two-flop
synchronizer in the block. The core leaves reset one ``clk`` edge after its synchronizer, through a release
register that test mode bypasses with the synchronizer. The core's side of the crossings leaves with the
synchronizer, as in release 2.4.

In test mode both synchronizers are bypassed, and the shift-mode SDC times a release as an input of the reset's own
clock with a 20 ns input delay at 50 ns, counted like every port budget from the clock's mean arrival at the port
registers. Release ``rst_n`` and ``ring_rst_n`` no earlier than 1.5 ns after a rising edge of their own clock at
the block's pin and at most 20 ns after it, and let the next rising edge come at least 30 ns after the release.
The 1.5 ns cover the clock's path through the block's tree, on average 1.317 ns to the registers for ``clk`` at
slow (1.403 ns in release 2.3), so that no release reaches a flop's reset pin ahead of the clock. ``make reset-release-timing``
fails if that path grows past 1.5 ns. If
your test program runs ``clk`` at a functional period in test mode, hold ``clk`` low from the falling edge before
the release until 30 ns after it. Under this rule, on release 2.4's layout, the paths from ``rst_n`` through the
bypass to every clock gate's enable had +25.38 ns of setup slack at slow and +0.67 ns of hold at fast, and
removal at the flops held by +0.288 ns at slow and +0.097 ns at fast (``make reset-release-timing``). In
release 2.5 ``rst_n`` reaches the enables of every clock gate but the two delta gates, through the init term and
through the cell that forms the sweep. The sweep stays 0 in test mode, so only the init, history write and bank
gates open at the release.

Control ring
------------

The eight instances form one daisy chain. The host's serial output drives ``ring_in`` of unit 0, ``ring_out`` of
unit k drives ``ring_in`` of unit k + 1, and ``ring_out`` of unit 7 returns to the host. ``ring_shift``,
``ring_capture``, ``ring_update`` and ``ring_clk`` go to all eight units alike. Each unit holds a 32-bit segment,
so the chain is 256 bits long.

A transfer of 256 shifts places bit i of the host's stream, counted from 0 for the first bit sent, into bit
i mod 32 of unit 7 - floor(i / 32). Unit k's word is therefore bits 32(7 - k) to 32(7 - k) + 31 of the stream, and
the host sends the word of the unit farthest from it first, each word from bit 0. After a capture the host reads
``ring_out`` before each shift edge, and bit i that it reads comes from the same place, so the first 32 bits read
are unit 7's status.

Keep your own record of each unit's configuration word, ``round_up`` included. The ring's configuration changes
only at your updates, and a ring reset returns it to the reset word (``row_length`` 1024, ``enable`` 1, ``clear``
0, ``round_up`` 0). To change the configuration of unit k alone:

#. Shift 256 times. For every unit but k, send the configuration word from your own record of that unit, with
   bits 31:19 at 0. For unit k send its new configuration word.
#. Update. Every unit loads its segment, and the units other than k load their own configuration back.
#. Wait 0.5 us before you rely on unit k using the new word. A row that is open keeps its row length and
   rounding rule until it ends.

Never build a configuration word from a captured status word. Its bits 17:0 are the configuration as the core
holds it. They may show an update, or the reset word after a ring reset, only 1.1 us after the update or the
release: 0.5 us for the word to reach the core and another 0.6 us for the status to reach the ring's copy. For a
time after a core reset they show the core's reset configuration. Its bit 18 is ``init_done``, 1 after every init, and from release 1.1
bit 18 of the configuration turns rounding up on. The status word does not echo ``round_up``. Release 1.0
ignored bits 31:18, so ring software written for it must be changed before it drives release 1.1.

The block's ring ports are timed against ``ring_clk`` with 20 ns of input and output delay, so the wire from one
unit's ``ring_out`` to the next unit's ``ring_in`` has about 10 ns. The minimum delays are 0, so keep the
``ring_clk`` skew between neighbouring units below the clock-to-output delay of ``ring_out`` plus the wire, or
route ``ring_clk`` against the direction of the data.

Scan
----

Each instance has nine scan chains on ``scan_in[8:0]`` and ``scan_out[8:0]``. Chains 0 to 7 are clocked by
``clk`` and chain 8 by ``ring_clk``. The approved cell list has no latch, so there is no lockup latch in the block
and none for you to add. Join chains of different instances only where they share a clock, and never join a
``clk`` chain to a ``ring_clk`` chain.

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 48

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - Functional
     - 0
     - 0
     - ``clk`` at 7.52 ns, ``ring_clk`` at 50 ns
   * - Scan shift
     - 1
     - 1
     - Both at 50 ns

In test mode both reset synchronizers are bypassed, so the reset ports reach the reset pins of every flop
directly. The chains are stitched by location after placement. In release 2.4, as in 2.2 and 2.3, chain 0 holds
623 flops, chains 1 to 7 hold 622 each and chain 8 holds 113 (release 2.0 and 2.1: 612 in chains 0, 1, 3, 4 and 6, 611 in 2, 5 and 7,
and 113; release 1.1: 612 in chains 0, 2 and 3, 613 in chain 4, 611 in the others and 113; release 1.0: 611 each
and 111). Release 2.5 adds the core's release register to chain 4, right after the reset synchronizer's last
stage, so chain 4 holds 623 flops, and release 2.6 adds ``config_req_held`` to chain 3, right after the
configuration request synchronizer's last stage, so chain 3 holds 623 flops as well. Every chain is shifted through end to end
in the project's scan shift check (``make scan-shift``). Shift with both resets held high.
The hand-off netlist gives each chain's order.

Timing views and port budgets
-----------------------------

The Liberty model describes each port's timing against ``clk`` or ``ring_clk`` at the block's pins, with the
block's clock tree included. The block was closed against the budgets below, at each grade, at the slow corner
(1.08 V, 125 C) with 5% OCV, a setup uncertainty of 0.23 ns and a hold uncertainty of 0.05 ns, and hold was also checked at the
fast corner. Delays count from the mean clock arrival at the block's port registers. Inputs are assumed driven by
sg13g2_buf_2 (clocks by sg13g2_buf_8), and outputs loaded with 20 fF.

.. list-table::
   :header-rows: 1
   :widths: 30 10 15 15 30

   * - Ports
     - Mode
     - Delay at 166 MHz, max and min
     - Delay at 133 MHz, max and min
     - What the chip must provide
   * - ``col_valid``, ``col_sor``, ``col_ref``, ``col_test`` (in)
     - func
     - 3.9 ns, 0 ns
     - 4.9 ns, 0 ns
     - Arrival at the pins no later than this after the ``clk`` edge
   * - ``col_ready`` (out)
     - func
     - 3.9 ns, 0 ns
     - 4.9 ns, 0 ns
     - This much time from the pin through the aligner's stall logic to its register
   * - ``pix_ready`` (in)
     - func
     - 2.7 ns, 0 ns
     - 3.4 ns, 0 ns
     - Arrival no later than this after the edge
   * - ``pix_valid``, ``pix_eor``, ``pix_test``, ``pix_mapped`` (out)
     - func
     - 2.7 ns, 0 ns
     - 3.4 ns, 0 ns
     - This much time from the pin to the defect detector's register
   * - ``ring_in``, ``ring_shift``, ``ring_capture``, ``ring_update`` (in), ``ring_out`` (out)
     - func
     - 20 ns, 0 ns
     - 20 ns, 0 ns
     - Against ``ring_clk``
   * - Every port
     - shift
     - 20 ns, 0 ns
     - 20 ns, 0 ns
     - Against the 50 ns shift clock

A minimum delay of 0 means that an input may change right at the clock edge and that an output may be taken right
at it. ``scan_en`` and ``test_mode`` are constant in functional mode.

The models are written one corner a session from the final layout with its extracted parasitics, and each port's
setup and hold requirement and each output's clock-to-output delay agree with the timer on the routed netlist to
within the tolerance that make timing-model-check derives (about 1 ps on checks, 6 to 7 ps on delays). The
models serve both grades, since only the constraints depend on the period. Their clock insertion delay runs from
0.19 ns (the memories' branches) to 1.22 ns (the flops) at slow, 0.13 to 0.78 ns at typical and 0.10 to 0.54 ns
at fast (release 2.3: 0.31 to 1.33, 0.20 to 0.86 and 0.14 to 0.59 ns). What they leave out must come
from your own constraints.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Left out of the models
     - What the chip adds
   * - Clock uncertainty
     - Your own 0.23 ns of setup and 0.05 ns of hold uncertainty on ``clk`` and ``ring_clk``
   * - Derates on the delay and clock tree arcs (the checks include the 5% OCV)
     - The same 5% early and late derates at the top
   * - The reset exceptions. The models carry plain recovery and removal checks on ``rst_n`` and ``ring_rst_n``,
       while inside the block each reset reaches only its own two-flop synchronizer.
     - ``set_max_delay`` of one core period with ``-ignore_clock_latency``, and ``set_false_path -hold``, from
       each reset port to its synchronizer's pins, as in the block's SDC, or a false path on both ports if they
       are asynchronous at the top
   * - The fast corner's memory views, which the kit characterizes at -55 C, not -40 C. The fast model says
       -55 C.
     - Nothing, but read the fast model's hold figures as those of a memory 15 C colder than its cells
   * - Shift mode
     - Time shift from the hand-off SDC and netlist with the parasitics, or with the models at 50 ns

Netlist simulation with delays
------------------------------

The final netlist runs the testbench's reset runs (``resets``, ``sweep_core``, ``sweep_ring``), the core release
inside a configuration transfer (``release_in_transfer``), the ring reset on a ``ring_clk`` edge
(``ring_reset_edge``), the test-mode release at both ends of its window (``test_mode_release``) and a four-row
workload, each from seeds 1 and 2, with the cell and wire delays of the slow corner (SDF maximum values) and of the
fast corner (minimum values) annotated, with ``ring_clk`` at 50 ns and ``clk`` at 7.52 ns (``make delay-sim-133``)
and at 6.0 ns (``make delay-sim``). ``make eco-delay-sim`` and ``make eco-delay-sim-133`` run the same on release
2.6's layout. In the release run of commit 36da14f all 56 runs of each layout pass the testbench, with no unknown
output and no timing fault left, 18 of them after a traced repeat (below), and the bench holds each output that a reset clears to the bound in the interface
specification, section Resets. On release 2.6's layout the reset reaches ``col_ready`` and ``pix_valid`` 4.449 ns
after ``rst_n`` falls at slow and 1.778 ns at fast, and ``ring_out`` falls 2.070 ns after ``ring_rst_n`` at slow
and 0.820 ns at fast. The workload gives 10 cycles a column and a latency of 24 at both corners and both periods.

``test_mode_release`` releases both resets in test mode 1.5 ns and 20 ns after a rising edge of their clock at the
pin, with the next ``clk`` edge 30 ns after each release, and no timing check fires at any release. Released at
the edge itself, ``rst_n`` draws recovery faults at three test counter flops at fast, which ``make
test-mode-release-case`` keeps as a failing run. Released at speed, 3.0 ns before a ``clk`` edge, ``rst_n``
reached a counter clock gate's enable too late at 6.0 ns and the slow corner (runs/delay_sim_test_mode_reset.rst),
which the release rule also excludes.

Every timing-check violation is listed and sorted. Those at the first stage of a synchronizer are expected and do
not fail a run. So are those from a domain's reset assertion until one period after the reset has reached the
flops, which takes up to the run's own reset-to-output delay, at a flop that the reset clears, at a flop without
reset that only its own domain or a domain in reset reads, and at a crossing's holding register that no receiver
copies before the register loads again. The bench reports each load and each run of copy edges of both holding
registers for this. A setup or hold violation at a scan flop does not fail a run either where the flop's SCE is 0
and its D does not change from the widest setup limit of D and SCE before the edge to their widest hold limit after
it, because the flop then takes D whichever pin the check names. D must be 0 or 1 before the window, a negative
limit counts as zero, and the window grows at each end by the longest wire delay into D or SCE. A run with negative
check pairs that the simulator could not solve exactly gets no such pass. The cell models check the scan data pin
SCD at every edge, whatever SCE is. Where only such violations fail a run, the run is repeated with a module that
prints each change of D and SCE at those flops. The repeated run must list the same violations, and its verdict
stands for the run. A trace that cannot be read, or a flop without every setup and hold limit of D and SCE in the
SDF, leaves the run unjudged, as do a port delay at D or SCE, a check line at D, SCE or SCD that cannot be read,
and a crash of the verdict. Any other violation fails the run. ``make delay-sim-case`` moves one flop's
clock-to-output to 0.32 ns short of the period, 5.68 ns at 6.0 ns, and drew 1,008 timing faults on each layout in
the release run of commit 36da14f, and ``make delay-sim-clear-case`` sets the clear arc of ``ring_out``'s register
to 3.5 ns, which fails ``ring_reset_edge``. The SRAM models are timed only at their pins, and there is no derate
and no crosstalk. ``scan_out`` is not judged in functional mode, where it shows each chain's last flop.

Hand-off
--------

Run ``make handoff`` in a clean checkout. It builds every result from the RTL to the filled layout and collects
the views below in build/handoff, with a file MANIFEST that gives each file's size and SHA-256 checksum and the
commit it was built from. The view check then reads each view back and holds it to the final layout, and fails
on any difference.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Use
   * - rank_match.gds
     - The layout with its fill, merged with the kit's standard cells and SRAM macros
   * - rank_match.v, rank_match_pg.v
     - Verilog of the final layout, with scan chains, clock tree, hold cells and antenna diodes, without and with
       supply pins, for chip simulation, equivalence and LVS
   * - rank_match.sdc, rank_match_shift.sdc
     - The functional and shift-mode constraints, written from the final database, with no file to source
   * - rank_match.lef
     - The abstract, with outline, pins, antenna areas, TopMetal1 supply straps and obstructions
   * - rank_match_slow_1p08V_125C.lib, rank_match_typ_1p20V_25C.lib, rank_match_fast_1p32V_m40C.lib
     - The timing models
   * - rank_match_slow.spef, rank_match_typ.spef, rank_match_fast.spef
     - The block's extracted parasitics, for a flat chip timing run
   * - rank_match_slow.sdf, rank_match_typ.sdf, rank_match_fast.sdf
     - Cell and wire delays of each corner for a netlist simulation with timing, with ``/`` as the divider
   * - cell_list.py, check_cells.py
     - The script that applies the approved cell list to the kit's views, and the check that fails on any
       withdrawn cell in a netlist

Keep the whole die to the approved cell list with the same two scripts. ``python3 cell_list.py --kit
$FLOW_HOME/platforms/ihp-sg13g2 --out KIT`` writes the reduced cell LEF and Liberty and the list of withdrawn
cells into KIT, and ``python3 check_cells.py --dont-use KIT/dont_use.txt NETLIST`` fails on any withdrawn cell
in a netlist or DEF. Give the list to your synthesis and repair steps as their dont-use list, and run the check
on every netlist from synthesis to the final layout, as the block does. The hand-off runs it on rank_match.v.

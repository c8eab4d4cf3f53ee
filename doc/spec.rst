Rank-order gray-level matching unit: specification
==================================================

The design
----------

``rank_match`` maps each test pixel of a die-to-die wafer inspector to the reference gray level of the same rank
in a 16 x 16 window. The aligner delivers one column of 16 reference and 16 test pixels per transfer. The unit
keeps the last 16 columns in a history memory and, for each image, the window's 256-bin histogram spread over four
SRAM banks, together with N cumulative counters of coarse groups of F = 256/N levels in flops. Each new column is
added to the histograms while the column 16 before it is subtracted. For every window center the unit finds the
rank of the center test pixel from the test counters and the fine bins of its group, and then the smallest
reference level whose cumulative count reaches that rank, first among the reference counters and then among the
fine bins of the group found. A column is taken every C = 8 + F cycles, and its result leaves 20 + 2F cycles after
it. The block is built with N = 128 (F = 2), so it takes a column every 10 cycles and returns its result 24 cycles
later. The image-computer ASIC places eight identical instances behind the aligner, and each is hardened flat on IHP
SG13G2 on the restricted cell list, in two speed grades that share one layout: 166 MHz (6.0 ns) and 133 MHz
(7.52 ns). Everything seen at the ports is given in Interface of the
rank-order gray-level matching unit, called the interface specification below, and is not repeated here.

Function
--------

The rule at the ports is stated in the interface specification, section Function. The unit evaluates it on
histograms. Window columns are numbered 0 (oldest) to 15 (newest), so the center pixel t is the test pixel in
row 8 of the column taken seven columns before the newest one. Let h_T(v) and h_R(v) be the numbers of test and
reference window pixels at level v. Each is the sum of four bank words at address v, one from each bank of the
image. Coarse counter C[j] holds the number of window pixels at levels 0 to (j + 1)F - 1, so C[N - 1] is always
256 and is not stored. With g = floor(t / F) and C[-1] = 0, the rank is

.. math::

   r = C_T[g-1] + \sum_{v=gF}^{t-1} h_T(v) + \left\lfloor \frac{h_T(t) + u}{2} \right\rfloor

where u is the row's rounding bit (configuration bit 18). The rank sum holds 2r + u, formed by entering u as the
lowest bit of the first partial sum, and reaches 512 for a center pixel that is its window's single maximum with
u = 1. The sum is therefore 10 bits wide and the rank, the coarse compare and the search's remainder 9 bits. The
search takes the smallest group j with C_R[j] >= r, which exists because C_R[N - 1] = 256 and r is at most 256. The mapped level is the smallest level m of that group with

.. math::

   C_R[j-1] + \sum_{v=jF}^{m} h_R(v) \ge r

A rank of 0 stops at group 0 and level 0. The rank reads the F fine bins of one test group and the search the F
fine bins of one reference group, so F sets the cycles of each fine step and N the number of counters.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 16 26 58

   * - Unit
     - Modules
     - Contents
   * - Column intake
     - ``column_intake``, ``history_ram``
     - Port register that loads while ``col_ready`` is high, column buffer, history accesses, row state and
       framing flag, pixel event streams for the banks, copies of the event groups for the counters, center pixel
   * - Histogram banks
     - ``histogram_bank`` (8), ``bank_ram``
     - Read-modify-write pipeline with forwarding and the collision check, init writes, fine reads
   * - Coarse counters
     - ``coarse_counters`` (2)
     - Cumulative 9-bit counters C[0] to C[N - 2] per image, each behind a delta stage, the upper half moved by
       the events at or above its boundary, each half reading its own copy of the event groups, the count stage
       clocked in blocks of eight
   * - Rank
     - ``rank_logic``
     - Test fine reads, C_T[g - 1] register, rank
   * - Search
     - ``level_search``
     - Coarse compare and group base on the reference counters, reference fine reads, fine search
   * - Output stage
     - ``output_stage``
     - Four-entry FIFO, outstanding count for ``col_ready``, pixel count
   * - Control ring
     - ``ring_node``, ``control_crossing``
     - 32-bit segment, configuration register, quiet time, configuration and status crossings
   * - Wrappers
     - ``clock_gate``, ``sync_cell``, ``reset_sync``
     - sg13g2_slgcp_1 clock gate, two-flop synchronizer, reset synchronizer with test-mode bypass, for the core
       with the release register ``released`` and the sweep

The top level ``rank_match`` connects the units and holds the two reset synchronizers. Its parameter
``COARSE_GROUPS`` sets N and defaults to 128, the value the block is built with.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 24 30 16 30

   * - Instance
     - Macro
     - Size (um)
     - Use
   * - ``u_history``
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - 784.48 x 64.36
     - 16 column slots of four 64-bit words, one port
   * - ``u_bank_test0`` to ``u_bank_test3``, ``u_bank_ref0`` to ``u_bank_ref3``
     - RM_IHPSG13_2P_256x16_c2_bm_bist
     - 419.95 x 136.97
     - Bank b of an image counts window rows 4b to 4b + 3. Port A reads and port B writes

The wrappers tie ``A_DLY`` and ``B_DLY`` to 1 and every BIST input to 0.

The history slot of a column is its number, counted from the core reset, modulo 16. Word w of slot s is at
address 4s + w.

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Word
     - Contents
     - Port bits
   * - 0
     - Reference rows 0 to 7
     - ``col_ref[63:0]``
   * - 1
     - Reference rows 8 to 15
     - ``col_ref[127:64]``
   * - 2
     - Test rows 0 to 7
     - ``col_test[63:0]``
   * - 3
     - Test rows 8 to 15
     - ``col_test[127:64]``

Row r lies at bits 8(r mod 8) + 7 to 8(r mod 8) of its word, as on the port. For each column the intake reads the
leaving column's four words and word 3 of the center column, whose bits 7:0 are t, and then writes the entering
column's four words into the leaving column's slot. These nine accesses fit into every column slot, because C is
at least 10.

A bank word at address v holds the count of one level.

.. list-table::
   :header-rows: 1
   :widths: 12 64 24

   * - Bits
     - Field
     - Range
   * - 6:0
     - Window pixels at level v in rows 4b to 4b + 3 of the 16 columns
     - 0 to 64
   * - 15:7
     - Written as 0, ignored on read
     - 0

Histogram update
----------------

Every column brings each bank eight events, one per cycle. The first four add the entering pixels of the bank's
rows in the new column, and the last four remove the same rows of the leaving column, the one taken 16 columns
earlier. Each event is a read-modify-write. Every macro input comes from a flop and the read data goes straight
into one, so the pipeline has five stages. An event or fine read is numbered by the cycle n in which its read is
on port A.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Cycle
     - Bank pipeline
   * - n - 1
     - The request reaches the bank, and its address is compared with the write that port B takes at edge n + 1
   * - n
     - The issue register drives port A, and the macro samples the read at edge n + 1. A read that met the write
       is left disabled
   * - n + 1
     - The macro drives its read data. The address is compared with the writes of the events read in cycles
       n - 3, n - 2 and n - 1
   * - n + 2
     - The read data and the matches are registered. The newest matching count, or the macro's word, goes to
       the rank or search, and for an event it is incremented or decremented
   * - n + 3
     - The write register drives port B, and the macro takes the count at edge n + 4

The write thus lands on the fourth edge after the issue register takes the read.

The coarse counters of an image take the same pixels as events, four in each event cycle. Each counter counts the
window pixels on the side of its boundary away from the middle level 128, which never spans more levels than the
other side. A counter whose boundary (j + 1)F lies below 128, C[0] to C[N/2 - 2], counts the window pixels below its
boundary, which is C[j] itself. A counter whose boundary lies at 128 or above, C[N/2 - 1] to C[N - 2], counts the
window pixels at or above its boundary and moves against them: an entering pixel at or above the boundary lowers
it and a leaving one raises it. Once the window holds its 256 pixels, it holds 256 less the count at or above, which
is C[j], so every reader sees the same count as before. For every counter a delta stage counts the four events on
the counter's side of its boundary, and at the next edge the counter moves by that number, up for entering pixels
and down for leaving ones below the middle, the other way above it. An event thus moves only the counters whose
boundaries lie between its level and the middle. No count
is cleared at a row start, because subtracting the leaving column keeps every count exact for the last 16 columns,
whatever rows they belong to.

The count stage is clocked in blocks of eight neighbouring counters, N/8 blocks in each image, of which the first
holds only the seven counters C[0] to C[6]. Below the middle a counter's delta grows with j, and above it the
delta shrinks with j, so a block's outermost counter has the largest delta in the block. That is the highest
counter of a block below the middle and the lowest counter of a block above it. Each block has a clock gate of its
own, which opens in an event cycle only where that delta is nonzero. The delta stage of each image has one gate,
which opens in every event cycle of the image.

A core reset starts an init sequence of 256 cycles with ``col_ready`` low. In cycle i of the sequence every bank
loads address i into its write register, and port B writes it one cycle later. The history writes word i mod 64
with zero pixels in the same way, so each of its words is written four times. The state at the end is:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - State
     - Value after the init sequence
   * - History, all 64 words
     - Zero pixels
   * - Bank word 0, all eight banks
     - 64
   * - Bank words 1 to 255
     - 0
   * - C[j] of both images, every j
     - 256. The core reset stores 256 in every counter
   * - Column number (history slot)
     - 0
   * - Row state
     - No row open, framing flag 0
   * - ``init_done``
     - 1

This is exactly the state of a window of 16 columns of level-0 pixels. Each of the first 16 columns after the init
sequence replaces one of those zero columns. Its leaving pixels are read from the history as level 0 and are taken
from bin 0 and from every C[j], which hold them. After 16 columns the state describes the 16 accepted columns. If
the banks were only cleared, the first leaving pixels would subtract counts that were never added, and bin 0 would
wrap to 127.

Because a column's entering events come before its leaving ones, a count can rise above its window value for a
few cycles, by at most four in a bank word (68) and sixteen in a counter below the middle (272). No such count
falls below 0, so the 7-bit bank fields and the counters below the middle never wrap. A counter above the middle
falls by up to sixteen during a column, so one that holds less than sixteen can pass below 0 and wrap for a few
cycles. Its arithmetic is modulo 512, so the leaving events bring it back exactly, and every read is taken while
the window is complete, when it holds C[j].

Column schedule
---------------

Cycles are counted from the edge at which the column is transferred (edge 0), and cycle n lies between edges n
and n + 1. Bank events and fine reads are listed by their cycle on port A, and counter events by their delta
stage. Port A of each bank is busy for 8 + F cycles of every column, eight events and F fine reads, and this sets
the cadence C = 8 + F. The coarse compare registers the group at the end of cycle 13 + F, and the first reference
fine read, requested in the next cycle, is on port A in cycle 15 + F. That is 5 + F cycles after the test fine
reads begin, and the reference banks run this lag behind the test banks throughout.

.. list-table::
   :header-rows: 1
   :widths: 40 11 17 11 11 10

   * - Step
     - Side
     - Cycles
     - N = 32 (F = 8)
     - N = 64 (F = 4)
     - N = 128 (F = 2)
   * - Port register, event streams
     - both
     - 0 to 1
     - 0 to 1
     - 0 to 1
     - 0 to 1
   * - Eight bank events, test counters
     - test
     - 2 to 9
     - 2 to 9
     - 2 to 9
     - 2 to 9
   * - Reference counters
     - ref
     - 7 to 14
     - 7 to 14
     - 7 to 14
     - 7 to 14
   * - Fine reads of the center pixel's group, C_T[g - 1] registered
     - test
     - 10 to 9 + F
     - 10 to 17
     - 10 to 13
     - 10 to 11
   * - Eight bank events
     - ref
     - 7 + F to 14 + F
     - 15 to 22
     - 11 to 18
     - 9 to 16
   * - Rank
     - test
     - 10 + F to 12 + F
     - 18 to 20
     - 14 to 16
     - 12 to 14
   * - Coarse compare and group base
     - ref
     - 13 + F to 14 + F
     - 21 to 22
     - 17 to 18
     - 15 to 16
   * - Fine reads of the found group
     - ref
     - 15 + F to 14 + 2F
     - 23 to 30
     - 19 to 22
     - 17 to 18
   * - Fine search, output register
     - ref
     - 15 + 2F to 19 + 2F
     - 31 to 35
     - 23 to 27
     - 19 to 23
   * - ``pix_valid`` high after edge
     -
     - 20 + 2F
     - 36
     - 28
     - 24
   * - Column slot C
     -
     - 8 + F
     - 16
     - 12
     - 10
   * - Reference lag
     -
     - 5 + F
     - 13
     - 9
     - 7

At full rate the next column's test events begin in cycle C + 2 = 10 + F, right after the test fine reads, and
its reference events in cycle 15 + 2F, right after the reference fine reads, so no port A is booked twice. Every
counter is read only while it holds window k. The test counters finish window k's events in cycle 9 and take the
next column's from cycle 10 + F, so C_T[g - 1] is registered during the fine reads. The reference counters take
their events in cycles 7 to 14 and the next column's from cycle 15 + F, so they hold window k through the compare
and base select.

The intake picks each event's pixel two cycles before its step in the table, one cycle for the event register
and one for the bank's issue register or the counters' delta stage. The banks and the counters read separate
event registers that are loaded in the same cycle from the same pick, so their schedules are those of the table.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Register
     - Flops
     - Loads
   * - ``test_event_level``
     - 4 x 8
     - The four test banks' issue registers
   * - ``reference_event_level``
     - 4 x 8
     - The four reference banks' issue registers
   * - ``test_counter_group[0]``, ``test_counter_group[1]``
     - 4 x log2 N each
     - Delta stages of groups 1 to N/2 - 1 and N/2 to N - 1 of ``u_test_counters``
   * - ``reference_counter_group[0]``, ``reference_counter_group[1]``
     - 4 x log2 N each
     - The same halves of ``u_reference_counters``

A counter copy holds only the group number of each bank's pixel, the bits that the delta stage reads, so each
is 28 flops at N = 128. The copies exist for timing alone. A single level register used to drive every delta
stage of its image across the block, which made those nets the most exposed to crosstalk (section Crosstalk).
The parameter ``COUNTER_COPIES`` (2) sets how many copies each counter block reads.

The intake picks the entering column's reference pixels from the column buffer until cycle 8 + F. At full rate
that is the last cycle before the next column's transfer reloads the buffer, so no reference event may move
later. The leaving column's reference pixels stay in
registers of their own, and the last of them is picked in cycle 12 + F.

Latency and cadence
-------------------

The latency is the sum of the steps along the chain: 2 for the port register and event streams, 8 for the test
events, F for the test fine reads, 3 for the rank, 2 for the coarse compare, F for the reference fine reads and 5
for the fine search and output register. That makes 20 + 2F cycles, which is 36, 28 or 24 for N = 32, 64 or 128,
counted to the edge after which ``pix_valid`` is high, when every earlier output has left. At the built N = 128
the latency is 24 cycles, four under the limit of 28, while at N = 64 it would reach the limit exactly. The cadence
C = 8 + F is 16, 12 or 10 cycles. At N = 128 the unit takes 133 MHz / 10 = 13.3 million columns a second and gives
as many pixels, one for every column after a row's first 15.

The locked goals accept 8 + 256/N cycles a column and a latency of 28 cycles, or 36 at N = 32. The testbench's
workload run (``+test=workload``) measures both at full rate and prints ``FIGURE column_cycles``,
``FIGURE latency_cycles`` and ``FIGURE coarse_groups``.

Forwarding and collisions
-------------------------

The macro samples a read on port A in cycle n at edge n + 1, so it already holds the writes of the events read
in cycle n - 4 or earlier. Three writes can still change the word: that of the event read in cycle n - 3, which
port B takes at the same edge n + 1, and those of the events read in cycles n - 2 and n - 1, which land at edges
n + 2 and n + 3. The bank keeps the address and count of all three, compares every read with them, fine reads
included, and takes the newest match, or the macro's word when none matches. Events on one bin in consecutive
cycles therefore build on each other, and a fine read sees the events still in flight.

When port A and port B of a macro address the same bin at one edge, the result is undefined. Its data sheet gives
none, and the project's model of the macro corrupts both the read data and the stored word. The bank never issues
such a read. In the request cycle it compares the address with the one that port B will write at the same edge,
leaves port A disabled on a match, and the count being written reaches the read through forwarding. The stored
word and the result are then exact.

For example, at N = 128 the test-bank event read in cycle 7 removes a pixel of level 100, and port B writes bin
100 at edge 11. If t lies in group 50 (levels 100 and 101), the first fine read is on port A in cycle 10 and
addresses bin 100 at the same edge. That read is suppressed and takes the count being written. The reference
banks meet the same case at edge 18, between the event read in cycle 14 and the first reference fine read in
cycle 17.

A leaving and an entering pixel on one bin are both applied, the later on top of the earlier, so the count is
unchanged. The history has one port, and the intake reads the leaving column from a slot before it writes the
entering column into that slot.

Flow control and the output FIFO
--------------------------------

Nothing inside the unit stalls. Every step runs at a fixed cycle after the transfer, and the only place where an
output can wait is the four-entry FIFO of the output stage. The output stage counts outstanding outputs, those of
accepted columns still in the pipeline and those in the FIFO. ``col_ready`` comes from a flop, and it is raised
for the next column slot only if that column cannot produce an output or an entry is free for it. A column can
produce an output when a row is open and the column's position would be 15 or more.

Four entries keep the full rate. An output is outstanding from its column's transfer at edge e until its own
transfer, at edge e + 21 + 2F at the earliest, because ``pix_valid`` rises after edge e + 20 + 2F. The count
takes it in at edge e + 2, long before the decision for the next column. The decision
for a transfer at edge e is taken at edge e - 1, since ``col_ready`` is registered, which makes the span 22 + 2F
edges. With a column every C edges, at most

.. math::

   \left\lceil \frac{22 + 2F}{8 + F} \right\rceil = \left\lceil \frac{26}{10} \right\rceil = 3

outputs are outstanding at N = 128, and the same count follows at N = 32 (38 / 16) and N = 64 (30 / 12). Three
entries therefore sustain the full rate while ``pix_ready`` stays high, and the fourth absorbs a short pause of
``pix_ready`` without slowing the intake. While ``pix_ready`` is held low, the intake stops once four outputs are
outstanding, and no output is lost.

The output stage also counts transferred outputs modulo 4096. While the ring's clear bit is 1, the pixel count and
the framing flag are held at 0.

Rows and framing
----------------

The row rules at the ports are given in the interface specification, section Rows. The intake holds the row
state, which is an open flag, the position of the next column and the working row length L. At each transfer it
tags the column with two bits, output and end of row, which travel down the pipeline with it.

Rows begin only at ``col_sor``. No row is open after a core reset, and a row closes after its column at position
L - 1. A column without ``col_sor`` that arrives while no row is open enters the window like any other, produces
no output and sets the framing flag. This holds for any number of such columns, so an aligner that resumes in
mid-row after a core reset gets no output until its next ``col_sor``, and the host sees the flag.

The intake latches the configured row length into L when a ``col_sor`` column is transferred and uses it for the
whole row, including the check of whether the next ``col_sor`` comes in an open row. A ring update or a ring reset
in mid-row changes the length of the next row only. Without the latch, a row started with L = 512 would lose its
``pix_eor`` if a ring reset restored 1024 at position 300, and the next ``col_sor`` would set the framing flag. A
row length of 0 or 1 closes the row after its ``col_sor`` column.

From release 1.1 the intake latches the rounding bit with the length, into ``row_round_up``. The rank uses the bit
12 to 14 cycles after a column's transfer, when the next row's first column may already have been transferred at
cycle 10 and reloaded ``row_round_up``. The bit is therefore copied into ``center_round_up`` with the center pixel
at stage 5, five cycles before the next column can reload the row register, and travels on with the center pixel
and the column's tags, so that every output of a row follows the row's own rule.

Control ring and crossings
--------------------------

The ring node holds the 32-bit segment and the 19-bit configuration register (18 bits in release 1.0) in the
``ring_clk`` domain, and acts on ``ring_shift``, ``ring_capture`` and ``ring_update`` as the interface
specification, section Control ring, describes. Two crossings connect it to the core.

.. list-table::
   :header-rows: 1
   :widths: 18 20 20 42

   * - Crossing
     - Sender
     - Receiver
     - Word
   * - Configuration
     - Ring node (``ring_clk``)
     - Core (``clk``)
     - 18 bits, clear, enable and row length
   * - Status
     - Core (``clk``)
     - Ring node (``ring_clk``)
     - 32 bits, the status word, built on the core side from the core's configuration copy, ``init_done``, the
       framing flag and the pixel count

Each crossing is a four-phase request and acknowledge that repeats without pause. The sender loads its holding
register and raises its request at one edge, when its request and its synchronized acknowledge are both low. The
request reaches the receiver through a two-flop synchronizer, and the synchronized request is also the
acknowledge sent back. While it is high, the receiver copies the held word at every edge. The sender lowers the
request when its own two-flop synchronizer shows the acknowledge high, and starts the next transfer once it shows
it low again. Only the request and the acknowledge are synchronized, and the word crosses as held data.

The holding registers have no reset, and no reset can tear a word:

* A holding register is never reset, so a reset never changes a word that the other side may be copying.
* The sender loads it at an edge at which its load term is 1. On the ring side the term is ``config_armed[1] &&
  !config_req && !config_ack_sync``, and on the core side the same of the ``status_`` signals. The acknowledge
  is the receiver's synchronized request, so the term is 1 only while the request is low and the receiver has
  stopped copying.
* No reset assertion raises the term at an edge, whatever order the clears land in. The acknowledge synchronizer
  has no reset, like the request synchronizer, so a clear never moves ``!config_ack_sync``. ``config_armed[1]``
  loads ``config_armed[0] && !config_req_next`` at every edge, so it is 0 whenever the request is 1. Where the
  request's clear lands before an edge and the armed stage's after it, that edge sets the armed stage and the
  term is 1 until the armed stage's clear lands, less than the spread of the reset's arrival after the edge and
  far from the next one.
* A reset of the sender lowers its request at once. The receiver's synchronized request, and with it the
  copying, falls within two receiver periods, at most 100 ns on the ring side. The acknowledge synchronizer runs
  on through the reset and shows that fall two sender edges later. After the release the sender waits two of its
  own edges before it may load, because its armed stages start at 0. The reset lasts at least 200 ns, so no load
  can meet a copy.
* A reset of the receiver holds its copy at the reset value but leaves its request synchronizer running, so the
  handshake goes on, and the copy takes a fresh word within one handshake after the release. If ``clk`` is
  stopped during ``rst_n``, the handshakes wait at their phase until it runs again.

A load that is due at the edge that a reset assertion reaches is not held back by the term. Where the clears
of the armed stage and the request land after that edge, the register takes the sender's word as the sender's own reset clears it, and the
request rises until its own clear lands, a pulse as long as the spread of the reset's arrival at these flops and
far shorter than a ``clk`` period. No sender can avoid such a pulse, because a flop that rises at an edge that
its clear follows always gives one, so the receivers keep it out of their copies:

* The core copies the configuration only while its synchronized request has stood for two edges
  (``config_req_sync && config_req_held``). A pulse shorter than a ``clk`` period passes the synchronizer for one
  edge at most, so it never reaches the copy. ``config_req_held`` has no reset, like the synchronizer.
* The ring copies the status at the first edge, since a second would take the status bound over 0.6 us. A status
  load comes two to four ``clk`` periods after the ``ring_clk`` edge at which the ring's synchronized request
  fell, so while 4 Tc is shorter than Tr no ``ring_clk`` edge falls inside a pulse at the load edge.
* The first status load after a core release, three ``clk`` edges after the crossing's core side leaves reset,
  can fall anywhere against ``ring_clk``. ``rst_n`` therefore stays released for at least 8 ``clk`` cycles
  (section Resets), so no assertion meets that load.

A change of the request or the acknowledge reaches the output of the other side's synchronizer within two periods
of that side's clock. The first flop takes it at the first edge after the change, or at the next edge when the
change falls in its aperture and it resolves to the old value. An action on the synchronized signal (a copy, a
load or a new request) takes one period more. The worst case for a new word is a change that comes just after
the holding register was loaded. The transfer in flight then finishes with the old word, and the next one carries
the new word. With Tc = 7.52 ns and Tr = 50 ns:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Phase
     - Configuration
     - Status
   * - Request rises, receiver's acknowledge rises
     - 2 Tc
     - 2 Tr
   * - Sender lowers the request
     - 3 Tr
     - 3 Tc
   * - Receiver's acknowledge falls
     - 2 Tc
     - 2 Tr
   * - Sender loads the new word and raises the request
     - 3 Tr
     - 3 Tc
   * - Receiver copies the new word
     - 4 Tc
     - 3 Tr
   * - Bound
     - 8 Tc + 6 Tr = 360.16 ns
     - 7 Tr + 6 Tc = 395.12 ns

The core copies the configuration one period later than the ring copies the status, because it waits for its
synchronized request at a second edge. A synchronizer whose input changes inside its aperture may take the change
one edge late. With one late edge at each of the five synchronizer passes, the configuration bound grows to 11 Tc
+ 8 Tr = 482.72 ns (466.00 ns at 6.0 ns) and the status bound to 10 Tr + 8 Tc = 560.16 ns, so the interface gives
0.5 us for the configuration and 0.6 us for the status. The same wait for the status copy would add a ring period
and take its bound to 610.16 ns, over 0.6 us. After either reset the
same bounds hold from the release of the crossing's side in that domain, because the handshake then stands in
one of the phases above. Both sides are released two periods of their clock after the pin, the core's side one
``clk`` edge ahead of the rest of the core (section Resets). After a core reset the core's configuration copy
therefore holds the ring's configuration within about 0.38 us (360.16 + 2 x 7.52 = 375.20 ns), long before the
init sequence ends after 256 x 7.52 ns = 1.93 us.

The acknowledge must be taken straight from the receiver's synchronizer. One more register there would add a
ring period to three phases of the status crossing and raise its bound to 10 Tr + 6 Tc = 545.12 ns, over the
limit.

The ring ignores its controls at the first four ``ring_clk`` edges after ``ring_rst_n`` is released, counted from
the first edge at least 1 ns after the release, and acts from the fifth. The reset synchronizer takes the first
two edges and a two-stage count the next two. A synchronizer alone would release after the second or third edge,
depending on where the release falls, so the eight units of a chain could begin shifting on different edges. If
a ``ring_clk`` edge comes less than 1 ns after the release, a unit can take it as its first edge and act one edge
early, so the host must release ``ring_rst_n`` away from the rising edges.

Checking the crossings
~~~~~~~~~~~~~~~~~~~~~~

Every testbench run checks the two crossings at the ports against the schedule above. A ring update reaches the
core no sooner than Tr + 2 Tc after it, so ``col_ready`` must follow the old ``enable`` bit until then. A capture
shows a core change only if the change came more than 3 Tr + Tc (157.52 ns) before it, because the change is
loaded at the next ``clk`` edge at the soonest and the request then passes two synchronizer edges and the copy
edge. The ring run reads the status 40 times while pixels stream and toggles ``enable`` 24 times while
``col_ready`` waits for a column, so a crossing that copies a word early fails there.

The core copies the held word at every edge while its synchronized request is high, also at its first edges out
of reset, so a core released inside a transfer builds its first status word from that word. The
``release_in_transfer`` run writes a word with ``enable`` 1 over one with ``enable`` 0, and the rise of
``col_ready`` gives the ring edge that loaded it, because the copy and the ``col_ready`` register take three to
five ``clk`` periods after that edge. By the phases above, the next transfer loads six ring edges later and keeps
its request high for three, each ring-side pass one edge later at most where late edges are injected. The run
releases the core so that its copy edges fall in the middle of the time in which its synchronized request is
surely high, and the first status word, captured at the fifth ring edge after its load, must carry the word.
The run counts from the release of the crossing's core side, which in release 2.5 still comes with the
synchronizer. A first form of release 2.5 released that side one edge later, with the rest of the core. With late
edges injected at 6.0 ns two of the runs then captured the ring's copy from before the reset, while the crossing
checks below, whose bounds count from that side's own release, reported nothing (the run record Release 2.5:
clock gates shut in reset).

A closer check reaches inside the design, so it stays out of the sign-off's bench and runs with ``make
crossing-injection``, which adds ``+define+CROSSING_CHECKS`` and tb/crossing_checks.sv to the RTL bench. When the
first stage of one of the four synchronizers has just taken a change, the check holds it at its old value for one
more edge at random, seeded by ``+seed``. When a capture register takes a held word in the receiving cycle in
which the word changed, each changed bit keeps its old value or takes its new one at random. The build then
requires that every configuration the core applies and every status word the ring captures was held whole by its
sender, that each handshake keeps its four phases, that the core applies an update within 11 Tc + 8 Tr
(482.72 ns) and that the ring's status copy is never older than 10 Tr + 8 Tc (560.16 ns), the bounds with a late
edge at every pass. It runs the ring, reset, sweep, random and ``release_in_transfer`` runs at two seeds from
random start states.

A zero-delay run clears every flop of a domain at once, so it cannot show a load term that a reset assertion
raises for a few hundred picoseconds. The bench tb/crossing_reset_tb.sv therefore runs ``control_crossing``
alone and clears the flops of each reset's domain one by one. The armed stages, the request, the stages of the
acknowledge synchronizer where the reset clears them (the bench finds out first, with both resets held), the
domain's copy and the sender's word each take their reset value at their own time,
0 to 400 ps after the assertion, in chosen and random orders. The assertions fall within 400 ps of a sender or
receiver edge in every phase of a transfer, for a ring reset, a core reset and both, with resets of 200 ns and
longer. Through a ring reset the core's configuration copy must keep its word until the first transfer after the
release and hold the reset configuration within 0.5 us of it, and through a core reset the ring's status copy
must keep its word and show the reset core's word within 0.6 us of the release. ``make eco-crossing-reset`` runs
the bench on the patched copy and ``make crossing-reset-case`` on release 2.4's RTL, which must fail it, each at
7.52 and 6.0 ns from two seeds.

Resets
------

Each reset is asserted asynchronously and clears every flop of its domain at once, so it needs no clock to take
effect. Its minimum length is set by the crossings. When one side is reset, the other side must see the request
fall and stop copying, which takes at most two periods of the receiving clock, 100 ns when the ring side
receives. The minimum of 200 ns, four ``ring_clk`` periods, exceeds this by two periods. After its release,
``rst_n`` must stay high for at least 8 ``clk`` cycles before it is asserted again, so that no assertion meets
the first status load, which comes at the fifth ``clk`` edge after the release. ``clk`` may stop while
``rst_n`` is held and must run again for the release. ``ring_clk`` must run throughout either reset. While one
side alone is in reset, the other drives the handshake on.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Reset
     - Inside the unit
     - After the release
   * - ``rst_n`` alone
     - Column tags, FIFO, outstanding count, row state, framing flag and pixel count are cleared, the counters
       return to 256, and ``col_ready`` and ``pix_valid`` fall. The configuration copy returns to its reset
       values. A memory write cut off by the reset does no harm, because the init sequence rewrites every word.
       The ring side and both handshakes go on.
     - The synchronizer and the crossing's core side release after the second ``clk`` edge and the rest of the
       core after the third, and the 256-cycle init sequence follows. ``col_ready`` first rises after the 260th
       ``clk`` edge, counting two edges for the synchronizer, one for the core's release, 256 for the init
       sequence and one for its own register. The core's configuration copy takes the ring's configuration
       within 0.38 us, and the ring's status copy shows the reset core within 0.41 us, as in release 2.4.
   * - ``ring_rst_n`` alone
     - The segment, ``ring_out`` and the configuration register take their reset values, the status copy returns
       to its reset value, and the quiet count restarts. The core and its open row are not disturbed.
     - Controls are ignored at edges 1 to 4 and act from edge 5. The core takes the reset configuration within
       0.47 us, and an open row keeps its latched length. The status copy holds its reset value until the first
       transfer, at most 0.6 us after the release.
   * - Both, overlapping or not
     - Both of the above.
     - Both of the above. The handshakes resume from wherever the later release finds them.

The core's reset passes through one register more than the ring's. The synchronizer's two stages release the
synchronized reset at the second ``clk`` edge after ``rst_n`` rises, as in release 2.4, and the register
``released`` releases the core's reset at the third, for every core register but those of the crossing's core
side (below). The synchronized reset clears ``released`` asynchronously, so the assertion still reaches every
flop of the core at once. The one edge between the two releases is the
sweep edge. For the cycle before it, ``reset_sweep`` is 1 and opens every clock gate but the two delta gates, so
at the sweep edge every gated register is clocked while the core's reset is still asserted.

The sweep is there for simulation. In silicon a flop with an asynchronous reset is cleared for as long as its
reset is low, clocked or not, and the sweep edge changes nothing in it. A simulator's model clears such a flop
only when its reset falls, or at a clock edge while its reset is low. A simulation that starts with the core's
reset already low, as a two-state simulation from zero or from a random start state may, never sees it fall, so a
gated register with a reset that no gate clocks keeps its start value. Without the sweep, such a run from zero
starts the counters at 0 instead of 256, and one from a random state may start with ``init_done`` set. Release
2.4 opened the same gates for the whole reset to the same end. The sweep cannot come from the synchronizer's
first stage ahead of the release, because every stage of a synchronizer but the last must feed the next flop
alone. It is formed after the last stage, from the synchronized reset and ``released``.

The crossing's core side leaves reset with the synchronizer. Its 22 ``clk`` registers with a reset, the
configuration copy ``core_config``, ``status_armed`` and ``status_req``, take the synchronized reset, ``rst_sync_n``, and are released at the second edge, one
edge ahead of the rest of the core, as the whole core was in release 2.4. A status transfer after a release
therefore starts at the same edge as in release 2.4, and the first status word reaches the ring's copy at the
same edge. Its ``init_done``, framing flag and pixel count are the reset core's, because the rest of the core is
then still in reset or in its init sequence. None of these registers sits behind a clock gate, so a simulation
clears them at any edge in reset and they need no sweep.

While ``rst_n`` is held, no gate opens. Each enable reads only registers that the reset clears, or a register
without reset behind a flag that it clears, besides the sweep and the init term (section Scan and clock gating).
The sweep is 0 until the synchronizer releases and the init term until the core is released, so every enable
falls to 0 with the clear and stays there up to the sweep. A gated register without reset therefore keeps its
value through the reset, and at the sweep edge it loads what its input then holds, mostly the held value of
another such register. After power-up it holds whatever the flop came up with, and after a reset in mid-traffic
a stale value. No such value is used. A stage flag or valid bit that the reset clears, and that the sweep edge
leaves cleared, keeps each of them out of every register with reset, every enable and every output until its
first load after the release. The port register, for example, first loads while ``col_ready`` is high, and the
column's stage 0, which lets the row state and the framing flag read ``port_sor``, is set by the same edge. The
delta gates stay shut at the sweep edge too, so the counters' delta stage is never loaded in reset, and
``delta_valid`` masks it in the count gates' enables.

The init sequence starts at the first ``clk`` edge after the core's release, the fourth after ``rst_n`` rises.
The init gate, the history write gate and the eight bank gates carry the init term ``rst_n && !init_done``, which
opens them at that edge. The same edge loads the history write data with 0 and each bank's write registers with
address 0 and count 64, and sets the write flags, so the first writes, one edge later, write those values and
nothing held through the reset. The sweep edge has already loaded the same values into the registers without
reset, while the write flags stayed 0. The banks' pipeline is clocked at every edge of the sequence, and its
address registers load the fine addresses, whose values are held ones, while port A stays disabled. The cycle
counts are those of the table above, one edge later than in release 2.4.

In test mode both reset synchronizers are bypassed, and the core's bypass passes over ``released`` as well, so
the reset pins of all flops follow the reset ports, which the tester controls, and the core leaves reset with
``rst_n`` as in release 2.4. Test mode is specified for scan with both
clocks at the shift period of 50 ns, and the shift-mode constraints time a release in test mode as an input of its
own clock with an input delay of 20 ns at most and 0 ns at least, the same as every other port in that mode. Like
every port budget, the delay counts from the clock's mean arrival at the port registers, which on release 2.2's
layout lies 1.403 ns after the edge at the pin at the slow corner and 0.585 ns at the fast corner for ``clk``, and
0.486 ns and 0.205 ns for ``ring_clk``. A release at the pin therefore comes no earlier than 1.5 ns after a rising
edge of its clock, which covers the latest of these arrivals, and at most 20 ns after the edge, and the next rising
edge follows at least 30 ns after the release. A release at the edge itself reaches some flops ahead of the clock.
In the netlist runs at the fast corner it came 81 ps before the clock at three counter flops, whose recovery time
is 87 ps. On release 2.1's layout the longest such path ran from ``rst_n`` through the bypass to the reference
counters' clock gate and took 3.40 ns at the slow corner, which left +25.04 ns of setup slack in shift mode. A
release in test mode with ``clk`` running at a functional period is outside this rule, because that path took more
than half of a 6.0 ns period. The tester therefore holds ``clk`` low from the falling edge before the release
until 30 ns after it, as the testbench does in its test-mode phase. In release 2.4 the enable of every clock gate
but the two delta gates read the reset and held its gate open in reset. In release 2.5 the sweep is 0 in test
mode, since the synchronized reset and the core's reset both follow ``rst_n``, so only the init term opens gates
at the release, those of the init gate, the history write gate and the eight bank gates. Every other enable
stays 0 across the release. ``rst_n`` still reaches every enable but the delta gates' through the sweep's cell,
and ``make reset-release-timing`` times ``rst_n`` to the enables of the clock gates.

Scan and clock gating
---------------------

Every flop is a scan flop of the same drive as its functional twin. The flops form nine chains. Chains 0 to 7
hold the ``clk`` flops, including those behind clock gates, in eight chains of nearly equal length, and chain 8
holds the ``ring_clk`` flops. The approved list has no latch, so no lockup latch can join flops of two clocks, and
no chain mixes clocks. In shift mode both clocks run at 50 ns with ``scan_en`` and ``test_mode`` at 1. The chains
are stitched by location after the first placement. Until then ``scan_out`` is tied to 0 and ``scan_in`` is
unread.

Clock gates are sg13g2_slgcp_1 cells behind the ``clock_gate`` wrapper, with the functional enable on ``GATE``
and ``scan_en`` on ``SCE``, so every gated clock runs during shift. A register that loads only on a condition sits
behind a gate enabled by that condition and has no load multiplexer. Each enable is a register or a shallow
function of registers, because the gate takes the clock ahead of its flops and so leaves the enable less of the
cycle. Gated flops stay scan flops in the chains, like all others.

No gate opens while ``rst_n`` is held, and every gate but the two delta gates opens for one edge, the sweep edge,
at which the core's reset is released (section Resets). Every enable reads registers that the reset clears, and
the count gates read the delta stage, which has no reset, only under ``delta_valid``, which it clears. Each
enable but the delta gates' also has the term ``|| reset_sweep``, which is 1 only in the cycle between the
synchronizer's release and the core's. The init term, ``init_running = rst_n && !init_done`` in the intake and
``rst_n && init_active`` in each bank, holds the init, history write and bank gates shut until the core is
released. Release 2.4 had ``|| !rst_n`` where release 2.5 has the sweep, and so opened the same 62 gates for the
whole reset.

The gates below serve ``clk``. A column's stage k is cycle k after its transfer (section Column schedule), and a
gate enabled in stage k loads its registers at the edge that ends that cycle. At N = 128 the reference bank
events take stages 7 to 14. The table leaves out the sweep term and the sweep edge.

.. list-table::
   :header-rows: 1
   :widths: 20 28 24 28

   * - Gate
     - Registers
     - Enable
     - Open
   * - Port, in the intake
     - ``port_ref``, ``port_test``, ``port_sor``
     - ``col_ready``
     - While ``col_ready`` is high. The port register loads at every edge that can take a transfer and holds the
       transferred column in stage 0, when ``col_ready`` is low
   * - Column
     - Column buffer, row state and the column's output and end-of-row tags
     - ``column_stage[0]``
     - Stage 0
   * - Init
     - ``init_done`` and the init address
     - ``init_running``
     - From the release until ``init_done`` rises
   * - History write
     - ``history_write_data``
     - ``init_running || |column_stage[8:5]``
     - In the init sequence and in stages 5 to 8
   * - History read
     - ``history_data``
     - ``|column_stage[6:2]``
     - Stages 2 to 6, so that it holds the words used in stages 3 to 7
   * - Leaving pixels, four gates
     - The two halves of ``test_leaving`` and of ``reference_leaving``
     - ``column_stage[3]``, ``[4]``, ``[6]``, ``[7]``
     - Stages 3 and 4 for the test halves, 6 and 7 for the reference halves
   * - Center
     - ``center_pixel`` and its tags
     - ``column_stage[5]``
     - Stage 5
   * - Test events
     - ``test_event_level`` and both copies of ``test_counter_group``
     - ``|column_stage[7:0]``
     - Stages 0 to 7, in which the test events are picked
   * - Reference counter events
     - Both copies of ``reference_counter_group``
     - ``|column_stage[12:5]``
     - Stages 5 to 12
   * - Reference bank events
     - ``reference_event_level``
     - ``|column_stage[F+12:F+5]``
     - Stages F + 5 to F + 12
   * - Bank, one in each of the eight banks
     - The bank's pipeline
     - ``(rst_n && init_active)``, the image's event valid, the fine read's valid, or any of the bank's five valid
       flags
     - While the bank has an event, a fine read or a write in flight, or the init sequence runs
   * - Delta, one in each counter block
     - The delta stage
     - The valid flag of the counters' event stream
     - In every event cycle of the block's image
   * - Count, N/8 in each counter block
     - Eight counters of the count stage (seven in the first block)
     - ``delta_valid && delta[KEY] != 0``
     - In an event cycle where the block's outermost delta is nonzero (section Histogram update)
   * - Rank, three gates
     - C_T[g - 1], the pair sums, the rank sum
     - ``read_valid[0] && !read_valid[1]``, ``read_valid[2]``, ``pair_valid``
     - Each in the cycle its inputs arrive
   * - Search, five gates
     - The group with the result's pixel and tag, the pair sums, the level sum, the remainder, the result level
     - ``rank_valid``, ``read_valid[2]``, ``pair_valid``, ``base_pending || sum_valid``, ``sum_valid && !found``
     - Each in the cycle its inputs arrive, the result level only until the count reaches the rank
   * - Output queue
     - The FIFO's entries and valid bits
     - ``push || entry_valid[0]``
     - At a push or while the head entry is valid

The event registers load only in their stream's event cycles. In between they hold the last event, so that the
banks' and the counters' inputs stay steady. At N = 128 the design has 64 gates, where release 2.3 had 12. No
enable may be 1 or unknown from the assertion of ``rst_n`` until the synchronizer releases, whether the reset
follows power-up or comes in mid-traffic, and every enable but the two delta gates' must be 1 at the sweep edge.
The core's reset is still asserted at that edge, so the sweep is the one exception to gates shut in reset.

Cell list
---------

A build script copies the kit's Liberty and LEF views outside the repository, removes the withdrawn cells and
writes the dont-use list. Its check runs on every netlist, from synthesis through each ECO, and fails on any
instance of a withdrawn cell. The rules withdraw 40 of the kit's 84 cells.

.. list-table::
   :header-rows: 1
   :widths: 30 42 28

   * - Rule
     - Cells withdrawn
     - Effect on the design
   * - Four-input NAND, NOR, AND and OR
     - nand4_1, nor4_1, nor4_2, and4_1, and4_2, or4_1, or4_2
     - Wide gates become trees of two- and three-input cells, which deepens the counter adders and compares
   * - 4:1 mux
     - mux4_1
     - Selects are built from mux2_2 and AOI cells
   * - AOI and OAI with more than four inputs
     - a221oi_1
     -
   * - Latches
     - dlhq_1, dlhr_1, dlhrq_1, dllr_1, dllrq_1
     - No lockup latches, so no chain mixes clocks
   * - Tri-state cells
     - ebufn_2, ebufn_4, ebufn_8, einvn_2, einvn_4, einvn_8
     -
   * - Delay cells except the shortest
     - dlygate4sd2_1, dlygate4sd3_1
     - Hold is fixed with dlygate4sd1_1 and buffers
   * - The smallest drive of a function that has a larger one
     - a21o_1, a21oi_1, and2_1, and3_1, buf_1, inv_1, mux2_1, nand2_1, nand2b_1, nor2_1, nor2b_1, nor3_1, or2_1,
       or3_1, dfrbp_1, dfrbpq_1, sdfrbp_1, sdfrbpq_1
     - Flops are ``_2`` drive only

All names carry the prefix ``sg13g2_``. The clock gates sg13g2_slgcp_1 and sg13g2_lgcp_1 stay although they
contain a latch, because the requirements ask for clock gating. Cells with a single drive, and the tie, filler,
decap and antenna cells, stay as well.

Size
----

The plan estimated about 31,000 cells and 0.54 mm2 of cell area at N = 64, about 17.4 um2 a cell. The nine
macros take 8 x 419.95 x 136.97 + 784.48 x 64.36 = 510,654 um2, about 0.51 mm2. N is the allowed value whose cell
count in the first synthesis lies nearest 31,000. Synthesis at each N, on the restricted cell list at the slow
corner, gave these counts:

.. list-table::
   :header-rows: 1
   :widths: 16 20 24 20 20

   * - N
     - Cells
     - Cell area (um2)
     - Cycles a column
     - Latency (cycles)
   * - 32
     - 12,417
     - 245,342
     - 16
     - 36
   * - 64
     - 18,943
     - 344,107
     - 12
     - 28
   * - 128
     - 30,465
     - 531,274
     - 10
     - 24

N = 128 lies 535 cells below 31,000, so the block is built with N = 128. Its cell area of 0.53 mm2 matches the
estimate, but the cells fall differently among the units, as a synthesis with the hierarchy kept shows.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Unit
     - Planned at N = 64
     - Built at N = 128
     - Grows with N
   * - Column intake
     - 5,000
     - 3,518
     - No
   * - Histogram banks
     - 8,000
     - 2,234
     - No
   * - Coarse counters
     - 9,000
     - 18,696
     - In proportion
   * - Rank and search
     - 6,000
     - 5,566
     - The coarse compare and selects
   * - Output stage, ring, crossings, wrappers
     - 3,000
     - 712
     - No

The locked limits set a ceiling of 62,000 cells, twice the estimate, because synthesis settings alone move the
count by half, and the project's own report gives the count against 31,000.

Floorplan
---------

The floorplan script derives the outline from the synthesized netlist. It adds the cell area, with flops counted
at their scan twins' area, to the macro area and sizes the core for a starting utilization of 53% at 1.4:1, in
whole sites of 0.48 um and rows of 3.78 um. A margin of 21 sites (10.08 um) on the west and east and three rows
(11.34 um) on the south and north leaves room for the edge pins. At N = 128 this gives:

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Item
     - Value
   * - Cell area with scan flops
     - 597,380 um2
   * - Macro area
     - 510,654 um2
   * - Core area at 53%
     - (597,380 + 510,654) / 0.53 = 2,090,630 um2
   * - Core
     - 3,564 sites by 323 rows, 1,710.72 um by 1,220.94 um (1.40:1), 2,088,686 um2
   * - Outline
     - 1,730.88 um by 1,243.62 um (1.39:1), 2.153 mm2

The outline is fixed at RTL freeze and never grows. Macros take 24% of the core, and the synthesized cells fill 38%
of the remaining area. Positions below are measured from the south-west corner of the outline.

::

    north
    +----------------------------------------------------------------------+
    | [ history R0, pins south ]     | test0 R0    | gap |  test1 R0       |
    | col_*                          ========== test bank channel =========|
    | pins      intake               | test2 MX    | gap |  test3 MX       |
    |                                                                      |
    |            counters, rank, search, output ----------------------------> pix_*
    |                                                                      |
    |                                | ref0 R0     | gap |  ref1 R0        |
    |                                ========== ref bank channel ==========|
    | ring logic                     | ref2 MX     | gap |  ref3 MX        |
    +----------------------------------------------------------------------+
      south pins, clk at the east end

Each image's four banks form a 2 x 2 cluster whose pin edges face a shared channel that holds the
read-modify-write logic. All macro pins lie on one long edge, so the upper row is placed R0 (pins south) and the
lower row MX (pins north). Macros are placed R0 or MX only, never turned by 90 degrees. Every macro keeps a halo
free of cells, 10 um above and below and 30 um at the sides. The side halo is half the 60 um gap between the bank
columns, so the gap holds no rows and stays a routing passage from the channel to the center band.

The channel is 80 um, or 82.27 um once the banks are snapped to rows, and 16 rows (60.48 um) lie inside the halos.
Along the cluster they offer 899.95 x 60.48 = 54,400 um2, and the logic of the cluster's four banks, about 1,100
cells or 19,500 um2, fills 36% of it. The channel rows run on west across the west part.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Size
   * - Cluster width
     - 2 x 419.95 + 60.05 = 899.95 um
   * - Cluster height
     - 2 x 136.97 + 82.27 = 356.21 um
   * - Center band between the clusters
     - 873.18 - 367.55 = 505.63 um
   * - West part beside the clusters
     - 820.80 - 10.08 = 810.72 um
   * - History
     - 10.08 to 794.56 um east, 1,164.24 to 1,228.60 um north

The test cluster is flush with the core's north and east edges, the north one to the row grid, and the reference
cluster with its south and east edges. The gap in the lower row of the test cluster and in the upper row of the
reference cluster opens each channel toward the center band, and the channel's west end opens toward the intake.
The center band holds the counters, rank, search and output stage, about 25,000 cells or 435,000 um2 at N = 128,
in the 828,000 um2 of its 128 full-width rows, which is 53%.

The history sits in the north-west corner, flush with the west edge and, to the row grid, with the north edge,
26.24 um west of the test cluster. It is placed R0 so that its pins face down to the intake. The memory closes
Metal1 to Metal4 over its whole area, and only in a corner does it leave the west part open from north to south.
Placed across the west part lower down, it cut the west half in two (Rank-order gray-level matching unit: design
review, section Faults found while building the layout). The script places the history in the corner whenever the
core leaves at least 10 um between it and the test cluster. On the narrower cores of the smaller sizes it falls
back to the center band, flush with the west edge one channel height below the test cluster, placed MX with the
column pins above it, where it parts the west half as described.

The SRAMs block Metal1 to Metal4, so signals cross them only east-west on Metal5. Pins use Metal3 on the west and
east edges and Metal4 on the south edge.

.. list-table::
   :header-rows: 1
   :widths: 12 38 50

   * - Edge
     - Pins
     - Span
   * - West
     - ``col_*``, 259 pins
     - 719.12 to 1,154.24 um, down from the history's halo, four Metal3 tracks (1.68 um) a pin
   * - East
     - ``pix_*``, 19 pins
     - 377.55 to 863.18 um, the center band inside the clusters' halos
   * - South
     - ``clk``, ``ring_clk``, ``rst_n``, ``ring_rst_n``, ``ring_*``, ``scan_*``, ``test_mode``, 29 pins
     - ``clk`` at 770.88 um, 20 um west of the reference cluster's halo, and the others from 10.08 to 765.80 um

The grid has Metal1 rails of 0.44 um on the cell rows and vertical TopMetal1 straps of 4.0 um every 75.6 um
(20 rows), with VDD and VSS alternating every 37.8 um from a VDD strap centered at 28.98 um. The TopMetal1 straps
run from the south edge to the north edge and are the block's supply pins. Via stacks under each strap feed the
rails, so every rail is fed every 75.6 um. The core has no Metal5 straps, because a Metal5 strap joined to the
rail beneath it lays a via array on Via1 to Via4 along the whole row and closes the row to vertical wires (same
review section).

The macros' supply pins are vertical Metal4 bands (``VDD!``, ``VDDARRAY!`` and ``VSS!``), each of which spans only
part of the macro's height. The history's ``VDDARRAY!`` band is only 18.9 um tall and a regular strap pitch could
pass either side of it, so the grid script finds every band by query and lays one 8 um Metal5 strap inside it,
joined to the band below and to the TopMetal1 straps above. These are the only Metal5 straps. The macros carry
most of the current. At the full column rate a bank reads in every cycle and writes in 8 of 10, which at the
library's typical access energies (14.2 pJ a read, 18.5 pJ a write) comes to about 3.9 mW a bank, an estimate.
Static IR drop must stay under 3% of the supply on each rail. TopMetal2 carries no shape, and signals stay on
Metal1 to Metal5.

Clocking
--------

``clk`` enters on the south edge nearest the center. Its tree serves the intake, the eight bank pipelines, the
counters, rank, search and output stage, most of them behind clock gates (section Scan and clock gating).
``ring_clk`` drives a small tree in the south-west part for the ring node and the ring side of the crossings. In
shift mode both clocks run at 50 ns. The two clocks are asynchronous, and the only paths between them are the
synchronized request and acknowledge and the held words of the two crossings.

The tree of ``clk`` is built from inverters (sg13g2_inv_4, sg13g2_inv_8 and sg13g2_inv_16) as well as buffers, since
one inverter stage costs about half a buffer's delay and power. Each gate adds its own delay to the clock of its
registers, the port registers' among them, and the tree takes inverters to make up for it. The mean clock arrival at
the port registers must stay at or below 1.40 ns at the slow corner, because a release in test mode may come 1.5 ns
after the clock edge at the pin (section Resets), and ``make reset-release-timing`` fails where the late arrival at
the register that the constraints count from passes 1.5 ns.

The macros' clock pins hang on three branches of their own, one for each bank cluster and one for the history.
Each is an sg13g2_inv_8 beside the clock port that drives the long wire to an sg13g2_inv_16 at the middle of its
cluster's clock pins, which drives them. The two inversions give the macros the clock's own polarity and keep
their lead over the faster tree of the flops. The first inverter is of medium size, since a larger one loads the
port and delays every register.

The macros' inputs have a negative setup time but a long hold time, 0.74 to 0.89 ns at the slow corner (up to about
1.0 ns on the history's data pins) and about 0.36 ns at the fast corner. A flop's clock to output is about 0.35 ns
at the slow corner, so a flop next to a macro input misses hold by about 0.5 ns there, on some 290 pins. The macros'
clock pins are therefore fed ahead of the flops. The same lead gives the read path its margin at 6.0 ns, where a
read takes 5.3 to 5.7 ns of the period with the derate. The flops' tree is built first without the macros, and the
macros' branches are then joined to the clock port, which puts them 0.70 to 0.92 ns ahead of the flops that face
them at the slow corner and 0.26 to 0.37 ns at the fast corner in release 2.4's final stage report (0.70 to 0.90 ns
and 0.27 to 0.35 ns in the same report of release 2.2, whose branches were buffers). Release 2.1 gave 0.64 to
0.83 ns, and release 1.x, whose tree builder took the macros into the flops' tree, 0.54 to 0.81 ns. Hold cells fix
what remains, 40 of them or 0.07% of cell area in release 2.4 (335 or 0.58% in release 2.2), against the limit of
8% for hold buffers. The macros' negative input setup covers what the lead takes from the paths into them.

Power
-----

The power figure is the sign-off's ``power_mw``. The sign-off runs the bench's workload (``+test=workload``) on
the final netlist at the grade's period, and reads every instance's power with the extracted parasitics at the
typical corner in functional mode, over the whole run with no time window. The activity covers the clock pins,
so gated and stopped clocks count, and glitches are not counted. Each grade's goal stands in its sign-off
configuration and lies 10% below release 2.3's figure, rounded down.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Grade
     - Period
     - Release 2.3
     - Goal
   * - 166 MHz
     - 6.0 ns
     - 93.55 mW
     - 84.19 mW
   * - 133 MHz
     - 7.52 ns
     - 75.06 mW
     - 67.5 mW

Release 2.4 must meet both goals with the same function, the same cycle behaviour (10 cycles a column, a latency
of 24), the same interface and the same outline and pins. Release 2.3's figure breaks down by unit as below, from
the run record Power breakdown of release 2.3, which reads the release run of commit 79d2667. The clock tree has a
row of its own, so the other rows leave it out. The rest is the rank, the search, the output stage, the ring with
the crossings, and the hold and port buffers. Each row adds up the record's rounded rows, so the rows meet the
total within 0.002 mW.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Units
     - 133 MHz (mW)
     - 166 MHz (mW)
     - Share
   * - Memories, eight banks and the history
     - 26.491
     - 32.914
     - 35.3%
   * - Clock tree, buffers and gates
     - 10.036
     - 12.538
     - 13.4%
   * - Coarse counters, both images
     - 22.673
     - 28.296
     - 30.2%
   * - Column intake
     - 7.775
     - 9.738
     - 10.4%
   * - Banks' logic
     - 5.496
     - 6.861
     - 7.3%
   * - Rest
     - 2.584
     - 3.207
     - 3.4%
   * - Total, ``power_mw``
     - 75.056
     - 93.554
     - 100%

Outside the memories, the clock tree and the flops draw most of the power. The counters' count stages, 2,159
flops clocked in 72% of the cycles, drew 11.39 mW at 133 MHz, and their delta stages 4.63 mW. The 1,398 ungated
``clk`` flops drew 8.22 mW and the buffers of their root 3.53 mW, and 1,137 of those flops are the intake's,
although none of the intake's port, buffer and leaving bits changes in more than 13% of the cycles.

Release 2.4 takes three measures against these. Clock gates serve every register that loads once a column or
once a pixel (section Scan and clock gating), so those flops and their leaf buffers are clocked only when they
load. The counters count on their own side of the middle, so an event moves only the counters between its level
and the middle, and their count stage is clocked in blocks of eight, each only in the event cycles where one of
its counters moves (section Histogram update). The clock tree uses inverters as well as buffers, which costs less
power a stage and keeps the gated registers' clock within the test-mode release window (section Clocking).

Release 2.4's layout reads 61.79 mW at 7.52 ns and 76.98 mW at 6.0 ns, 17.7% below release 2.3 at both grades, with
the memories unchanged at 26.49 and 32.91 mW. The gates saved 6.59 and 8.25 mW, the counters 6.00 and 7.48 mW and
the inverter tree 0.68 and 0.85 mW (runs/release_2_4.rst).

The chip also needs the block's power while no column flows and while the core is held in reset, both clocks
running. The clock gates set both figures. In reset, release 2.5 must draw at most 4.41 mW at 7.52 ns and
5.49 mW at 6.0 ns, release 2.4's figures with no column flowing. With no column flowing it must stay within 1% of
release 2.4's figure read in the same run. ``make power-states`` reads both over windows of its own bench at the
typical corner.

The table gives each gate's state in the bench's three windows, mid-row at the full column rate, with no column
flowing and with the core reset held, and in the two steps that follow each release of the core reset, the
sweep edge and the init sequence. The shares mid-row are those of the column schedule at 10 cycles a column, as
release 2.4.1's run of ``make power-states`` read them at 7.52 ns. Once the core is out of reset, release 2.5's
enables equal release 2.4's, so only the last three columns differ.

.. list-table::
   :header-rows: 1
   :widths: 20 22 14 14 12 18

   * - Gate
     - Mid-row
     - No column flowing
     - Core reset held
     - Sweep edge
     - Init sequence
   * - Port
     - Open while ``col_ready`` is high, 1 cycle in 10
     - Open, since ``col_ready`` stays high
     - Closed, since the reset holds ``col_ready`` low
     - Open
     - Closed, since ``col_ready`` is low
   * - Column, center and the four leaving-pixel gates
     - Open in their stage, 1 cycle in 10
     - Closed
     - Closed
     - Open
     - Closed
   * - Init
     - Closed
     - Closed
     - Closed
     - Open
     - Open until ``init_done`` rises
   * - History write and history read
     - 4 and 5 cycles in 10
     - Closed
     - Closed
     - Open
     - Write open, read closed
   * - Test, reference and counter events
     - Open in the event cycles, 8 in 10
     - Closed
     - Closed
     - Open
     - Closed
   * - Bank, one in each bank
     - Open in every cycle
     - Closed
     - Closed
     - Open
     - Open
   * - Delta, one in each counter block
     - Open in the event cycles, 8 in 10
     - Closed
     - Closed
     - Closed
     - Closed
   * - Count, 16 in each counter block
     - Open in the event cycles that move the block, 16.5 to 75%
     - Closed
     - Closed
     - Open
     - Closed
   * - Rank, three gates
     - 1, 2 and 2 cycles in 10
     - Closed
     - Closed
     - Open
     - Closed
   * - Search, five gates
     - 1 to 3 cycles in 10, the result level 15%
     - Closed
     - Closed
     - Open
     - Closed
   * - Output queue
     - Open at a push or while the head entry is valid, 2 in 10
     - Closed
     - Closed
     - Open
     - Closed

The ungated ``clk`` flops, 133 in release 2.4 and 134 with ``released`` in release 2.5, and the 113 ``ring_clk``
flops are clocked in every state, and every memory is enabled only on an access, so the memories draw leakage
alone in both waiting states. With no column flowing, release 2.4's layout read 4.41 mW at 7.52 ns and 5.49 mW
at 6.0 ns, about half in the ungated flops with the clock root and half in the port register's branch. In reset
it read 35.20 and 44.08 mW, because 62 of the 64 gates were open and 4,213 of the 4,977 ``clk`` flops were
clocked with steady data. In release 2.5 a held reset also shuts the port gate, so a unit in reset clocks only
its ungated ``clk`` flops, the memories' clock pins, the gates' own clock inputs and the ring side, fewer than a
unit that waits for columns. The sweep edge and the init sequence come once a reset, after its release, and the
bench's reset window holds neither. The integration notes give the states by unit.

Timing budgets
--------------

Port budgets are counted from the mean clock arrival at the port registers, so skew among those registers uses up
the budget. Every budget below is at the slow corner (1.08 V, 125 C) with 5% OCV and a setup uncertainty of
0.23 ns. The column feed takes 65% of the period and the pixel output 45% at either grade, and each grade's period
and budgets stand in one table of the constraints.

.. list-table::
   :header-rows: 1
   :widths: 32 14 14 40

   * - Path
     - 166 MHz
     - 133 MHz
     - Derivation
   * - ``col_*`` input to the port register
     - 1.87 ns
     - 2.39 ns
     - T - 0.65 T - 0.23
   * - Flop to ``col_ready``
     - 1.87 ns
     - 2.39 ns
     - T - 0.65 T - 0.23
   * - ``pix_ready`` to a flop, flop to ``pix_*``
     - 3.07 ns
     - 3.89 ns
     - T - 0.45 T - 0.23
   * - ``ring_*`` in and out, every port in shift mode
     - 29.77 ns
     - 29.77 ns
     - 50 - 20 - 0.23
   * - Register to register on ``clk``
     - 5.77 ns
     - 7.29 ns
     - T - 0.23, less setup
   * - Bank read register through forwarding and the increment to the write register
     - 5.77 ns
     - 7.29 ns
     - T - 0.23, less setup. Port B takes the count from the write register in the next cycle
   * - Issue, write and history registers to the macro inputs
     - 4.94 ns
     - 6.46 ns
     - T - 0.23 - 0.83 for the largest clock lead, less clock to output, with the macros' negative input setup
       as margin
   * - Macro output to the capture flop
     - 0.04 ns, plus the clock lead
     - 1.56 ns, plus the clock lead
     - 5.73 ns worst clock to output with the 5% derate (history, slowest clock slew, 64 fF), so T - 0.23 - 5.73,
       less the capture flop's setup of 0.15 to 0.3 ns
   * - Flop to macro input, hold
     - 0.74 to 0.89 ns at slow, 0.36 ns at fast
     - the same
     - The macro's hold exceeds a flop's clock to output by about 0.5 ns at slow, covered by the clock lead and
       hold cells

The port register has no load multiplexer, because the 256-bit bus has only 1.87 ns after its input delay at
166 MHz. Its clock gate reads the ``col_ready`` register alone, so the bus reaches nothing but the flops.
``col_ready`` and all ``pix_*`` outputs come straight from flops. Long paths are cut in the RTL until
the placed slow-corner slack, with scan flops, clock gates, OCV and uncertainty, is within 5% of the period
(0.30 ns at 6.0 ns), and the placement and clock tree close the rest. Release 1.1's RTL met that at 6.0 ns with no
cut.

Crosstalk
---------

The sign-off times the layout without crosstalk. The block is therefore also closed against the router's
coupling estimate at full weight, which slows a late edge and hastens an early one by each net's coupled wire and
by the neighbours whose switching windows meet it. The estimate is read on the parasitics that the sign-off
extracts from the final layout, at each grade's period and uncertainties, in both modes, one corner at a time.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Check
     - Corner
     - Bar, at 6.0 ns and at 7.52 ns
   * - Setup
     - Slow and fast
     - 0 ns or more at every end, in every path group
   * - Hold
     - Slow and fast
     - 0 ns or more at every end, in every path group

``make crosstalk-estimate`` applies these bars to the final layout, setup at the fast corner among them, and fails
on any end below zero. Its figures are an estimate by the router's model, not sign-off figures.

Every repair of the flow aims at the same reading, the plain sign-off reading with the coupling estimate on top.
Setup repair then also sizes and splits the nets that coupling slows, and hold repair sees early edges already
hastened. Hold is repaired to 0.05 ns after the clock tree and again at global route. That margin covers the
step from the global-route wire estimate to the sign-off's extraction, which took 0.024 ns from the worst macro
input of the final layout, and no crosstalk, because the estimate already moves the early edges. A crosstalk
margin on top would count the coupling twice and pad the column feed's short input paths, whose setup budget is
about a third of the cycle.

Data nets on ``clk`` must switch within 0.1 T (0.60 ns at 6.0 ns, 0.752 ns at 7.52 ns). On release 2.1's
layout the coupling estimate added 0.75 ns to an ``o21ai_1`` stage that switched in 1.07 ns and 0.54 ns to a
level register's output that switched in 0.52 ns, so a stage can lose about its own transition time to
coupling. The limit therefore keeps what any one stage can lose within a tenth of the cycle. It stands in the
functional constraints as a data-path limit of ``clk``, so it does not bind the clock tree, whose slew the
sign-off holds to 150 ps at the typical corner.

No net needs wider spacing. With the counter copies, the repairs and the slew limit, no end of the final layout
stays below zero with coupling.

A new layout is compared with the last release on the ends below zero and their sum, in each path group, and on
the bars above. Passing figures are not compared one by one, because on one path they trade against each other.
The memories' read setup and their output hold both follow the memory clock's lead, and the hold margin buys
hold at the column inputs with their setup. A layout that gains on one therefore loses on the other, so no
layout could be no worse on every passing figure. Release 2.2's lower passing figures stay listed in its
release record.

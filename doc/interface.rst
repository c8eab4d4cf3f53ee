Interface of the rank-order gray-level matching unit
====================================================

The unit (``rank_match``) takes one aligned window column per transfer from the aligner and returns one mapped
pixel for every window center. Everything in this page is seen at the ports, so you can verify the unit from it.
Times are in ``clk`` cycles unless a line says otherwise, and N is the parameter ``COARSE_GROUPS``.

Ports
-----

All signals are active high except the two resets. Every output comes straight from a flip-flop.

=================== ===== ===== ============================================================================
Port                Dir   Width Meaning
=================== ===== ===== ============================================================================
``clk``             in    1     Core clock, 166 MHz (6.0 ns) or 133 MHz (7.52 ns) by speed grade
``rst_n``           in    1     Core reset, asserted low asynchronously, released through a synchronizer
``ring_clk``        in    1     Ring clock, 20 MHz, asynchronous to ``clk``
``ring_rst_n``      in    1     Ring reset, asserted low asynchronously, released through a synchronizer
``col_valid``       in    1     A column is offered
``col_sor``         in    1     The offered column is the first of a row
``col_ref``         in    128   Reference pixels of the column, pixel r at bits 8r+7:8r, row 0 on top
``col_test``        in    128   Test pixels of the column, same layout
``col_ready``       out   1     The unit takes the offered column at this edge
``pix_valid``       out   1     A mapped pixel is offered
``pix_eor``         out   1     The offered pixel is the last of its row
``pix_test``        out   8     The window's center test pixel
``pix_mapped``      out   8     The reference gray level of the same rank
``pix_ready``       in    1     The defect detector takes the offered pixel at this edge
``ring_in``         in    1     Serial data from the previous unit of the ring
``ring_shift``      in    1     Shift the ring segment by one bit
``ring_capture``    in    1     Load the status into the ring segment
``ring_update``     in    1     Copy the ring segment into the configuration
``ring_out``        out   1     Serial data to the next unit of the ring
``scan_en``         in    1     Scan shift enable, 0 in functional mode
``test_mode``       in    1     Test mode, bypasses both reset synchronizers, 0 in functional mode
``scan_in``         in    9     Scan chain inputs, chains 0 to 7 on ``clk`` and chain 8 on ``ring_clk``
``scan_out``        out   9     Scan chain outputs, 0 in the RTL until the chains are stitched. In
                                functional mode they show each chain's last flop and carry no meaning
=================== ===== ===== ============================================================================

Both handshakes are the usual valid and ready pair. A transfer happens at a rising edge of ``clk`` at which both
are high. A valid signal, once high, need not stay high, and data is only read at a transfer.

Function
--------

A window is the last 16 accepted columns. Columns are counted from 0, oldest first, and rows within a column from
0 at the top, so column 15 is the newest and the center pixel is row 8 of column 8. For the center test pixel t
the rank is the number of the 256 test-window pixels below t plus half of those equal to t. The half is rounded
down while configuration bit 18 (``round_up``) is 0 and up while it is 1. The center pixel itself counts as one of
those equal to t, so the rank lies between 0 and 255 when rounding down and between 1 and 256 when rounding up.
With cum(g) the number of the 256 reference-window pixels at or below level g, the mapped level is the smallest g
with cum(g) >= rank. A rank of 0 therefore maps to 0, and a rank of 256, which only a center pixel that is its
window's single maximum reaches, maps to the highest reference level in the window.

A row follows one rounding rule. The core takes bit 18 from the same configuration word as the row length, when
the row's ``col_sor`` column is transferred, and every output of that row uses it, also the outputs that leave
after the next row has started. A configuration update that reaches the core in that cycle gives the row the old
word or the new word as a whole.

The output of a column gives ``pix_test`` = t and ``pix_mapped`` for the window whose newest column is that
column. The Python reference model (``model/rank_match_model.py``) computes the same results bit for bit.

Rows
----

A row is open from the transfer of a column with ``col_sor`` high until its last column. Its length L is the
row length that the core holds when the ``col_sor`` column is transferred, which follows an update within 0.5 us,
and it stays in force for that whole row even if the ring changes the row length meanwhile. Positions in a row
are counted from 0 at the ``col_sor`` column. The rules are:

================================================ ====================================================================
Transferred column                               Result
================================================ ====================================================================
``col_sor`` = 1, no row open                     A new row starts at position 0
``col_sor`` = 0, row open, position p < L        The row goes on. An output follows if p >= 15, with ``pix_eor`` if p = L - 1. The row closes after position L - 1
``col_sor`` = 1, row open                        The row restarts at position 0, and the framing flag is set
``col_sor`` = 0, no row open                     No output, and the framing flag is set
================================================ ====================================================================

No row is open after a core reset, so the aligner must start with ``col_sor``. A row with L below 16 closes before
it has an output, and then gives none. A row length of 0 acts as 1. Every column enters the window, whatever its row, so a row's first
output (position 15) never mixes two rows.

Column feed
-----------

``col_ready`` is low while ``rst_n`` is asserted, during the init sequence after it, and while the enable bit
that the core holds is 0. Otherwise it rises once per column slot. One column slot is C = 8 + 256/N cycles (16,
12 or 10 for N = 32, 64 or 128). Once a column has been transferred, ``col_ready`` is low for the next C - 1
cycles, so with ``col_valid`` always high a column is taken exactly every C cycles. ``col_ready`` also stays low
while a column could produce an output for which the output buffer has no free entry, as described below. An
entry is free from the edge at which its output is taken. When ``col_ready`` is high and ``col_valid`` is low,
``col_ready`` stays high until a column is transferred, ``enable`` is cleared or ``rst_n`` is asserted.

Pixel output
------------

The outputs leave in the order of their columns through a four-entry buffer. An output becomes valid exactly 20 +
2F cycles after the edge at which its column was transferred (F = 256/N, so 36, 28 or 24 cycles), counted to the
edge after which ``pix_valid`` is high, if every earlier output has left. The unit never holds more than four
outputs that have been produced and not yet taken, counting those still in the pipeline, so no output is lost and
nothing stalls inside the unit. A pause of ``pix_ready`` of up to 10 + 2F cycles does not slow a full-rate
intake. ``pix_test``, ``pix_mapped`` and ``pix_eor`` hold their values while ``pix_valid`` is high and
``pix_ready`` is low.

While ``pix_valid`` is low, ``pix_test``, ``pix_mapped`` and ``pix_eor`` are 0. They are the head entry of the
buffer. A core reset clears every entry to 0 asynchronously, a new output is written only into the entry that it
makes valid, and each take moves the entries down one place and fills the top entry with 0. An entry that holds no
output therefore holds 0, and no earlier output stays visible once it has been taken. Only before the first core
reset after power-up, and after a scan test until the next core reset, can they show other values with
``pix_valid`` low. Read them only at a transfer.

Release 2.5 keeps every clock gate shut while ``rst_n`` is held and releases the core one ``clk`` edge later than
release 2.4. It changes no transfer. After a core reset ``col_ready`` first rises one cycle later (section Resets).
The core's side of the status crossing still leaves reset with the synchronizer, so the first status word after a
core reset reaches the ring's copy at the same edge as in release 2.4. Otherwise ``col_ready``, ``pix_valid`` and
``ring_out`` take the same values in the same cycles, and the pixel outputs carry the same values whether
``pix_valid`` is high or low, because the buffer's entries and valid bits have their own asynchronous reset and are
cleared by the reset as before. Only ``scan_out``, which carries no meaning in functional mode, may show other
values during and after a reset, where a chain ends in a gated flop without reset.

Control ring
------------

The ring segment holds 32 bits and is clocked by ``ring_clk``. At a rising edge of ``ring_clk`` the unit performs
at most one action, the first of these whose control is high:

================== ======================================================================================
Control            Action
================== ======================================================================================
``ring_shift``     The segment shifts one place toward bit 0. ``ring_in`` enters bit 31, and bit 0 is ``ring_out``
``ring_capture``   The segment is loaded with the status word
``ring_update``    The configuration word is loaded from the segment
================== ======================================================================================

So a host that shifts 32 bits into one unit sends bit 0 first. ``ring_out`` is bit 0 of the segment and is 0
while ``ring_rst_n`` is asserted.

Configuration word

======= ============== ====== ===============================================================================
Bits    Field          Reset  Meaning
======= ============== ====== ===============================================================================
15:0    ``row_length`` 1024   Columns per row, L
16      ``enable``     1      Columns are accepted. With 0, ``col_ready`` stays low and columns in flight finish
17      ``clear``      0      While 1, the pixel count and the framing flag are held at 0
18      ``round_up``   0      Round the equal half of the rank up. Taken at each row start
31:19   reserved       0      Ignored; write 0
======= ============== ====== ===============================================================================

Status word

======= ================= =================================================================================
Bits    Field             Meaning
======= ================= =================================================================================
15:0    ``row_length``    The row length as the core holds it
16      ``enable``        The enable bit as the core holds it
17      ``clear``         The clear bit as the core holds it
18      ``init_done``     The init sequence after the last core reset has finished
19      ``framing``       Sticky. A ``col_sor`` came in an open row, or a column without ``col_sor`` came with no row open
31:20   ``pixel_count``   Outputs transferred since the last core reset or clear, modulo 4096
======= ================= =================================================================================

The status word does not echo ``round_up``, and its bit 18 is ``init_done``, which is 1 after every init. A host
that writes a captured status word back as configuration would therefore turn rounding on. The ring software
must build each configuration word, with bit 18 set on purpose and bits 31:19 at 0. Release 1.0 ignored bits
31:18, so this is a change for the chip's ring software from release 1.1 on.

The configuration crosses to ``clk`` and the status crosses back, each as a held word under a four-phase
request and acknowledge that repeats without pause. A word that the ring updates reaches the core within 0.5 us,
and a status change reaches the ring's copy within 0.6 us, each with one late edge allowed at every synchronizer
pass, with ``clk`` at 6.0 ns or at 7.52 ns. The status that a capture loads is therefore at most 0.6 us old,
except while ``rst_n`` is held and in the first 0.6 us after its release (section Resets), and in the first
0.6 us after ``ring_rst_n`` is released, when the ring's copy may still hold its reset value: the reset
configuration in bits 17:0 (``row_length`` 1024, ``enable`` 1, ``clear`` 0) and 0 in bits 31:18.

Resets
------

Each reset is asserted asynchronously and released through a two-flop synchronizer of its own clock. The core
leaves reset one ``clk`` edge after its synchronizer, at the third edge after ``rst_n`` is released, but its side
of the two crossings leaves with the synchronizer at the second, as in release 2.4. Each reset must stay asserted
for at least 200 ns (four ``ring_clk`` cycles), alone or together with the other. After its release, ``rst_n``
must stay high for at least 8 ``clk`` cycles before it is asserted again. A release that comes within 1 ns
before a rising edge of its clock may be taken at that edge or at the next, so every count of edges after a release
below starts from the first edge at least 1 ns after it.

=============== ===================================================================================================
Reset           Effect
=============== ===================================================================================================
``rst_n``       All core state is cleared. Outputs in the pipeline and the buffer are dropped, and ``pix_valid``,
                ``pix_eor``, ``pix_test``, ``pix_mapped`` and ``col_ready`` fall to 0 within 5 ns of the assertion.
                No row is open, and the framing flag and pixel count are 0. While ``rst_n`` is held, a capture
                loads the last status word from before the reset. After release the init sequence of 256
                cycles rebuilds the empty window, and ``col_ready`` first rises after the 260th ``clk`` edge, one
                edge later than in release 2.4. The core then works from the ring's current configuration.
``ring_rst_n``  The segment is 0, ``ring_out`` falls within 3 ns of the assertion, and the configuration returns to
                its reset values. The core takes those values within 0.5 us after release, and a row that is open
                keeps its own length and rounding rule.
=============== ===================================================================================================

An assertion reaches an output through the reset's synchronizer, its reset tree and the clear of the output's
flop. The table gives that delay for every output that each reset clears, from the fall at the reset port to
the fall at the output, as the timer reads the hand-off views of the final layout at the slow and the fast
corner with the 5% derate of the functional constraints. A bus gives its fastest and its slowest bit. Rely on
the bound, because the figures change with each layout. The figures come from ``make reset-output-delays`` on
release 2.4's layout (final DEF 75a7929503e98ce573e5167e3714b0ff), and that check fails when an output that a reset clears is missing
here or its delay exceeds the bound. In release 2.5 an assertion of ``rst_n`` passes two more cells before the
reset tree, the clear of the core's release register and its bypass. On the ECO layout ``make
eco-reset-output-delays`` reads 4.770 ns at ``pix_valid``, 4.390 ns at ``col_ready``, 4.830 ns at ``pix_eor``,
4.599 to 4.815 ns at ``pix_test`` and 4.538 to 4.829 ns at ``pix_mapped`` at the slow corner, and 1.738 to
1.931 ns at the fast corner, and ``ring_rst_n`` reaches ``ring_out`` in 2.253 ns (release 2.5's release run).

============== ==================== ================== ================== ==========
Reset          Output               Slow (ns)          Fast (ns)          Bound (ns)
============== ==================== ================== ================== ==========
``rst_n``      ``pix_valid``        4.213              1.679              5
``rst_n``      ``col_ready``        3.826              1.506              5
``rst_n``      ``pix_eor``          4.274              1.702              5
``rst_n``      ``pix_test``         4.043 to 4.258     1.608 to 1.694     5
``rst_n``      ``pix_mapped``       3.981 to 4.272     1.585 to 1.701     5
``rst_n``      ``scan_out[2]``      3.461              1.374              none
``ring_rst_n`` ``ring_out``         2.254              0.894              3
``ring_rst_n`` ``scan_out[8]``      2.078              0.833              none
============== ==================== ================== ================== ==========

``scan_out`` has no bound, because it carries no meaning in functional mode. Chain 2 ends in a flop that
``rst_n`` clears and chain 8 in one that ``ring_rst_n`` clears, so those bits fall as well. The other seven chains
end in flops without a reset. Which chains end in such a flop follows the scan stitching of each layout.

The ring ignores ``ring_shift``, ``ring_capture`` and ``ring_update`` at the first four rising edges of
``ring_clk`` after ``ring_rst_n`` is released, and acts on them from the fifth, or from the third in test mode.
Count from the first edge that comes at least 1 ns after the release. An edge closer to the release than that
may or may not be counted, so release ``ring_rst_n`` near a falling edge of ``ring_clk``.

In test mode (``test_mode`` = 1) both synchronizers are bypassed, so that the scan chains control every reset pin.
A reset port then reaches the flops' reset pins directly, past the core's extra release edge as well, so
``col_ready`` first rises 257 cycles after a release in test mode, as in release 2.4. ``rst_n`` also reaches the
enables of the init, history write and bank clock gates, which open at its release. Its release is timed
as an input of its own clock in shift mode, where both clocks run at 50 ns. Release ``rst_n`` no earlier than
1.5 ns after a rising edge of ``clk`` and at most 20 ns after it, both counted at the block's pins, and
``ring_rst_n`` likewise against ``ring_clk``. The next rising edge of that clock must come at least 30 ns after the
release. The 1.5 ns cover the clock's path through the block's tree to its registers, so a release at the edge
itself can reach a flop's reset pin before the clock does. At a functional ``clk`` period this means that
you hold ``clk`` low from the falling edge before the release until 30 ns after it. Assertion needs no clock.

Requests that meet
------------------

============================================= =====================================================================
Meeting                                       Outcome
============================================= =====================================================================
Bank read and write of one bin in one cycle   Never issued. The read is suppressed and takes the value being written, so the stored word and the result are exact
Leaving and entering pixel on one bin         Both are applied, the later one on top of the earlier, so the count is unchanged
History read and write of one slot            The leaving column is read before the entering column is written to its slot
Ring update during a configuration transfer   The transfer in flight completes with the old word, and the next one carries the new word. A word replaced within 0.5 us of its update may never reach the core, so hold ``clear`` at 1 for at least 0.5 us
Several ring controls at one edge             Only the first in the order shift, capture, update acts
Column transfer at the edge that ends reset   Not possible, because ``col_ready`` is low until the init sequence ends
============================================= =====================================================================

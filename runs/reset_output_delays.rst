Reset assertion delays to the outputs
=====================================

The interface bounded the fall of ``pix_valid`` and ``col_ready`` after ``rst_n`` is asserted by 5 ns, and gave
no time for ``ring_out`` after ``ring_rst_n``. The netlist run at the slow corner had put ``ring_out`` 1.226 ns
after the assertion, over the bench's 1 ns, and no project check timed an assertion to the outputs. The
interface now states, in its section Resets, each reset's delay to every output that it clears at the slow and
the fast corner, with a bound for each, and ``make reset-output-delays`` holds the final layout to them.

The run
-------

``make reset-output-delays`` (commit c0a7425) reads the hand-off netlist and parasitics with the functional
constraints of the 166 MHz grade, one corner a session. The session enables the registers' clear arcs and opens
the paths from each reset port to the outputs with a bound of its own, since the constraints bound a reset only
up to its synchronizer. A walk of the netlist from each reset port, through the synchronizer's clear and every
arc that the functional constants leave open, finds the registers that the reset clears and the outputs that
they drive. The build's final DEF has the checksum a177940960e859518b0c9620091f93ef, and its netlist, parasitics
and SDF are byte for byte those of release 2.1's views. Each session took 24 s.

``rst_n`` clears 2,428 registers behind its synchronizer, and ``ring_rst_n`` clears 90. With the four synchronizer
flops that is every flop with a reset by the netlist's register names, 2,522 of 5,006. Each delay runs from the
fall at the port to the fall at the output, on the latest path, with the 5% derate.

============== ==================== ================== ================== ========== =================
Reset          Output               Slow (ns)          Fast (ns)          Bound (ns) Worst bit
============== ==================== ================== ================== ========== =================
``rst_n``      ``pix_valid``        3.808              1.475              5
``rst_n``      ``col_ready``        3.824              1.511              5
``rst_n``      ``pix_eor``          3.794              1.469              5
``rst_n``      ``pix_test``         3.727 to 4.060     1.453 to 1.575     5          ``pix_test[0]``
``rst_n``      ``pix_mapped``       3.965 to 4.089     1.552 to 1.588     5          ``pix_mapped[0]``
``rst_n``      ``scan_out[3:0]``    1.042 to 3.936     0.414 to 1.557     none       ``scan_out[1]``
``ring_rst_n`` ``ring_out``         2.102              0.809              3
============== ==================== ================== ================== ========== =================

The interface had named only ``pix_valid`` and ``col_ready`` for ``rst_n``. The output buffer's entries reset to
0 as well, so ``pix_eor``, ``pix_test`` and ``pix_mapped`` now take the same 5 ns, which leaves 0.91 ns at the
slowest bit. The bound for ``ring_out`` is 3 ns, 0.90 ns above the slow figure. Scan chains 0 to 3 end in flops
that ``rst_n`` clears, chain 3 in the synchronizer's second stage itself, so those bits of ``scan_out`` fall too.
They carry no meaning in functional mode and get no bound.

The slowest path runs through the synchronizer's second stage, the bypass multiplexer, ten buffers of the
reset tree and the output register's clear::

   0.23    0.64 v u_core_reset.release_stages[1]$_DFF_PN0_/Q (sg13g2_sdfrbpq_2)
   0.23    0.88 v _25362_/X (sg13g2_mux2_2)
   0.26    3.07 v rebuffer3753/X (sg13g2_buf_2)
   0.67    3.74 v u_output_stage.entry[0]$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_2)
   0.35    4.09 v output5847/X (sg13g2_buf_2)
           4.09   data arrival time

Against the netlist run
-----------------------

The hand-off SDF writes every flop's ``RESET_B`` to ``Q`` path as ``(IOPATH RESET_B Q () (0.0000::0.0000))``, and
the log of the views warns that the set or reset rows of all 5,006 flops hold 0. Without its derate and the two
clear arcs, 0.235 and 0.545 ns, the timer's ``ring_out`` path takes 1.221 ns, within 0.005 ns of the netlist run's
1.226 ns. The netlist runs therefore see each assertion about 0.8 ns early at slow.

The views now write the flops' clear arcs into the SDF (commit 2db4f68), and release 2.2's figures stand in the
interface and in the release record (runs/release_2_2.rst).

The planted cases
-----------------

``make reset-output-delays-case`` passed. With an SDF that sets the clear arc of ``ring_out``'s register to
2.5 ns, the report failed at slow on ``ring_out`` at 4.158 ns, over its 3 ns. With a copy of the interface that
lists ``ring_rst_n`` to ``pix_valid``, it failed on that row, which has no timed path.

What stays unchecked
--------------------

The figures rest on the hand-off parasitics, not on the sign-off's extraction, and read no crosstalk. They hold
for the functional constraints' input driver and output load (``sg13g2_buf_2`` and 20 fF), and a slower reset
driver or a heavier load on the chip adds to them. Only the latest path is read, so no earliest fall is stated.
The bench still allows 1 ns for ``ring_out``, and no netlist run checks it.

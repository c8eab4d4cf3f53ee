Formal checks of the surviving mutants
======================================

Two mutants survive release 1.1's mutant run of the sign-off. Mutant 98 builds ``access_write`` of reference
bank 2 without its reset, and mutant 91 holds ``config_ack_sync`` at 1 in the term that drops the configuration
request. Each was checked with a miter of the unchanged module and its mutant, run by ``make mutant-proofs``,
``make mutant-bench-cases`` and ``make mutant-proofs-case`` at commit 60f5804, whose RTL is that of 1fbffbe.
Mutant 98 cannot change a port of the bank from reset on. Mutant 91 changes the crossing's ``core_config``, and a
simulation of the whole block shows that the change reaches ``ring_out``.

Method
------

``formal/mutant_miter.py`` elaborates the module alone with Yosys, using formal models of the two-port bank macro
and the latch clock gate cell, and mutates the one register in the netlist. The two copies share their inputs
and start from the same state, except that a register whose reset was removed starts free in the mutant, as it
powers up unknown. SymbiYosys then proves that every output of the two is equal in every step. A step is half a
``clk`` period, and ``ring_clk`` turns every 6 or 7 steps, which lets its phase drift as 50 ns against 7.52 ns
does. Every reset is asserted at the start. Later it may fall at any step and rise at any step, but only after
one rising edge of its own clock with the reset low before and at that edge. The specification's 200 ns and the
synchronizer's two edges give longer resets, so a proof under this rule covers them. The clock gate passes an
edge only if its enable was high in the low phase before it, as the cell's latch does.

The bank's memory is not doubled. Each memory word of the mutant reads the original's word, and an assertion
proves in every step that both copies give the word the same next value. Up to the first step where they
differ the shared word is exact, so a proof stays sound. When such an assertion fails first, the script searches
the two separate memories for the port that the write reaches. Before each proof a cover run shows that both
copies reach a release of every reset, so that a proof cannot hold for want of a trace. Each engine is ABC's
PDR, whose pass is an unbounded proof with no depth.

Results
-------

========================= ============================================== ================ ===========
Check                     Change in the netlist                          Result           Time
========================= ============================================== ================ ===========
Mutant 98                 ``access_write`` is never reset                proved equal     1378 s
Mutant 91                 ``config_ack_sync`` stuck at 1 on line 45      ``core_config``  27 s
                                                                         differs
Planted write enable      ``write_valid`` stuck at 0                     ``read_count``   271 s
                                                                         differs
========================= ============================================== ================ ===========

Mutant 98 was checked on ``histogram_bank`` with ``REFERENCE = 1`` and ``INDEX = 2``, the instance
``g_reference[2].u_bank``. The lines of the proof::

    mutant_miter: 22 state elements start equal, 1 start free, 256 memory words shared; outputs read_count
    mutant_miter: cover of the last release of every reset: PASS, 18 s
    mutant_miter: proof with abc pdr: PASS, 1378 s
    mutant_miter: every output equal in every step from reset

PDR closed both properties, the output and the shared words, at frame 13 with an inductive invariant, and
``make mutant-proofs`` took 23 minutes in all::

    engine_0: Proved output 0 in frame 13.
    engine_0: Proved output 1 in frame 13.
    engine_0: Property proved.  Time =  1360.76 sec

This confirms the reading in Release 1.1, section Not run or open. While the reset is low, the clock gate is
open, so the first edge of a reset loads the mutant's flop from ``issue_write``, which the reset holds at 0, and
``data_write`` behind it stays cleared until the release.

The planted case puts the bank's write enable at 0, and ``make mutant-proofs-case`` passes because the check
fails on it. PDR gave a trace in which the forwarding path returns the count of a write that the mutant never
made::

    mutant_miter: first difference at step 5, after 3 rising edges of clk
    mutant_miter: read_count: original 0000000, mutant 1000100

Mutant 91 as a bench case
-------------------------

The trace of mutant 91 needs only one assertion and release of each reset. Both resets are low at the start.
The ring side is released after its first edge, and the first transfer loads ``0x20000`` at ring edge 4. The
core reset stays low until after ``clk`` edge 31, about 233 ns. The mutant drops its request at ring edge 5,
one ring period after raising it, and its synchronized request has fallen by ``clk`` edge 30. The original
keeps its request until the acknowledge, so at ``clk`` edge 32, the first after the core's release, it copies
the word::

    mutant_miter: first difference at step 63, after 32 rising edges of clk, 5 of ring_clk
    mutant_miter: core_config: original 0100000000000000000, mutant 0010000010000000000

The mutant keeps the reset configuration until its next transfer, about one ring period later. The next
functional release's bench should hold this case. Release the ring reset with a word that differs from the
reset configuration, and release the core reset between one and two ring periods after the first request rises.
The configuration copy must then hold the ring's word at the first core edge after the core reset's
synchronizer releases. The bench's crossing bounds cannot see this, because the mutant still copies the word
within the allowed time.

Mutant 91 at the block's ports
------------------------------

Mutant 91 changes ``ring_out`` of ``rank_match``. ``make mutant-91-ports`` simulates the whole block in RTL twice
from one stimulus, once with the crossing of the RTL and once with a copy that holds ``config_ack_sync`` at 1 on
line 45, and compares every output port in every ``clk`` cycle. The copy is the RTL crossing with the case's
one-line patch applied at run time, so it follows the RTL. It ran on commit fc5e54b, whose RTL is that of
1fbffbe, with the harness and script that came in with this section. A cycle is sampled at the falling edge
of ``clk``, and cycle n follows rising edge n, counted from 0 at 3.76 ns. The first difference comes at the
first sample after the ring's status capture at 2625 ns::

    mutant_port_check: comparing 2000 cycles of col_ready, pix_valid, pix_eor, pix_test, pix_mapped, ring_out, scan_out
    mutant_port_check: first difference in cycle 349, sampled at 2632.00 ns
    mutant_port_check: ring_out: original 1, mutant 0
    mutant_port_check: 27 of 2000 cycles differ
    mutant_port_check: PASS (the mutant changes a port)

The clocks run at 7.52 ns and 50 ns. Both resets fall at 1 ns, and ``ring_rst_n`` rises at 300 ns, at a falling
edge of ``ring_clk``. From the sixth ring edge after the release, 32 shifts bring in the configuration word
``0x00010015``, which keeps ``enable`` at 1 and sets a row length of 21, and an update at 2175 ns loads it.
``rst_n`` rises at 2376 ns, 3.44 ns before ``clk`` edge 316, so the core leaves reset at edge 317. The ring
captures the status at 2625 ns and shifts it out over the next 32 ring periods. After the init sequence the
harness offers five rows of 21 columns with ``col_valid`` high, and ``pix_ready`` stays high throughout.

The original crossing starts a transfer every six ring periods and keeps its request up for three of them. The
mutant drops its request one ring period after raising it and raises it again one period later. The core reset
is released in the ring period from 2375 ns, in which the original's request is up and the mutant's is down.
The original copies the ring's word at ``clk`` edge 318, and the mutant keeps the reset configuration until edge
324. The core builds its first status word at edge 320 from its copy of the configuration, so the mutant's word
carries the row length 1024 where the original's carries 21. That word stands in the ring's copy of the status
from ring edge 51 until the next status transfer at ring edge 55, and the capture at ring edge 53 loads it. The
original's segment then holds ``0x00010015`` and the mutant's ``0x00010400``, and ``ring_out`` differs in bits
0, 2, 4 and 10 as they are shifted out.

Every other port agrees in every cycle. Both copies take 105 columns and give 30 outputs with 5 row ends. The
mutant's core holds the ring's word six cycles after the original's, long before the init sequence of 256 cycles
lets ``col_ready`` rise, so after a core reset the later copy can reach a pin only through the status word.

The check was also run with a copy of the unchanged crossing given in place of the mutant. Every port was then equal
in every cycle, and the check failed with exit status 1 as it must::

    mutant_port_check: every port equal in every cycle
    mutant_port_check: FAIL (no port difference)

Once the mutant was built from the patch instead of a stored copy (commit 806c38c), both runs were repeated and
gave the same results.

Both status words lie within the bounds of Interface of the rank-order gray-level matching unit, section Control
ring. The update reaches the mutant's core 265 ns after it was made, and the captured status is 215 ns old, so a
bench that checks only those bounds passes both copies. The next functional release's bench should hold this
stimulus as a directed case and expect the exact status word that the capture at 2625 ns loads, ``0x00010015``,
with row length 21 in bits 15:0. More generally, it should release the core reset in the second ring period of
a configuration transfer that carries a new word, and then expect the first status word after the release to
carry that word.

Not checked
-----------

- The miter is made on the RTL. It holds no metastability, no delays and no late synchronizer edges, and it
  does not look at the block's pins. The block's pins were looked at only in the simulation of mutant 91.
- The simulation of mutant 91 is one RTL stimulus at the 7.52 ns period, without delays, metastability or late
  synchronizer edges. No other release phase, no 6.0 ns run and no netlist were simulated, and the claim that
  only the status word carries the later copy to a pin rests on reading the RTL.
- The macro and clock gate models are the check's own. The macro model inverts the word read and the word
  stored at a collision, as the simulation model does, and leaves out the BIST pins, which the wrapper ties off.
- The mutants were rebuilt from the sign-off's descriptions, not taken from its mutated netlist.
- The inputs of the module may change at every step, which is wider than the drivers in the block. That can
  only add traces, so it cannot make a proof pass.
- Mutant 91's entry releases each reset once, for a short trace. With the resets free, an earlier run found the
  same copy missed after a ring reset that came while the request was up.
- An earlier run of mutant 98 with one assertion per memory word also passed, in 1251 s, on a tree that was not
  committed.

Release 2.1
-----------

The bench of release 2.1 holds the case as ``release_in_transfer`` and catches mutant 91 at both grades, and the
mutant's patch is planted as a fault of both sign-off configurations (``runs/release_2_1.rst``).

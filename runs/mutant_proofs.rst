Formal checks of the surviving mutants
======================================

Two mutants survive release 1.1's mutant run of the sign-off. Mutant 98 builds ``access_write`` of reference
bank 2 without its reset, and mutant 91 holds ``config_ack_sync`` at 1 in the term that drops the configuration
request. Each was checked with a miter of the unchanged module and its mutant, run by ``make mutant-proofs``,
``make mutant-bench-cases`` and ``make mutant-proofs-case`` at commit 60f5804, whose RTL is that of 1fbffbe.
Mutant 98 cannot change a port of the bank from reset on. Mutant 91 changes the crossing's ``core_config``.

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

Not checked
-----------

- The check is made on the RTL. It holds no metastability, no delays and no late synchronizer edges, and it
  does not look at the block's pins. Whether the later ``core_config`` of mutant 91 reaches a pin, through
  ``col_ready`` or the status word, was not checked.
- The macro and clock gate models are the check's own. The macro model inverts the word read and the word
  stored at a collision, as the simulation model does, and leaves out the BIST pins, which the wrapper ties off.
- The mutants were rebuilt from the sign-off's descriptions, not taken from its mutated netlist.
- The inputs of the module may change at every step, which is wider than the drivers in the block. That can
  only add traces, so it cannot make a proof pass.
- Mutant 91's entry releases each reset once, for a short trace. With the resets free, an earlier run found the
  same copy missed after a ring reset that came while the request was up.
- An earlier run of mutant 98 with one assertion per memory word also passed, in 1251 s, on a tree that was not
  committed.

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

Release 2.4
-----------

Release 2.4 puts the registers that load once a column or once a pixel behind clock gates, and each coarse
counter block now counts its lower half below their boundaries and its upper half at or above them, in gated
blocks of eight counters (commit c7ff62d). The histogram bank, its macro wrapper and the clock gate wrapper are
unchanged since release 1.1. The sign-off's mutant run on this RTL meets both bars and leaves four survivors in
the control draw.

========= ============================================= ==================================================
Survivor  Instance and line                             Change
========= ============================================= ==================================================
96        ``g_reference[1].u_bank``, bank line 77       ``issue_valid`` stuck at 1
97        ``g_reference[2].u_bank``, bank line 95       ``access_write`` is never reset
104       ``g_reference[1].u_bank``, bank line 165      ``written_valid`` is never reset
106       ``u_reference_counters``, counters line 82    ``delta[KEY] != 3'd0`` stuck at 1 in the
                                                        ``count_enable`` of ``g_block[8]``
========= ============================================= ==================================================

Mutant 97 is release 1.1's mutant 98 on the same module, so the row ``mutant_98`` checks it and the list holds
no second row for it. The sign-off proved mutant 104 equivalent in earlier releases, from a start of zeros, and
set mutant 96 aside by its rule for a RAM's idle pins (Release 2.1, section Mutant 91).

Term kind
~~~~~~~~~

Mutant 106 holds a term of an expression at 1, where the earlier kinds change a register. The miter's term kinds,
``term-stuck-0`` and ``term-stuck-1``, take the signal in whose logic the term stands, the source line and the
term's text. The script walks back from the signal through the cells of that line and takes the one cell whose
source span covers exactly the term's columns. Every reader of that cell's output then reads the constant. With
no such cell, more than one, or a term wider than one bit, the check stops as undecided. The list splits its
rows at spaces, so a row gives the term without them and the script ignores whitespace when it finds the term
on the line.

For mutant 106 the counters are elaborated alone with ``COARSE_GROUPS = 128`` and ``COUNTER_COPIES = 2``, and block
8's enable becomes ``(delta_valid && 1) || !rst_n``. The gate then opens on every event cycle, where the original
opens it only when ``delta[64]`` is nonzero. Block 8 is the first upper block, so ``delta[64]`` is its largest
delta, and the extra edges add deltas of zero.

The planted row ``planted_enable_stuck`` holds the same term at 0, so block 8's gate stays shut whenever the
reset is high and scan is off. The check fails on it as it must::

    mutant_miter: mutant: 'delta[KEY] != 3'd0' stuck at 0 in the logic of g_block[8].count_enable on line 82, 1 reader(s)
    mutant_miter: proof with abc pdr: FAIL, 423 s
    mutant_miter: first difference at step 5, after 3 rising edges of clk

The script prints the two values of ``below_counts`` whole, as 1143 bits each. Decoded, every counter that
differs is one of block 8's, groups 64 to 71. Group 64, for example, reads 259 in the original and 255 in the
mutant.

Results of release 2.4
~~~~~~~~~~~~~~~~~~~~~~

The results come from ``make mutant-proofs`` and ``make mutant-proofs-case`` at commit 57b0f1a, run side by side
with ``make mutant-bench-cases``, one thread each. The time is that of the proof itself.

=============================== ============================================== ================== ========
Check                           Change in the netlist                          Result             Time
=============================== ============================================== ================== ========
Mutant 96                       ``issue_valid`` stuck at 1 in its 2 readers    ``read_count``     267 s
                                                                               differs
Mutant 97 (row ``mutant_98``)   ``access_write`` is never reset                proved equal       942 s
Mutant 104                      ``written_valid`` is never reset               ``read_count``     76 s
                                                                               differs
Mutant 106                      ``delta[KEY] != 3'd0`` stuck at 1 in block 8   proved equal       477 s
Planted count enable term       ``delta[KEY] != 3'd0`` stuck at 0 in block 8   ``below_counts``   423 s
                                                                               differs
Planted write enable            ``write_valid`` stuck at 0                     ``read_count``     102 s
                                                                               differs
=============================== ============================================== ================== ========

``make mutant-proofs`` fails, because two of its four rows differ::

    run_mutants: mutant_98: status 0 as expected, 957 s
    run_mutants: mutant_96: status 1, expected 0
    run_mutants: mutant_104: status 1, expected 0
    run_mutants: mutant_106: status 0 as expected, 485 s
    run_mutants: proof, 2 of 4 as expected

``make mutant-proofs-case`` passes with 2 of 2 planted rows failing as they must, and ``make mutant-bench-cases``
still shows mutant 91 changing ``core_config``. A first run of the same rows, four at a time with the script on
single rows, gave the same verdicts in 205, 843, 61, 372, 343 and 112 s, with another trace for mutant 96.

The lines of mutant 106's proof::

    mutant_miter: 273 state elements start equal, 0 start free, 0 memory words shared; outputs below_counts
    mutant_miter: cover of the last release of every reset: PASS, 6 s
    mutant_miter: proof with abc pdr: PASS, 477 s
    mutant_miter: every output equal in every step from reset
    engine_0: Proved output 0 in frame 5.
    engine_0: Property proved.  Time =   458.86 sec

The lines of mutant 97's proof, the same check as mutant 98's in release 1.1, again closed at frame 13::

    mutant_miter: 22 state elements start equal, 1 start free, 256 memory words shared; outputs read_count
    mutant_miter: cover of the last release of every reset: PASS, 14 s
    mutant_miter: proof with abc pdr: PASS, 942 s
    mutant_miter: every output equal in every step from reset
    engine_0: Proved output 1 in frame 13.
    engine_0: Property proved.  Time =   929.87 sec

Mutants 96 and 104
~~~~~~~~~~~~~~~~~~

Both mutants change ``read_count`` of the bank, so neither is proved equal, and both stay survivors of the
sign-off. The bench of this release does not change, so no bench case holds them. They stay in the list as
proof rows that fail, and they are the two misses of this release's mutant checks.

Mutant 104's written flag powers up at 1. The first edge of the reset loads ``data_match[2]``, which has no
reset, from that flag, and the stale addresses match. The mutant then gives ``settled_count`` where the original
gives ``data_count``, while the reset is still low::

    mutant_miter: first difference at step 1, after 1 rising edges of clk
    mutant_miter: read_count: original 0000000, mutant 0010000
    mutant_miter: rst_n = 0

The same edge loads the mutant's flag from ``write_valid``, which the reset holds at 0, so the second edge of a
reset clears ``data_match[2]`` in both copies. Read this way, the difference lasts from the first edge of a reset
to the second, or after a reset of one edge until the bank's clock next runs. The core reset comes through the
reset synchronizer, which holds it for two edges after ``rst_n`` rises, except in test mode, where it passes
``rst_n`` through. The sign-off's proof started the flag at 0, where this cannot show.

Mutant 96 holds the bank's clock gate open. In the trace the reset is released after the first edge of ``clk``.
No request comes before the second edge, so only the mutant's gate passes it, and the mutant's address pipeline
moves on by one stage. An event and an init write come before the third edge, and both copies take them. The
reset falls again before the fourth edge, at which the data stage compares the address in its access stage,
which belongs to no request, with the init write's address. The original's stale address matches and the
mutant's does not, so the original gives the written count and the mutant the count held at the macro's output::

    mutant_miter: first difference at step 7, after 4 rising edges of clk
    mutant_miter: read_count: original 0000000, mutant 0010000
    mutant_miter: rst_n = 0

Each register that a read passes through loads at an edge where a request, a write or the init sequence opens the
original's gate as well, so a cycle that carries the result of a read should give the same count in both. This
rests on reading the RTL and was not proved. The miter compares ``read_count`` in every step, valid or not, as the
sign-off counts an output in every cycle.

Not checked in release 2.4
~~~~~~~~~~~~~~~~~~~~~~~~~~

- Whether mutant 96 or 104 reaches a pin of the block was not checked. No whole-block run like mutant 91's was
  made for them.
- That mutant 96 differs only in cycles without a read result, and mutant 104 only between the first and second
  edge of a reset, rests on reading the RTL and the two traces.
- The term kind was seen to catch one planted change, in the counters. It was not tried on a term of another
  module.

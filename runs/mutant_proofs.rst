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

A later change to the counters (commit 888e0fd) lets each upper counter move against its events, so that it too
holds the count below its boundary. Line 82 still reads ``(delta_valid && delta[KEY] != 3'd0) || !rst_n``, so
mutant 106 and its planted row stand as they were, and both were run again on the new counters. The
sign-off's mutant run was not repeated on that RTL.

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
delta, and the extra edges add or take away deltas of zero.

The planted row ``planted_enable_stuck`` holds the same term at 0, so block 8's gate stays shut whenever the
reset is high and scan is off. The check fails on it as it must. On the new counters, in the run of ``make
mutant-proofs-case`` below::

    mutant_miter: mutant: 'delta[KEY] != 3'd0' stuck at 0 in the logic of g_block[8].count_enable on line 82, 1 reader(s)
    mutant_miter: proof with abc pdr: FAIL, 278 s
    mutant_miter: first difference at step 5, after 3 rising edges of clk

The script prints the two values of ``below_counts`` whole, as 1143 bits each. Decoded, every counter that
differs is one of block 8's, groups 64 to 71. Group 64 reads 260 in the original and 257 in the mutant, and
groups 65 to 70 read 259 against 256.

Where the block reads the bank's count
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off counts a mutant as caught only at the block's pins, so a difference of ``read_count`` matters only
where the block takes the count. This was checked by reading ``rank_match``, ``rank_logic``, ``level_search`` and
``histogram_bank`` at commit eb11cdc.

Outside the bank, ``read_count`` goes only to the pair registers ``pair_low`` and ``pair_high``, which add the
four banks' counts. The rank logic has them for the test banks and the level search for the reference banks.
Both units drive the banks' ``fine_valid`` from a register of their own and follow it with ``read_valid``, a
chain of three flags that the core reset clears. The pair gate's enable is ``read_valid[2] || !rst_n``. Out of
reset, the pair registers therefore load only at the edge that comes three edges after the one that took
``fine_valid`` at 1. In the bank, that first edge takes the read into the issue stage, the next two move it
through the access and data stages, and the count then waiting at ``read_count`` is the read's own.

========================= ===================================================================================
Rising edge of ``clk``    What loads
========================= ===================================================================================
0                         ``issue_*`` and ``read_valid[0]`` take the read
1                         ``access_*`` and ``read_valid[1]``
2                         the data stage and ``read_valid[2]``, and ``read_count`` shows the read's count
3                         ``pair_low`` and ``pair_high`` take ``read_count``, and ``pair_valid`` rises
========================= ===================================================================================

While the core reset is low, every gate of the two units opens, so the pair registers also load whatever
``read_count`` holds. Those values go on, still in reset, to ``twice_rank`` in the rank logic and to
``level_sum`` and ``remaining`` in the level search, and through ``rank`` to ``group`` and ``result_level``.
None of them is read before it loads again after the release. ``pair_valid`` is reset and rises only at an edge
that loads the pair registers. ``pair_index`` is reset to 0, so the first sum after a reset starts from
``prefix_count`` and not from ``twice_rank``. ``group`` loads at ``rank_valid``, ``remaining`` at ``base_pending``
and ``result_level`` at the first ``sum_valid`` of each search, each before it is used.

Inside the bank, ``read_count`` also feeds ``updated_count`` and so ``write_count``. A count that reaches the macro
is then seen by every later read of that bin, and a count in the write, written or settled stage is seen by a
later read through the forwarding path.

The reading holds in functional mode, where ``scan_en`` is 0 (Interface of the rank-order gray-level matching
unit, section Ports). With ``scan_en`` at 1 every gate is open, and the pair registers load at every edge.

Read kind
~~~~~~~~~

``--read-after PORT=CLOCK:EDGES`` makes the miter compare the outputs only where the block reads them. The top
holds a copy of the readers' chain, ``EDGES`` flags on the rising edge of ``CLOCK`` that shift ``PORT`` in and clear
while that clock's reset is low. The outputs are compared in the step before a rising edge at which the last
flag is set. That is the low phase in which the pair gate's latch takes its enable, and the pair registers take
its values at the edge. ``read_count`` is built from the bank's registers alone, so it holds its value through the
cycle. The words of the memory stay compared in every step, as before, so a write that the mutant makes
differently fails the check at once. A count that differs only in the forwarding stages is compared when a
later read returns it. A second cover statement must reach a compared step after the last release of the
reset, so that a proof cannot hold for want of a compared step.

Rows ``mutant_96_read`` and ``mutant_104_read`` give ``--read-after fine_valid=clk:3``. The planted row
``planted_write_stuck_read`` holds the bank's write enable at 0 with the same option, and the check must fail
on it.

Results of release 2.4
~~~~~~~~~~~~~~~~~~~~~~

``make mutant-proofs`` ran at commit be5eb11, with no other run of these checks beside it. ``make
mutant-proofs-case``, ``make mutant-bench-cases`` and ``make mutant-module-differences`` ran side by side at commit
6567884, which differs from be5eb11 only in the time limit of the two read rows. Each row takes one thread. The
time is that of the proof itself, without the cover run, and for the planted read row it is that of the proof
and then of the search.

=============================== ============================================== ================== ========
Check                           Change in the netlist                          Result             Time
=============================== ============================================== ================== ========
Mutant 96, read kind            ``issue_valid`` stuck at 1 in its 2 readers    proved equal       913 s
Mutant 97 (row ``mutant_98``)   ``access_write`` is never reset                proved equal       840 s
Mutant 104, read kind           ``written_valid`` is never reset               proved equal       1959 s
Mutant 106                      ``delta[KEY] != 3'd0`` stuck at 1 in block 8   proved equal       296 s
Mutant 96, every step           ``issue_valid`` stuck at 1 in its 2 readers    ``read_count``     305 s
                                                                               differs
Mutant 104, every step          ``written_valid`` is never reset               ``read_count``     44 s
                                                                               differs
Mutant 91                       ``config_ack_sync`` stuck at 1 on line 45      ``core_config``    16 s
                                                                               differs
Planted count enable term       ``delta[KEY] != 3'd0`` stuck at 0 in block 8   ``below_counts``   278 s
                                                                               differs
Planted write enable            ``write_valid`` stuck at 0                     ``read_count``     115 s
                                                                               differs
Planted write enable, read      ``write_valid`` stuck at 0                     ``read_count``     138 s and
kind                                                                           differs            11 s
=============================== ============================================== ================== ========

Every target passes::

    run_mutants: mutant_98: status 0 as expected, 854 s
    run_mutants: mutant_106: status 0 as expected, 300 s
    run_mutants: mutant_96_read: status 0 as expected, 935 s
    run_mutants: mutant_104_read: status 0 as expected, 1986 s
    run_mutants: proof, 4 of 4 as expected
    run_mutants: mutant_96: status 1 as expected, 320 s
    run_mutants: mutant_104: status 1 as expected, 56 s
    run_mutants: module-difference, 2 of 2 as expected
    run_mutants: planted, 3 of 3 as expected
    run_mutants: bench-case, 1 of 1 as expected

The lines of the two read proofs::

    mutant_miter: mutant_96_read: issue_valid stuck at 1 in 2 reader(s)
    mutant_miter: cover of the last release of every reset and a read after it: PASS, 21 s
    mutant_miter: proof with abc pdr: PASS, 913 s
    mutant_miter: every output equal in every step where the block reads it, every memory word in every step
    engine_0: Property proved.  Time =   903.10 sec

    mutant_miter: mutant_104_read: written_valid is never reset
    mutant_miter: cover of the last release of every reset and a read after it: PASS, 25 s
    mutant_miter: proof with abc pdr: PASS, 1959 s
    mutant_miter: every output equal in every step where the block reads it, every memory word in every step
    engine_0: Property proved.  Time =  1946.15 sec

PDR ran these two in several passes that reuse the clauses of the last, so the frame in which it reports each
assertion proved belongs to its last pass and says little about depth.

Mutant 106 on the new counters, and mutant 97, closed as before::

    mutant_miter: mutant_106: 'delta[KEY] != 3'd0' stuck at 1 in the logic of g_block[8].count_enable on line 82, 1 reader(s)
    mutant_miter: proof with abc pdr: PASS, 296 s
    engine_0: Proved output 0 in frame 5.

    mutant_miter: mutant_98: access_write is never reset
    mutant_miter: proof with abc pdr: PASS, 840 s
    engine_0: Proved output 0 in frame 13.
    engine_0: Proved output 1 in frame 13.

Earlier single runs gave the same verdicts. ``mutant_96_read`` ran at commit 6567884 and its proof took 1761 s.
The options of ``mutant_104_read`` ran on a tree between eb11cdc and 51c433e whose miter is the same, and the proof
took 1389 s. Under the usual limit of 1800 s, the first came within 40 s of it and the run of 1986 s above would
have stopped undecided, so both read rows now have a limit of 5400 s. The two counter rows ran at commit eb11cdc,
the merge of the new counters, where mutant 106 was proved in 313 s and the planted term failed in 273 s.

Planted write enable, read kind
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

PDR first fails the shared memory words, as the mutant drops a write. The script then searches the two separate
memories and finds a count that the block reads. The reset is released after the first edge of ``clk``. A fine
read of bin 0 is taken at the second edge and the init sequence writes 64 to bin 0 at the third. At the fourth
edge the read's data stage meets that write in the write stage. The original forwards 64, and the mutant, whose
match reads the write enable as 0, gives the macro's count::

    mutant_miter: first difference read by the block at step 8, after 4 rising edges of clk
    mutant_miter: read_count: original 1000000, mutant 0000000
    mutant_miter: rst_n = 1

The strict planted row still fails as well, now at a step inside a reset, which the read kind does not compare.

Mutants 96 and 104 in their module
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both mutants change ``read_count`` of the bank in steps the block does not read. Their strict rows keep their
options and now form the group ``module-difference``, which ``make mutant-module-differences`` runs and which
passes only if each row still finds a difference. ``make signoff`` runs that target with the other mutant checks.
With the reading above, the proofs of the read kind show that in functional mode the two mutants give the same
count wherever the block reads it, and the same memory words throughout, so neither reaches a pin of the block.
The sign-off's record still lists both as survivors, which these checks do not change.

Mutant 104's written flag powers up at 1. The first edge of the reset loads ``data_match[2]``, which has no
reset, from that flag, and the stale addresses match. The mutant then gives ``settled_count`` where the original
gives ``data_count``, while the reset is still low::

    mutant_miter: first difference at step 1, after 1 rising edges of clk
    mutant_miter: read_count: original 0000000, mutant 0010000
    mutant_miter: rst_n = 0

The same edge loads the mutant's flag from ``write_valid``, which the reset holds at 0, so the second edge of a
reset clears ``data_match[2]`` in both copies. The difference lasts from the first edge of a reset to the
second, or after a reset of one edge until the bank's clock next runs. The sign-off's proof started the flag at
0, where this cannot show.

Mutant 96 holds the bank's clock gate open. In the trace both copies take an event at the first edge of ``clk``,
inside the reset, and the reset is released after that edge. No request comes before the second edge, so only
the mutant's gate passes it, and the mutant's address pipeline moves on by one stage. An init write comes before
the third edge, and both copies take it. The reset falls again at the fourth edge, at which the data stage compares the address in its access stage, which belongs to no
request, with the init write's address. The original's stale address matches and the mutant's does not, so the
original gives the written count and the mutant the count held at the macro's output::

    mutant_miter: first difference at step 7, after 4 rising edges of clk
    mutant_miter: read_count: original 0000000, mutant 0010000
    mutant_miter: rst_n = 0

Both first differences are those of the run at commit 57b0f1a. Mutant 96's trace there had its event before the
third edge, beside the init write, and otherwise took the same course.

Not checked in release 2.4
~~~~~~~~~~~~~~~~~~~~~~~~~~

- No pin of the whole block was simulated for mutant 96 or 104. That ``read_count`` reaches the pins only
  through the pair registers at the compared steps rests on reading the RTL, as does the claim that every
  register loaded in reset from the pair registers loads again before it is read.
- The read kind's three edges are a figure in the list. Nothing checks it against the depth of ``read_valid`` in
  the rank logic and the level search, so a change there needs the rows changed by hand.
- The miter takes the bank alone, with ``fine_valid``, ``fine_address``, ``scan_en`` and every other input free
  at every step. That is wider than the block, so it can only add traces. The reading above holds only with
  ``scan_en`` at 0, and the scan chains, which are stitched after placement, were not looked at.
- The read rows were run on ``g_reference[1].u_bank`` alone, where both mutants sit.
- The read kind was seen to fail on one planted change, whose count the forwarding path gives to the first read.
  No planted change that a block read sees only through a memory word was tried, although the words are compared
  in every step.
- The term kind was seen to catch one planted change, in the counters. It was not tried on a term of another
  module.

Release 2.4.1
-------------

Release 2.4's release run stopped mutant 98's proof at its limit of 1,800 s, with four proofs side by side
beside the rest of the sign-off. Each proof row now has a limit of at least twice its longest time in a release
run, and the list gives the times above each row. In release 2.4.1's release run (commit c100ebe) all four rows
proved equal, again four at a time:

=================== ============ ============= ============= =========
Row                 Release 2.4  Release 2.4.1 Alone         Limit
=================== ============ ============= ============= =========
``mutant_98``       over 1,802 s 884 s         1,005 s       5,400 s
``mutant_106``      678 s        327 s         470 s         2,700 s
``mutant_96_read``  3,339 s      1,743 s       1,658 s       7,200 s
``mutant_104_read`` 3,734 s      3,992 s       1,756 s       8,400 s
=================== ============ ============= ============= =========

The read row of mutant 104 took longer in release 2.4.1's run than in release 2.4's, with less beside it, so its
time depends on more than the load. Its limit was 7,800 s in the release run and is 8,400 s from the next
commit on, twice the longer time.

Release 2.5's survivors
-----------------------

Release 2.5's sign-off ran the ECO configuration in the release run. Its mutant check met both bars, with 29 of
30 mutants caught in the whole draw and 15 of 20 in the control draw, and six mutants of the patched copy survived
the bench. Release 2.4's proofs read release 2.4's RTL, so none of them covers a mutant of the patched copy. The
lines below are those of the patched copy that ``make eco-src`` writes.

======== ========================== ============================================ ===============================
Survivor Instance and line          Change                                       Caught or proved by
======== ========================== ============================================ ===============================
23       ``g_reference[2].u_bank``, ``access_valid`` inverted in ``busy``        ``make eco-mutant-reset-cases``
         bank line 59
92       ``g_reference[3].u_bank``, ``issue_valid`` is never reset               ``make eco-mutant-reset-cases``
         bank line 79
95       ``g_reference[1].u_bank``, ``issue_valid`` stuck at 1                   ``make eco-mutant-reset-cases``
         bank line 79
96       ``g_reference[2].u_bank``, ``access_write`` is never reset              proof ``eco_mutant_96``
         bank line 97
99       ``u_reference_counters``,  ``delta[KEY] != 3'd0`` stuck at 1 in the     proof ``eco_mutant_99``
         counters line 83           ``count_enable`` of ``g_block[8]``
103      ``g_reference[1].u_bank``, ``written_valid`` is never reset             ``make eco-mutant-reset-cases``
         bank line 167
======== ========================== ============================================ ===============================

Mutant 23 comes from the whole draw and the other five from the control draw. Mutants 96 and 99 are release 2.4's
mutants 97 and 106 on the patched modules.

Gates open in core reset
~~~~~~~~~~~~~~~~~~~~~~~~

Each bank's clock gate takes ``busy`` as its enable. In core reset every term of ``busy`` is 0, because each reads
a register that the reset clears or an input that is 0 then, and the sweep term is 0 until the cycle before the
sweep edge. Four survivors break this in one bank. Mutant 23 reads ``!access_valid``, which is 1 for the whole
assertion. Mutant 95 holds ``issue_valid`` at 1 in its readers, so ``busy`` is always 1. Mutants 92 and 103 take
the reset off a flag that ``busy`` reads, ``issue_valid`` and ``written_valid``. Such a flag powers up unknown
and keeps its value through a reset, so the gate may pass the clock in reset until the flag next loads 0. The
extra edges only clock an idle pipeline, and the bench has no check of the gates, which is how all four passed
it.

The four-state reset check with ``+gates_shut_in_reset`` samples every enable in core reset, so it is their test.
Each survivor is written as a patch of the patched copy in ``tests/cases/eco_mutants``, limited to its bank by a
condition on the bank's ``REFERENCE`` and ``INDEX``. ``make eco-mutant-reset-cases`` applies each patch to its own
copy of ``build/eco/src`` and runs the check on it. A case is caught only if the check fails with exit 1 and
names that bank's gate, and no other, open or unknown in core reset. It ran at commit 47132d5 and again with this
section, and took 3.5 s for all four cases each time, with one simulator thread.

============ ================================================= ================= ========
Patch        First sample of the bank's gate in core reset      Samples not 0     Verdict
============ ================================================= ================= ========
Mutant 23    enable 1 at 50 ns                                  59 of 3,805       caught
Mutant 92    enable unknown at 50 ns                            4 of 3,806        caught
Mutant 95    enable 1 at 50 ns                                  58 of 3,804       caught
Mutant 103   enable unknown at 50 ns                            4 of 3,806        caught
============ ================================================= ================= ========

Each run checked all 64 enables through both core resets of the bench, the one from power-up at 50 ns and the one
in mid-traffic at 10,865 ns. The lines of the target::

    XCHECK 59 samples of gate g_reference[2].u_bank.u_clock_gate open or unknown in core reset
    eco-mutant-reset-cases: mutant_23_access_inverted caught
    XCHECK 4 samples of gate g_reference[3].u_bank.u_clock_gate open or unknown in core reset
    eco-mutant-reset-cases: mutant_92_issue_unreset caught
    XCHECK 58 samples of gate g_reference[1].u_bank.u_clock_gate open or unknown in core reset
    eco-mutant-reset-cases: mutant_95_issue_stuck caught
    XCHECK 4 samples of gate g_reference[1].u_bank.u_clock_gate open or unknown in core reset
    eco-mutant-reset-cases: mutant_103_written_unreset caught
    eco-mutant-reset-cases: 4 of 4 caught

The target was seen to fail on three wrong entries, given by hand through its variables. Mutant 23's patch was
named with bank 1, and two patches written like the others for mutants 96 and 99 were named with a gate each. The
first run failed on bank 2's gate rather than bank 1's, and the reset check passed on the other two, so that no
gate of either opens in core reset. The target then exits with an error::

    eco-mutant-reset-cases: mutant_23_access_inverted missed (exit 1, 1 other gates)
    eco-mutant-reset-cases: probe_96 missed (exit 0, 0 other gates)
    eco-mutant-reset-cases: probe_99 missed (exit 0, 0 other gates)
    eco-mutant-reset-cases: 0 of 3 caught

Proofs of mutants 96 and 99
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Mutants 96 and 99 leave every gate shut in core reset. ``access_write`` is no term of ``busy``, and block 8's
count enable reads ``delta_valid``, which the reset clears. They were proved as release 2.4's mutants 97 and 106
were, on the patched modules, by the rows of ``formal/eco_mutants.list``, which ``make eco-mutant-proofs`` runs.
``make eco-mutant-proofs-case`` runs the list's two planted rows, which must fail. Each row takes one core.

The miter takes two new options for these rows. ``--design`` names the design description whose files and clocks
elaborate the module, here the patched copy's. ``--sweep reset_sweep=rst_n`` drives the module's ``reset_sweep``
input as the core's reset synchronizer does. The top's free reset then stands for the synchronized reset, the
module's ``rst_n`` follows it one rising edge of ``clk`` later, as ``released`` does, and ``reset_sweep`` is 1 in
between. The free reset may still rise at any step, where the synchronizer's rises only at an edge, which can only
add traces. A row without the options gives the same miter as before, which was compared on ``mutant_98``'s row,
and ``formal/run_mutants.sh`` reads another list where ``MUTANT_LIST`` names one.

With ``reset_sweep`` free, mutant 96's proof fails. In its trace the reset ends with no bank edge inside it, the
first bank edge after the release loads ``data_write`` from the mutant's stale ``access_write``, and a second
reset keeps the ``data_match[0]`` that it set, which has no reset::

    mutant_miter: proof with abc pdr: FAIL, 222 s
    mutant_miter: first difference at step 5, after 3 rising edges of clk
    mutant_miter: read_count: original 0000001, mutant 0000010

The block never runs that trace in functional mode, since its core reset always ends with the sweep edge, at
which ``access_write`` takes ``issue_write``, still cleared by the reset.

The proof rows and the planted rows ran side by side, the proofs two at a time and the planted rows one at a time,
with the miter and the rows of commit 0be3788. The time is that of the proof itself, without the cover run.

============================ ============================================ ================== ======= =======
Row                          Change in the netlist                        Result             Time    Limit
============================ ============================================ ================== ======= =======
``eco_mutant_96``            ``access_write`` is never reset              proved equal       795 s   3,600 s
``eco_mutant_99``            ``delta[KEY] != 3'd0`` stuck at 1 in block 8 proved equal       428 s   1,800 s
``eco_planted_write_stuck``  ``write_valid`` stuck at 0                   ``read_count``     147 s   1,800 s
                                                                          differs
``eco_planted_enable_stuck`` ``delta[KEY] != 3'd0`` stuck at 0 in block 8 ``below_counts``   404 s   1,800 s
                                                                          differs
Mutant 96 with a free sweep  ``access_write`` is never reset              ``read_count``     222 s   900 s
                                                                          differs
============================ ============================================ ================== ======= =======

The last row was run by hand and is no row of the list. The lines of the two proofs::

    mutant_miter: eco_mutant_96: access_write is never reset
    mutant_miter: cover of the last release of every reset: PASS, 15 s
    mutant_miter: proof with abc pdr: PASS, 795 s
    mutant_miter: every output equal in every step from reset
    engine_0: Proved output 0 in frame 14.
    engine_0: Proved output 1 in frame 14.

    mutant_miter: eco_mutant_99: 'delta[KEY] != 3'd0' stuck at 1 in the logic of g_block[8].count_enable on line 83, 1 reader(s)
    mutant_miter: cover of the last release of every reset: PASS, 5 s
    mutant_miter: proof with abc pdr: PASS, 428 s
    mutant_miter: every output equal in every step from reset
    engine_0: Proved output 0 in frame 7.

Both targets pass::

    run_mutants: eco_mutant_96: status 0 as expected, 811 s
    run_mutants: eco_mutant_99: status 0 as expected, 435 s
    run_mutants: proof, 2 of 2 as expected
    run_mutants: eco_planted_write_stuck: status 1 as expected, 163 s
    run_mutants: eco_planted_enable_stuck: status 1 as expected, 410 s
    run_mutants: planted, 2 of 2 as expected

Mutant 96's proof holds for the same reason as release 2.4's. The sweep edge loads ``access_write`` from
``issue_write`` while the reset still holds that at 0, so the stale value never reaches ``data_write``. Mutant
99's extra edges come only when ``delta[64]`` is 0, and block 8's other deltas are then 0 as well.

Open after release 2.5
~~~~~~~~~~~~~~~~~~~~~~

- The sign-off's mutant run does not read these checks, so its record still lists all six as survivors.
- The figures above come from a build of the patched copy alone. Release 2.5's release run on commit 2490a51
  ran the three targets again and passed them, with 4 of 4 cases caught and the proofs in 1,104 s
  (``eco_mutant_96``) and 530 s (``eco_mutant_99``) beside the rest of the sign-off, under a third of their limits.
- Mutants 92 and 103 are caught through a flag that starts unknown at power-up, and the check reports only the
  first of their four samples, at 50 ns. A start state of 0 would not show them, and whether the mid-traffic
  reset alone catches them was not checked.
- The patches and the miter's mutants were rebuilt from the sign-off's descriptions, not taken from its mutated
  netlist. Mutant 95's patch holds ``issue_valid`` at 1 in both of its readers, ``busy`` and ``access_valid``.
- The sweep option models functional mode alone. In test mode the core's reset follows ``rst_n`` with no sweep,
  which the proofs do not cover, and the free-sweep trace shows that mutant 96 can then change its bank's
  ``read_count``. No run looked at whether that reaches a pin in test mode.
- The patches of mutants 96 and 99 that the reset check passed were written by hand and are not kept. The one of
  mutant 99 changed block 8 in both counter instances.
- The proofs ran with two proofs and one planted row beside them. Beside a whole sign-off, release 2.4's row of
  the same access mutant ran out at 1,802 s, so the limits of 3,600 s and 1,800 s may be short in a release run.

Release 2.6
-----------

Release 2.6 changes only ``control_crossing`` in the patched copy. The sign-off's mutant run of that copy on the
development build of commit 7e2b749 met both bars and left the same six survivors as release 2.5, numbered anew
because the crossing's lines come earlier in the draw:

=================== ================== ==============================================================
Release 2.6         Release 2.5        Change
=================== ================== ==============================================================
Mutant 23           Mutant 23          ``access_valid`` of reference bank 2 inverted in ``busy``
Mutant 91           Mutant 92          ``issue_valid`` of reference bank 3 is never reset
Mutant 94           Mutant 95          ``issue_valid`` of reference bank 1 stuck at 1
Mutant 95           Mutant 96          ``access_write`` of reference bank 2 is never reset
Mutant 98           Mutant 99          ``delta[KEY] != 3'd0`` stuck at 1 in block 8's count enable
Mutant 101          Mutant 103         ``written_valid`` of reference bank 1 is never reset
=================== ================== ==============================================================

The reset cases' patches and the proofs' rows carry the new numbers (``eco_mutant_95`` and ``eco_mutant_98``).
The mutants of the crossing's new lines were all killed. The release run of commit 3bd81e4 drew the same six
survivors and passed the proofs in 1,012 s and 480 s.

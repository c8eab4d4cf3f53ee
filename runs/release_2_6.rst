Release 2.6: crossing load terms
================================

Release 2.6 mends both control crossings at a reset assertion and changes nothing else. In releases 2.4 and 2.5
each holding register loaded while ``config_armed[1] && !config_req && !config_ack_sync`` was 1 (on the core side
the same of the ``status_`` signals). A reset clears all three flops through their own clear pins, in no set
order, and during a transfer the request or the synchronized acknowledge holds the term at 0. Where that flop
cleared first, the term was 1 until the armed stage's clear landed, and an edge inside that time loaded the
holding register from the sender's word as it cleared, while the receiver's synchronized request, still high for
up to two edges, copied it. The receiver then kept that word through the whole reset of the other side. A
zero-delay simulation clears every flop at once and never showed it.

The change is made as a second ECO stage on release 2.5's routed database (final DEF
71c0d2a85253dc5be8efd11b71792048), which ``make`` still builds from release 2.4 with release 2.5's patch and
scripts as the first stage. The patch is ``eco/crossing.patch``. The second armed stage loads ``config_armed[0]
&& !config_req_next``, so it is 0 while a request is out, the acknowledge synchronizers leave reset as the request
synchronizers do, and the core copies the configuration only while its synchronized request has stood for two
edges (ECOs on a routed database, section Release 2.6: load terms of the crossings' holding registers).

The release run
---------------

One clean checkout of commit 3bd81e4, cloned beside the lock, ran ``make signoff``: release 2.4's checks and the
ECO's in three lanes. Release 2.4's final DEF was 75a7929503e98ce573e5167e3714b0ff, release 2.5's stage gave its
released DEF 71c0d2a85253dc5be8efd11b71792048 again, and the final DEF is d076198d563f2d812e137ac3694c2a2a, equal
to the development build's. From the run::

   SIGNOFF PASS rank_match: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS rank_match_166: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS rank_match_eco: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS rank_match_eco_166: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS rank_match_eco: 32 passed; not applicable: rebuilt, levels   (--release)
   SIGNOFF PASS rank_match_eco_166: 32 passed; not applicable: rebuilt, levels   (--release)
   106 passed, 4 failed in 3 lanes
   power-states: 133: reset 2.515 mW, within the goal of 4.41 mW
   power-states: 166: reset 3.115 mW, within the goal of 5.49 mW
   power-states: 166: idle 5.511 mW against 5.490 mW of rank_match_166, +0.38%
   judge_fill_timing: grade 166 keeps +0.127 ns of setup at slow with grounded fill
   compare_fill: farthest changed shape 10.6 um from an edit (Metal4 at 1617.0, 598.0 um)

All 110 checks ran: 106 passed and the four netlist runs with delays failed (``delay-sim``, ``delay-sim-133``,
``eco-delay-sim``, ``eco-delay-sim-133``, section The netlist runs' reset class). The release bars of both ECO
configurations passed.
Setup is +0.621 ns at 6.0 ns and +1.448 ns at 7.52 ns, hold +0.044 ns, and the workload draws 76.89 and 61.74 mW.
The ECO mutant proofs took 1,012 s (``eco_mutant_95``) and 480 s (``eco_mutant_98``). An earlier release run, of
commit 27de47c, was stopped when its release 2.5 stage gave DEF 6ec1bacbeef973d4b5f7e1c2bc440b4c, because the
stage's edits chose one of two equal nets in Python's hash order (commit d6cf5b6 fixes the order).

The fault on release 2.4's RTL
------------------------------

The bench tb/crossing_reset_tb.sv runs ``control_crossing`` alone and clears each flop of a reset's domain at its
own time, 0 to 400 ps after the assertion, near the edges of every phase of a transfer (Rank-order gray-level
matching unit: specification, section Checking the crossings). On release 2.4's RTL, which release 2.5 leaves
unchanged here, ``make crossing-reset-case`` fails every run. At 7.52 ns, seed 1, 20 of 723 cases failed: a ring
reset in the phases with the request high (3 cases) and with both resets (1), and a core reset with the request
high or the acknowledge still high (13). The directed cases reproduce the reported ones::

   case 1: ring reset, request high and acknowledge low, armed stage cleared 200 ps after the request,
           assertion 100 ps before a ring_clk edge: core_config read 10400 through the ring reset, expected 10040
   case 2: core reset, same phase: ring_status read 00010400 through the core reset, expected aaf50040

Three forms of the patch
------------------------

The first form, commit 3cf69aa, lowered the second armed stage while a request was out and had each acknowledge
synchronizer sample the inverse of the other side's request, so that its stages cleared to "not idle". It passed
every random case of the bench but its third directed case, a ring reset asserted 100 ps before the edge at which
a load was due, with the ring node's word cleared at once and the term's flops 300 ps later. The edge loaded the
word as it cleared and raised the request, whose clear cut it 200 ps later, and a ``clk`` edge 100 ps after the
ring edge took that pulse. The core copied 0x10400 during the ring reset. In 30 seeds of 120 cases a phase, 7 random
cases at 7.52 ns and 9 at 6.0 ns failed the same way, all with the request rising.

The second form, commit 7e2b749, added the two-edge copy, ``config_req_sync && config_req_held``. The sign-off's
run of it failed one item, the fanout of ``clkbuf_leaf_32_clk`` (9 against 8), because the ECO had put the new
register on the synchronizer's own leaf. Commit b34a6a4 takes the nearest ``clk`` leaf with a free load,
``clknet_leaf_31_clk`` 39.8 um away, and the item then passed.

The review of the change (Rank-order gray-level matching unit: design review, section Release 2.6 change) then
showed that the inverted acknowledge fails the locked crossing checks. After a release the first stage, cleared
to 0, differs from its input, 1, and the checks may delay such a stage by an edge. In ``release_in_transfer`` at
7.52 ns, seed 1, the first status load after the core's release moved from edge 5 to edge 6 and the bench's
capture read the ring's copy from before the reset. The review counted 1 of 12 runs failing at each grade with
``make crossing-injection``'s two seeds, and 5 of 96 over seeds 1 to 8. The third form, commit 0a14dbb, takes
both acknowledge synchronizers out of reset and leaves them uninverted, so no clear moves ``!config_ack_sync``
and nothing differs at the first edge after a release. On its development build ``make eco-crossing-injection``
and ``make eco-crossing-injection-133`` passed 12 of 12 runs each, and the same runs at seeds 3 to 8 passed 36 of
36 at each grade. ``make eco-crossing-reset`` passed 4 of 4 runs, and 40 of 40 more at seeds 3 to 22 with 120
cases a phase, after the bench was taught to find which acknowledge stages a reset clears (it had forced the
stages to 0 as clears, which the third form no longer has).

The ECO stage of the third form adds 4 cells to release 2.5's layout and reconnects 11 inputs, 29 cells in all
against release 2.4's. The router reports 0 violations and the repairs add no buffer. The sign-off's frozen check
counts 0 moved and 0 removed start cells.

The netlist runs' reset class
-----------------------------

The verdict of each netlist run with delays excused every timing-check violation within a clock period of its
domain's reset assertion. A violation at a holding register, whose reader is not in that reset, therefore passed.
The class was first narrowed to the elements that the reset clears, traced from each clear pin back through logic
and the reset synchronizer's flops. On the development build all 28 runs of each layout at 6.0 ns then failed,
at the 40 to 50 data registers and clock gates without reset that a reset asserted near an edge reaches through
its cleared neighbours (48 faults in the ECO's slow workload run, 53 in release 2.4's). Their values are kept from
every use by the core's flags until their next load (the specification, section Resets). The class now excuses an
element without reset only where its own domain alone reads it, through logic up to the next clocked element,
or where every reader in another domain is held in reset at the time. A violation at one that a live domain or a
port reads fails the run. ``make delay-reset-class-case`` judges one small netlist with the ring live and held,
and fails on the class before the change.

With the refined class the release run's netlist runs failed these runs, each at a holding register:

=================== ======================================== ========================================
Grade, corner       Release 2.4                              Release 2.6
=================== ======================================== ========================================
6.0 ns, slow        ``sweep_core`` 1 and 2, ``resets`` 1     ``sweep_core`` 1 and 2, ``resets`` 2
6.0 ns, fast        ``sweep_ring`` 1 and 2, ``sweep_core``   ``sweep_ring`` 1 and 2, ``resets`` 1
                    1 and 2
7.52 ns, slow       ``resets`` 1                             ``sweep_ring`` 1 and 2, ``sweep_core`` 1
                                                             and 2, ``resets`` 1
7.52 ns, fast       ``sweep_core`` 1 and 2                   ``sweep_core`` 1 and 2
=================== ======================================== ========================================

Each release 2.6 fault is a setup violation at a holding register, 5 to 78 ps short, at a reset. Every bench
check of those runs passed. The runs stay failed and are listed in ``signoff/pending``. The later sign-off run
reports the registers' loads and copies and matches each violation's limit to the SDF. Most of these violations
are at the flop's scan data pin ``SCD`` at edges where no load was due, not at a load edge (run record Release
2.6: the netlist runs' holding-register verdict).

What failed or went unchecked
-----------------------------

- The netlist runs with delays fail at the holding registers at resets, on both layouts (above). They are listed
  misses.
- The class of the netlist runs is wider than the elements that a reset clears: an element without reset that
  only its own domain reads, or that a domain in reset reads, is excused at an assertion. The narrower class
  failed every run on values that no reader uses.
- The first status load after a core release, three ``clk`` edges after the crossing's core side leaves reset, can
  fall anywhere against ``ring_clk``. A second core reset asserted within the reset's spread before that edge may
  let the ring copy a status word built while the core clears. The ring's copy then shows it until the first
  status transfer after the next release. The status copy cannot wait for a second edge, since its bound would
  grow to 610.16 ns against 0.6 us.
- The locked crossing checks hold the configuration to 10 Tc + 8 Tr (475.20 ns). With the two-edge copy the
  crossing may take 11 Tc + 8 Tr (482.72 ns) with a late edge at every pass and the latest alignment in every
  phase, so a correct run could fail the check. No run did.
- The crossing reset bench is a zero-delay simulation of the crossing alone. The sender's word clears as one word,
  and the bench does not use the late-edge injection of the crossing checks. The pulse that it gives a
  synchronizer edge is always taken.
- The sign-off's mutant draw of the patched copy numbers release 2.5's six survivors anew (23, 91, 94, 95, 98
  and 101 for 23, 92, 95, 96, 99 and 103), and their tests were renamed. The crossing's new lines left no
  survivor.
- The TopMetal2 density row stays open, the chip's, as in every release.

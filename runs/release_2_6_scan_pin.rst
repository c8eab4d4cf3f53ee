Release 2.6: the netlist runs' scan pin verdict
===============================================

This run signs off release 2.6 again after a change to the verdict of the netlist runs with delays, with the RTL,
the constraints and the layout unchanged. Every flop of the block is a scan flop, and the kit's cell model checks
the scan data pin ``SCD`` at every edge whatever the scan enable ``SCE`` is. In the release run of commit 41b1e96
the only faults left were such checks at the holding registers, where a reset clears the bit's scan neighbour
within the ``SCD`` setup limit while the receiver copies the transfer in flight.

The verdict now passes a setup or hold violation at a scan flop where the run shows that ``SCE`` was 0 and ``D``
did not change from the widest setup limit of ``D`` and ``SCE`` before the edge to their widest hold limit after
it, widened by the longest wire delay into either pin. Where only such violations fail a run, the run is repeated
with a generated module that prints each change of ``D`` and ``SCE`` at those flops. The repeated run must list
the same violations as the first, and its verdict stands for the run. Each fault that is left names the pins
whose limit in the SDF equals the violated one.

``make delay-reset-class-case`` now holds 26 more runs, 37 in all. A steady trace passes at a holding register and
at a port register, for a setup and for a hold check, and the judge of commit 63bc74c, given the same log and violation
list, fails each of these three. ``D`` changing inside its own setup or hold limit, inside only ``SCE``'s setup limit or inside only the
wire's widening fails, as do ``SCE`` at 1, an ``SCE`` pulse inside the window, ``D`` unknown and a run with
unsolved negative check pairs. A trace that is missing, miscounted or unreadable, a first run that differs in
count or in one time, an SDF check in another form, a missing limit, a port delay and a crash of the judge leave
the run unjudged. The first pass must ask for no trace where the bench fails or where a fault at another check
stands beside the scan pin one. Fifteen wrong copies of the judge were each seen to fail the case when it was written, among them one that takes the
window from ``D``'s limits alone and one that ignores changes of ``SCE`` inside the window.

The release run
---------------

One clean checkout of commit 36da14f, cloned beside the lock, ran ``make signoff``, which runs release 2.4's checks
and the ECO's in three lanes. It rebuilt release 2.4's final DEF 75a7929503e98ce573e5167e3714b0ff, release 2.5's stage
71c0d2a85253dc5be8efd11b71792048 and the final DEF d076198d563f2d812e137ac3694c2a2a, each equal to the release
runs of 3bd81e4 and 41b1e96, so every layout figure of those records stands. From the run::

   SIGNOFF PASS rank_match: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS rank_match_166: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS rank_match_eco: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS rank_match_eco_166: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS rank_match_eco: 32 passed; not applicable: rebuilt, levels   (--release)
   SIGNOFF PASS rank_match_eco_166: 32 passed; not applicable: rebuilt, levels   (--release)
   power-states: 133: reset 2.515 mW, within the goal of 4.41 mW
   power-states: 133: idle 4.430 mW against 4.413 mW of rank_match, +0.38%
   judge_fill_timing: grade 166 keeps +0.127 ns of setup at slow with grounded fill
   delay_sim: slow: 14 passed, 0 failed   (each of the eight corner and grade runs)
   110 passed, 0 failed in 3 lanes

All 110 checks passed. Setup is +0.621 ns at 6.0 ns and +1.448 ns at 7.52 ns, hold +0.044 ns, and the workload
draws 76.89 and 61.74 mW. The mutant proofs took 2,442 s on release 2.4 and 1,241 s on the ECO. CI (``.ci/run``
on a clean clone with an empty home folder) passed on the same commit with 25 of 25 checks.

The netlist runs
----------------

Passed runs of 28 (7 tests, 2 seeds, slow and fast corners), from the release run of commit 41b1e96 (before) and
from this one (after):

=================== ================ ================ ================ ================
Layout              6.0 ns, before   6.0 ns, after    7.52 ns, before  7.52 ns, after
=================== ================ ================ ================ ================
Release 2.4         21               28               26               28
Release 2.6 (ECO)   24               28               23               28
=================== ================ ================ ================ ================

18 runs were repeated with a trace, and each repeated run listed exactly the violations of its first run. Every
violation that the trace passed is a setup violation at a holding register bit, listed below. Each limit equals
the setup limit of the flop's ``SCD`` in that corner's SDF. At the fast corner the limits of the ``status_hold``
bits also equal that of ``SCE``, which the trace shows at 0 from 1.77 ns on in every traced run. The nearest change of ``D`` to any of these edges is
47.4 ns away.

=================== =============================== ============ ======== ============
Run                 Register bit                    Short by     Pins     Layout, grade
=================== =============================== ============ ======== ============
slow ``resets`` 2   ``status_hold[0]``              10 ps        SCD      2.6, 6.0 ns
fast ``resets`` 1   ``status_hold[0]``, ``[2]``     36 and 32 ps SCD, SCE 2.6, 6.0 ns
fast ``sweep_ring`` ``config_hold[0]``              12 ps        SCD      2.6, 6.0 ns
slow ``resets`` 1   ``status_hold[1]``              30 ps        SCD      2.6, 7.52 ns
slow ``sweep_core`` ``status_hold[6]``, twice       94 and 64 ps SCD      2.6, 7.52 ns
fast ``sweep_core`` ``status_hold[2]``              32 ps        SCD, SCE 2.6, 7.52 ns
slow ``resets`` 1   ``status_hold[0]``, ``[2]``     51 and 38 ps SCD      2.4, 6.0 ns
slow ``sweep_core`` ``status_hold[2]``, ``[1]``     29 to 99 ps  SCD      2.4, 6.0 ns
fast ``sweep_core`` ``status_hold[2]``              31 ps        SCD, SCE 2.4, 6.0 ns
fast ``sweep_ring`` ``config_hold[0]``              10 ps        SCD      2.4, 6.0 ns
fast ``sweep_core`` ``status_hold[2]``              31 ps        SCD, SCE 2.4, 7.52 ns
=================== =============================== ============ ======== ============

The ``sweep_core`` and ``sweep_ring`` rows stand for both seeds, which behave alike. No run of release 2.4's
layout shows a load at a reset with a copied sample, so none of its runs stays listed with the crossing fault
that release 2.6 mends. The four rows of the netlist runs are removed from ``signoff/pending``.

What failed or went unchecked
-----------------------------

- A repeated run stands for its first run only because the simulator, at the same seed and thread count, gave
  the same violations in all 18 pairs. A pair that differs leaves the run unjudged, so the check fails then.
- The trace reads ``D`` and ``SCE`` at the flop's ports. Whether that value comes before or after the wire delay
  was not measured, so the window is widened by the longest wire into either pin (2 to 5 ps here).
- The window takes the largest value of each SDF triple and counts a negative limit as zero, which can only
  fail a run.
- The case of the class judges written logs and a written SDF, not a simulation.
- The TopMetal2 density row stays open, the chip's, as in every release.

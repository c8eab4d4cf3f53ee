Release 2.6: the netlist runs' holding-register verdict
=======================================================

This run signs off release 2.6 again after two changes to its checks, with the RTL, the constraints and the
layout unchanged. The verdict of the netlist runs with delays now excuses a violation at a crossing's holding
register near a reset where the run shows that no receiver copies the register before it loads again. The
netlist bench reports each load of ``status_hold`` and ``config_hold``, seen as a rise of the request between two
edges of the sender's clock. It also reports each run of edges at which the receiver copies, which are the
``ring_clk`` edges with ``status_req_sync`` high and the ``clk`` edges with ``config_req_sync && config_req_held``
high (``config_req_sync`` alone on release 2.4's netlist), and the number of those runs. The time from the violation to the next load is widened by one ``clk`` period at each end, for the
clock trees' insertion delays. The crossing checks of the RTL bench hold the configuration to 11 Tc + 8 Tr
(482.72 ns), the mended crossing's worst case, instead of 10 Tc + 8 Tr.

``make delay-reset-class-case`` judges a small netlist with a ``status_hold`` bit that a live ring reads and a
``config_hold`` bit that a live core reads. Each must pass with copy edges only outside that time and fail with
one inside it, also just inside either widened end and in a run of copies that lasts to the end without a later
load. A log whose copy runs do not match their count, or whose copy line cannot be read, must not be judged. The
judge before the change fails the case where no copy falls in the time.

The release run
---------------

One clean checkout of commit 41b1e96, cloned beside the lock, ran ``make signoff``: release 2.4's checks and the
ECO's in three lanes. It rebuilt release 2.4's final DEF 75a7929503e98ce573e5167e3714b0ff, release 2.5's stage
71c0d2a85253dc5be8efd11b71792048 and the final DEF d076198d563f2d812e137ac3694c2a2a, each equal to the release
run of 3bd81e4, so every layout figure of that run's record stands. From the run::

   SIGNOFF PASS rank_match: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS rank_match_166: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS rank_match_eco: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS rank_match_eco_166: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS rank_match_eco: 32 passed; not applicable: rebuilt, levels   (--release)
   SIGNOFF PASS rank_match_eco_166: 32 passed; not applicable: rebuilt, levels   (--release)
   power-states: 133: reset 2.515 mW, within the goal of 4.41 mW
   power-states: 133: idle 4.430 mW against 4.413 mW of rank_match, +0.38%
   judge_fill_timing: grade 166 keeps +0.127 ns of setup at slow with grounded fill
   compare_fill: farthest changed shape 10.6 um from an edit (Metal4 at 1617.0, 598.0 um)

All 110 checks ran: 106 passed and the four netlist runs with delays failed (``delay-sim``, ``delay-sim-133``,
``eco-delay-sim``, ``eco-delay-sim-133``). The release bars of both ECO configurations passed. Setup is +0.621 ns
at 6.0 ns and +1.448 ns at 7.52 ns, hold +0.044 ns, and the workload draws 76.89 and 61.74 mW. The crossing
injection runs pass 12 of 12 at each grade on both RTLs with the new configuration bound. The ECO mutant proofs
took 1,342 s (``eco_mutant_95``) and 664 s (``eco_mutant_98``).

The netlist runs
----------------

The count of copy runs and the refusal of unreadable copy lines came in commit 740a144, after the release run.
The four netlist targets, run again on that commit in the release run's build, gave the same verdict and the
same violation counts by class in all 112 runs, and CI passed on it (25 of 25 checks).

Passed runs of 28 (7 tests, 2 seeds, slow and fast corners), from the release run of commit 3bd81e4 (before)
and from this one (after):

=================== ================ ================ ================ ================
Layout              6.0 ns, before   6.0 ns, after    7.52 ns, before  7.52 ns, after
=================== ================ ================ ================ ================
Release 2.4         21               21               25               26
Release 2.6 (ECO)   22               24               21               23
=================== ================ ================ ================ ================

On the ECO layout the slow ``sweep_core`` runs at 6.0 ns and the slow ``sweep_ring`` runs at 7.52 ns now pass,
and on release 2.4's layout the slow ``resets`` run from seed 1 at 7.52 ns. In each, the receiver copies nothing
between the violations at the holding registers and their next load. Matched to the SDF by their limits, two of
those violations are at ``D`` at an edge at which a load was due (``status_hold[4]``, 199 ns after the last
load, and ``config_hold[10]``, 300 ns after it), and the others are at the scan data pin ``SCD``.

Every fault that is left, on both layouts, is a setup violation at a holding register bit 37 to 193 ns after the
register's last counted load, with the receiver still copying the word of the transfer in flight. Each limit in
the violation list equals the setup limit of the flop's scan data pin ``SCD`` in that corner's SDF, for example
0.3789 ns for ``status_hold[0]`` at slow, against 0.3188 and 0.3355 ns for ``D``. ``SCD`` is wired to the bit's
scan neighbour (``core_config[1]``, ``core_config[2]``, ``status_req``, ``config_req``), which the reset clears
within the limit before the edge. The kit's cell model checks ``SCD`` whatever the scan enable is, and in the
functional runs the scan enable is 0, so the flop takes its held word from ``D``. A simulation of the ECO layout's
slow ``resets`` run from seed 2 with the pins printed shows ``D`` and the scan enable steady through that edge
(18,088.148 ns).

=================== ============================= ============================ ============
Run                 Register bit                  Short by, since last load    Layout, grade
=================== ============================= ============================ ============
slow ``resets`` 2   ``status_hold[0]``            10 ps, 43 ns                 2.6, 6.0 ns
fast ``sweep_ring`` ``config_hold[0]``            12 ps, 150 ns                2.6, 6.0 ns
fast ``resets`` 1   ``status_hold[0]``, ``[2]``   36 and 32 ps, 42 ns          2.6, 6.0 ns
slow ``sweep_core`` ``status_hold[6]``, twice     94 and 64 ps, 189 and 39 ns  2.6, 7.52 ns
slow ``resets`` 1   ``status_hold[1]``            30 ps, 76 ns                 2.6, 7.52 ns
fast ``sweep_core`` ``status_hold[2]``            32 ps, 83 ns                 2.6, 7.52 ns
slow ``sweep_core`` ``status_hold[2]``, ``[1]``   29 to 99 ps, 37 to 121 ns    2.4, 6.0 ns
slow ``resets`` 1   ``status_hold[0]``, ``[2]``   51 and 38 ps, 193 ns         2.4, 6.0 ns
fast ``sweep_ring`` ``config_hold[0]``            10 ps, 150 ns                2.4, 6.0 ns
fast ``sweep_core`` ``status_hold[2]``            31 ps, 138 ns                2.4, 6.0 ns
fast ``sweep_core`` ``status_hold[2]``            31 ps, 158 ns                2.4, 7.52 ns
=================== ============================= ============================ ============

The ``sweep_core`` and ``sweep_ring`` rows stand for both seeds, which fail alike. The runs stay failed, because
the verdict reads no pin and the receiver copies within the time, and they are listed in ``signoff/pending`` with
this cause. None of release 2.4's runs shows a copied sample at a load edge.

What failed or went unchecked
-----------------------------

- The four netlist runs with delays fail at ``SCD`` of the holding registers (above), a listed miss on both
  layouts.
- The violation list names no pin, so the verdict cannot tell a check at ``SCD`` from one at ``D``. The pin above
  is found by matching each limit to the SDF, and at the fast corner a few limits also match the scan enable's.
- No run or report shows that one ``clk`` period, 6.0 ns at the faster grade, exceeds each clock tree's insertion
  delay plus a flop's clock-to-output delay, which the widening assumes.
- A run of copy edges that overlaps the widened time counts as a copy, and a load whose request a reset clears
  before the next edge is not counted as a load. Both can only fail a run.
- The locked crossing checks hold the configuration to 11 Tc + 8 Tr on release 2.4's RTL too, whose core copies
  at the first edge and whose worst case is 10 Tc + 8 Tr, so there the check is 7.52 ns looser than it could be.
- The case of the class judges written logs, not a simulation.
- The TopMetal2 density row stays open, the chip's, as in every release.

Release 1.0
===========

Both runs below were made on one clean checkout of commit 05e81d2, which holds the design, flow, checks and
record of the release. The release commit that follows it adds only this record, the table of runs, the layout picture
and the removal of two unused constants from the stream-fill script, whose output compares equal. ``make signoff`` rebuilt the cell list, synthesis and every layout stage to the filled GDS, ran the
sign-off command with its record check against ``runs/signoff.csv`` and then all 23 project checks, in 41 minutes
on 15 cores. ``make signoff-release`` then ran the sign-off command with ``--release`` on the same build.

``make signoff``
----------------

The sign-off command::

    PASS  slack        42 of 42 items passed, 130 s
    PASS  ir           2 of 2 items passed, 302 s
    PASS  lvs          11 of 11 items passed, 313 s
    PASS  mutants      2 of 2 items passed, 338 s
            note: survivor 91 (control): rtl/control_crossing.sv:45: u_control_crossing.config_ack_sync stuck at 1 ...
    PASS  drc          3 of 3 items passed, 820 s
    PASS  faults       1 of 1 items passed, 27 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS rank_match: 31 passed; not applicable: frozen, rebuilt, levels

The project's checks, all passed (``23 passed, 0 failed``)::

    signoff-run signoff-density power-sources-check stage-cells layout-check hold-buffers density-report
    fill-timing scan-shift scan-shift-case reset-x-check reset-x-check-case random-start crossing-injection
    crossing-injection-case model-test timing-model-check timing-model-check-case interface-timing handoff
    handoff-check-case delay-sim delay-sim-case

The density configuration reports its one open item, which is the chip's::

    OPEN  drc          3 of 4 items passed, 703 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' ... [open: not the block's ...]

``make signoff-release``
------------------------

The release bars passed with nothing open, in 6.6 minutes (DRC without the extra rules took 338 s)::

    PASS  bench        16 of 16 items passed, 93 s
    PASS  slack        42 of 42 items passed, 110 s
    PASS  lvs          11 of 11 items passed, 295 s
    PASS  ir           2 of 2 items passed, 314 s
    PASS  drc          3 of 3 items passed, 338 s
    PASS  mutants      2 of 2 items passed, 366 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS rank_match: 31 passed; not applicable: frozen, rebuilt, levels

Not applicable: ``frozen`` (no ECO freezes the design), ``rebuilt`` (no view is committed) and ``levels`` (the
design is flat).

Figures
-------

===================================== ======================== ======================== ==========================
Figure                                At RTL freeze (253839a)  Release (05e81d2)        Run
===================================== ======================== ======================== ==========================
Setup slack, func slow                +0.986 ns                +0.891 ns                signoff
Hold slack, func fast                 +0.090 ns                +0.085 ns                signoff
Setup slack, shift slow               +6.521 ns                +6.519 ns                signoff
Static IR drop, worse rail            0.050% (all TM1 pins)    0.061% (180 crossings)   signoff
Power at typical                      74.2 mW                  74.1 mW                  signoff
Cell area                             653,619 um2              657,177 um2              signoff
Hold buffers                          1.16%                    1.64% (813 cells)        hold-buffers
Mutants, all and control              29 of 30, 17 of 20       30 of 30, 19 of 20       signoff
Density, lowest global (Activ, M1-5)  8.2% (Metal5)            36.1% (Activ)            density-report
TopMetal1 density                     10.4%                    40.1%                    density-report
Timing-model arcs within tolerance    not checked              921 of 921               timing-model-check
Netlist runs with delays              not run                  8 of 8                   delay-sim
===================================== ======================== ======================== ==========================

The hand-off in build/handoff holds 14 files and a MANIFEST from commit 05e81d2, and every view check passed,
among them the antenna areas of all 307 signal pins (278 inputs with a diode). The clock insertion delay of the
models is 1.512 ns at slow, 0.977 ns at typical and 0.665 ns at fast.

What was not checked
--------------------

- The kit's extra DRC rules, which a release of over 10,000 cells leaves out. They ran and passed in
  ``make signoff`` and in the density run of the same layout.
- Current density in the grid, which the sign-off does not judge.
- The memories inside: the kit's SRAM layouts are black boxes to DRC and LVS, and their models are timed only at
  their pins in the netlist simulation.
- Crosstalk, and fill as floating metal in the extraction (bounded by ``make fill-timing``).

Fill, input diodes and the chip's feed points
=============================================

The layout signed off at commit 253839a had no fill, so TopMetal1 covered 10.4% of the outline and Metal2 to
Metal5 8% to 18%, while the kit asks for 25% and 35%. Every 800 um density window fits inside one instance, where
the chip's fill cannot reach. Its inputs had no diode, and its IR figure fed each supply along the whole length
of every TopMetal1 strap. These runs closed the three on the same layout, with the commits named below.

Density before and after
------------------------

The kit's density deck was run on the unfilled GDS of commit 7c3324f by hand, and through the sign-off's density
option (``make signoff-density``) on the filled layout of commits 807ee37 and ff291d3.

========== ========== ================= ================= =========== ============
Layer      Unfilled   First fill (0.8)  Final fill (1.0)  Kit's min   Kit's max
========== ========== ================= ================= =========== ============
Activ      33.67%     36.13%            36.12%            35%         55%
GatPoly    22.45%     19.05%            19.05%            15%
Metal1     26.19%     42.31%            41.90%            35%         60%
Metal2     14.15%     38.19%            37.36%            35%         60%
Metal3     17.62%     40.62%            39.32%            35%         60%
Metal4     14.34%     48.01%            47.33%            35%         60%
Metal5      8.16%     42.52%            42.55%            35%         60%
TopMetal1  10.40%     40.09%            40.09%            25%         70%
TopMetal2   0.00%      0.00%             0.00%            25%         70%
========== ========== ================= ================= =========== ============

The unfilled block broke AFil.g, M1.j to M5.j, M1Fil.h to M5Fil.h (49 windows), TM1.c and TM2.c.

The first fill took the platform's fill rules, which gave Metal1 to Metal4 only 2% to 17% more, because their
2 by 5 um shapes with 1 um of clearance fit few gaps between the signal wires. The project's rules
(flow/fill.json) use 1.6 by 5 um shapes, then smaller ones, with 0.5 um of clearance, which the kit's 0.42 um
minimum allows. Their second size was 0.8 um wide, and the sign-off's extra rules failed it::

    fail rule/M1Fil.a1: 12735 of 'Min. Metal1:filler width = 1.00'
    fail rule/M2Fil.a1: 39033 of 'Min. Metal2:filler width = 1.00'
    ...
    fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'

With 1.0 um as the smallest width the density run failed only TM2.c, which is not the block's: TopMetal2
belongs to the chip by specification. It stands in signoff/pending under the density configuration alone, so the
main sign-off keeps every rule. Activ needed room outside the cells, since fill may not lie over a cell. The
finish stage now removes the filler cells from 15,473 spots in tiles of five rows by 42 sites that no cell comes
within 2 um of. Activ fill there adds 5.3% of the outline, and the fillers' own Activ and GatPoly that left with
them cost 2.9% and 3.4%.

Fill and timing
---------------

``make fill-timing`` times the filled layout twice in the flow's timer, whose sign-off aim reads this layout
0.64 ns worse than the sign-off (+0.255 ns against +0.899 ns of setup), once with the fill taken out and once with every fill shape tied to ground, which
gives each wire at least the capacitance of floating fill.

=============== ============ ============ ============ ============
Fill            Slow setup   Slow hold    Fast setup   Fast hold
=============== ============ ============ ============ ============
None            +0.461       +0.149       +1.623       +0.088
Grounded        +0.159       +0.251       +1.502       +0.058
=============== ============ ============ ============ ============

The fill therefore costs at most 0.30 ns of setup and 0.03 ns of hold. The sign-off extracts the layout with its
fill and read +0.899 ns of setup and +0.084 ns of hold on it (``--only slack,electrical``, build of 807ee37).

Input diodes
------------

The placement stage puts an sg13g2_antennanp beside the port of each of the 278 inputs. The clock tree moved the
diodes on ``clk`` and ``ring_clk`` onto leaf nets, and timing repair moved the one on ``scan_en`` behind a buffer,
so the global routing stage now attaches every diode to its port again, before routing and after the repairs
(``Diodes: 0 added and 3 moved back to their input ports``). The abstract's writer then gives every input its
diffusion area (2.0154 um2), which it had left out for lack of a diode. The view check holds every pin's gate and
diffusion areas to the cells on its net in the final DEF, and failed on a copy of the abstract without the
areas of ``col_ref[0]``::

    check_views: FAIL abstract antennas: input col_ref[0] lacks its gate area

The same planted case first passed, because the check's pattern for a pin's block did not end at a bus pin's
name. That fault was mended before the check was used.

IR drop at the chip's feed points
---------------------------------

The sign-off now feeds each supply only where the chip's assumed TopMetal2 straps cross the block's TopMetal1
straps (the pattern is in doc/integration.rst), 92 points on VDD and 88 on VSS, written from the floorplan by
scripts/power_sources.py. With the feed along every strap the drop was 0.050% (0.60 mV), and at the crossings it is
0.061% (0.73 mV) at 74.1 mW (``--only power,ir,grid,antenna``, build of ff291d3), against the block's 1% share of
the 3% limit.

Timing models
-------------

The new timing-model check compared the models with the timer on the routed netlist and failed on the ring
inputs by up to 31 ps. The model writer timed the inputs of one gate that carry one signal as switching
together, which the timer does not. With that switched off for the views (commit cd43168), the hold checks
agreed to 0.1 ps, but setup on ``ring_capture`` and ``ring_shift`` still read up to 9.9 ps stricter in the
model. A Liberty arc cannot follow another pin's slew, so the writer takes each setup arc with every other data
input at the last slew of its tables (2.44 ns at slow), and each hold arc with them at 0. The two ports meet at
the same gates of the ring's control logic, where the other port's slew raises the slew of each one's path.
The check now sets that condition in the timer (commit 9d10d21), and every arc agrees within its tolerance::

    FAIL slow ring_capture on ring_clk: setup rise 1.48133/1.47145 +9.88!, ...   (before)
    921 passed, 0 failed                                                          (after)

Bench cases in the netlist runs
===============================

Release 2.2 left three bench cases out of the netlist runs with delays. The bench allowed ``ring_out`` 1 ns after
``ring_rst_n`` falls, where the interface allows 3 ns and the timer reads 1.899 ns at slow, so the case that
asserts ``ring_rst_n`` on a ``ring_clk`` edge ran only in RTL. The ``release_in_transfer`` case judged the first
status word after a core release from a counted schedule of ring edges, which late synchronizer edges move, so it
ran neither in the crossing-injection runs nor in the netlist runs. Each netlist run took one seed. The bench now
takes each reset's bound from the interface, the ring-edge case is a test of its own, the core-release case reads
the crossing's handshake, and every netlist run takes seeds 1 and 2.

Bench changes
-------------

Every change follows the specification or the interface. No case, check or run was dropped, and no window is
wider than the interface states.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Case
     - Change
     - Rule and document
   * - Core reset assertion
     - The check 5 ns after ``rst_n`` falls holds ``pix_valid``, ``pix_eor``, ``pix_test``, ``pix_mapped`` and
       ``col_ready`` at 0 in every build, where RTL runs took 1 ns and only ``col_ready`` and ``pix_valid``. Every
       ``clk`` edge from 5 ns after the assertion while the reset lasts checks the same five outputs, in RTL as in
       netlist runs.
     - These five fall to 0 within 5 ns of the assertion. Interface of the rank-order gray-level matching unit,
       section Resets.
   * - Ring reset assertion
     - ``ring_out`` is checked 3 ns after ``ring_rst_n`` falls instead of 1 ns, and at every ``ring_clk`` edge from
       3 ns after the assertion while the reset lasts.
     - ``ring_out`` falls within 3 ns of the assertion and is 0 while ``ring_rst_n`` is asserted. Interface,
       sections Resets and Control ring.
   * - Ring reset on a ``ring_clk`` edge
     - The case is a task of its own and the test ``ring_reset_edge``. The ``ring`` test still ends with it.
     - As above, Interface, section Resets.
   * - ``release_in_transfer``
     - The case writes the word with ``enable`` 0 and then 1, takes the load edge of the transfer from the rise of
       ``col_ready``, and releases the core so that its two copy edges before the status load fall in the middle of
       the time in which the next transfer's synchronized request is surely high. It captures the first status
       word at the fifth ring edge after its load and requires the word in bits 17:0 and 0 in bits 31:18. The
       ring reset and the count of ring edges from it are gone.
     - The four-phase handshake, its phases, late edges only inside a synchronizer's aperture, and one late edge
       at every pass where they are injected. Specification of the rank-order gray-level matching unit, sections
       Control ring and crossings, Checking the crossings and Resets (the sender waits two edges after the
       synchronizer's release). Interface, section Control ring (status word).

The sure time runs from the latest load of the next transfer plus three ``clk`` periods to its earliest fall of
the request plus one. The next transfer loads six ring edges after the timed one, at most eight in the injection
build, and keeps its request high for three. The core's synchronized request changes within three ``clk`` periods
of a ring edge, so the ring's synchronizer never sees it change in its aperture, and only the injection build
takes ring-side edges late.

Runs
----

``make delay-sim`` and ``make delay-sim-133`` at commit 5a2f1fd ran six tests at slow and fast from seeds 1 and 2,
24 runs a grade, and all 48 passed with no timing fault and no unknown output. Each run now has its folder
``build/delay_sim/GRADE_CORNER/TEST_seedN``. The new runs read:

======================= ====== ===== ==== ====== ================= ====================== ===========
Run                     Corner Grade Seed Time   ``rst_n`` (ns)    ``ring_rst_n`` (ns)    Violations
======================= ====== ===== ==== ====== ================= ====================== ===========
``release_in_transfer`` slow   166   1, 2 5, 4 s 3.502                                    76
``release_in_transfer`` fast   166   1, 2 3, 4 s 1.359                                    153
``release_in_transfer`` slow   133   1, 2 3, 3 s 3.502                                    196
``release_in_transfer`` fast   133   1, 2 4, 3 s 1.359                                    21
``ring_reset_edge``     slow   166   1, 2 3, 3 s                   1.810                  49
``ring_reset_edge``     fast   166   1, 2 3, 3 s                   0.681                  153
``ring_reset_edge``     slow   133   1, 2 3, 3 s                   1.810                  177
``ring_reset_edge``     fast   133   1, 2 3, 3 s                   0.681                  22
======================= ====== ===== ==== ====== ================= ====================== ===========

The delays are the wrapper's, from the fall at the port to the fall of ``col_ready`` and ``pix_valid`` for
``rst_n`` and of ``ring_out`` for ``ring_rst_n``. Every violation was sorted as expected, at a synchronizer's first
stage (at most 2) or at a flop under its own reset. In the 166 MHz grade's slow run the core copied the first word
at 7011.0 ns and 7017.0 ns, inside the sure time from 6946.3 ns to 7084.3 ns::

   release_in_transfer: word 00010015 loaded at 6628.3 ns, core released at 6996.0 ns, copy edges at 7011.0 and 7017.0 ns, request surely up from 6946.3 to 7084.3 ns
   release_in_transfer: first status word 00010015, captured 232.3 ns after the release
   delay_sim: slow ring_reset_edge seed 1: PASS, bench PASS, 0 unknown output samples, 49 violations (0 faults, 0 synchronizer, 49 reset assertion, 0 power-up), reset to outputs 0.000 ns (rst_n) and 1.810 ns (ring_rst_n), 3 s

``make crossing-injection`` and ``crossing-injection-133`` passed 12 runs each with ``release_in_transfer`` among
them, where the sure time shrinks to one ring period (6896.3 ns to 6934.3 ns at seed 2 and 6.0 ns). ``make
crossing-injection-case``, ``random-start``, ``random-start-133`` (9 runs each), ``period-sweep`` (120 runs),
``mutant-bench-cases``, ``mutant-91-ports`` and ``delay-sim-case`` passed. ``signoff run --only bench`` and
``--only bench,faults`` passed on both configurations, 16 of 16 bench items and 4 of 4 faults. Mutant 91 fails
``release_in_transfer`` at both grades::

   ERROR first status word after the core release 00010400, expected 00010015 from the word in transfer

The late configuration request fails the ``backpressure`` run as before.

The planted case
----------------

``make delay-sim-clear-case``, now in ``make signoff``, copies the slow SDF with the clear arc of
``u_ring_node.segment[0]``, the register behind ``ring_out``, set to 3.5 ns, and runs ``ring_reset_edge`` from seed 1
at slow and 6.0 ns. ``ring_out`` fell 4.902 ns after the assertion and the run failed::

   delay_sim: slow ring_reset_edge seed 1: bench error: ring_out still high 3.0 ns after ring_rst_n fell
   delay_sim: slow ring_reset_edge seed 1: FAIL (bench), bench FAIL, ...
   delay-sim-clear-case: the slow clear of ring_out was found

Time
----

Each grade's ``make delay-sim`` took about twice as long, with 24 runs instead of 8, two at a time on four
threads. Other netlist runs shared the machine during both measurements.

=================== ======================== ==========================
Grade               Before (commit 927217f)  After (commit 5a2f1fd)
=================== ======================== ==========================
166 MHz, 6.0 ns     396 s, 8 runs            814 s, 24 runs
133 MHz, 7.52 ns    379 s, 8 runs            741 s, 24 runs
=================== ======================== ==========================

What failed or stayed unchecked
-------------------------------

Nothing failed. The wrapper times ``rst_n`` only to ``col_ready`` and ``pix_valid``, so ``pix_eor``, ``pix_test`` and
``pix_mapped`` are held to 5 ns by the bench's check alone, and no planted case slows a clear that ``rst_n``
drives. ``ring_out`` is timed only where it is high at the assertion, in ``ring_reset_edge``. In the injection
build the core's copy edges fall in the first ring period of the latest possible transfer, where mutant 91's
request is also high, so only the plain bench catches that mutant. The workload's two seeds differ only in pixel
values, with the same schedule and the same violations, and the case releases the core at one point of each
transfer, not over a range.

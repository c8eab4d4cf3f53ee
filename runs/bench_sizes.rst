Testbench at each allowed size
==============================

Before N was fixed at 128, the full testbench ran at each allowed number of coarse groups, to show that the
reference lag of 5 + F cycles and the rest of the schedule hold at every N (design review, finding on the fixed
reference lag). ``scripts/bench_at_size.sh N`` builds the bench in a scratch folder with the top's default set
to N, and runs every entry of the bench's plusargs with ``+coarse_groups=N``. The RTL is that of commit d0ac31c.

=== ============== ============== =========================
N   Cycles/column  Latency        Runs passed
=== ============== ============== =========================
32  16             36             12 of 12
64  12             28             12 of 12
128 10             24             12 of 12
=== ============== ============== =========================

Each figure is the workload run's ``FIGURE column_cycles`` and ``FIGURE latency_cycles``. They equal 8 + 256/N
and 20 + 512/N, the specification's values, and every output of every run matched the bench's scoreboard.

Release 1.1 folded into the mainline
------------------------------------

After release 1.1's rounding option was folded into the mainline, the same script ran the locked bench again at
N = 32 and N = 64 on the RTL of commit 1fbffbe. The checkout was at 9c30ccb, whose RTL, bench and vector files
are those of 1fbffbe. Each size ran the twelve plusargs entries of the design description, which now chain the
rounding runs after the release runs, at a 7.52 ns period.

=== ============== ============== =========================
N   Cycles/column  Latency        Runs passed
=== ============== ============== =========================
32  16             36             12 of 12
64  12             28             12 of 12
=== ============== ============== =========================

The figures are the workload run's, and the run ``+test=resets +then=workload_round_up`` gave the same ones with
the rounding bit at 1. Both sizes still meet 8 + 256/N and 20 + 512/N. The last lines of the two scripts read::

    bench_at_size: N = 32, 12 of 12 runs pass
    bench_at_size: N = 64, 12 of 12 runs pass

N = 128 was not run again here. At that size the sign-off's bench of the release gave 10 cycles a column and a
latency of 24 cycles with either rounding rule (Release 1.1, section Sign-off).

166 MHz baseline and RTL freeze
===============================

Release 2.0 first placed the folded release 1.1 RTL (commit 1fbffbe) at 6.0 ns with no RTL change, on release
1.1's outline and pins (flow of commit 9c30ccb), and took it through routing, fill and GDS. Synthesis at 6.0 ns
gave 29,931 cells (28,676 without buffers and ties), 596,411 um2 with scan flops, 53.0% at the floorplan. Its
own estimate met the clock with 0.03 ns to spare, the latest path being the reference counters' update from
``delta_decrement`` into ``below_counts[611]``.

The flow's reading
------------------

The router timed this layout with its default aim, which adds 15% on data delays and crosstalk on top of the
sign-off's derates. Read that way, the register-to-register and memory read paths missed 6.0 ns at every
stage (worst setup path of each group at slow, from ``flow/stage_paths.tcl``):

====================== ============================================================ ======== ======== ========
Group                  Worst path at placement                                      2_place  3_cts    4_grt
====================== ============================================================ ======== ======== ========
Register to register   ``u_level_search.group[1]`` to ``remaining[8]`` (29 stages)  -0.407   +0.127   -0.087
Input to register      ``pix_ready`` to ``u_output_stage.pixel_count[7]``           +0.503   +0.102   +0.189
Register to output     ``u_column_intake.col_ready`` to ``col_ready``               +1.029   +0.840   +0.858
Register to memory     reference bank 2 ``issue_read`` to ``A_MEN``                 +4.394   +3.727   +3.736
Memory to register     history ``A_DOUT[4]`` to ``history_data[4]``                 -0.818   -0.207   -0.201
====================== ============================================================ ======== ======== ========

Placement times the clocks as ideal, so the memory read paths there lack the memories' clock lead. The final
stage read -0.196 ns of setup and +0.091 ns of hold. A memory read there took 6.17 ns from ``A_CLK`` to
``A_DOUT``, where the slow Liberty table gives 5.07 to 5.39 ns and the sign-off's 5% derate 5.33 to 5.66 ns:

::

    0.86    0.86   clock network delay (propagated)
    6.17    7.02 ^ g_test[2].u_bank.u_ram.g_test2.u_bank_test2/A_DOUT[2] (RM_IHPSG13_2P_256x16_c2_bm_bist)
    1.35    7.35   clock network delay (propagated)
   -0.20           slack (VIOLATED)

The sign-off's reading
----------------------

``signoff run signoff/rank_match_166.toml --only slack,electrical,clocks`` on the same layout passed all three
checks, with +0.617 ns of setup and +0.083 ns of hold. Its worst path of each group at slow:

====================== ================================================================ ========
Group                  Worst path                                                       Setup
====================== ================================================================ ========
Memory to register     reference bank 2 ``A_DOUT[0]`` to ``data_count[0]``              +0.617
Input to register      ``col_sor`` to ``u_column_intake.port_sor``                      +0.637
Register to register   ``u_rank_logic.twice_rank[4]`` to ``u_level_search.group[0]``    +0.984
Register to memory     test bank 0 ``write_valid`` to ``B_MEN``                         +3.952
====================== ================================================================ ========

No path misses the 6.0 ns clock as the sign-off reads it. The 0.8 ns between the two readings is the router's
aim, not the design: the sign-off times by the libraries' tables on extracted wires with 5% derates and no
crosstalk. The router's plain aim reads the same way, so the tools commit b0372b8 sets it. The same flow then read
+0.546 ns at the final stage, against the sign-off's +0.617 ns on the default-aim layout.

RTL freeze
----------

With the plain aim, the folded RTL at placement (ideal clocks, scan flops, clock gates, 5% derates and 0.23 ns of
uncertainty) has its worst register-to-register path at -0.005 ns and its worst memory read at -0.048 ns, both
within 5% of the period (-0.30 ns), and every path meets 6.0 ns after the clock tree. The RTL is therefore frozen
for release 2.0 as folded from release 1.1, at commit 1fbffbe, with no cut of the search's prefix select or the
counter update. Either would change logic that the locked bench, the mutant draw and the equivalence proofs have
passed, for no path that misses.

Both cuts were tried on a scratch branch before the plain aim was set, and judged at placement with the default
aim. The search selected its group base a cycle after the compare and registered the 127 compare results, the
rank added the four bank counts of a level in one stage, and the counters stored a leaving step already negated.
The cadence and latency stayed 10 and 24 cycles, and the bench, coverage and 29 of 30 mutants passed. The search
went from -0.407 to +0.38 ns and the rank from -0.161 to +0.22 ns, but the test counters' delta stage fell from
+0.26 to -0.23 ns, a new path into the reference banks' ``issue_read`` read -0.28 to +0.48 ns from one synthesis
run to the next, the cuts added 114 flops, and a new mutant in the search survived. The branch was not merged.

Layout changes that followed
----------------------------

Commit a42ac2b puts each port register and each memory read register in a fenced band before its pins, keeps
delay cells out of every repair but hold, and hangs the memories' clock pins on three branches of their own from
the clock port. Their lead over the flops that face them went from 0.52 to 0.60 ns (banks) to 0.68 to 0.87 ns,
and the worst memory read from +0.617 ns (sign-off, default aim) to +0.649 ns at global route (flow, plain aim).

================================== ============ ============ ============
Run                                2_place      4_grt        6_final
================================== ============ ============ ============
Default aim (9c30ccb)              -0.817       -0.201       -0.196
Plain aim (b0372b8)                +0.016       +0.548       +0.546
Fences and memory branches         -0.048       +0.579       +0.524
================================== ============ ============ ============

Each figure is the flow's worst setup slack at slow in ns. The cell area after routing fell from 666,218 um2
(default aim) to 653,345 um2 (plain aim) and 649,825 um2 (fences and branches), against 665,272 um2 in release 1.1.

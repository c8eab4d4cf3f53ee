# Release 1.0 bench runs with the tests that release 1.1 chains after their own
+test=backpressure +seed=1 +then=random_round_up
+test=extremes +then=round_ranks
+test=rows +then=round_rows,round_mid_row
+test=ring +then=round_status
+test=resets +then=workload_round_up
+test=sweep_core +then=round_sweep
+test=vectors +then=vectors_round_up
+test=random +seed=3 +then=random_round_up

# Bench runs that release 1.1 adds, after every run of release 1.0
+test=workload_round_up
+test=random_round_up +seed=4
+test=random_round_up +seed=5
+test=vectors_round_up
+test=round_mid_row
+test=round_rows
+test=round_ranks
+test=round_sweep
+test=round_status

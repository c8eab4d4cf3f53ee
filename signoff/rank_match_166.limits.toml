# Rank-order gray-level matching unit, 166 MHz speed grade: the specification's limits
# The 133 MHz grade's limits with the core clock at 6.0 ns and the column and
# pixel budgets at the same fractions of the period (65% and 45%).

kind = "block"
kit = "ihp-sg13g2"

# Planned size is about 31,000 standard cells; this is a ceiling at twice that
cells = 62000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Core clock, functional mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 6.0
uncertainty_ns = [0.05, 0.23]

# Ring clock, functional mode
[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.23]

# Scan shift: both clocks at 20 MHz
[[timing.clock]]
name = ["clk", "ring_clk"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.23]

# Column feed from the aligner, 65% of the period
[[timing.port]]
name = ["col_*"]
modes = ["func"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]

# Pixel output to the defect detector, 45% of the period
[[timing.port]]
name = ["pix_*"]
modes = ["func"]
input_ns = [0.0, 2.7]
output_ns = [0.0, 2.7]

# Control ring
[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# Every port in scan shift, against the 20 MHz tester clock
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# Clock drivers
[[timing.port]]
name = ["clk", "ring_clk"]
driver = "sg13g2_buf_8"

# Other drivers are the weakest buffer left on the approved cell list
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_2"
load_ff = 20.0

# Sustained workload: core cycles between accepted columns, 8 + 256/N at N coarse groups
[[goal]]
figure = "column_cycles_over_cadence"
value = "bench_column_cycles - (8 + 256 / bench_coarse_groups)"
max = 0.0

# Sustained workload: cycles from accepting the completing column to its pixel, 28 (36 at N = 32)
[[goal]]
figure = "latency_cycles_over_limit"
value = "bench_latency_cycles - max(28, 20 + 512 / bench_coarse_groups)"
max = 0.0

# Coarse groups within the accepted range
[[goal]]
figure = "bench_coarse_groups"
min = 32
max = 128

# Outline of the 133 MHz grade: 1,730.88 x 1,243.62 um; the speed grade keeps it
[[goal]]
figure = "die_area_um2"
max = 2152560.0

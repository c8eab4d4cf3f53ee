# Rank-order gray-level matching unit: modes, scan port budgets and power goal of the 166 MHz grade
# Release 2.4 and its ECO are signed off against the same settings at this grade.

# The specification budgets the scan ports only in shift mode. In functional
# mode scan_en holds every chain still, and the ports take the budget of the
# interface whose clock runs their chain: the pixel budget for chains 0 to 7
# and the ring's for chain 8.
[[timing.port]]
name = ["scan_in[0]", "scan_in[1]", "scan_in[2]", "scan_in[3]", "scan_in[4]", "scan_in[5]", "scan_in[6]", "scan_in[7]",
        "scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]", "scan_out[4]", "scan_out[5]", "scan_out[6]", "scan_out[7]"]
modes = ["func"]
input_ns = [0.0, 2.7]
output_ns = [0.0, 2.7]

[[timing.port]]
name = ["scan_in[8]", "scan_out[8]"]
modes = ["func"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[mode]]
name = "func"
sdc = ["constraints/rank_match.func.sdc"]
vars = { SPEED_GRADE = "166" }

[[mode]]
name = "shift"
sdc = ["constraints/rank_match.shift.sdc"]
vars = { SPEED_GRADE = "166" }

# Power on the bench's workload: 10% below release 2.3's 93.55 mW
[[goal]]
figure = "power_mw"
max = 84.19

# Rank-order gray-level matching unit, release 1.1: sign-off of the ECO

include = ["signoff/rank_match.limits.toml", "signoff/rank_match.power.toml", "signoff/rank_match_eco.frozen.toml"]
name = "rank_match-eco"
design = "build/eco/src/design.json"

[vars]
synth = "build/eco/synth"
layout = "build/eco/pnr"

[files]
synth = "$synth/rank_match.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# The specification budgets the scan ports only in shift mode. In functional
# mode scan_en holds every chain still, and the ports take the budget of the
# interface whose clock runs their chain: the pixel budget for chains 0 to 7
# and the ring's for chain 8.
[[timing.port]]
name = ["scan_in[0]", "scan_in[1]", "scan_in[2]", "scan_in[3]", "scan_in[4]", "scan_in[5]", "scan_in[6]", "scan_in[7]",
        "scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]", "scan_out[4]", "scan_out[5]", "scan_out[6]", "scan_out[7]"]
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]

[[timing.port]]
name = ["scan_in[8]", "scan_out[8]"]
modes = ["func"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[mode]]
name = "func"
sdc = ["constraints/rank_match.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rank_match.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
model = ["tb/macros/RM_IHPSG13_1P_64x64_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"
model = ["tb/macros/RM_IHPSG13_2P_256x16_c2_bm_bist.sv"]

# Scan chains are stitched after the first placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by location after global placement"

# Configuration and status handshakes
[[crossing]]
scheme = "synchroniser"
from = [
    "u_control_crossing.config_req",
    "u_control_crossing.status_req",
    "u_control_crossing.u_config_req_sync.q",
    "u_control_crossing.u_status_req_sync.q",
]
reason = "four-phase request and acknowledge, each sampled by a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_control_crossing.config_hold", "u_control_crossing.status_hold"]
reason = "held words, loaded only while their handshake is idle and captured under its synchronized request"

# Reset pins
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through a two-flop synchronizer of its own clock"

# A bank that reads the bin its write port writes, planted in the patched copy
[[fault]]
patch = "tests/cases/faults/bank_collision_read_eco.patch"
fails = "bench"

# Cadence and latency with either rounding rule: the worst of the two workload tests
[[goal]]
figure = "column_cycles_worst_over_cadence"
value = "bench_max_column_cycles - (8 + 256 / bench_coarse_groups)"
max = 0.0

[[goal]]
figure = "latency_cycles_worst_over_limit"
value = "bench_max_latency_cycles - max(28, 20 + 512 / bench_coarse_groups)"
max = 0.0

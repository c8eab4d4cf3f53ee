# Rank-order gray-level matching unit: sign-off settings of both speed grades
# Both grades judge the one build, so the files, memories, scan, crossings and
# planted faults are stated once here.

[vars]
synth = "build/synth"
layout = "build/pnr"

[files]
synth = "$synth/rank_match.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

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

# A bank that reads the bin its write port writes at the same edge
[[fault]]
patch = "tests/cases/faults/bank_collision_read.patch"
fails = "bench"

# A configuration request raised 15 ring edges after its word is loaded
[[fault]]
patch = "tests/cases/faults/config_request_late.patch"
fails = "bench"

# A row that takes a mid-row change of the row length at once
[[fault]]
patch = "tests/cases/faults/row_length_unlatched.patch"
fails = "bench"

# Mutant 91: the configuration request dropped one ring edge after it rises
[[fault]]
patch = "tests/cases/mutant_91_ports/control_crossing.patch"
fails = "bench"

# Rank-order gray-level matching unit: sign-off settings of both releases and both speed grades
# Release 2.4 and its ECO share the memories, scan, crossings and file names.
# Each configuration picks its build's folders, synth and layout, in an
# included build file.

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

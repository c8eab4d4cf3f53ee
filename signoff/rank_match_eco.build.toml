# Rank-order gray-level matching unit: the ECO's build and its planted faults
# The ECO's design reads the patched copy in build/eco/src, so each fault is
# release 2.4's, written again by make eco-faults as a patch of that copy.

[vars]
synth = "build/eco/synth"
layout = "build/eco/pnr"

# A bank that reads the bin its write port writes at the same edge
[[fault]]
patch = "build/eco/faults/bank_collision_read.patch"
fails = "bench"

# A configuration request raised 15 ring edges after its word is loaded
[[fault]]
patch = "build/eco/faults/config_request_late.patch"
fails = "bench"

# A row that takes a mid-row change of the row length at once
[[fault]]
patch = "build/eco/faults/row_length_unlatched.patch"
fails = "bench"

# Mutant 91: the configuration request dropped one ring edge after it rises
[[fault]]
patch = "build/eco/faults/mutant_91_control_crossing.patch"
fails = "bench"

# Rank-order gray-level matching unit: release 2.4's build and its planted faults

[vars]
synth = "build/synth"
layout = "build/pnr"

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

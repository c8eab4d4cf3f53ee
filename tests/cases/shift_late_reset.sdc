# Shift constraints with late reset releases

source constraints/rank_match.shift.sdc

# Release both resets 49 ns after their clock edges
set_input_delay {*}$core_outside -max 49.0 [get_ports rst_n]
set_input_delay {*}$ring_outside -max 49.0 [get_ports ring_rst_n]

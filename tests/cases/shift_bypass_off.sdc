# Shift constraints with the reset bypass off

source constraints/rank_match.shift.sdc

# Hold test mode low, so each reset reaches only its synchronizer
set_case_analysis 0 [get_ports test_mode]

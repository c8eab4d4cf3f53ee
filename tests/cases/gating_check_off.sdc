# Functional constraints without one gating check

source constraints/rank_match.func.sdc

# Disable the pair gate's enable check against its clock
set_disable_timing -from CLK -to GATE [get_cells u_rank_logic.u_pair_gate.u_cell]

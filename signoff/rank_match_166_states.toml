# Rank-order gray-level matching unit: power of the 166 MHz grade in the waiting states
# An analysis configuration, never a release one. Its bench streams one row,
# drains, waits with no column flowing and then holds the core in reset, and
# the power check reads one of its windows: stream, idle or reset.

include = ["signoff/rank_match_166.limits.toml", "signoff/rank_match.power.toml", "signoff/rank_match.common.toml",
           "signoff/rank_match.build.toml", "signoff/rank_match.states.toml"]
name = "rank_match_166_state_$state"
design = "build/power_states/design_166.json"

[[mode]]
name = "func"
sdc = ["constraints/rank_match.func.sdc"]
vars = { SPEED_GRADE = "166" }

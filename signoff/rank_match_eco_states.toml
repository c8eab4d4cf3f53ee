# Rank-order gray-level matching unit, release 2.5: power of the ECO's 133 MHz grade in the waiting states
# An analysis configuration, never a release one, with release 2.4's bench
# windows on the ECO's layout and patched RTL.

include = ["signoff/rank_match.limits.toml", "signoff/rank_match.power.toml", "signoff/rank_match.common.toml",
           "signoff/rank_match_eco.build.toml", "signoff/rank_match.states.toml"]
name = "rank_match_eco_state_$state"
design = "build/power_states/eco/design_133.json"

[[mode]]
name = "func"
sdc = ["constraints/rank_match.func.sdc"]
vars = { SPEED_GRADE = "133" }

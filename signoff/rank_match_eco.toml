# Rank-order gray-level matching unit, release 2.5: sign-off of the ECO at the 133 MHz grade

include = ["signoff/rank_match.limits.toml", "signoff/rank_match.power.toml", "signoff/rank_match.common.toml",
           "signoff/rank_match.grade.toml", "signoff/rank_match_eco.build.toml", "signoff/rank_match_eco.frozen.toml"]
name = "rank_match_eco"
design = "build/eco/src/design.json"

# Rank-order gray-level matching unit, release 2.5: sign-off of the ECO at the 166 MHz grade

include = ["signoff/rank_match_166.limits.toml", "signoff/rank_match.power.toml", "signoff/rank_match.common.toml",
           "signoff/rank_match_166.grade.toml", "signoff/rank_match_eco.build.toml", "signoff/rank_match_eco.frozen.toml"]
name = "rank_match_eco_166"
design = "build/eco/src/design_166.json"

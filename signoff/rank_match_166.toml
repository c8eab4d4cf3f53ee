# Rank-order gray-level matching unit: sign-off of the 166 MHz grade

include = ["signoff/rank_match_166.limits.toml", "signoff/rank_match.power.toml", "signoff/rank_match.common.toml",
           "signoff/rank_match_166.grade.toml", "signoff/rank_match.build.toml"]
name = "rank_match_166"
design = "build/design_166.json"

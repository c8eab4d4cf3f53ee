# Rank-order gray-level matching unit: sign-off of the 133 MHz grade

include = ["signoff/rank_match.limits.toml", "signoff/rank_match.power.toml", "signoff/rank_match.common.toml",
           "signoff/rank_match.grade.toml", "signoff/rank_match.build.toml"]
design = "design.json"

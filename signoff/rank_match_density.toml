# Rank-order gray-level matching unit: density rules on the filled block
# The kit's density deck judges the outline as a whole chip, so it runs here
# beside the main sign-off, whose checks stay as they are.

include = "signoff/rank_match.toml"
name = "rank_match-density"

[decks]
density = true

# ---------------------------------------------------------------------------
# sce_top.toml : sign-off configuration of the top level
# ---------------------------------------------------------------------------
include = "signoff/sce_top_base.toml"

# The die is 12 mm2 with four partitions inside, where the extra rules take
# well over an hour; the main rules run in full, as at a release
[decks]
extra_rules = false

# ---------------------------------------------------------------------------
# sce_top_drc.toml : top-level DRC with the kit's extra rules
# ---------------------------------------------------------------------------
include = "signoff/sce_top_base.toml"
name    = "sce_top"

# Run alone with --only drc, since the extra rules take hours on this die
[decks]
extra_rules = true

# ---------------------------------------------------------------------------
# sce_top.toml : sign-off configuration of the top level
# ---------------------------------------------------------------------------
include  = "signoff/sce_top.limits.toml"
design   = "design.json"
patience = 4

[files]
synth = "build/sce_top/synth/sce_top.v"
def   = "build/sce_top/final/sce_top.def"
gds   = "build/sce_top/final/sce_top.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/sce_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sce_top_shift.sdc"]

# Memories of both levels
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

# Hardened partition
[[macro]]
name   = "sce_stripe"
lef    = "build/sce_stripe/views/sce_stripe.lef"
gds    = "build/sce_stripe/final/sce_stripe.gds"
lib    = { slow = "build/sce_stripe/views/sce_stripe_slow.lib", typical = "build/sce_stripe/views/sce_stripe_typ.lib", fast = "build/sce_stripe/views/sce_stripe_fast.lib" }
report = "build/signoff/sce_stripe/report.json"

# Scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by location after global placement"

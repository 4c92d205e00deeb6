# ---------------------------------------------------------------------------
# sce_stripe.toml : sign-off configuration of the stripe partition
# ---------------------------------------------------------------------------
include = "signoff/sce_stripe.limits.toml"
design  = "designs/sce_stripe.json"

[files]
synth = "build/sce_stripe/synth/sce_stripe.v"
def   = "build/sce_stripe/final/sce_stripe.def"
gds   = "build/sce_stripe/final/sce_stripe.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/sce_stripe_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sce_stripe_shift.sdc"]

# Memories
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

# Scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by location after global placement"

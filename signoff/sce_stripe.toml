# ---------------------------------------------------------------------------
# sce_stripe.toml : sign-off configuration of the stripe partition
# ---------------------------------------------------------------------------
include = "signoff/sce_stripe.limits.toml"
design  = "designs/sce_stripe.json"

# The gate-level runs of the routed partition take over the default time-out
# of 20 minutes a run (first_star and workload in release 2.0's RTL)
patience = 4

[files]
synth = "build/sce_stripe/synth/sce_stripe.v"
def   = "build/sce_stripe/final/sce_stripe.def"
gds   = "build/sce_stripe/final/sce_stripe.gds"

# Port budgets of the partition, counted from the mean clock arrival; each
# hop to the top is one cycle, port flop to port flop
[[timing.port]]
name      = ["pix_data_in*", "pix_valid_in", "pix_line_in", "pix_frame_in", "cfg_*", "bg_*", "edge_*", "rec_*", "med_*", "sta_*"]
modes     = ["func"]
input_ns  = [0.2, 6.0]
output_ns = [0.0, 6.0]

[[timing.port]]
name     = ["pix_rst_n"]
modes    = ["func"]
input_ns = [0.2, 5.0]

[[timing.port]]
name       = ["scan*", "test_mode"]
modes      = ["func"]
input_pct  = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_4"
load_ff = 20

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

# The star RAM lies at the top, but the partition is simulated inside the
# top's bench, which needs the macro's model
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# Partition bench, whose records and medians are compared at the partition's
# own ports, which the top's bench cannot see
[[extra_bench]]
top      = "sce_stripe_tb"
files    = ["tb/sce_tb_scene.sv", "tb/sce_record_rules.sv", "tb/sce_stripe_tb.sv"]
plusargs = ["+test=seams +stripe=0", "+test=seams +stripe=3", "+test=workload +stripe=1",
            "+test=seams +stripe=1 +neighbour_delay=36", "+test=partition_abort +stripe=1"]

# Scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by location after global placement"

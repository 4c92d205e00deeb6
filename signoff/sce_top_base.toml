# ---------------------------------------------------------------------------
# sce_top_base.toml : top-level sign-off settings shared by runs
# ---------------------------------------------------------------------------
include  = "signoff/sce_top.limits.toml"
design   = "design.json"
patience = 4

# The routed top passes through the metal-only trunk stage, which acts only
# where the sign-off reading of the trunk spreads over its target. The flow
# balances the trunk before signal routing, so the stage must change nothing.
# Sign-off refuses a frozen start that equals the final layout, so make
# signoff checks instead that the stage's DEF and netlist equal the routed
# top's (top-trunk-unchanged). A later metal-only change through the stage
# needs a [frozen] section against the routed top again, as release 1.3 had.
[files]
synth = "build/sce_top/synth/sce_top.v"
def   = "build/sce_top/trunk/sce_top.def"
gds   = "build/sce_top/trunk/sce_top.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/sce_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sce_top_shift.sdc"]

# Supply feed. TopMetal2 is the kit's top layer, so the chip reaches the
# block's straps only from its edges. The chip's grid joins the ring's north
# and south lines along their length, and the drop is judged from there, with
# each partition drawing its own sign-off power (p20, 30.6 mW typical).
[power]
macro_mw.sce_stripe = 31.0
# Begin of the generated feed points (scripts/power_sources.py)
sources.VDD = [
  ["TopMetal2", 20.00, 1448.12], ["TopMetal2", 270.00, 1448.12], ["TopMetal2", 520.00, 1448.12], ["TopMetal2", 770.00, 1448.12],
  ["TopMetal2", 1020.00, 1448.12], ["TopMetal2", 1270.00, 1448.12], ["TopMetal2", 1520.00, 1448.12], ["TopMetal2", 1770.00, 1448.12],
  ["TopMetal2", 2020.00, 1448.12], ["TopMetal2", 2270.00, 1448.12], ["TopMetal2", 2520.00, 1448.12], ["TopMetal2", 2770.00, 1448.12],
  ["TopMetal2", 3020.00, 1448.12], ["TopMetal2", 3270.00, 1448.12], ["TopMetal2", 3520.00, 1448.12], ["TopMetal2", 3770.00, 1448.12],
  ["TopMetal2", 4020.00, 1448.12], ["TopMetal2", 4270.00, 1448.12], ["TopMetal2", 4520.00, 1448.12], ["TopMetal2", 4770.00, 1448.12],
  ["TopMetal2", 5020.00, 1448.12], ["TopMetal2", 5270.00, 1448.12], ["TopMetal2", 5520.00, 1448.12], ["TopMetal2", 5770.00, 1448.12],
  ["TopMetal2", 6020.00, 1448.12], ["TopMetal2", 6270.00, 1448.12], ["TopMetal2", 6520.00, 1448.12], ["TopMetal2", 6770.00, 1448.12],
  ["TopMetal2", 7020.00, 1448.12], ["TopMetal2", 7270.00, 1448.12], ["TopMetal2", 20.00, 7.18], ["TopMetal2", 270.00, 7.18],
  ["TopMetal2", 520.00, 7.18], ["TopMetal2", 770.00, 7.18], ["TopMetal2", 1020.00, 7.18], ["TopMetal2", 1270.00, 7.18],
  ["TopMetal2", 1520.00, 7.18], ["TopMetal2", 1770.00, 7.18], ["TopMetal2", 2020.00, 7.18], ["TopMetal2", 2270.00, 7.18],
  ["TopMetal2", 2520.00, 7.18], ["TopMetal2", 2770.00, 7.18], ["TopMetal2", 3020.00, 7.18], ["TopMetal2", 3270.00, 7.18],
  ["TopMetal2", 3520.00, 7.18], ["TopMetal2", 3770.00, 7.18], ["TopMetal2", 4020.00, 7.18], ["TopMetal2", 4270.00, 7.18],
  ["TopMetal2", 4520.00, 7.18], ["TopMetal2", 4770.00, 7.18], ["TopMetal2", 5020.00, 7.18], ["TopMetal2", 5270.00, 7.18],
  ["TopMetal2", 5520.00, 7.18], ["TopMetal2", 5770.00, 7.18], ["TopMetal2", 6020.00, 7.18], ["TopMetal2", 6270.00, 7.18],
  ["TopMetal2", 6520.00, 7.18], ["TopMetal2", 6770.00, 7.18], ["TopMetal2", 7020.00, 7.18], ["TopMetal2", 7270.00, 7.18],
]
sources.VSS = [
  ["TopMetal2", 20.00, 1437.12], ["TopMetal2", 270.00, 1437.12], ["TopMetal2", 520.00, 1437.12], ["TopMetal2", 770.00, 1437.12],
  ["TopMetal2", 1020.00, 1437.12], ["TopMetal2", 1270.00, 1437.12], ["TopMetal2", 1520.00, 1437.12], ["TopMetal2", 1770.00, 1437.12],
  ["TopMetal2", 2020.00, 1437.12], ["TopMetal2", 2270.00, 1437.12], ["TopMetal2", 2520.00, 1437.12], ["TopMetal2", 2770.00, 1437.12],
  ["TopMetal2", 3020.00, 1437.12], ["TopMetal2", 3270.00, 1437.12], ["TopMetal2", 3520.00, 1437.12], ["TopMetal2", 3770.00, 1437.12],
  ["TopMetal2", 4020.00, 1437.12], ["TopMetal2", 4270.00, 1437.12], ["TopMetal2", 4520.00, 1437.12], ["TopMetal2", 4770.00, 1437.12],
  ["TopMetal2", 5020.00, 1437.12], ["TopMetal2", 5270.00, 1437.12], ["TopMetal2", 5520.00, 1437.12], ["TopMetal2", 5770.00, 1437.12],
  ["TopMetal2", 6020.00, 1437.12], ["TopMetal2", 6270.00, 1437.12], ["TopMetal2", 6520.00, 1437.12], ["TopMetal2", 6770.00, 1437.12],
  ["TopMetal2", 7020.00, 1437.12], ["TopMetal2", 7270.00, 1437.12], ["TopMetal2", 20.00, 18.18], ["TopMetal2", 270.00, 18.18],
  ["TopMetal2", 520.00, 18.18], ["TopMetal2", 770.00, 18.18], ["TopMetal2", 1020.00, 18.18], ["TopMetal2", 1270.00, 18.18],
  ["TopMetal2", 1520.00, 18.18], ["TopMetal2", 1770.00, 18.18], ["TopMetal2", 2020.00, 18.18], ["TopMetal2", 2270.00, 18.18],
  ["TopMetal2", 2520.00, 18.18], ["TopMetal2", 2770.00, 18.18], ["TopMetal2", 3020.00, 18.18], ["TopMetal2", 3270.00, 18.18],
  ["TopMetal2", 3520.00, 18.18], ["TopMetal2", 3770.00, 18.18], ["TopMetal2", 4020.00, 18.18], ["TopMetal2", 4270.00, 18.18],
  ["TopMetal2", 4520.00, 18.18], ["TopMetal2", 4770.00, 18.18], ["TopMetal2", 5020.00, 18.18], ["TopMetal2", 5270.00, 18.18],
  ["TopMetal2", 5520.00, 18.18], ["TopMetal2", 5770.00, 18.18], ["TopMetal2", 6020.00, 18.18], ["TopMetal2", 6270.00, 18.18],
  ["TopMetal2", 6520.00, 18.18], ["TopMetal2", 6770.00, 18.18], ["TopMetal2", 7020.00, 18.18], ["TopMetal2", 7270.00, 18.18],
]
# End of the generated feed points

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
report = "build/signoff_runs/stripe_full/report.json"

# Scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by location after global placement"

# APB inputs that carry no defined function
[[allow]]
what   = "unread_input"
names  = [
  "apb_penable_in", "apb_paddr_in[0]", "apb_paddr_in[1]",
  "apb_pwdata_in[12]", "apb_pwdata_in[13]", "apb_pwdata_in[14]", "apb_pwdata_in[15]", "apb_pwdata_in[16]",
  "apb_pwdata_in[17]", "apb_pwdata_in[18]", "apb_pwdata_in[19]", "apb_pwdata_in[20]", "apb_pwdata_in[21]",
  "apb_pwdata_in[22]", "apb_pwdata_in[23]", "apb_pwdata_in[24]", "apb_pwdata_in[25]", "apb_pwdata_in[26]",
  "apb_pwdata_in[27]", "apb_pwdata_in[28]", "apb_pwdata_in[29]", "apb_pwdata_in[30]", "apb_pwdata_in[31]",
]
reason = "Every transfer completes in its first access cycle and a write takes effect at the end of the setup phase, so PENABLE is not needed. Registers are decoded on PADDR[11:2] and hold no field above PWDATA[11]."

# Clock crossings, all inside the APB synchroniser unit and the reset unit
[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_sync.cfg_request", "u_apb_sync.status_seen"]
reason = "toggle request and acknowledge of the configuration and status handshakes, APB side, each into its own two-flop synchroniser on pix_clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_sync.cfg_seen", "u_apb_sync.status_request"]
reason = "toggle acknowledge and request of the configuration and status handshakes, pixel side, each into its own two-flop synchroniser on apb_clk"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_sync.cfg_hold"]
reason = "configuration word without a reset, loaded at the edge that toggles the request and held until the acknowledge, captured through a clock gate opened by the synchronised request. An APB reset leaves it unchanged, so the pixel side never captures a partly cleared word"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_sync.status_hold", "u_apb_sync.event_hold"]
reason = "status snapshot and events without a reset, loaded at the edge that toggles the request and held until the acknowledge, captured through a clock gate and an enable opened by the synchronised request and closed by the pixel-active flag. A pixel reset leaves them unchanged, so the APB side never captures a partly cleared snapshot"

[[crossing]]
scheme = "reset"
from   = ["u_resets.u_pix_reset_sync.data_out"]
modes  = ["func"]
reason = "the synchronised pixel reset clears the pixel-active synchroniser of the APB side asynchronously, so the APB side sees a pixel reset of any length. It clears no register that the APB side captures, because the held status and events have no reset and the status request crosses through its own synchroniser"

[[crossing]]
scheme = "reset"
from   = ["pix_rst_n", "apb_rst_n"]
modes  = ["func"]
reason = "asynchronous reset inputs, asserted at once and released through a two-flop reset synchroniser in their own domain"


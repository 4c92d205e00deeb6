# ---------------------------------------------------------------------------
# layout_hooks.tcl : laypnr options beyond OpenROAD's commands
# ---------------------------------------------------------------------------

# laypnr leaves the nets of ports under case analysis unbuffered unless asked,
# and scan_en and test_mode switch in shift
set repair_design_options {-case_ports}

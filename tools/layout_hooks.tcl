# ---------------------------------------------------------------------------
# layout_hooks.tcl : laypnr options beyond OpenROAD's commands
# ---------------------------------------------------------------------------

# laypnr leaves the nets of ports under case analysis unbuffered unless asked,
# and scan_en and test_mode switch in shift
set repair_design_options {-case_ports}

# The trunk is routed alone with every other signal net held as a special
# net, and laypnr names each of those nets in one warning (DRT-9828), which
# ran to 600 kB a call
suppress_message DRT 9828

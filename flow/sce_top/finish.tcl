# ---------------------------------------------------------------------------
# finish.tcl : sce_top fill, final checks, DEF and netlist
# ---------------------------------------------------------------------------
source [file join [file dirname [info script]] settings.tcl]
source $repo_root/flow/common/checks.tcl
source $repo_root/flow/sce_top/back_end.tcl
source $repo_root/flow/sce_top/def_vias.tcl
set_thread_count $back_end_threads
set reports  $build_dir/reports
set final    $build_dir/final
set stage_db $build_dir/8_final.odb
file mkdir $final

read_top $build_dir/7_route.odb
read_built_constraints

# ---------------------------------------------------------------------------
# Fill
# ---------------------------------------------------------------------------
# Plain fill only, because the decap cells break M1.b next to some cells
filler_placement $fill_cells
global_connect
check_placement -verbose
set fillers [llength [lsearch -all -glob [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}] sg13g2_fill_*]]
puts "fill: $fillers cells"

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
puts "wiring: [check_wiring] faults"
puts "antenna: [check_antennas -report_file $reports/final_antenna.rpt] nets over the rule"
check_macros $partition_halo
check_supplies {VDD VSS}
check_constrained

# ---------------------------------------------------------------------------
# Outputs
# ---------------------------------------------------------------------------
# Written ahead of extraction, which drops the router's patches
write_db $stage_db
write_def_with_via_shapes $final/sce_top.def
write_verilog -remove_cells {sg13g2_fill_*} $final/sce_top.v

# ---------------------------------------------------------------------------
# Final timing
# ---------------------------------------------------------------------------
set rcx_rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $rcx_rules
report_stage_timing final
report_tree $reports/final_tree.rpt
report_design_area

# ---------------------------------------------------------------------------
# fix.tcl : sce_top on the fixed partition, checked and written again
# ---------------------------------------------------------------------------
source [file join [file dirname [info script]] settings.tcl]
source $repo_root/flow/common/checks.tcl
source $repo_root/flow/sce_top/back_end.tcl
source $repo_root/flow/sce_top/def_vias.tcl
set_thread_count $back_end_threads
set reports $build_dir/reports
set fixed   $build_dir/fixed
set stage_db $build_dir/9_fix.odb
file mkdir $fixed

# The routed top of the base is read from its DEF with the fixed partition's
# abstract and timing views, so that nothing of the base's database is taken
# over unseen
foreach lef [kit_lefs] {
  read_lef $lef
}
read_lef $stripe_lef
define_corners slow fast
foreach corner {slow fast} {
  foreach lib [kit_liberty $corner] {
    read_liberty -corner $corner $lib
  }
  read_liberty -corner $corner $stripe_views/sce_stripe_$corner.lib
}
read_def $build_dir/final/sce_top.def
read_wire_values
set_routing_layers -signal $routing_layers -clock $routing_layers
read_built_constraints

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
check_placement -verbose
puts "wiring: [check_wiring] faults"
puts "antenna: [check_antennas -report_file $reports/fixed_antenna.rpt] nets over the rule"
check_macros $partition_halo
check_supplies {VDD VSS}
check_constrained

write_db $stage_db
write_def_with_via_shapes $fixed/sce_top.def
write_verilog -remove_cells {sg13g2_fill_*} $fixed/sce_top.v

# ---------------------------------------------------------------------------
# Timing on the fixed partition's views
# ---------------------------------------------------------------------------
set rcx_rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $rcx_rules
report_stage_timing fixed

# ---------------------------------------------------------------------------
# groute.tcl : sce_stripe global route, timing and antenna repair
# ---------------------------------------------------------------------------

set here [file dirname [info script]]
source $here/../common/kit.tcl
source $here/../common/checks.tcl
source $here/settings.tcl
source $here/back_end.tcl
if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)
}

set build     $::env(BUILD)
set reports   $build/reports
set stage_db  $build/6_groute.odb
set_thread_count $back_end_threads

read_kit {slow fast}
read_db $build/5_cts.odb
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
read_wire_values

set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_dont_use $dont_use_cells

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------

global_route -congestion_report_file $reports/groute_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage_timing groute_first

# ---------------------------------------------------------------------------
# Repair on global routes
# ---------------------------------------------------------------------------

global_route -start_incremental
repair_design {*}$repair_design_options
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/groute_congestion_repaired.rpt
estimate_parasitics -global_routing

# ---------------------------------------------------------------------------
# Antennas
# ---------------------------------------------------------------------------

repair_antennas sg13g2_antennanp -ratio_margin $antenna_margin
detailed_placement
check_placement -verbose
global_connect
puts "antenna: [check_antennas -report_file $reports/groute_antenna.rpt] nets over the rule after repair"

# ---------------------------------------------------------------------------
# Checks and reports
# ---------------------------------------------------------------------------

set input [open $reports/groute_congestion_repaired.rpt]
set overflow [regexp -all {violation type} [read $input]]
close $input
puts "global route: $overflow gcell edges over the adjusted capacity"
check_constrained
check_supplies {VDD VSS}
report_stage_timing groute
report_tree $reports/groute_tree.rpt

write_db $stage_db

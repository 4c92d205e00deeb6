# ---------------------------------------------------------------------------
# cts.tcl : sce_stripe clock tree and repair at two corners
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
set stage_db  $build/5_cts.odb
file mkdir $reports
set_thread_count $back_end_threads

read_kit {slow fast}
read_db $build/4_place.odb
read_constraints $::env(SDC)
read_wire_values

set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_dont_use $dont_use_cells

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

clock_tree_synthesis -sink_clustering_size $cts_cluster_size -max_slew $cts_max_slew -max_skew $cts_max_skew
detailed_placement
check_placement -verbose

# The port budgets count from the mean register arrival, which exists only
# now, so the constraints are read again with the tree in place
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_tree $reports/cts_tree.rpt
puts "clock tree built: [exec grep -E {^(insertion|skew)} $reports/cts_tree.rpt | tr \n { }]"

# ---------------------------------------------------------------------------
# Setup and hold repair
# ---------------------------------------------------------------------------

repair_timing -setup -setup_margin $setup_margin
detailed_placement
estimate_parasitics -placement

# The margin covers the SRAM input pins, whose hold needs about 0.1 ns more
# than the tables show
set area_before_hold [standard_cell_area]
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement
set area_after_hold [standard_cell_area]

set hold_share [expr {($area_after_hold - $area_before_hold) / $area_before_hold}]
set out [open $reports/cts_hold_area.rpt w]
puts $out [format "%-28s %12.1f um2" "cell area before hold" $area_before_hold]
puts $out [format "%-28s %12.1f um2" "cell area after hold" $area_after_hold]
puts $out [format "%-28s %12.2f %%" "hold cells share" [expr {100.0 * $hold_share}]]
close $out
puts [format "hold cells: %.1f um2, %.2f%% of the cell area" [expr {$area_after_hold - $area_before_hold}] [expr {100.0 * $hold_share}]]
if {$hold_share > $hold_area_limit} {
  flow_fail "hold cells take [format %.1f [expr {100.0 * $hold_share}]]% of the cell area"
}

global_connect

# ---------------------------------------------------------------------------
# Checks and reports
# ---------------------------------------------------------------------------

check_constrained
check_supplies {VDD VSS}
report_tree $reports/cts_tree_repaired.rpt
report_stage_timing cts

write_db $stage_db

# ---------------------------------------------------------------------------
# droute.tcl : sce_top detailed route, antenna rounds and trunk trim
# ---------------------------------------------------------------------------
source [file join [file dirname [info script]] settings.tcl]
source $repo_root/flow/common/checks.tcl
source $repo_root/flow/sce_top/back_end.tcl
source $repo_root/flow/sce_top/def_vias.tcl
if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)
}
set_thread_count $back_end_threads
set reports  $build_dir/reports
set stage_db $build_dir/7_route.odb

read_top $build_dir/6_groute.odb
read_built_constraints

set rcx_rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
set_extraction_rules_file $rcx_rules

# ---------------------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------------------
set route_options [list -bottom_routing_layer $route_bottom -top_routing_layer $route_top]
detailed_route {*}$route_options -output_drc $reports/route_drc.rpt -verbose 1

# ---------------------------------------------------------------------------
# Antennas on the detailed routes
# ---------------------------------------------------------------------------
# The global-route repair sees only the guides, so the long corridor runs of
# the real wires are repaired here and routed again
for {set round 1} {$round <= $antenna_rounds} {incr round} {
  set nets [check_antennas]
  puts "antenna: round $round, $nets nets over the rule"
  if {!$nets} break
  repair_antennas $antenna_cell -ratio_margin $antenna_margin
  detailed_route {*}$route_options -output_drc $reports/route_drc.rpt -verbose 1
}

# ---------------------------------------------------------------------------
# Clock trunk on the routed wires
# ---------------------------------------------------------------------------
# The router moves some trunk wires to make way for the signals, and the
# trial route ahead of it does not foresee every neighbour, so the trunk is
# read again here. Where its slow spread is over the aim, the cells of each
# branch take sizes that fit where they stand, and their nets are routed again.
source $repo_root/flow/sce_top/trunk_reading.tcl
proc routed_trunk_state {label} {
  set def $::trunk_dir/$label.def
  write_def_with_via_shapes $def
  extract_trunk $def $label
  file delete $def
  return [trunk_state]
}
set state [routed_trunk_state routed]
set routed_state $state
print_state "routed top" $state
if {[dict get $state slow_spread] > $clock_trunk_balance_aim_ns} {
  lassign [size_branches $state 1] changed predicted
  if {[dict size $changed]} {
    puts "trunk balance: routed top, [join [lmap {name cell} $changed {format "%s %s" $name $cell}] {, }]"
    print_state "routed top, on the wires before the change" $predicted
    unroute_cells [dict keys $changed]
    detailed_route {*}$route_options -output_drc $reports/route_drc.rpt -verbose 1
    set state [routed_trunk_state trimmed]
    print_state "routed top, trimmed and routed again" $state
  }
}
write_trunk_table $reports/trunk_routed.tsv {routed_ns trimmed_ns} $routed_state $state
if {[dict get $state slow_spread] > $clock_pin_spread_ns} {
  flow_fail [format "trunk balance: slow spread %.3f ns on the routed top, over %.3f ns" \
    [dict get $state slow_spread] $clock_pin_spread_ns]
}

# ---------------------------------------------------------------------------
# Repair on extracted wires
# ---------------------------------------------------------------------------
# The global-route estimate misses long wires that run round the star RAM
# or along the corridor, where a single buffer can break the slew limit once
# the route is real. The placement's repair options apply here too, since
# without them a 1,750 um corridor wire of the test_mode tree kept 1.41 ns.
set_max_transition $routed_max_slew [current_design]
repair_routed_timing -hold_margin $hold_margin_routed -extract_args [list -ext_model_file $rcx_rules] \
  -design_args [list {*}$repair_design_options -slew_margin $slew_margin] -route_args $route_options

set markers [finish_route]
puts "detailed route: $markers markers left"

global_connect
puts "antenna: [check_antennas -report_file $reports/route_antenna.rpt] nets over the rule"
puts "wiring: [check_wiring] faults"
check_supplies {VDD VSS}

# Written ahead of extraction, which drops the router's patches
write_db $stage_db

# ---------------------------------------------------------------------------
# Timing on extracted wires
# ---------------------------------------------------------------------------
extract_parasitics -for_timing -ext_model_file $rcx_rules
check_constrained
report_stage_timing route
report_tree $reports/route_tree.rpt

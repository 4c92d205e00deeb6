# ---------------------------------------------------------------------------
# droute.tcl : sce_stripe detailed route and routed timing repair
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
set stage_db  $build/7_route.odb
set_thread_count $back_end_threads

read_kit {slow fast}
read_db $build/6_groute.odb
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
read_wire_values
set_dont_use $dont_use_cells

set rcx_rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
set_extraction_rules_file $rcx_rules

# ---------------------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------------------

# The SRAMs carry wide Metal1 at their outline, where the kit's rule M1.e
# wants 0.22 um and the LEF only the plain 0.18 um, so a wire on the first
# Metal1 track beside an SRAM broke M1.e. A Metal1 obstruction 0.10 um
# round each SRAM keeps that track free.
set sram_keep_out [ord::microns_to_dbu 0.10]
set metal1 [[ord::get_db_tech] findLayer Metal1]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  odb::dbObstruction_create [ord::get_db_block] $metal1 \
    [expr {[$box xMin] - $sram_keep_out}] [expr {[$box yMin] - $sram_keep_out}] \
    [expr {[$box xMax] + $sram_keep_out}] [expr {[$box yMax] + $sram_keep_out}]
}

set route_options [list -bottom_routing_layer $route_bottom -top_routing_layer $route_top]
detailed_route {*}$route_options -output_drc $reports/route_drc.rpt -verbose 1

# ---------------------------------------------------------------------------
# Antennas on the detailed routes
# ---------------------------------------------------------------------------

# The global-route repair sees only the guides, so the long Metal3 and Metal4
# runs of the real wires are repaired here and routed again
for {set round 1} {$round <= $antenna_rounds} {incr round} {
  set nets [check_antennas]
  puts "antenna: round $round, $nets nets over the rule"
  if {!$nets} break
  # A bridge that the router takes out again leaves the same net over the
  # rule round after round, so rounds after the first place diodes
  if {$round == 1} {
    repair_antennas sg13g2_antennanp -ratio_margin $antenna_margin
  } else {
    repair_antennas sg13g2_antennanp -ratio_margin $antenna_margin -diode_only
  }
  detailed_route {*}$route_options -output_drc $reports/route_drc.rpt -verbose 1
}

# ---------------------------------------------------------------------------
# Hold on extracted wires
# ---------------------------------------------------------------------------

# The detailed routes took the accumulator SRAMs' data inputs from 0.100 ns
# of hold at global route to 0.022 ns, and the flat top then read -0.011 ns
# there, so hold is repaired again on the extracted wires
repair_routed_timing -hold_margin $hold_margin -extract_args [list -ext_model_file $rcx_rules] \
  -route_args $route_options

set markers [finish_route]
puts "detailed route: $markers markers left"

global_connect
puts "antenna: [check_antennas -report_file $reports/route_antenna.rpt] nets over the rule"
puts "wiring: [check_wiring] faults"
check_supplies {VDD VSS}

# The database is written ahead of extraction, which drops the router's patches
write_db $stage_db

# ---------------------------------------------------------------------------
# Timing on extracted wires
# ---------------------------------------------------------------------------

extract_parasitics -for_timing -ext_model_file $rcx_rules
check_constrained
report_stage_timing route
report_tree $reports/route_tree.rpt

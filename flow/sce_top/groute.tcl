# ---------------------------------------------------------------------------
# groute.tcl : sce_top partition antennas, trunk, global route and repair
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
set stage_db $build_dir/6_groute.odb

read_top $build_dir/5_cts.odb
read_built_constraints
foreach {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Partition antennas
# ---------------------------------------------------------------------------
# The partition's abstract states no diode of its own, and the kit's antenna
# deck counts a driver that only a higher metal joins, so a net across the
# partition's edge can break the rule unseen. A diode is placed beside each
# partition input and beside each gate that a partition output drives. The
# pixel inputs are left out, because they run about 20 um from their port
# and the nearest rows lie 1.2 mm away in the corridor.
set diode_master [[ord::get_db] findMaster $antenna_cell]
set diodes 0

proc place_diode {net x y} {
  set inst [odb::dbInst_create $::block $::diode_master partition_diode_$::diodes]
  incr ::diodes
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
}

foreach partition [$block getInsts] {
  if {[[$partition getMaster] getName] ne "sce_stripe"} continue
  set bottom [ord::dbu_to_microns [[$partition getBBox] yMin]]
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set pin_x [ord::dbu_to_microns [[$iterm getBBox] xMin]]
    set pin_y [ord::dbu_to_microns [[$iterm getBBox] yMin]]
    if {$pin_y > $bottom + 1.0} continue
    if {[$iterm isInputSignal]} {
      place_diode $net $pin_x [expr {$bottom - 8.0}]
      continue
    }
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {$inst eq $partition || ![$load isInputSignal] || [[$inst getMaster] isBlock]} continue
      lassign [$inst getLocation] x y
      place_diode $net [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
    }
  }
}
detailed_placement
check_placement -verbose
global_connect
puts "antenna: $diodes diodes beside the partition pins"

# ---------------------------------------------------------------------------
# Clock trunk
# ---------------------------------------------------------------------------
source $repo_root/flow/sce_top/trunk_balance.tcl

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

repair_design {*}$repair_design_options -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/groute_congestion_repaired.rpt
estimate_parasitics -global_routing

# ---------------------------------------------------------------------------
# Antennas
# ---------------------------------------------------------------------------
repair_antennas $antenna_cell -ratio_margin $antenna_margin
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

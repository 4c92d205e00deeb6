# ---------------------------------------------------------------------------
# place.tcl : sce_stripe placement, scan stitching and placed timing
# ---------------------------------------------------------------------------

set here [file dirname [info script]]
source $here/../common/kit.tcl
source $here/../common/checks.tcl
source $here/settings.tcl
if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)
}

set build     $::env(BUILD)
set reports   $build/reports
set stage_db  $build/4_place.odb
file mkdir $reports
set_thread_count $threads

read_kit slow
read_db $build/3_pdn.odb
read_constraints $::env(SDC)
read_wire_values

set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_dont_use $dont_use_cells

# ---------------------------------------------------------------------------
# First placement and scan chains
# ---------------------------------------------------------------------------

global_placement -density $place_density
source $here/scan_stitch.tcl

# ---------------------------------------------------------------------------
# Timing-driven placement
# ---------------------------------------------------------------------------

# Incremental, so that the chain order taken from the first placement stays short
global_placement -density $place_density -timing_driven -routability_driven -incremental
estimate_parasitics -placement

# Every port that switches gets its own buffer at the pin
buffer_ports

# The scan enable and test mode are constants under case analysis in this
# mode, but they switch in shift and must get their buffer trees here
repair_design {*}$repair_design_options
repair_tie_fanout -separation 5 sg13g2_tielo/L_LO
repair_tie_fanout -separation 5 sg13g2_tiehi/L_HI

detailed_placement
check_placement -verbose

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------

set spare_clock_net [[ord::get_db_block] findNet [get_full_name [get_nets -of_objects [get_ports $clock_pin]]]]
source $here/../common/spares.tcl
estimate_parasitics -placement

# Pin swaps stay allowed: the misses are deep logic in the region path, where
# putting the late input on the fast pin is worth most, and the equivalence
# check proves swapped pins without hints
repair_timing -setup
detailed_placement
check_placement -verbose
optimize_mirroring
estimate_parasitics -placement

global_connect

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

check_constrained
check_macros $macro_halo
check_supplies {VDD VSS}

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

report_worst_slack -max -digits 3 > $reports/place_wns.rpt
report_wns -digits 3 >> $reports/place_wns.rpt
report_tns -digits 3 >> $reports/place_wns.rpt
report_worst_slack -min -digits 3 >> $reports/place_wns.rpt
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -fields {slew cap fanout} \
  -digits 3 > $reports/place_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt
report_design_area > $reports/place_area.rpt

# Worst setup slack of the endpoints of each unit, by the unit's instance name
set worst {}
set endpoints [concat [all_registers -data_pins] [all_outputs]]
foreach cell [get_cells *] {
  if {[get_property $cell is_macro]} {
    lappend endpoints {*}[get_pins -of_objects $cell -filter "direction == input"]
  }
}
foreach pin $endpoints {
  set slack [get_property $pin slack_max]
  if {$slack eq "" || $slack > 1e20} continue
  set name [get_full_name $pin]
  set parts [split [lindex [split $name /] 0] .]
  set unit $design
  if {[llength $parts] > 1} {
    set unit [lindex $parts 0]
    if {[llength $parts] > 2 && [string match u_* [lindex $parts 1]]} {
      set unit [join [lrange $parts 0 1] .]
    }
  }
  if {![dict exists $worst $unit] || $slack < [lindex [dict get $worst $unit] 0]} {
    dict set worst $unit [list $slack $name]
  }
}
set out [open $reports/place_units.rpt w]
puts $out [format "%-36s %8s  %s" unit slack endpoint]
foreach entry [lsort -real -index 1 [lmap {unit value} $worst {list $unit {*}$value}]] {
  lassign $entry unit slack name
  puts $out [format "%-36s %8.3f  %s" $unit $slack $name]
}
close $out

write_db $stage_db
source $here/../sce_top/def_vias.tcl
write_def_with_via_shapes $build/4_place.def
write_verilog $build/4_place.v

# ---------------------------------------------------------------------------
# route_check.tcl : global routes and wire timing of the placed top
# ---------------------------------------------------------------------------
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

foreach lib [kit_liberty slow] {
  read_liberty $lib
}
read_liberty $build_dir/sce_stripe_slow_clock_pin.lib
read_db $build_dir/4_place.odb
read_sdc $top_sdc
read_wire_values

set_routing_layers -signal $routing_layers -clock $routing_layers
global_route -congestion_report_file $build_dir/congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing

report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3
report_worst_slack -max -digits 3
report_tns -digits 3
puts [format "routed: WNS %.3f ns, TNS %.3f ns on global-route wires" \
  [sta::worst_slack -max] [sta::total_negative_slack -max]]

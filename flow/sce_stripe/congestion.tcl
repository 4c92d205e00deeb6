# ---------------------------------------------------------------------------
# congestion.tcl : sce_stripe global routing estimate of the placement
# ---------------------------------------------------------------------------

set here [file dirname [info script]]
source $here/../common/kit.tcl
source $here/settings.tcl

set build   $::env(BUILD)
set reports $build/reports
set_thread_count $threads

read_kit slow
read_db $build/4_place.odb

set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

# The clock has no tree yet, so this routes it as one net among the others
global_route -congestion_report_file $reports/place_congestion.rpt -allow_congestion -verbose

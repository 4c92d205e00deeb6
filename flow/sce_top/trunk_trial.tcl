# ---------------------------------------------------------------------------
# trunk_trial.tcl : trial signal route around the routed trunk
# ---------------------------------------------------------------------------
# Run by trunk_balance.tcl in a process of its own on a saved copy, so that
# the trunk can be read with the neighbours that signal routing brings.
source [file join [file dirname [info script]] settings.tcl]
source $repo_root/flow/common/checks.tcl
source $repo_root/flow/sce_top/back_end.tcl
source $repo_root/flow/sce_top/def_vias.tcl
if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)
}
set_thread_count $threads

read_top $::env(SCE_TRUNK_TRIAL_DB)
foreach {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

global_route -allow_congestion
detailed_route -bottom_routing_layer $route_bottom -top_routing_layer $route_top -verbose 0
write_def_with_via_shapes $::env(SCE_TRUNK_TRIAL_DEF)

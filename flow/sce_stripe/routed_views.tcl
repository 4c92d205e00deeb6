# ---------------------------------------------------------------------------
# routed_views.tcl : sce_stripe routed abstract and timing view, one corner
# ---------------------------------------------------------------------------

set here [file dirname [info script]]
source $here/../common/kit.tcl
source $here/../common/checks.tcl
source $here/settings.tcl

set build    $::env(BUILD)
set views    $build/views
if {[info exists ::env(VIEWS)]} {
  set views $::env(VIEWS)
}
set corner   $::env(CORNER)
set stage_db $::env(STAGE_DB)
file mkdir $views
set_thread_count $back_end_threads

# One corner a session, so that the fast view keeps its own clock-to-output
read_kit $corner
read_db $stage_db

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  write_def $views/$design.def
}

# No port drivers, since the top's repeaters drive the partition's pins and
# a driver here would be counted twice
set ::sce_no_port_drivers 1
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
read_wire_values

set rcx_rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $rcx_rules
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
puts "view: ${design}_$corner.lib written from the routed design"

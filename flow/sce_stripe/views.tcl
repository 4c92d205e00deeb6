# ---------------------------------------------------------------------------
# views.tcl : sce_stripe abstract and timing view of one corner
# ---------------------------------------------------------------------------

set here [file dirname [info script]]
source $here/../common/kit.tcl
source $here/../common/checks.tcl
source $here/settings.tcl

set build    $::env(BUILD)
set views    $build/views
set corner   $::env(CORNER)
set stage_db $::env(STAGE_DB)
file mkdir $views
set_thread_count $threads

# One corner a session, so that the fast view keeps its own clock-to-output
read_kit $corner
read_db $stage_db

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  write_def $views/$design.def
}

if {[info exists ::env(SDC)]} {
  # The view is written without port drivers, since the top's repeaters drive
  # the partition's pins and a driver here would be counted twice
  set ::sce_no_port_drivers 1
  read_constraints $::env(SDC)
  read_wire_values
  estimate_parasitics -placement
  write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
}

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
set spef     $::env(SPEF)
file mkdir $views
set_thread_count 4

# One corner a session, so that the fast view keeps its own clock-to-output
read_kit $corner
read_db $stage_db

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  write_def $views/$design.def
}

# The corner's parasitics as sign-off reads them, with the kit's nominal
# capacitance scaled to the corner. The file is read again after the
# constraints, because the arrival that they ask for keeps each net's
# reduced model from the first reading.
set input [open $spef]
set header [read $input 4096]
close $input
if {![regexp -line {^\*C_UNIT (\S+) PF} $header -> capacitance_scale]} {
  flow_fail "no capacitance unit in [file tail $spef]"
}
read_spef $spef

# No port drivers, since the top's repeaters drive the partition's pins and
# a driver here would be counted twice
set ::sce_no_port_drivers 1
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $spef

write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
puts "view: ${design}_$corner.lib written from [file tail $spef] (capacitance x$capacitance_scale)"

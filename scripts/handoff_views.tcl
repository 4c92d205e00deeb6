# ---------------------------------------------------------------------------
# handoff_views.tcl : abstract, timing model and netlists of one level
# ---------------------------------------------------------------------------

set here [file dirname [info script]]
source $here/../flow/common/kit.tcl
source $here/../flow/common/checks.tcl

set design   $::env(HANDOFF_DESIGN)
set corner   $::env(HANDOFF_CORNER)
set stage_db $::env(HANDOFF_DB)
set sdc      $::env(HANDOFF_SDC)
set out      $::env(HANDOFF_OUT)
set spef     $::env(HANDOFF_SPEF)
file mkdir $out
set_thread_count 4

# ---------------------------------------------------------------------------
# Design at one corner
# ---------------------------------------------------------------------------

# One corner a session, so that the fast model keeps its own clock-to-output
read_kit $corner
if {[info exists ::env(HANDOFF_PARTITION_LIB)]} {
  read_liberty $::env(HANDOFF_PARTITION_LIB)
}
read_db $stage_db

# ---------------------------------------------------------------------------
# Abstract and netlists
# ---------------------------------------------------------------------------

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
  write_verilog -remove_cells {sg13g2_fill_*} $out/$design.v
  write_verilog -include_pwr_gnd -remove_cells {sg13g2_fill_*} $out/${design}_supplies.v
}

# ---------------------------------------------------------------------------
# Timing model
# ---------------------------------------------------------------------------

# The corner's SPEF of the sign-off run, read again after the constraints,
# because the arrival that they ask for keeps each net's reduced model from
# the first reading. The SDC carries no driving cell, because
# write_timing_model would count a driver on the clock port into every arc.
set input [open $spef]
set header [read $input 4096]
close $input
if {![regexp -line {^\*C_UNIT (\S+) PF} $header -> capacitance_scale]} {
  flow_fail "no capacitance unit in [file tail $spef]"
}
read_spef $spef

set ::sce_no_port_drivers 1
set ::clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]
read_spef $spef

write_timing_model -library_name ${design}_$corner $out/${design}_$corner.lib
puts "handoff: ${design}_$corner.lib written from [file tail $spef] (capacitance x$capacitance_scale)"

# ---------------------------------------------------------------------------
# finish.tcl : sce_stripe fill, final checks, DEF and netlist
# ---------------------------------------------------------------------------

set here [file dirname [info script]]
source $here/../common/kit.tcl
source $here/../common/checks.tcl
source $here/settings.tcl
source $here/back_end.tcl
source $here/../sce_top/def_vias.tcl

set build     $::env(BUILD)
set reports   $build/reports
set final     $build/final
set stage_db  $build/8_final.odb
file mkdir $final
set_thread_count $back_end_threads

read_kit {slow fast}
read_db $build/7_route.odb
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
read_wire_values

# ---------------------------------------------------------------------------
# Fill
# ---------------------------------------------------------------------------

# Plain fill only, because the decap cells break M1.b next to some cells
filler_placement $fill_cells
global_connect
check_placement -verbose
set fillers [llength [lsearch -all -glob [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}] sg13g2_fill_*]]
puts "fill: $fillers cells"

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

puts "wiring: [check_wiring] faults"
puts "antenna: [check_antennas -report_file $reports/final_antenna.rpt] nets over the rule"
check_macros $macro_halo
check_supplies {VDD VSS}

# ---------------------------------------------------------------------------
# Outputs
# ---------------------------------------------------------------------------

# Written ahead of extraction, which drops the router's patches
write_db $stage_db
write_def_with_via_shapes $final/$design.def
write_verilog -remove_cells {sg13g2_fill_*} $final/$design.v

# ---------------------------------------------------------------------------
# Final timing
# ---------------------------------------------------------------------------

set rcx_rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $rcx_rules
report_stage_timing final
check_constrained
report_tree $reports/final_tree.rpt
report_design_area

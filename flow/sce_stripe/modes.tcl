# ---------------------------------------------------------------------------
# modes.tcl : sce_stripe constraints of every mode on the placed design
# ---------------------------------------------------------------------------

set here [file dirname [info script]]
source $here/../common/kit.tcl
source $here/../common/checks.tcl
source $here/settings.tcl

set build    $::env(BUILD)
set stage_db $build/4_place.odb
set reports  $build/reports
set mode     $::env(MODE)
set_thread_count $threads

read_kit slow
read_db $stage_db
read_constraints constraints/${design}_$mode.sdc
read_wire_values
estimate_parasitics -placement

check_constrained
report_worst_slack -max -digits 3 > $reports/place_${mode}_slack.rpt
report_worst_slack -min -digits 3 >> $reports/place_${mode}_slack.rpt
report_tns -digits 3 >> $reports/place_${mode}_slack.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 >> $reports/place_${mode}_slack.rpt

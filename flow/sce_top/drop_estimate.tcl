# ---------------------------------------------------------------------------
# drop_estimate.tcl : static supply drop of the placed top
# ---------------------------------------------------------------------------
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

foreach lib [kit_liberty typ] {
  read_liberty $lib
}
read_liberty $build_dir/sce_stripe_slow_clock_pin.lib
read_db $build_dir/4_place.odb
read_sdc $top_sdc
read_wire_values
set_propagated_clock [get_clocks pix_clk]
estimate_parasitics -placement

# Activity stands in for the workload until a simulation of the layout exists
set_power_activity -input -activity 0.2
set_power_activity -global -activity 0.15
report_power

analyze_power_grid -net VDD -voltage_file $build_dir/drop_vdd.csv
analyze_power_grid -net VSS -voltage_file $build_dir/drop_vss.csv

# ---------------------------------------------------------------------------
# sce_stripe_func.sdc : partition constraints, functional mode
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Clock
# ---------------------------------------------------------------------------

create_clock -name pix_clk -period 8.70 [get_ports pix_clk]
set_clock_uncertainty -setup 0.26 [get_clocks pix_clk]
set_clock_uncertainty -hold  0.05 [get_clocks pix_clk]

# Functional mode holds the scan enable and the test mode low
set_case_analysis 0 [get_ports {scan_en test_mode}]

# ---------------------------------------------------------------------------
# Environment
# ---------------------------------------------------------------------------

# Timing views are written without drivers, because the top's own
# repeaters drive these pins
if {![info exists ::sce_no_port_drivers] || !$::sce_no_port_drivers} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM views are characterized up to 1 ns of input slew
set_max_transition 1.0 [current_design]
set_max_fanout     8   [current_design]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival pix_clk]

set hop_inputs   [get_ports -filter "direction == input" {pix_data_in* pix_valid_in pix_line_in pix_frame_in cfg_* bg_* edge_* rec_*}]
set hop_outputs  [get_ports -filter "direction == output" {bg_* med_* edge_* rec_* sta_*}]
set scan_inputs  [get_ports {scan_in[*] scan_en test_mode}]
set scan_outputs [get_ports {scan_out[*]}]

# Every hop to the spine is one cycle from port flop to port flop. The
# partition keeps 2.44 ns (8.70 - 0.26 - 6.00) for its pin wiring, so the
# top has 6.00 ns for its wire and repeaters to the far partitions
set_input_delay  {*}$outside -max 6.00 $hop_inputs
set_input_delay  {*}$outside -min 0.20 $hop_inputs
set_output_delay {*}$outside -max 6.00 $hop_outputs
set_output_delay {*}$outside -min 0.00 $hop_outputs

# The reset reaches every register, so its tree gets 3.44 ns inside
set_input_delay  {*}$outside -max 5.00 [get_ports pix_rst_n]
set_input_delay  {*}$outside -min 0.20 [get_ports pix_rst_n]

# Scan ports get a quarter of the period, as at the top
set_input_delay  {*}$outside -max 2.175 $scan_inputs
set_input_delay  {*}$outside -min 0.00  $scan_inputs
set_output_delay {*}$outside -max 2.175 $scan_outputs
set_output_delay {*}$outside -min 0.00  $scan_outputs

# ---------------------------------------------------------------------------
# sce_stripe_shift.sdc : partition constraints, scan shift mode
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Clock
# ---------------------------------------------------------------------------

create_clock -name pix_clk -period 40.0 [get_ports pix_clk]
set_clock_uncertainty -setup 0.26 [get_clocks pix_clk]
set_clock_uncertainty -hold  0.05 [get_clocks pix_clk]

# Shift holds the scan enable and the test mode high
set_case_analysis 1 [get_ports {scan_en test_mode}]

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

set data_inputs [get_ports -filter "direction == input" {pix_rst_n pix_data_in* pix_valid_in pix_line_in pix_frame_in cfg_* bg_* edge_* rec_* scan_in[*] scan_en test_mode}]

set_input_delay  {*}$outside -max 10.0 $data_inputs
set_input_delay  {*}$outside -min 0.00 $data_inputs
set_output_delay {*}$outside -max 10.0 [all_outputs]
set_output_delay {*}$outside -min 0.00 [all_outputs]

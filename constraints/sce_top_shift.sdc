# ---------------------------------------------------------------------------
# sce_top_shift.sdc : top constraints, scan shift mode
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

create_clock -name pix_clk -period 40.0 [get_ports pix_clk]
create_clock -name apb_clk -period 40.0 [get_ports apb_clk]
set_clock_uncertainty -setup 0.26 [get_clocks {pix_clk apb_clk}]
set_clock_uncertainty -hold  0.05 [get_clocks {pix_clk apb_clk}]

# Shift holds the scan enable and the test mode high, and both resets
# inactive, because the test mode takes them past their synchronisers
# straight to the flops' reset pins
set_case_analysis 1 [get_ports {scan_en test_mode}]
set_case_analysis 1 [get_ports {pix_rst_n apb_rst_n}]

# ---------------------------------------------------------------------------
# Environment
# ---------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM views are characterized up to 1 ns of input slew
set_max_transition 1.0 [current_design]
set_max_fanout     8   [current_design]

source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------------------
# Ports
# ---------------------------------------------------------------------------

# Every port gets 10 ns of the 40 ns shift period, on the clock of its domain
set pixel_side [at_mean_arrival pix_clk]

# Chains 0 to 19 shift on pix_clk. The bits are named one by one, because a
# wildcard inside the bus index matches only scan_in[1].
set pixel_inputs  [get_ports {stripe*_in* pix_rst_n star_ready_in scan_en test_mode}]
set pixel_outputs [get_ports {star_data_out[*] star_valid_out star_last_out}]
for {set chain 0} {$chain < 20} {incr chain} {
  lappend pixel_inputs  {*}[get_ports "scan_in\[$chain\]"]
  lappend pixel_outputs {*}[get_ports "scan_out\[$chain\]"]
}
set_input_delay  {*}$pixel_side -max 10.0 $pixel_inputs
set_input_delay  {*}$pixel_side -min 0.0  $pixel_inputs
set_output_delay {*}$pixel_side -max 10.0 $pixel_outputs
set_output_delay {*}$pixel_side -min 0.0  $pixel_outputs

set bus_side [at_mean_arrival apb_clk]
set bus_inputs  [get_ports {apb_*_in* apb_rst_n scan_in[20]}]
set bus_outputs [get_ports {apb_*_out* irq_out scan_out[20]}]
set_input_delay  {*}$bus_side -max 10.0 $bus_inputs
set_input_delay  {*}$bus_side -min 0.0  $bus_inputs
set_output_delay {*}$bus_side -max 10.0 $bus_outputs
set_output_delay {*}$bus_side -min 0.0  $bus_outputs

# ---------------------------------------------------------------------------
# Clock crossings
# ---------------------------------------------------------------------------

# Configuration and status cross between the clocks only inside the APB
# synchroniser unit, by handshakes whose data is held stable for at least
# two cycles of the receiving clock. One functional pixel period bounds each
# crossing, so that the qualified data settles before its request is seen,
# and such a crossing has no hold relation.
set into_pixel [get_cells {
  u_apb_sync.u_cfg_request_sync.first_stage*
  u_apb_sync.u_status_acknowledge_sync.first_stage*
  u_apb_sync.cfg_pix*
}]
set into_bus [get_cells {
  u_apb_sync.u_cfg_acknowledge_sync.first_stage*
  u_apb_sync.u_status_request_sync.first_stage*
  u_apb_sync.status_apb*
  u_apb_sync.list_done_event_out*
  u_apb_sync.list_lost_event_out*
  u_apb_sync.error_event_out*
  u_apb_sync.u_pixel_active_sync.first_stage*
  u_apb_sync.u_pixel_active_sync.data_out*
}]

# Configuration request, status acknowledge and configuration data
set_max_delay 8.70 -ignore_clock_latency -from [get_clocks apb_clk] -to $into_pixel
# Configuration acknowledge, status request, status data and pixel-active flag
set_max_delay 8.70 -ignore_clock_latency -from [get_clocks pix_clk] -to $into_bus
# No hold relation on the asynchronous crossing into the pixel domain
set_false_path -hold -from [get_clocks apb_clk] -to $into_pixel
# No hold or removal relation on the asynchronous crossing into the APB domain
set_false_path -hold -from [get_clocks pix_clk] -to $into_bus

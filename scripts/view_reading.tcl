# ---------------------------------------------------------------------------
# view_reading.tcl : port loads and clock arcs of one level and corner
# ---------------------------------------------------------------------------

proc fail {message} {
  puts "view reading: FAIL $message"
  exit 1
}

proc need {path} {
  if {![file readable $path]} { fail "missing file $path" }
  return $path
}

set design  $::env(VIEW_DESIGN)
set corner  $::env(VIEW_CORNER)
set spef    [need $::env(VIEW_SPEF)]

switch -- $corner {
  slow    { set cell_corner slow_1p08V_125C; set sram_corner slow_1p08V_125C }
  typ     { set cell_corner typ_1p20V_25C;   set sram_corner typ_1p20V_25C }
  fast    { set cell_corner fast_1p32V_m40C; set sram_corner fast_1p32V_m55C }
  default { fail "unknown corner $corner" }
}

# ---------------------------------------------------------------------------
# Level with the corner's parasitics
# ---------------------------------------------------------------------------

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty [need $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib]
foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist
               RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
  read_liberty [need $kit/sg13g2_sram/lib/${macro}_$sram_corner.lib]
}
if {$::env(VIEW_PARTITION_LIB) ne ""} {
  read_liberty [need $::env(VIEW_PARTITION_LIB)]
}
read_verilog [need $::env(VIEW_NETLIST)]
link_design $design
read_spef $spef

set ::sce_no_port_drivers 1
set ::clock_tree_built 1
source [need $::env(VIEW_SDC)]
set_propagated_clock [all_clocks]

# The timing model is written without derates and port loads, so they are
# taken off here too, and the SPEF is read again after the new loads
unset_timing_derate
set_load 0 [all_outputs]
read_spef $spef

# ---------------------------------------------------------------------------
# Port loads, clock insertion and clock-to-output arrivals
# ---------------------------------------------------------------------------

proc total_capacitance {net} {
  with_output_to_variable text [list report_net -digits 6 [get_full_name $net]]
  if {![regexp {Total capacitance: *([0-9.e+]+)(?:-([0-9.e+]+))?} $text -> low high]} {
    fail "no capacitance for net [get_full_name $net]"
  }
  if {$high eq ""} { return $low }
  return $high
}

set output [open $::env(VIEW_READING) w]
set ports 0
# A port's net carries the port's name in the routed netlist
foreach port [all_inputs] {
  set name [get_full_name $port]
  set net [get_nets -quiet $name]
  if {$net eq ""} continue
  puts $output "load $name [total_capacitance $net]"
  incr ports
}

# A partition's clock tree arcs are added to the latency at its clock pin,
# because its registers are sinks of the model. Without the option the timer
# still picks the sink by the whole latency but prints only the part up to
# the pin, so the top read a partition pin as its latest sink.
foreach clock [all_clocks] {
  set source [get_full_name [lindex [get_property $clock sources] 0]]
  with_output_to_variable text [list report_clock_latency -clock $clock -digits 6 -include_internal_latency]
  foreach {edge tag} {rise {rise -> rise} fall {fall -> fall}} {
    set at [string first $tag $text]
    if {$at < 0} continue
    if {[regexp {\n *([-0-9.]+) +([-0-9.]+) latency} [string range $text $at end] -> early late]} {
      puts $output "insertion $source min $edge $early"
      puts $output "insertion $source max $edge $late"
    }
  }
}

foreach port [all_outputs] {
  set name [get_full_name $port]
  set net [get_nets -quiet $name]
  if {$net eq ""} continue
  set load [total_capacitance $net]
  with_output_to_variable text [list report_arrival -digits 6 $port]
  foreach clock [all_clocks] {
    set source [get_full_name [lindex [get_property $clock sources] 0]]
    set head "([get_name $clock] ^) "
    set at [string first $head $text]
    if {$at < 0} continue
    if {[regexp {^r ([-0-9.]+):([-0-9.]+) f ([-0-9.]+):([-0-9.]+)} [string range $text [expr {$at + [string length $head]}] end] \
           -> rise_early rise_late fall_early fall_late]} {
      puts $output "arrival $name $source min rise $rise_early $load"
      puts $output "arrival $name $source max rise $rise_late $load"
      puts $output "arrival $name $source min fall $fall_early $load"
      puts $output "arrival $name $source max fall $fall_late $load"
    }
  }
}
close $output
puts "view reading: $design $corner, $ports input ports read from [file tail $spef]"

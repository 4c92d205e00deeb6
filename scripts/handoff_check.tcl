# ---------------------------------------------------------------------------
# handoff_check.tcl : hand-off views of both levels in the timer
# ---------------------------------------------------------------------------

proc fail {message} {
  puts "handoff check: FAIL $message"
  exit 1
}

proc need {path} {
  if {![file readable $path]} { fail "missing file $path" }
  return $path
}

set views  $::env(HANDOFF_DIR)
set output $::env(HANDOFF_PINS)
set kit    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set level  $::env(HANDOFF_LEVEL)
set corners {slow typ fast}

# The top is linked against the partition's model, so both levels' models
# are read and the top's netlist alone
set models [lsort -unique [list sce_stripe $level]]

# ---------------------------------------------------------------------------
# Kit and the models of both levels at every corner
# ---------------------------------------------------------------------------

read_liberty [need $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist
               RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
  read_liberty [need $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib]
}
foreach model $models {
  foreach corner $corners {
    read_liberty [need $views/$model/${model}_$corner.lib]
  }
}

set pins [open $output w]
foreach corner $corners {
  set cell [get_lib_cells -quiet ${level}_$corner/$level]
  if {$cell eq ""} { fail "${level}_$corner.lib has no cell $level" }
  foreach pin [get_lib_pins ${level}_$corner/$level/*] {
    puts $pins [join [list liberty_$corner $level [get_name $pin] [get_property $pin direction]] \t]
  }
}

# ---------------------------------------------------------------------------
# Netlist with its parasitics and constraints
# ---------------------------------------------------------------------------

# Every partition pin the top wires must exist in the partition's model
read_verilog [need $views/$level/$level.v]
link_design $level
foreach port [get_ports *] {
  puts $pins [join [list netlist $level [get_full_name $port] [get_property $port direction]] \t]
}
close $pins

read_spef [need $views/$level/${level}_slow.spef]
# A driver without parasitics counts only where its net has a load (unused
# SRAM read ports drive nothing)
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation]} { fail "no annotation summary for $level" }
set missing {}
foreach line [split $annotation \n] {
  if {![regexp {^ (\S+)$} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    fail "unparsed annotation line: $line"
  }
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    lappend missing $name
  }
}
if {[llength $missing]} { fail "[llength $missing] loaded drivers of $level without parasitics: [lrange $missing 0 7]" }

# Each mode's SDC must match every object it names
foreach mode {func shift} {
  set file [need $views/$level/${level}_${mode}_slow.sdc]
  sta::redirect_string_begin
  set status [catch {read_sdc $file} message]
  set log [sta::redirect_string_end]
  if {$status} { fail "[file tail $file]: $message" }
  if {[regexp -line {^.*(not found|matches nothing|Error).*$} $log line]} { fail "${level}_${mode}_slow.sdc: $line" }
}
puts "handoff check: $level read in the timer"

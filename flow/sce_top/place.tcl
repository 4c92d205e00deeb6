# ---------------------------------------------------------------------------
# place.tcl : sce_top clock trunk, scan chains, placement and timing
# ---------------------------------------------------------------------------
source [file join [file dirname [info script]] settings.tcl]
source $repo_root/flow/common/checks.tcl
if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)
}
set_thread_count $threads
set reports  $build_dir/reports
set stage_db $build_dir/4_place.odb
file mkdir $reports

foreach lib [kit_liberty slow] {
  read_liberty $lib
}

# Views taken before the partition's own tree put every flop's load on its
# clock pin (tens of pF). Such a pin gets the load of one tree root in a
# run-time copy, so the trunk is sized and balanced against what it will
# drive. A routed partition's view keeps its own load, since the wire from
# the pin to the partition's root (0.076 pF) slowed the near taps by 0.23 ns.
set view [open $stripe_lib_slow]
set text [read $view]
close $view
set pin_start [string first {pin("pix_clk")} $text]
set pin_end   [string first {timing()} $text $pin_start]
set pin_text  [string range $text $pin_start $pin_end]
regexp {capacitance\s*:\s*([0-9.]+)} $pin_text -> view_clock_load
if {$view_clock_load > 1.0} {
  set view_clock_load $partition_clock_pin_load
}
puts [format "place: partition clock pin load %.4f pF" $view_clock_load]
regsub -all {(capacitance\s*:\s*)[0-9.]+} $pin_text "\\1$view_clock_load" pin_text
regsub -all {(capacitance_range\s*\()[0-9., ]+} $pin_text "\\1$view_clock_load, $view_clock_load" pin_text
set text [string replace $text $pin_start $pin_end $pin_text]
file mkdir $build_dir
set view [open $build_dir/sce_stripe_slow_clock_pin.lib w]
puts -nonewline $view $text
close $view
read_liberty $build_dir/sce_stripe_slow_clock_pin.lib
read_db $build_dir/3_power.odb
read_constraints $top_sdc
read_wire_values
set_routing_layers -signal $routing_layers -clock $routing_layers
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# ---------------------------------------------------------------------------
# Clock trunk
# ---------------------------------------------------------------------------
source [file join [file dirname [info script]] clock_trunk.tcl]

# ---------------------------------------------------------------------------
# First placement and scan chains
# ---------------------------------------------------------------------------
global_placement -density $place_density
source [file join [file dirname [info script]] scan_stitch.tcl]

# ---------------------------------------------------------------------------
# Timing-driven placement and repair
# ---------------------------------------------------------------------------
# Incremental, so that the chain order taken from the first placement stays short
global_placement -density $place_density -timing_driven -incremental
estimate_parasitics -placement

# Every input port drives one buffer before any logic. The stripe port
# buffers stay in the port band between their port and the partition pin,
# and setup repair would merge them into the pin's long wire again.
buffer_ports
set stripe_port_buffers {}
foreach port [get_ports stripe*_in*] {
  set net [[ord::get_db_block] findNet [get_full_name [get_nets -of_objects $port]]]
  foreach iterm [$net getITerms] {
    lappend stripe_port_buffers [get_cells [[$iterm getInst] getName]]
  }
}
set_dont_touch $stripe_port_buffers
puts "place: [llength $stripe_port_buffers] stripe port buffers kept"

# The scan enable and test mode are constants in this mode but switch in
# shift, so they get their buffer trees here
repair_design {*}$repair_design_options

# Ties are split only after repair, which has buffered the tie net of the
# flops without a reset. Split ahead of the timing-driven placement, they
# put a tie cell at each of those 5,700 reset pins, 4,900 cells more than
# the buffer tree.
repair_tie_fanout -separation 5 sg13g2_tielo/L_LO
repair_tie_fanout -separation 5 sg13g2_tiehi/L_HI
detailed_placement

# Setup is repaired once here on ideal clocks, because the deep seam-merge
# cones leave placement on weak drivers and long wires.
estimate_parasitics -placement
repair_timing -setup
detailed_placement

# Setup repair buffers a few tie nets, which the timer sees as constants and
# never repairs for slew, while sign-off found 1.87 ns at the far end of one
# such chain. The buffers go, and every tie pin gets a tie cell of its own.
set tie_buffers {}
set nets {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
}
while {[llength $nets]} {
  set net  [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$load getMaster] getName]] && [$load getName] ni $tie_buffers} {
      lappend tie_buffers [$load getName]
      lappend nets [[$load findITerm X] getNet]
    }
  }
}
puts "place: [llength $tie_buffers] buffers on tie nets removed"
if {[llength $tie_buffers]} {
  remove_buffers {*}$tie_buffers
  repair_tie_fanout -separation 5 sg13g2_tielo/L_LO
  repair_tie_fanout -separation 5 sg13g2_tiehi/L_HI
  detailed_placement
}

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------
# Spare flops join the spine tap's net, so the spine's tree reaches them.
set spare_clock_net [[$spine_tap findITerm X] getNet]
source $repo_root/flow/common/spares.tcl

# ---------------------------------------------------------------------------
# Trunk balance
# ---------------------------------------------------------------------------
# The far partitions are brought to the target arrival by the size of the
# stops down the spine, delay cells ahead of the first stop and the size of the
# far taps. Each near partition then gets delay cells ahead of its tap, and the
# tap's size, until its pin sees the far partition's arrival.
set_propagated_clock [get_clocks pix_clk]
set tolerance [expr {$clock_pin_spread_ns / 2}]

proc resize_clock_cell {inst cell} {
  unset_dont_touch [get_cells [$inst getName]]
  replace_cell [$inst getName] $cell
  set_dont_touch [get_cells [$inst getName]]
}

proc remove_clock_cell {inst} {
  set input  [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  foreach iterm [$output getITerms] {
    set load [$iterm getInst]
    if {$load ne $inst} {
      unset_dont_touch [get_cells [$load getName]]
      $iterm disconnect
      $iterm connect $input
      set_dont_touch [get_cells [$load getName]]
    }
  }
  unset_dont_touch [get_cells [$inst getName]]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# Delay still missing, from a script evaluated after a fresh estimate
proc shortfall {script} {
  estimate_parasitics -placement
  return [uplevel #0 $script]
}

proc pad_ahead {inst label step script} {
  set box  [$inst getBBox]
  set x    [to_um [$box xMin]]
  set y    [to_um [$box yMin]]
  set gap  [shortfall $script]
  set pads 0
  while {$gap > $::tolerance && $pads < 12} {
    incr pads
    unset_dont_touch [get_cells [$inst getName]]
    set pad [clock_buffer [lindex $::clock_pad_cells 0] clock_pad_${label}_$pads \
      [expr {$x + $step * $pads}] $y [get_pins [$inst getName]/A]]
    set_dont_touch [get_cells [$inst getName]]
    set next [shortfall $script]
    foreach cell [lrange $::clock_pad_cells 1 end] {
      if {$next > -$::tolerance} {
        break
      }
      resize_clock_cell $pad $cell
      set next [shortfall $script]
    }
    # A pad that still leaves the branch late is taken out again, because the
    # taps that are sized next trim an early branch in finer steps than a pad
    if {$next < -$::tolerance} {
      remove_clock_cell $pad
      incr pads -1
      break
    }
    set gap $next
  }
  return [list $pads $gap]
}

proc mean_far_arrival {} {
  set root_input [$::root getName]/A
  set sum 0.0
  foreach index {0 3} {
    set sum [expr {$sum + [clock_arrival [lindex $::partition_clock_pins $index]] - [clock_arrival $root_input]}]
  }
  return [expr {$sum / 2}]
}

# Sizes a group of clock cells alike to the size that leaves the least delay
# missing or in excess. With early set, a size that arrives late is taken
# only when none arrives in time, so that delay cells can make up the rest.
proc size_alike {insts sizes script {early 0}} {
  set best_cell [[[lindex $insts 0] getMaster] getName]
  set best_gap  [shortfall $script]
  foreach cell $sizes {
    foreach inst $insts {
      resize_clock_cell $inst $cell
    }
    set gap [shortfall $script]
    if {$early && $best_gap < -$::tolerance} {
      set better [expr {$gap > $best_gap}]
    } elseif {$early} {
      set better [expr {$gap >= -$::tolerance && $gap < $best_gap}]
    } else {
      set better [expr {abs($gap) < abs($best_gap)}]
    }
    if {$better} {
      set best_cell $cell
      set best_gap  $gap
    }
  }
  foreach inst $insts {
    resize_clock_cell $inst $best_cell
  }
  return [list $best_cell $best_gap]
}

# The stops down the spine take the weakest size that still reaches the far
# partitions in time, delay cells ahead of the first stop add most of what is
# missing, and the far taps trim the rest. The weakest stop that arrives late
# was seen 0.13 ns past the target with no cell left to take it back.
set far_short {expr {$clock_root_to_pin_ns - [mean_far_arrival]}}
set spine_stops {}
foreach name [lsort [array names clock_cells clock_trunk_*]] {
  lappend spine_stops $clock_cells($name)
}
lassign [size_alike $spine_stops {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4} $far_short 1] stop_cell gap
lassign [pad_ahead $clock_cells(clock_trunk_1) trunk 12.0 $far_short] pads gap
set far_taps [list $clock_cells(clock_tap_[lindex [split [lindex $partition_clock_pins 0] /] 0]) \
  $clock_cells(clock_tap_[lindex [split [lindex $partition_clock_pins 3] /] 0])]
lassign [size_alike $far_taps $clock_tap_sizes $far_short] tap_cell gap
puts [format "clock trunk: spine stops %s, %d shared delay cells, far taps %s, %.3f ns short of the target" \
  $stop_cell $pads $tap_cell $gap]

foreach near_index {1 2} far_index {0 3} side {-1 1} {
  set near_pin [lindex $partition_clock_pins $near_index]
  set far_pin  [lindex $partition_clock_pins $far_index]
  set label    [lindex [split $near_pin /] 0]
  set tap      $clock_cells(clock_tap_$label)
  set gap_script [list expr "\[clock_arrival $far_pin\] - \[clock_arrival $near_pin\]"]
  lassign [pad_ahead $tap $label [expr {-12.0 * $side}] $gap_script] pads gap
  lassign [size_alike [list $tap] $clock_tap_sizes $gap_script] best_cell best_gap
  puts [format "clock trunk: %s padded with %d cells, tap %s, %.3f ns behind %s" \
    $near_pin $pads $best_cell $best_gap $far_pin]
}
detailed_placement

estimate_parasitics -placement
set root_arrival [clock_arrival [$root getName]/A]
puts "clock trunk: arrival from the root input, target $clock_root_to_pin_ns ns within $clock_pin_spread_ns ns"
set arrivals {}
foreach pin $partition_clock_pins {
  set arrival [expr {[clock_arrival $pin] - $root_arrival}]
  lappend arrivals $arrival
  puts [format "  %-16s %.3f ns" $pin $arrival]
}
puts [format "  spread           %.3f ns" [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]
unset_propagated_clock [get_clocks pix_clk]

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
global_connect
check_placement -verbose
check_constrained
check_macros $partition_halo
check_supplies {VDD VSS}

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 3 > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 3 -digits 3 > $reports/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt
report_design_area > $reports/place_area.rpt
report_worst_slack -max -digits 3 > $reports/place_wns.rpt
report_tns -digits 3 >> $reports/place_wns.rpt
report_worst_slack -min -digits 3 >> $reports/place_wns.rpt
puts [format "placed: WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, target WNS %.3f ns" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] $placed_wns_target_ns]
report_design_area

# Spine use counts the cells and SRAMs between the two inner partitions
set spine_lx [[[lindex $partitions 1] getBBox] xMax]
set spine_ux [[[lindex $partitions 2] getBBox] xMin]
set core     [$block getCoreArea]
set spine_area [expr {[to_um [expr {$spine_ux - $spine_lx}]] * [to_um [$core dy]]}]
set used 0.0
set corridor_cells 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {[[$inst getMaster] getName] eq "sce_stripe"} {
    continue
  }
  if {$x > $spine_lx && $x < $spine_ux} {
    set used [expr {$used + [to_um [$box getDX]] * [to_um [$box getDY]]}]
  } else {
    incr corridor_cells
  }
}
puts [format "spine: %.0f um2 of %.0f um2 used (%.1f %%), %d cells outside the spine" \
  $used $spine_area [expr {100 * $used / $spine_area}] $corridor_cells]

# ---------------------------------------------------------------------------
# Save
# ---------------------------------------------------------------------------
source [file join [file dirname [info script]] def_vias.tcl]
write_db      $build_dir/4_place.odb
write_def_with_via_shapes $build_dir/4_place.def
write_verilog $build_dir/4_place.v

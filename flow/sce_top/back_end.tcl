# ---------------------------------------------------------------------------
# back_end.tcl : sce_top loading and reports of the back-end stages
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Clock tree and repair settings
# ---------------------------------------------------------------------------
set back_end_threads   6

# The kit's fanout limit of 8 binds the tree too, so a leaf drives eight sinks
set cts_cluster_size   8
set cts_max_slew       0.20
set cts_max_skew       0.20

# Mean insertion, earliest and latest register of the routed partition's own
# tree, read from its final tree report
set partition_tree_report [setting_from_env SCE_STRIPE_TREE \
  $repo_root/build/sce_stripe/reports/final_tree.rpt]

# The spine's tree is padded to the partitions' registers as the tree stage
# sees them. Routing then adds about 0.22 ns to the trunk and 0.03 ns to the
# spine's tree, so the spine aims that much later. The pixel inputs, whose
# hold the partition closed for arrivals 0.2 ns or more after its mean clock,
# get their delay from hold repair in the port band beside their ports.
set spine_clock_offset_ns 0.19

# Sign-off extraction gave a 1.46 mm corridor wire from one buf_2 a slew of
# 1.365 ns where this flow's gave under 1.0 ns, so a wide slew margin is
# kept. A wire length limit is not used, because it buffers the clock trunk
# too (the partition pins then came 3.9 ns late).
set slew_margin        30

set setup_margin       0.05
set hold_margin        0.10
set hold_area_limit    0.10

# After detailed routing the same margin is kept as in the partition, since a
# plain 0.03 ns left the star RAM's data inputs at 0.026 ns in sign-off (run
# t28), which reads the flow platform's earlier cell library
set hold_margin_routed 0.10

# The routed repair mends slew only where the limit itself is broken, and the
# slow corner's extraction reads 12% more wire capacitance than the nominal
# rules the flow extracts with. A 1.46 mm corridor wire then read 0.93 ns here
# and 1.05 ns at sign-off, so the routed repair works to a lower limit. On
# the 5:1 outline the wires that detour round the star RAM read up to 1.29 ns
# at sign-off against 0.85 here, so the limit is 0.65 ns.
set routed_max_slew    0.65

# ---------------------------------------------------------------------------
# Routing stages
# ---------------------------------------------------------------------------
set route_bottom       Metal1
set route_top          TopMetal1
set antenna_cell       sg13g2_antennanp
set antenna_margin     30
set antenna_rounds     5
set fill_cells         {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set dont_use_cells     {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# ---------------------------------------------------------------------------
# Loading
# ---------------------------------------------------------------------------

# Kit and partition views at both corners, then the stage's database
proc read_top {db} {
  define_corners slow fast
  foreach corner {slow fast} {
    foreach lib [kit_liberty $corner] {
      read_liberty -corner $corner $lib
    }
    read_liberty -corner $corner $::stripe_views/sce_stripe_$corner.lib
  }
  read_db $db
  read_wire_values
  set_routing_layers -signal $::routing_layers -clock $::routing_layers
  set_dont_use $::dont_use_cells
}

# Constraints as sign-off reads them once the tree stands
# The functional SDC holds scan_en at 0, which leaves its buffer tree
# without slews, so repair never saw the 1.27 ns that sign-off reads on it.
# The enable is freed once the tree stands, so that its tree and the hold of
# the shift paths are repaired too. Its input delay then times the tree
# against the functional clock, which is stricter than shift. Its input delay
# is on pix_clk, so the branch into the APB chain would be timed as a
# pix_clk to apb_clk path that no mode has (-5.7 ns), and is left out.
# test_mode is freed in the same way: it reaches the test input of every
# clock gate, and with the gated groups of release 2.0 its tree kept 1.08 ns
# at the gates that sign-off reads while the held input hid it from repair.
proc read_built_constraints {} {
  set ::clock_tree_built 1
  read_constraints $::top_sdc
  set_propagated_clock [all_clocks]
  unset_case_analysis [get_ports {scan_en test_mode}]
  set_false_path -from [get_ports {scan_en test_mode}] -to [get_clocks apb_clk]
}

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

proc standard_cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  return $area
}

# Latency of a clock pin at one corner, midway between early and late
proc clock_pin_latency {pin clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0} {
    return ""
  }
  if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

# Clock pins of the top's own flops and clock gates, by clock
proc register_clock_pins {clock} {
  set pins {}
  foreach pin [get_pins -of_objects [all_registers -edge_triggered -clock $clock] -filter "is_clock == 1"] {
    if {[get_property [get_property $pin instance] is_macro]} continue
    lappend pins $pin
  }
  return $pins
}

proc macro_clock_pins {master_pattern} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $master_pattern [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      set name [[$iterm getMTerm] getName]
      if {[string match *CLK* $name] || $name eq "pix_clk"} {
        lappend pins [get_pins "[$inst getName]/$name"]
      }
    }
  }
  return $pins
}

proc latency_summary {pins clock corner} {
  set times {}
  foreach pin $pins {
    set latency [clock_pin_latency $pin $clock $corner]
    if {$latency ne ""} {
      lappend times $latency
    }
  }
  if {![llength $times]} {
    return {}
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [list $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [llength $times]]
}

# Mean, earliest and latest register of the partition's own tree at a corner
proc partition_tree {corner} {
  set input [open $::partition_tree_report]
  set text [read $input]
  close $input
  if {[regexp "(?:insertion|corner)\\s+$corner\\s+(\[0-9.\]+) ns mean,\\s+(\[0-9.\]+) to\\s+(\[0-9.\]+) ns" $text -> mean low high]} {
    return [list $mean $low $high]
  }
  flow_fail "no $corner insertion in [file tail $::partition_tree_report]"
}

# Mean register latency of the partitions at a corner: pin arrival plus the
# partition's own tree
proc partition_register_latency {corner} {
  set sum 0.0
  set pins [macro_clock_pins sce_stripe]
  foreach pin $pins {
    set sum [expr {$sum + [clock_pin_latency $pin pix_clk $corner]}]
  }
  return [expr {$sum / [llength $pins] + [lindex [partition_tree $corner] 0]}]
}

# Insertion to every flop and SRAM clock pin, and skew across the spine and
# the partitions, per corner
proc report_tree {path} {
  set out [open $path w]
  foreach corner {slow fast} {
    puts $out "corner $corner"
    lassign [partition_tree $corner] inner_mean inner_low inner_high
    set low  1e9
    set high -1e9
    foreach clock {pix_clk apb_clk} {
      lassign [latency_summary [register_clock_pins $clock] $clock $corner] mean first last count
      if {$mean eq ""} {
        puts $out "  $clock: no register has a propagated clock"
        continue
      }
      puts $out [format "  %-26s %6.3f ns mean, %6.3f to %6.3f ns, %5d registers" "$clock spine" $mean $first $last $count]
      if {$clock eq "pix_clk"} {
        set low  [expr {min($low, $first)}]
        set high [expr {max($high, $last)}]
      } else {
        puts $out [format "  %-26s %6.3f ns" "$clock skew" [expr {$last - $first}]]
      }
    }
    foreach pin [macro_clock_pins RM_IHPSG13_*] {
      set latency [clock_pin_latency $pin pix_clk $corner]
      if {$latency eq ""} continue
      puts $out [format "  %-26s %6.3f ns  %s" "SRAM clock pin" $latency [get_full_name $pin]]
      set low  [expr {min($low, $latency)}]
      set high [expr {max($high, $latency)}]
    }
    foreach pin [macro_clock_pins sce_stripe] {
      set arrival [clock_pin_latency $pin pix_clk $corner]
      set first [expr {$arrival + $inner_low}]
      set last  [expr {$arrival + $inner_high}]
      puts $out [format "  %-26s %6.3f ns pin, registers %6.3f to %6.3f ns" [get_full_name $pin] $arrival $first $last]
      set low  [expr {min($low, $first)}]
      set high [expr {max($high, $last)}]
    }
    puts $out [format "  %-26s %6.3f ns, %6.3f to %6.3f ns" "pix_clk skew, all levels" [expr {$high - $low}] $low $high]
  }
  close $out
}

# Worst slack over every path group of one corner
proc worst_group_slack {path_delay corner} {
  with_output_to_variable text [list report_checks -path_delay $path_delay -scenes $corner -format slack_only -digits 3]
  set worst ""
  foreach line [split $text "\n"] {
    if {[regexp {\s(-?[0-9]+\.[0-9]+)\s*$} $line -> value] && ($worst eq "" || $value < $worst)} {
      set worst $value
    }
  }
  if {$worst eq ""} {
    flow_fail "no $path_delay slack reported at the $corner corner"
  }
  return $worst
}

proc report_stage_timing {stage} {
  set reports $::reports
  report_worst_slack -max -digits 3 > $reports/${stage}_wns.rpt
  report_tns -digits 3 >> $reports/${stage}_wns.rpt
  report_worst_slack -min -digits 3 >> $reports/${stage}_wns.rpt
  foreach corner {slow fast} {
    set setup [worst_group_slack max $corner]
    set hold  [worst_group_slack min $corner]
    puts "timing $stage $corner: setup $setup, hold $hold"
    set out [open $reports/${stage}_wns.rpt a]
    puts $out "$corner setup $setup hold $hold"
    close $out
  }
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} \
    -digits 3 > $reports/${stage}_setup.rpt
  report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 3 > $reports/${stage}_hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt
  report_design_area > $reports/${stage}_area.rpt
}

# ---------------------------------------------------------------------------
# back_end.tcl : sce_stripe report procedures of the back-end stages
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
proc clock_pin_latency {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  set head "(pix_clk ^) r "
  set at [string first $head $text]
  if {$at < 0} {
    return ""
  }
  if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

# Insertion and spread of the register tree, and the SRAM clock pins, per corner
proc report_tree {path} {
  set registers {}
  foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock == 1"] {
    if {[get_property [get_property $pin instance] is_macro]} continue
    lappend registers $pin
  }
  set macro_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set name [[$iterm getMTerm] getName]
      if {[string match *CLK* $name]} {
        lappend macro_pins [get_pins "[$inst getName]/$name"]
      }
    }
  }

  set out [open $path w]
  foreach scene [sta::scenes] {
    set corner [$scene name]
    set times {}
    foreach pin $registers {
      set latency [clock_pin_latency $pin $corner]
      if {$latency ne ""} {
        lappend times $latency
      }
    }
    if {![llength $times]} {
      puts $out "$corner: no register has a propagated clock"
      continue
    }
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    if {$corner eq "slow"} {
      puts $out [format "insertion %-5s %6.3f ns mean, %6.3f to %6.3f ns" $corner $mean $low $high]
      puts $out [format "skew      %-5s %6.3f ns over %d registers" $corner [expr {$high - $low}] [llength $times]]
    } else {
      puts $out [format "corner    %-5s %6.3f ns mean, %6.3f to %6.3f ns, spread %6.3f ns" $corner $mean $low $high [expr {$high - $low}]]
    }
    foreach pin $macro_pins {
      set latency [clock_pin_latency $pin $corner]
      if {$latency ne ""} {
        puts $out [format "macro     %-5s %6.3f ns  %s" $corner $latency [get_full_name $pin]]
      }
    }
  }
  close $out
}

proc report_stage_timing {stage} {
  set reports $::reports
  report_worst_slack -max -digits 3 > $reports/${stage}_wns.rpt
  report_tns -digits 3 >> $reports/${stage}_wns.rpt
  report_worst_slack -min -digits 3 >> $reports/${stage}_wns.rpt
  foreach scene [sta::scenes] {
    set corner [$scene name]
    with_output_to_variable setup [list report_checks -path_delay max -scenes $corner -format slack_only -digits 3]
    with_output_to_variable hold [list report_checks -path_delay min -scenes $corner -format slack_only -digits 3]
    puts "timing $stage $corner: setup [lindex $setup end], hold [lindex $hold end]"
    set out [open $reports/${stage}_wns.rpt a]
    puts $out "$corner setup [lindex $setup end] hold [lindex $hold end]"
    close $out
  }
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} \
    -digits 3 > $reports/${stage}_setup.rpt
  report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -digits 3 > $reports/${stage}_hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt
  report_design_area > $reports/${stage}_area.rpt
}

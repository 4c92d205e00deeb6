# ---------------------------------------------------------------------------
# trunk_report.tcl : pix_clk trunk from the port to each partition clock pin
# ---------------------------------------------------------------------------
# Reads the flat design as the clock report does (sign-off parasitics,
# stitched at the partition pins) and walks back from the first cell inside
# each partition to the clock port. Every stage is printed with its wire
# delay (driver output to cell input), its cell delay (input to output) and
# the slew at its input, and each pin's arrival against the mean of the four
# and the plan's 1.6 ns target. Arrivals are the mean of the early and late
# rise arrival, as in the clock report. SCE_MODE names the mode (func or
# shift); the trunk carries no case analysis, so both should agree.

set sce_design_only 1
set check_name      "trunk report"
source [file join [file dirname [info script]] flat_timing.tcl]

set root_to_pin 1.6
set log [open $reports/trunk.rpt w]
proc say {text} {
  puts $::log $text
  puts $text
}

proc mid_arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    fail "no clock arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}

proc pin_slew {pin} {
  set slew [get_property $pin slew_max_rise]
  if {![string is double -strict $slew]} { fail "no slew at [get_full_name $pin]" }
  return $slew
}

# Stages from the port down to one leaf pin, nearest the port first
proc stages_to {leaf} {
  set stages {}
  set pin $leaf
  while 1 {
    set name [get_full_name $pin]
    if {![info exists ::clock_driver($name)]} { fail "the clock walk does not reach $name" }
    lassign $::clock_driver($name) kind driver
    if {$kind eq "port"} {
      # No SDC sets a source latency, so the clock leaves its port at 0
      return [linsert $stages 0 [list port [get_full_name $driver] 0.0 $pin]]
    }
    set cell [get_cells -of_objects $driver]
    set inputs [get_pins -quiet -of_objects $cell -filter "direction == input"]
    if {[llength $inputs] != 1} { fail "trunk cell [get_full_name $cell] has [llength $inputs] inputs" }
    set stages [linsert $stages 0 [list [get_property $cell ref_name] [get_full_name $cell] [mid_arrival $driver] $pin]]
    set pin [lindex $inputs 0]
  }
}

# The walk stops at the first cell inside each partition
clock_walk [get_ports pix_clk] {^u_stripe[0-3]/}

say "trunk report: $design, corner $corner ($cell_corner), mode [expr {[info exists ::env(SCE_MODE)] ? $::env(SCE_MODE) : "func"}]"
set pins {}
foreach instance $partitions {
  set firsts {}
  foreach load [get_pins -quiet -of_objects [get_nets $instance/pix_clk]] {
    if {[get_property $load is_hierarchical]} continue
    # An antenna diode that the partition's repair put on its clock pin is no stage
    if {[string match sg13g2_antenna* [get_property [get_cells -of_objects $load] ref_name]]} continue
    if {[string match $instance/* [get_full_name $load]] && [get_property $load direction] eq "input"} { lappend firsts $load }
  }
  if {[llength $firsts] != 1} { fail "$instance/pix_clk reaches [llength $firsts] cells inside, not one" }
  dict set pins $instance [lindex $firsts 0]
}

set arrivals {}
dict for {instance first} $pins {
  say ""
  say "$instance/pix_clk (first cell input [get_full_name $first])"
  say [format "  %-16s %-34s %9s %9s %9s %9s" cell instance "wire ps" "cell ps" "slew ps" "out ns"]
  set previous_out ""
  foreach stage [stages_to $first] {
    lassign $stage kind name out load
    if {$kind eq "port"} {
      say [format "  %-16s %-34s %9s %9s %9s %9.3f" port $name - - - $out]
      set previous_out $out
      continue
    }
    set input [lindex [get_pins -of_objects [get_cells $name] -filter "direction == input"] 0]
    set in_arrival [mid_arrival $input]
    say [format "  %-16s %-34s %9.1f %9.1f %9.1f %9.3f" $kind $name \
           [expr {1000 * ($in_arrival - $previous_out)}] [expr {1000 * ($out - $in_arrival)}] \
           [expr {1000 * [pin_slew $input]}] $out]
    set previous_out $out
  }
  set at [mid_arrival $first]
  say [format "  %-16s %-34s %9.1f %9s %9.1f %9.3f" "pin" "$instance/pix_clk" \
         [expr {1000 * ($at - $previous_out)}] - [expr {1000 * [pin_slew $first]}] $at]
  dict set arrivals $instance $at
}

set values [dict values $arrivals]
set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
set low  [tcl::mathfunc::min {*}$values]
set high [tcl::mathfunc::max {*}$values]
say ""
say [format "%-11s %10s %12s %12s %14s" partition "pin ns" "from mean" "from 1.6" "to mean ps"]
dict for {instance at} $arrivals {
  say [format "%-11s %10.3f %+12.3f %+12.3f %+14.1f" $instance $at [expr {$at - $mean}] [expr {$at - $root_to_pin}] \
         [expr {1000 * ($mean - $at)}]]
}
set spread [expr {$high - $low}]
say [format "spread %.3f ns, mean %.3f ns (%s corner)" $spread $mean $corner]
close $log

set table [open $reports/trunk.tsv w]
puts $table [join {corner partition arrival_ns} \t]
dict for {instance at} $arrivals {
  puts $table [join [list $corner $instance [format %.4f $at]] \t]
}
close $table

# A limit, when given, judges the spread: the plan's 50 ps at the slow
# corner, or the spread before a change at the fast corner
if {[info exists ::env(SCE_TRUNK_LIMIT)] && $::env(SCE_TRUNK_LIMIT) ne ""} {
  set limit $::env(SCE_TRUNK_LIMIT)
  if {$spread > $limit + 0.0005} {
    fail [format "partition pin spread %.3f ns over %.3f ns at the %s corner" $spread $limit $corner]
  }
  puts [format "trunk report: PASS spread %.3f ns within %.3f ns at the %s corner" $spread $limit $corner]
} else {
  puts "trunk report: done"
}

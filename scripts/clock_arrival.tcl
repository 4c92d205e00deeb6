# ---------------------------------------------------------------------------
# clock_arrival.tcl : clock arrival at partition and SRAM clock pins
# ---------------------------------------------------------------------------

set sce_design_only 1
set check_name      "clock arrival"
source [file join [file dirname [info script]] flat_timing.tcl]

# ---------------------------------------------------------------------------
# Budgets (specification, section 9.2)
# ---------------------------------------------------------------------------

set pin_target        1.60
set pin_spread_limit  0.050
set insertion_limit   5.1
set skew_limit        0.7
# Each sink may lie this far from the mean register arrival
set window            [setting SCE_ARRIVAL_WINDOW [expr {$skew_limit / 2.0}]]

# The limits hold at the slow corner, so the fast corner is reported only
set judged [expr {$corner eq "slow"}]

foreach file [setting SCE_EXTRA_SDC none] {
  if {$file ne "none"} { source [need $file] }
}

set failures {}
proc judge {ok message} {
  if {!$ok && $::judged} { lappend ::failures $message }
  expr {$ok ? "met" : ($::judged ? "MISSED" : "over")}
}

# Mean of the early and late rise arrival, and the late one
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} { return {} }
  list [expr {($early + $late) / 2.0}] $late
}

proc stats {values} {
  set sorted [lsort -real $values]
  list [lindex $sorted 0] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $sorted end]
}

# ---------------------------------------------------------------------------
# Register and SRAM clock pins of each clock
# ---------------------------------------------------------------------------

set sinks {}
set sram_pins {}
foreach clock {pix_clk apb_clk} {
  foreach pin [all_registers -clock $clock -clock_pins] {
    set name [get_full_name $pin]
    set times [arrival $pin]
    if {$times eq ""} { fail "no $clock arrival at $name" }
    dict lappend sinks $clock [lindex $times 0]
    dict lappend late_of $clock [lindex $times 1]
    if {[string match RM_IHPSG13* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend sram_pins [list $clock $name {*}$times]
    }
  }
}
foreach clock {pix_clk apb_clk} {
  if {![dict exists $sinks $clock]} { fail "no register on $clock" }
}
lassign [stats [dict get $sinks pix_clk]] pix_low pix_mean pix_high
set pix_late [tcl::mathfunc::max {*}[dict get $late_of pix_clk]]

# ---------------------------------------------------------------------------
# Partition clock pins, at the first cell inside each
# ---------------------------------------------------------------------------

set pins {}
foreach instance $partitions {
  set times {}
  set lates {}
  foreach load [get_pins -quiet -of_objects [get_nets $instance/pix_clk]] {
    if {![string match $instance/* [get_full_name $load]]} continue
    set found [arrival $load]
    if {$found ne ""} {
      lappend times [lindex $found 0]
      lappend lates [lindex $found 1]
    }
  }
  if {![llength $times]} { fail "no clock arrival inside $instance/pix_clk" }
  dict set pins $instance [list [lindex [stats $times] 1] [tcl::mathfunc::max {*}$lates]]
}
if {[dict size $pins] != 4} { fail "[dict size $pins] partition clock pins, expected 4" }
# The spread limit puts every pin within half of it from the middle of the
# earliest and latest pin
lassign [stats [lmap entry [dict values $pins] {lindex $entry 0}]] pin_low - pin_high
set pin_middle [expr {($pin_low + $pin_high) / 2.0}]

# ---------------------------------------------------------------------------
# Table
# ---------------------------------------------------------------------------

set rows {}
proc row {args} { lappend ::rows $args }

dict for {instance entry} $pins {
  lassign $entry mid late
  set offset [expr {$mid - $pin_middle}]
  set verdict [judge [expr {abs($offset) <= $pin_spread_limit / 2.0}] \
    "partition pins spread [format %.3f [expr {$pin_high - $pin_low}]] ns"]
  row "$instance/pix_clk" pix_clk [format %.3f $mid] [format %.3f $late] \
    [format "%.3f +/- %.3f (plan %.2f)" $pin_middle [expr {$pin_spread_limit / 2.0}] $pin_target] \
    [format %.3f [expr {$pin_spread_limit / 2.0 - abs($offset)}]] $verdict
}

set low_bound  [expr {$pix_mean - $window}]
set high_bound [expr {$pix_mean + $window}]
foreach entry [lsort -index 1 $sram_pins] {
  lassign $entry clock name mid late
  set margin [tcl::mathfunc::min [expr {$mid - $low_bound}] [expr {$high_bound - $mid}] [expr {$insertion_limit - $late}]]
  set verdict [judge [expr {$margin >= 0}] "$name at [format %.3f $mid] ns (late [format %.3f $late] ns) outside its budget"]
  row $name $clock [format %.3f $mid] [format %.3f $late] \
    [format "%.3f to %.3f, late <= %.1f" $low_bound $high_bound $insertion_limit] [format %.3f $margin] $verdict
}

# Register groups, so that each partition's own insertion shows beside its pin
set groups {}
foreach pin [all_registers -clock pix_clk -clock_pins] {
  set name [get_full_name $pin]
  set group [expr {[regexp {^(u_stripe[0-3])/} $name -> instance] ? "$instance registers" : "top registers"}]
  dict lappend groups $group [lindex [arrival $pin] 0]
}
set group_table [open $reports/register_groups.tsv w]
puts $group_table [join {group registers min_ns mean_ns max_ns} \t]
foreach group [lsort [dict keys $groups]] {
  lassign [stats [dict get $groups $group]] low mean high
  puts $group_table [join [list $group [llength [dict get $groups $group]] [format %.3f $low] [format %.3f $mean] [format %.3f $high]] \t]
  set margin [tcl::mathfunc::min [expr {$low - $low_bound}] [expr {$high_bound - $high}]]
  set verdict [judge [expr {$margin >= 0}] "$group span [format %.3f $low] to [format %.3f $high] ns"]
  row $group pix_clk [format "%.3f to %.3f" $low $high] - [format "%.3f to %.3f" $low_bound $high_bound] [format %.3f $margin] $verdict
}

close $group_table

lassign [stats [dict get $sinks apb_clk]] apb_low apb_mean apb_high
set apb_late [tcl::mathfunc::max {*}[dict get $late_of apb_clk]]
set margin [expr {$insertion_limit - $apb_late}]
row "apb_clk registers" apb_clk [format "%.3f to %.3f" $apb_low $apb_high] [format %.3f $apb_late] \
  [format "late <= %.1f" $insertion_limit] [format %.3f $margin] [judge [expr {$margin >= 0}] "apb_clk insertion [format %.3f $apb_late] ns"]

set skew [expr {$pix_high - $pix_low}]
set skew_verdict [judge [expr {$skew <= $skew_limit}] "pix_clk skew [format %.3f $skew] ns"]
set insertion_verdict [judge [expr {$pix_late <= $insertion_limit}] "pix_clk insertion [format %.3f $pix_late] ns"]

# ---------------------------------------------------------------------------
# Outputs
# ---------------------------------------------------------------------------

set rst [open $reports/clock_arrival.rst w]
puts $rst "The arrival at the $corner corner ($cell_corner, SRAM $sram_corner) is given below."
puts $rst "Arrivals are the mean of early and late, in ns from the clock port, and the margin is the"
puts $rst "smallest distance to the budget.[expr {$judged ? "" : " The limits hold at the slow corner, so this corner is not judged."}]"
puts $rst ""
puts $rst ".. list-table::"
puts $rst "   :header-rows: 1"
puts $rst "   :widths: 40 10 12 8 22 8 8"
puts $rst ""
foreach heading {"Clock pin" Clock "Arrival" "Late" "Budget" "Margin" "Result"} {
  puts $rst [expr {$heading eq "Clock pin" ? "   * - $heading" : "     - $heading"}]
}
foreach entry $rows {
  lassign $entry point clock mid late budget margin verdict
  puts $rst "   * - ``$point``"
  foreach value [list $clock $mid $late $budget $margin $verdict] { puts $rst "     - $value" }
}
puts $rst ""
puts $rst [format "Over all %d pix_clk registers and SRAM clock pins the arrival spans %.3f to %.3f ns, a skew of %.3f ns against %.1f ns (%s), and the latest arrival is %.3f ns against %.1f ns (%s)." \
  [llength [dict get $sinks pix_clk]] $pix_low $pix_high $skew $skew_limit $skew_verdict $pix_late $insertion_limit $insertion_verdict]
close $rst

foreach entry $rows {
  puts [format "%-58s %-8s %-16s %-7s %-32s %7s %s" {*}$entry]
}
puts [format "pix_clk skew %.3f ns, insertion %.3f ns" $skew $pix_late]
if {[llength $failures]} { fail [join $failures "; "] }
puts "clock arrival: PASS $corner"

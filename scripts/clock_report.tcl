# ---------------------------------------------------------------------------
# clock_report.tcl : clock insertion, skew, hold cells and tree slew
# ---------------------------------------------------------------------------

set sce_design_only 1
set check_name      "clock report"
source [file join [file dirname [info script]] flat_timing.tcl]

# ---------------------------------------------------------------------------
# Limits and targets (slow corner, section 9.2 of the specification)
# ---------------------------------------------------------------------------

set insertion_limit   5.1
set skew_limit        0.7
set pin_spread_limit  0.050
set hold_share_limit  0.10
set root_to_pin       1.6
set pin_to_flops      1.2
set spine_target      2.8

# The plan's limits hold at the slow corner, so other corners are reported
# without a verdict on insertion, skew and pin spread
set judged [expr {$corner eq "slow"}]

# Further SDC files, read after the design's own (a bad input names one)
set extra_sdc [expr {[info exists ::env(SCE_EXTRA_SDC)] ? $::env(SCE_EXTRA_SDC) : ""}]
foreach file $extra_sdc { source [need $file] }

set log [open $reports/clock.rpt w]
proc say {text} {
  puts $::log $text
  puts $text
}
set failures {}

# Arrivals are the mean of the early and late rise arrival, so the 5%
# derates cancel in skew. Insertion is judged on the late arrival.
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} { return {} }
  list [expr {($early + $late) / 2.0}] $late
}

proc group_of {name} {
  if {[regexp {^(u_stripe[0-3])/} $name -> instance]} { return $instance }
  return $::env_level
}
set env_level [expr {$top_run eq "none" ? "sce_stripe" : "top"}]

proc stats {values} {
  set sorted [lsort -real $values]
  list [lindex $sorted 0] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $sorted end]
}

say "clock report: $design, corner $corner ($cell_corner), [expr {$top_run eq "none" ? "partition alone" : "top with four partitions"}]"

# ---------------------------------------------------------------------------
# Insertion and skew
# ---------------------------------------------------------------------------

set sinks [open $reports/clock_sinks.tsv w]
puts $sinks [join {clock group kind pin arrival_ns late_ns} \t]
set arrivals {}
set macro_pins {}

foreach clock [get_clocks *] {
  set clock_name [get_name $clock]
  foreach pin [all_registers -clock $clock_name -clock_pins] {
    set name [get_full_name $pin]
    set times [arrival $pin]
    if {$times eq ""} { lappend failures "no clock arrival at $name"; continue }
    lassign $times mid late
    set kind [expr {[string match RM_IHPSG13* [get_property [get_cells -of_objects $pin] ref_name]] ? "sram" : "flop"}]
    set group [group_of $name]
    puts $sinks [join [list $clock_name $group $kind $name [format %.3f $mid] [format %.3f $late]] \t]
    dict lappend arrivals $clock_name $group $kind $mid $late
    if {$kind eq "sram"} { dict lappend macro_pins $group [list $name $mid] }
  }
}
close $sinks

say ""
say [format "%-9s %8s %10s %10s %10s %10s" clock sinks "min ns" "max ns" "late ns" "skew ns"]
set flop_arrivals {}
dict for {clock_name entries} $arrivals {
  set mids {}
  set lates {}
  foreach {group kind mid late} $entries {
    lappend mids $mid
    lappend lates $late
    if {$kind eq "flop" && $clock_name eq "pix_clk"} { dict lappend flop_arrivals $group $mid }
  }
  lassign [stats $mids] low mean high
  set worst_late [tcl::mathfunc::max {*}$lates]
  set skew [expr {$high - $low}]
  say [format "%-9s %8d %10.3f %10.3f %10.3f %10.3f" $clock_name [llength $mids] $low $high $worst_late $skew]
  if {$judged && $worst_late > $insertion_limit} { lappend failures "$clock_name insertion [format %.3f $worst_late] ns over $insertion_limit ns" }
  if {$judged && $clock_name eq "pix_clk" && $skew > $skew_limit} { lappend failures "pix_clk skew [format %.3f $skew] ns over $skew_limit ns" }
}

# ---------------------------------------------------------------------------
# Partition pins and flops against the clock plan
# ---------------------------------------------------------------------------

# The arrival at a partition's clock pin is taken at the first cell
# inside it, whose input sits next to the pin.
set pin_arrivals {}
if {$top_run eq "none"} {
  dict set pin_arrivals sce_stripe 0.0
} else {
  foreach instance $partitions {
    set times {}
    foreach load [get_pins -quiet -of_objects [get_nets $instance/pix_clk]] {
      set found [arrival $load]
      if {$found ne ""} { lappend times [lindex $found 0] }
    }
    if {![llength $times]} { fail "no clock arrival inside $instance/pix_clk" }
    dict set pin_arrivals $instance [lindex [stats $times] 1]
  }
}

say ""
say "pix_clk against the clock plan (targets: root to pin $root_to_pin ns, pin to flops $pin_to_flops ns, spine $spine_target ns)"
say [format "%-11s %10s %10s %10s %10s %10s" group "pin ns" "flops min" "mean" "max" "mean-pin"]
dict for {group times} $flop_arrivals {
  lassign [stats $times] low mean high
  if {[dict exists $pin_arrivals $group]} {
    set pin [dict get $pin_arrivals $group]
    say [format "%-11s %10.3f %10.3f %10.3f %10.3f %10.3f" $group $pin $low $mean $high [expr {$mean - $pin}]]
  } else {
    say [format "%-11s %10s %10.3f %10.3f %10.3f %10s" $group - $low $mean $high -]
  }
}
if {[dict size $pin_arrivals] == 4} {
  lassign [stats [dict values $pin_arrivals]] low mean high
  set spread [expr {$high - $low}]
  say [format "partition pin spread %.3f ns (limit %.3f ns)" $spread $pin_spread_limit]
  if {$judged && $spread > $pin_spread_limit} { lappend failures "partition pin arrivals spread [format %.3f $spread] ns" }
}

say ""
say [format "%-52s %10s %10s %10s" "SRAM clock pin" "arrival" "budget" "over"]
dict for {group pins} $macro_pins {
  foreach entry $pins {
    lassign $entry name mid
    if {[dict exists $pin_arrivals $group]} {
      set budget [expr {[dict get $pin_arrivals $group] + $pin_to_flops}]
    } else {
      set budget $spine_target
    }
    say [format "%-52s %10.3f %10.3f %10.3f" $name $mid $budget [expr {$mid - $budget}]]
  }
}

# ---------------------------------------------------------------------------
# Hold cells against standard-cell area
# ---------------------------------------------------------------------------

# Hold repair names its delay cells holdN, which is how they are told
# apart from clock and repair buffers of the same masters.
proc cell_area {reference} {
  if {![info exists ::area_of($reference)]} {
    set library_cell [lindex [get_lib_cells -quiet */$reference] 0]
    if {$library_cell eq ""} { fail "no Liberty cell $reference" }
    set ::area_of($reference) [get_property $library_cell area]
  }
  return $::area_of($reference)
}

proc hold_share {cells} {
  set standard 0.0
  set hold 0.0
  foreach cell $cells {
    if {[get_property $cell is_hierarchical]} continue
    set reference [get_property $cell ref_name]
    if {[string match RM_IHPSG13* $reference]} continue
    set area [cell_area $reference]
    set standard [expr {$standard + $area}]
    if {[regexp {^hold\d+$} [lindex [split [get_full_name $cell] /] end]]} { set hold [expr {$hold + $area}] }
  }
  list $standard $hold
}

set levels [expr {$top_run eq "none" ? [list sce_stripe [get_cells *]] : [list u_stripe0 [get_cells u_stripe0/*] sce_top [get_cells *]]}]
say ""
say [format "%-11s %14s %12s %8s" level "cells um2" "hold um2" "share"]
foreach {level cells} $levels {
  lassign [hold_share $cells] standard hold
  set share [expr {$hold / $standard}]
  say [format "%-11s %14.1f %12.1f %7.2f%%" $level $standard $hold [expr {100.0 * $share}]]
  if {$share >= $hold_share_limit} { lappend failures "hold cells take [format %.2f [expr {100.0 * $share}]]% of $level" }
}

# ---------------------------------------------------------------------------
# Clock tree slew
# ---------------------------------------------------------------------------

# The tree is walked from each clock port (clock_walk, flat_timing.tcl)
proc tree_pins {port} {
  return [clock_walk $port]
}

# Limits given with -clock_path in any mode's SDC of either level
proc clock_path_limits {file} {
  set found {}
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    set words [regexp -all -inline {\S+} [lindex [split $line #] 0]]
    if {[lindex $words 0] ne "set_max_transition" || "-clock_path" ni $words} continue
    lappend found [file tail $file] [lindex [lsearch -all -inline -not -glob [lrange $words 1 end] -*] 0]
  }
  close $handle
  return $found
}

set limits {}
foreach file [concat [lsort [glob constraints/sce_*.sdc]] $extra_sdc] {
  lappend limits {*}[clock_path_limits $file]
}

say ""
say [format "%-9s %-11s %8s %12s  %s" clock group pins "slew ns" "worst pin"]
set worst_slews {}
foreach clock [get_clocks *] {
  set port [get_ports [get_name $clock]]
  set by_group {}
  foreach pin [tree_pins $port] {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} continue
    set group [group_of [get_full_name $pin]]
    if {![dict exists $by_group $group] || $slew > [lindex [dict get $by_group $group] 1]} {
      dict set by_group $group [list [expr {[dict exists $by_group $group] ? [lindex [dict get $by_group $group] 0] + 1 : 1}] $slew [get_full_name $pin]]
    } else {
      dict set by_group $group [lreplace [dict get $by_group $group] 0 0 [expr {[lindex [dict get $by_group $group] 0] + 1}]]
    }
  }
  dict for {group entry} $by_group {
    lassign $entry count slew name
    say [format "%-9s %-11s %8d %12.3f  %s" [get_name $clock] $group $count $slew $name]
    dict lappend worst_slews $group $slew
  }
}
if {![llength $limits]} {
  say "no SDC sets set_max_transition -clock_path, so the tree slews above are not judged here"
} else {
  foreach {file limit} $limits {
    set scope [expr {[string match sce_stripe* $file] ? "partition" : "all"}]
    dict for {group slews} $worst_slews {
      if {$scope eq "partition" && $group in {top}} continue
      set worst [tcl::mathfunc::max {*}$slews]
      say [format "clock-path limit %.3f ns from %s on %s: worst %.3f ns" $limit $file $group $worst]
      if {$worst > $limit} { lappend failures "clock-path slew [format %.3f $worst] ns on $group over $limit ns of $file" }
    }
  }
}

close $log
if {[llength $failures]} { fail [join $failures "; "] }
puts "clock report: PASS $design $corner"

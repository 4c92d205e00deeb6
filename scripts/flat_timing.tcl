# ---------------------------------------------------------------------------
# flat_timing.tcl : flat timing of top and partitions with parasitics
# ---------------------------------------------------------------------------

if {![info exists check_name]} { set check_name "flat timing" }

proc fail {message} {
  puts "$::check_name: FAIL $message"
  exit 1
}

proc need {path} {
  if {![file readable $path]} { fail "missing file $path" }
  return $path
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  if {$default eq ""} { fail "$name is not set" }
  return $default
}

# ---------------------------------------------------------------------------
# Corner
# ---------------------------------------------------------------------------

set corner     [setting SCE_CORNER]
set stripe_run [setting SCE_STRIPE_RUN]
# Without a top run the partition is timed alone against its own SDC
set top_run    [setting SCE_TOP_RUN none]
set reports    [setting SCE_REPORTS]
file mkdir $reports

switch -- $corner {
  slow    { set cell_corner slow_1p08V_125C; set sram_corner slow_1p08V_125C }
  fast    { set cell_corner fast_1p32V_m40C; set sram_corner fast_1p32V_m55C }
  default { fail "unknown corner $corner" }
}

# Two revisions of the cell library are read in turn: the kit's own, which
# the flow and the hand-off views use, and the flow platform's earlier copy,
# which sign-off reads. Their pin capacitances and some tables differ.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_source [setting SCE_CELL_SOURCE kit]
switch -- $cell_source {
  kit     { set cell_lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib }
  flow    { set cell_lib [setting FLOW_HOME]/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_corner.lib }
  default { fail "unknown cell library source $cell_source" }
}
read_liberty [need $cell_lib]
foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist
               RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
  read_liberty [need $kit/sg13g2_sram/lib/${macro}_$sram_corner.lib]
}

# ---------------------------------------------------------------------------
# Netlists and parasitics
# ---------------------------------------------------------------------------

set partitions {u_stripe0 u_stripe1 u_stripe2 u_stripe3}
# Mode: func unless SCE_MODE names another of the levels' SDC files
set mode [setting SCE_MODE func]

read_verilog [need $stripe_run/layout/final.v]
if {$top_run eq "none"} {
  set design     sce_stripe
  set sdc        constraints/sce_stripe_$mode.sdc
  set partitions {}
  link_design sce_stripe
  read_spef [need $stripe_run/parasitics/$cell_corner.spef]
} else {
  set design sce_top
  set sdc    constraints/sce_top_$mode.sdc
  read_verilog [need $top_run/layout/final.v]
  link_design sce_top
  foreach instance $partitions {
    if {[get_cells -quiet $instance] eq ""} { fail "the top has no instance $instance" }
  }
  # Nets through partition pins are split between the levels' SPEF files,
  # and read that way each side misses the other's wire. The stitched file
  # joins them at the pins, so it is read instead wherever it exists.
  set flat_spef $top_run/parasitics/flat_$cell_corner.spef
  if {[file readable $flat_spef]} {
    read_spef $flat_spef
  } else {
    puts "$check_name: no stitched SPEF, so nets through partition pins lack the far side's wire"
    foreach instance $partitions {
      read_spef -path $instance [need $stripe_run/parasitics/$cell_corner.spef]
    }
    read_spef [need $top_run/parasitics/$cell_corner.spef]
  }
}
report_parasitic_annotation -report_unannotated > $reports/annotation.rpt

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------

# The SDC places its port budgets at the registers' mean clock arrival,
# which needs the propagated tree
set ::clock_tree_built 1
source [need $sdc]
set_propagated_clock [all_clocks]

# Output loads set by the SDC are timed wrongly until the parasitics of
# the level that owns the ports are read again
if {$top_run eq "none"} {
  read_spef [need $stripe_run/parasitics/$cell_corner.spef]
} elseif {[file readable $flat_spef]} {
  read_spef $flat_spef
} else {
  read_spef [need $top_run/parasitics/$cell_corner.spef]
}

# The clock tree is walked from a clock port through every cell whose output
# carries the clock, across partition pins, and the pins it passes are
# returned. Each leaf input reached records what drives it in clock_driver,
# as {port PORT} or {pin OUTPUT}. The walk does not go on past a cell whose
# name matches stop_at.
proc clock_walk {port {stop_at ""}} {
  set found [list $port]
  set queue [list [list [get_nets [get_full_name $port]] [list port $port]]]
  set visited {}
  while {[llength $queue]} {
    lassign [lindex $queue 0] net driver
    set queue [lrange $queue 1 end]
    set net_name [get_full_name $net]
    if {[dict exists $visited $net_name]} continue
    dict set visited $net_name 1
    foreach load [get_pins -quiet -of_objects $net] {
      if {[get_property $load direction] ne "input"} continue
      if {[get_property $load is_hierarchical]} {
        set inner [get_nets -quiet [get_full_name $load]]
        if {$inner ne ""} { lappend queue [list $inner $driver] }
        continue
      }
      lappend found $load
      set ::clock_driver([get_full_name $load]) $driver
      if {$stop_at ne "" && [regexp $stop_at [get_full_name $load]]} continue
      foreach output [get_pins -quiet -of_objects [get_cells -of_objects $load] -filter "direction == output"] {
        if {![sta::is_clock $output]} continue
        lappend found $output
        set next [get_nets -quiet -of_objects $output]
        if {$next ne ""} { lappend queue [list $next [list pin $output]] }
      }
    }
  }
  return $found
}

# The clock report reads the same design and stops here
if {[info exists ::sce_design_only]} { return }

# ---------------------------------------------------------------------------
# Whole design
# ---------------------------------------------------------------------------

set digits 3
set setup_wns [format %.3f [worst_slack -max]]
set setup_tns [format %.3f [total_negative_slack -max]]
set hold_wns  [format %.3f [worst_slack -min]]
set hold_tns  [format %.3f [total_negative_slack -min]]

report_checks -path_delay max -group_path_count 20 -fields {slew cap input_pins fanout} -digits $digits > $reports/setup.rpt
report_checks -path_delay min -group_path_count 20 -fields {slew cap input_pins fanout} -digits $digits > $reports/hold.rpt
check_setup -verbose > $reports/check_setup.rpt

# ---------------------------------------------------------------------------
# Crossings between partition and top
# ---------------------------------------------------------------------------

# A crossing is a path through a data pin of a partition instance, or
# through a data port when the partition is timed alone. Each path is
# named by the pin it crosses, found from the leaf pins of the pin's net
# inside the partition.
proc crossing_pins {instance direction} {
  set found {}
  if {$instance eq ""} {
    set candidates [get_ports -filter "direction == $direction" *]
  } else {
    set candidates [get_pins -filter "direction == $direction" $instance/*]
  }
  foreach pin $candidates {
    set name [get_full_name $pin]
    set port [lindex [split $name /] end]
    if {[regexp {^(pix_clk|scan_en|test_mode)$} $port]} continue
    lappend found $pin
  }
  return $found
}

# An output pin that drives nothing at the top carries no path
proc outside_loads {instance pin} {
  set count 0
  foreach net [get_nets -quiet -of_objects $pin] {
    foreach other [get_pins -quiet -of_objects $net] {
      if {![string match $instance/* [get_full_name $other]]} { incr count }
    }
  }
  return $count
}

proc leaf_map {instance pins} {
  set map {}
  foreach pin $pins {
    set name [get_full_name $pin]
    dict lappend map $name $name
    set net [get_nets -quiet $name]
    if {$net eq ""} { fail "no net $name inside the partition" }
    foreach leaf [get_pins -quiet -of_objects $net] {
      dict lappend map [get_full_name $leaf] $name
    }
  }
  return $map
}

# Path pins run from the endpoint back through the launching clock tree, so
# the startpoint is the last clock pin before the data
proc path_startpoint {path_pins} {
  set startpoint [get_full_name [lindex $path_pins end]]
  foreach path_pin [lreverse $path_pins] {
    if {![sta::is_clock $path_pin]} break
    set startpoint [get_full_name $path_pin]
  }
  return $startpoint
}

set crossings [open $reports/crossings.tsv w]
puts $crossings [join {level check direction pin startpoint endpoint slack_ns} \t]
set summary {}
set unconstrained {}
set unloaded {}

foreach instance [expr {[llength $partitions] ? $partitions : [list ""]}] {
  set level [expr {$instance eq "" ? "sce_stripe" : $instance}]
  foreach direction {input output} {
    set pins [crossing_pins $instance $direction]
    set map  [leaf_map $instance $pins]
    set seen {}
    foreach {check side} {setup max hold min} {
      set ends [find_timing_paths -through $pins -path_delay $side \
                  -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
      set worst ""
      set count 0
      foreach end $ends {
        set path_pins [[$end path] pins]
        set startpoint [path_startpoint $path_pins]
        if {$direction eq "input"} { set path_pins [lreverse $path_pins] }
        set crossed ""
        foreach path_pin $path_pins {
          set name [get_full_name $path_pin]
          if {[dict exists $map $name]} { set crossed [join [lsort -unique [dict get $map $name]] ,]; break }
        }
        if {$crossed eq ""} { fail "no $level $direction pin found on the path to [get_full_name [[$end path] pin]]" }
        set slack [format %.3f [expr {[$end slack] * 1e9}]]
        puts $crossings [join [list $level $check $direction $crossed \
          $startpoint [get_full_name [[$end path] pin]] $slack] \t]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
        incr count
        foreach name [split $crossed ,] { dict set seen $name 1 }
      }
      dict set summary $level $direction $check [list $count $worst]
    }
    # The search above keeps one path an endpoint, so a pin whose paths are
    # never an endpoint's worst is searched again alone, with its own worst
    # path of each check written to the table and judged like the others.
    # In scan shift, where such pins are listed and not judged, they are not
    # searched again.
    foreach pin $pins {
      set name [get_full_name $pin]
      if {[dict exists $seen $name]} continue
      if {$instance ne "" && $direction eq "output" && ![outside_loads $instance $pin]} {
        lappend unloaded $name
        continue
      }
      if {$mode ne "func"} {
        lappend unconstrained $name
        continue
      }
      puts "$::check_name: searching paths through $name alone"
      foreach {check side} {setup max hold min} {
        set ends [find_timing_paths -through $pin -path_delay $side -group_path_count 1 -endpoint_path_count 1]
        foreach end $ends {
          set startpoint [path_startpoint [[$end path] pins]]
          set slack [format %.3f [expr {[$end slack] * 1e9}]]
          puts $crossings [join [list $level $check $direction $name \
            $startpoint [get_full_name [[$end path] pin]] $slack] \t]
          lassign [dict get $summary $level $direction $check] count worst
          if {$worst eq "" || $slack < $worst} { set worst $slack }
          dict set summary $level $direction $check [list [expr {$count + 1}] $worst]
          dict set seen $name 1
        }
      }
      if {![dict exists $seen $name]} { lappend unconstrained $name }
    }
  }
}
close $crossings

# ---------------------------------------------------------------------------
# Summary and verdict
# ---------------------------------------------------------------------------

set log [open $reports/summary.rpt w]
proc say {text} {
  puts $::log $text
  puts $text
}

say "flat timing: $design, mode $mode, corner $corner ($cell_corner, SRAM $sram_corner), [expr {$top_run eq "none" ? "partition alone" : "top with four partitions"}]"
say "cell library: $cell_lib"
say [format "%-22s %10s %10s" "whole design" "WNS (ns)" "TNS (ns)"]
say [format "%-22s %10s %10s" setup $setup_wns $setup_tns]
say [format "%-22s %10s %10s" hold $hold_wns $hold_tns]
say [format "%-12s %-10s %8s %10s %8s %10s" level direction "setup n" "worst ns" "hold n" "worst ns"]
set failures {}
dict for {level directions} $summary {
  dict for {direction checks} $directions {
    lassign [dict get $checks setup] setup_count setup_worst
    lassign [dict get $checks hold] hold_count hold_worst
    say [format "%-12s %-10s %8d %10s %8d %10s" $level $direction $setup_count $setup_worst $hold_count $hold_worst]
    foreach {check worst} [list setup $setup_worst hold $hold_worst] {
      if {$worst ne "" && $worst < 0} { lappend failures "$check slack $worst ns on $level ${direction}s" }
    }
    if {$setup_count == 0 && $mode eq "func"} { lappend failures "no constrained crossing on $level ${direction}s" }
  }
}
foreach name $unloaded { say "not timed, no load outside: $name" }
foreach name $unconstrained { say "no timed path through $name" }

if {$setup_wns < 0} { lappend failures "setup WNS $setup_wns ns" }
if {$hold_wns < 0}  { lappend failures "hold WNS $hold_wns ns" }
# In scan shift the scan enable holds the functional D inputs out of every
# path, so crossing pins without a timed path are listed there, not judged
if {[llength $unconstrained] && $mode eq "func"} { lappend failures "[llength $unconstrained] crossing pins carry no timed path" }
if {[llength $unconstrained] && $mode ne "func"} {
  say "mode $mode: [llength $unconstrained] crossing pins without a timed path are listed above and not judged"
}
close $log

if {[llength $failures]} { fail [join $failures "; "] }
puts "flat timing: PASS $design $mode $corner"

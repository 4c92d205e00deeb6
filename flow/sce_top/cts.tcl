# ---------------------------------------------------------------------------
# cts.tcl : sce_top spine and APB clock trees, timing repair
# ---------------------------------------------------------------------------
source [file join [file dirname [info script]] settings.tcl]
source $repo_root/flow/common/checks.tcl
source $repo_root/flow/sce_top/back_end.tcl
if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)
}
set_thread_count $back_end_threads
set reports  $build_dir/reports
set stage_db $build_dir/5_cts.odb
file mkdir $reports

read_top $build_dir/4_place.odb
read_constraints $top_sdc
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Tree nets
# ---------------------------------------------------------------------------
# The trunk to the partitions was built and balanced at placement, so only the
# spine tap, the apb_clk port and the gated nets behind them get a tree.
set spine_tap ""
foreach inst [$block getInsts] {
  if {[string match clock_spine* [$inst getName]]} {
    set spine_tap $inst
  }
}
if {$spine_tap eq ""} {
  flow_fail "no spine tap in the placed database"
}
set spine_net [[$spine_tap findITerm X] getNet]
set apb_net   [[$block findBTerm apb_clk] getNet]

set gated_nets {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_*lgcp* [[$inst getMaster] getName]]} continue
  set source [[$inst findITerm CLK] getNet]
  if {$source eq $spine_net || $source eq $apb_net} {
    lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
puts "clock tree: [llength $gated_nets] gated nets, spine tap [$spine_tap getName]"

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------
# The gated nets are built first. Built in one pass with their sources, each
# gate was taken as a plain sink, so its registers came 0.5 ns after the rest
# and the spine spread over 1.2 ns. Built later, the sources see the time
# behind each gate and balance it.
set tree_options [list -sink_clustering_size $cts_cluster_size -max_slew $cts_max_slew -max_skew $cts_max_skew]
clock_tree_synthesis -clk_nets $gated_nets {*}$tree_options
clock_tree_synthesis -clk_nets [list [$spine_net getName] [$apb_net getName]] {*}$tree_options
detailed_placement
check_placement -verbose

read_built_constraints
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Spine delay
# ---------------------------------------------------------------------------
# The spine's flops and SRAMs are brought to the mean register arrival of
# the partitions, plus the offset, by delay cells ahead of the spine tap and
# by the tap's size. Every spine sink moves with the tap's output, so each
# try is judged at that pin alone.
set tap_input  [get_pins [$spine_tap getName]/A]
set tap_output [get_pins [$spine_tap getName]/X]
set target     [expr {[partition_register_latency slow] + $spine_clock_offset_ns}]
lassign [latency_summary [register_clock_pins pix_clk] pix_clk slow] spine_mean
set goal       [expr {[get_property $tap_output arrival_max_rise] + $target - $spine_mean}]
set tolerance 0.025
puts [format "clock tree: spine registers %.3f ns, target %.3f ns at the slow corner" $spine_mean $target]

# A pad is taken out by joining its loads back to its input net
proc remove_pad {name} {
  set inst   [$::block findInst $name]
  set input  [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

proc tap_shortfall {} {
  estimate_parasitics -placement
  return [expr {$::goal - [get_property $::tap_output arrival_max_rise]}]
}

set box [$spine_tap getBBox]
set x [ord::dbu_to_microns [$box xMin]]
set y [ord::dbu_to_microns [$box yMin]]
set pads 0
set gap [tap_shortfall]
unset_dont_touch [get_cells [$spine_tap getName]]
while {$gap > $tolerance && $pads < 16} {
  incr pads
  set pad [insert_buffer -buffer_cell [lindex $clock_pad_cells 0] -load_pins $tap_input \
    -buffer_name clock_spine_pad_$pads -net_name clock_spine_pad_${pads}_net -location [list [expr {$x - 6.0 * $pads}] $y]]
  set pad [get_full_name $pad]
  set next [tap_shortfall]
  foreach cell [lrange $clock_pad_cells 1 end] {
    if {$next > -$tolerance} break
    replace_cell $pad $cell
    set next [tap_shortfall]
  }
  if {$next < -$tolerance} {
    remove_pad $pad
    incr pads -1
    set gap [tap_shortfall]
    break
  }
  set_dont_touch [get_cells $pad]
  set gap $next
}

# The tap's size trims what a whole delay cell cannot. It drives the root
# of the spine's tree, so it stays at buf_4 or stronger.
set best_cell [[$spine_tap getMaster] getName]
set best_gap  $gap
foreach cell {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} {
  replace_cell [$spine_tap getName] $cell
  set gap [tap_shortfall]
  if {abs($gap) < abs($best_gap)} {
    set best_cell $cell
    set best_gap  $gap
  }
}
replace_cell [$spine_tap getName] $best_cell
set_dont_touch [get_cells [$spine_tap getName]]
detailed_placement
estimate_parasitics -placement
lassign [latency_summary [register_clock_pins pix_clk] pix_clk slow] spine_mean
puts [format "clock tree: %d delay cells ahead of the spine tap, tap %s, spine registers %.3f ns against %.3f ns" \
  $pads $best_cell $spine_mean $target]

report_tree $reports/cts_tree.rpt
puts "clock tree built: [exec grep -E {skew, all levels|apb_clk skew} $reports/cts_tree.rpt | tr -s { } | tr \n {;}]"

# ---------------------------------------------------------------------------
# Setup and hold repair
# ---------------------------------------------------------------------------
repair_timing -setup -setup_margin $setup_margin
detailed_placement
estimate_parasitics -placement

# The margin covers the SRAM input pins, whose hold needs about 0.1 ns more
# than their tables show
set area_before_hold [standard_cell_area]
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement
set area_after_hold [standard_cell_area]

set hold_share [expr {($area_after_hold - $area_before_hold) / $area_before_hold}]
set out [open $reports/cts_hold_area.rpt w]
puts $out [format "%-28s %12.1f um2" "cell area before hold" $area_before_hold]
puts $out [format "%-28s %12.1f um2" "cell area after hold" $area_after_hold]
puts $out [format "%-28s %12.2f %%" "hold cells share" [expr {100.0 * $hold_share}]]
close $out
puts [format "hold cells: %.1f um2, %.2f%% of the cell area" [expr {$area_after_hold - $area_before_hold}] [expr {100.0 * $hold_share}]]
if {$hold_share > $hold_area_limit} {
  flow_fail "hold cells take [format %.1f [expr {100.0 * $hold_share}]]% of the cell area"
}

global_connect

# ---------------------------------------------------------------------------
# Checks and reports
# ---------------------------------------------------------------------------
check_constrained
check_supplies {VDD VSS}
report_tree $reports/cts_tree_repaired.rpt
report_stage_timing cts

write_db $stage_db

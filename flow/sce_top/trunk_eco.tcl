# ---------------------------------------------------------------------------
# trunk_eco.tcl : sce_top clock trunk balanced at the partition pins, on metal
# ---------------------------------------------------------------------------
# Runs on the routed top. It takes the partition pins' clock arrivals from
# the sign-off reading of the same top (scripts/trunk_check.sh, given as
# SCE_TRUNK_BEFORE), and where they spread wider than its target it delays
# the earliest pin's branch with placed spare cells, or moves the branch onto
# the next node of its arm, rewires only the changed nets and routes them with
# the trunk's wire rule and layers. No cell is added, removed, moved or
# resized. Every structure the change relies on is checked, and the stage
# stops where the layout differs.
#
# Candidates (clock_trunk_eco_candidate below, or SCE_TRUNK_ECO):
#   buffer_PLACE         the nearest free spare buffer in series
#   inverter_pair_PLACE  the two nearest free spare inverters in series
#                        PLACE: tap (ahead of the tap), mid (ahead of the
#                        branch's second cell) or head (ahead of its first)
#   tap_swap             the nearest free spare buffer takes the tap's place,
#                        and the tap is tied off as a spare
#   tap_swap_pair        the same for the tap and the cell ahead of it
#   node                 the branch's first cell taken onto the next arm
#                        node's net
#   any of these with _bypass: the pad ahead of the tap is taken out of the
#                        branch as well and tied off as a spare
#   none                 no change; the stage only measures
source [file join [file dirname [info script]] settings.tcl]

# The candidate was chosen from the sign-off reading of every candidate on
# release 1.2's top (runs/e02_trunk_balance.rst). The stage acts when that
# reading's slow spread is over its target, 10 ps inside the plan's 50 ps.
set clock_trunk_eco_candidate buffer_tap_bypass
set clock_trunk_eco_target_ns 0.040
source $repo_root/flow/common/checks.tcl
source $repo_root/flow/sce_top/back_end.tcl
source $repo_root/flow/sce_top/def_vias.tcl
set_thread_count $back_end_threads

set candidate [setting_from_env SCE_TRUNK_ECO $clock_trunk_eco_candidate]
set out_dir   [setting_from_env SCE_TRUNK_OUT $build_dir/trunk]
set reports   $out_dir/reports
set stage_db  $out_dir/10_trunk.odb
file mkdir $out_dir $reports
if {![regexp {^((buffer|inverter_pair)_(tap|mid|head)|tap_swap|tap_swap_pair|node|none)(_bypass)?$} $candidate -> base_candidate \
        - - with_bypass]} {
  flow_fail "trunk eco: unknown candidate $candidate"
}

read_top $build_dir/8_final.odb
read_built_constraints
set block [ord::get_db_block]
set rcx_rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules

# ---------------------------------------------------------------------------
# Queries
# ---------------------------------------------------------------------------

proc trunk_fail {message} {
  flow_fail "trunk eco: $message"
}

proc driver_of {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend found $iterm
    }
  }
  if {[llength $found] != 1} {
    trunk_fail "net [$net getName] has [llength $found] drivers"
  }
  return [lindex $found 0]
}

proc input_of {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getSigType] ni {POWER GROUND}} {
      lappend found $iterm
    }
  }
  if {[llength $found] != 1} {
    trunk_fail "[$inst getName] has [llength $found] signal inputs"
  }
  return [lindex $found 0]
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  trunk_fail "[$inst getName] has no output"
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  lassign [centre $a] ax ay
  lassign [centre $b] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

# A buffer or inverter of the trunk: one input, one output, clock-tree cell
proc trunk_cell {inst} {
  regexp {^sg13g2_(buf|inv|dlygate4sd[13])_} [[$inst getMaster] getName]
}

# Partition clock pins, by instance name
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sce_stripe"} {
    lappend partitions [$inst getName]
  }
}
set partitions [lsort $partitions]
if {[llength $partitions] != 4} {
  trunk_fail "[llength $partitions] partitions, not four"
}

# Loads of a net other than antenna diodes
proc signal_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

# The branch of one partition: from its pin back through cells of fanout one
# (the tap and its pads) to the arm net that also feeds the next trunk stage
proc branch_of {label} {
  set pin [[$::block findInst $label] findITerm pix_clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    trunk_fail "$label/pix_clk is not connected"
  }
  set tap [[driver_of $net] getInst]
  if {![trunk_cell $tap]} {
    trunk_fail "$label/pix_clk is driven by [[$tap getMaster] getName], not a clock buffer"
  }
  if {[signal_loads $net] != 1} {
    trunk_fail "the tap net of $label has [signal_loads $net] loads"
  }
  set cells [list $tap]
  set first $tap
  while 1 {
    set in_net [[input_of $first] getNet]
    set driver [[driver_of $in_net] getInst]
    if {[signal_loads $in_net] > 1 || ![trunk_cell $driver]} {
      break
    }
    set first $driver
    set cells [linsert $cells 0 $first]
    if {[llength $cells] > 8} {
      trunk_fail "the branch of $label is longer than eight cells"
    }
  }
  # first: the branch's first cell; arm_net: the net it hangs from
  return [list tap $tap first $first cells $cells arm_net $in_net]
}

proc nearest_spares {master near count} {
  set found {}
  foreach inst [$::block getInsts] {
    if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne $master} continue
    if {![spare_is_free $inst]} continue
    lappend found [list [distance $inst $near] $inst]
  }
  set found [lsort -integer -index 0 $found]
  if {[llength $found] < $count} {
    trunk_fail "only [llength $found] free spare $master left"
  }
  lmap entry [lrange $found 0 [expr {$count - 1}]] {lindex $entry 1}
}

# The net of the nearest free spare tie-low cell
proc nearest_tie_net {near} {
  set best ""
  foreach inst [$::block getInsts] {
    if {![string match spare_*_tielo [$inst getName]]} continue
    set net [[output_of $inst] getNet]
    if {$net eq "NULL"} continue
    set d [distance $inst $near]
    if {$best eq "" || $d < [lindex $best 0]} {
      set best [list $d $net]
    }
  }
  if {$best eq ""} {
    trunk_fail "no spare tie-low cell"
  }
  return [lindex $best 1]
}

# A spare takes over a trunk cell's input and output nets; the cell is tied
# off on the spare's tie net and becomes a spare itself
proc take_over {spare cell} {
  set spare_input [input_of $spare]
  set tie_net  [$spare_input getNet]
  set feed_net [[input_of $cell] getNet]
  set out_net  [[output_of $cell] getNet]
  $spare setDoNotTouch 0
  $tie_net setDoNotTouch 0
  unset_dont_touch [get_cells [$cell getName]]
  $spare_input disconnect
  [input_of $cell] disconnect
  [output_of $cell] disconnect
  $spare_input connect $feed_net
  [output_of $spare] connect $out_net
  [input_of $cell] connect $tie_net
  set_dont_touch [get_cells [$cell getName]]
  $tie_net setDoNotTouch 1
  lappend ::used $spare
  lappend ::freed $cell
  lappend ::rerouted $feed_net $out_net $tie_net
  puts "trunk eco: [$spare getName] takes over [$cell getName] ([[$cell getMaster] getName]) between\
    [$feed_net getName] and [$out_net getName]; [$cell getName] is tied to [$tie_net getName]"
}

# A trunk cell is taken out of its branch: its loads move to its input net,
# and it is tied off on the nearest spare tie net as a spare
proc bypass {cell} {
  set in_net  [[input_of $cell] getNet]
  set out_net [[output_of $cell] getNet]
  set tie_net [nearest_tie_net $cell]
  unset_dont_touch [get_cells [$cell getName]]
  $tie_net setDoNotTouch 0
  foreach iterm [$out_net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $in_net
    }
  }
  [input_of $cell] disconnect
  [output_of $cell] disconnect
  [input_of $cell] connect $tie_net
  set_dont_touch [get_cells [$cell getName]]
  $tie_net setDoNotTouch 1
  if {[$out_net getWire] ne "NULL"} {
    odb::dbWire_destroy [$out_net getWire]
  }
  set ::rerouted [lsearch -all -inline -not -exact $::rerouted $out_net]
  set ::new_nets [lsearch -all -inline -not -exact $::new_nets $out_net]
  puts "trunk eco: net [$out_net getName] taken out"
  odb::dbNet_destroy $out_net
  lappend ::freed $cell
  lappend ::rerouted $in_net $tie_net
  puts "trunk eco: [$cell getName] ([[$cell getMaster] getName]) bypassed, its loads on [$in_net getName];\
    tied to [$tie_net getName]"
}

# ---------------------------------------------------------------------------
# Arrivals on the extracted trunk
# ---------------------------------------------------------------------------

proc pin_arrivals {} {
  set result {}
  foreach corner {slow fast} {
    foreach label $::partitions {
      set at [clock_pin_latency $label/pix_clk pix_clk $corner]
      if {$at eq ""} {
        trunk_fail "no $corner clock arrival at $label/pix_clk"
      }
      dict set result $corner $label $at
    }
  }
  return $result
}

proc spread {arrivals corner} {
  set values [dict values [dict get $arrivals $corner]]
  expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}
}

proc print_arrivals {title arrivals} {
  puts "trunk eco: $title"
  foreach corner {slow fast} {
    set values [dict values [dict get $arrivals $corner]]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    foreach label $::partitions {
      set at [dict get $arrivals $corner $label]
      puts [format "  %-5s %-10s %7.3f ns  %+7.3f from mean" $corner $label $at [expr {$at - $mean}]]
    }
    puts [format "  %-5s spread %.3f ns" $corner [spread $arrivals $corner]]
  }
}

extract_parasitics -for_timing -ext_model_file $rcx_rules
set before [pin_arrivals]
print_arrivals "pin arrivals before, this flow's extraction at the partition's timing view" $before

# ---------------------------------------------------------------------------
# The change
# ---------------------------------------------------------------------------

# The pin and the gap are taken from the sign-off reading of the same top
# (scripts/trunk_check.sh) where it is given, since this flow's extraction
# and the partition's timing view read the arms up to 40 ps differently
set before_dir [setting_from_env SCE_TRUNK_BEFORE ""]
if {$before_dir ne ""} {
  set input [open $before_dir/slow_func/trunk.tsv]
  set slow_before {}
  foreach line [lrange [split [string trim [read $input]] "\n"] 1 end] {
    lassign [split $line "\t"] corner label at
    dict set slow_before $label $at
  }
  close $input
  if {[lsort [dict keys $slow_before]] ne $partitions} {
    trunk_fail "the sign-off reading in $before_dir names [dict keys $slow_before]"
  }
  set source "sign-off reading"
} else {
  set slow_before [dict get $before slow]
  set source "flow extraction"
}
set early_label ""
foreach label $partitions {
  if {$early_label eq "" || [dict get $slow_before $label] < [dict get $slow_before $early_label]} {
    set early_label $label
  }
}
set values [dict values $slow_before]
set gap [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
puts [format "trunk eco: candidate %s, earliest pin %s, slow spread %.3f ns (%s) against the stage's %.3f ns" \
  $candidate $early_label $gap $source $clock_trunk_eco_target_ns]

# Every net's wiring before the change, so that nets which the router moves
# beside the changed ones are reported too
proc wire_signatures {} {
  set signatures {}
  foreach net [$::block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set box [$wire getBBox]
    dict set signatures [$net getName] [list [$wire length] [$wire count] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $signatures
}
set wires_before [wire_signatures]

set used {}
set freed {}
set rerouted {}
set new_nets {}
if {$candidate ne "none" && $gap > $clock_trunk_eco_target_ns} {
  set branch [branch_of $early_label]
  set tap   [dict get $branch tap]
  set first [dict get $branch first]
  puts "trunk eco: branch of $early_label: [lmap inst [dict get $branch cells] {$inst getName}],\
    from net [[dict get $branch arm_net] getName]"

  global_route -start_incremental
  # Puts the spares in series ahead of one input of the branch: the spares
  # take over the net that fed it, and the last spare drives it
  proc chain_spares {spares target_input label} {
    set feed_net [$target_input getNet]
    set net $feed_net
    set index 0
    foreach spare $spares {
      incr index
      set spare_input [input_of $spare]
      set tie_net [$spare_input getNet]
      lappend ::rerouted $tie_net
      $spare setDoNotTouch 0
      $tie_net setDoNotTouch 0
      $spare_input disconnect
      $spare_input connect $net
      set next [odb::dbNet_create $::block clock_trunk_eco_${label}_$index]
      if {$next eq "NULL"} {
        trunk_fail "net clock_trunk_eco_${label}_$index exists"
      }
      [output_of $spare] connect $next
      lappend ::new_nets $next
      lappend ::used $spare
      set net $next
    }
    $target_input disconnect
    $target_input connect $net
    lappend ::rerouted $feed_net
    puts "trunk eco: [join [lmap spare $spares {$spare getName}] { and }] in series ahead of\
      [[$target_input getInst] getName]/[[$target_input getMTerm] getName]"
  }

  # The spares go ahead of the tap, ahead of the branch's second cell, or
  # ahead of its first cell, and are the nearest free ones to that cell
  set cells [dict get $branch cells]
  if {[regexp {^(buffer|inverter_pair)_(tap|mid|head)$} $base_candidate -> kind place]} {
    switch -- $place {
      tap  { set target [lindex $cells end] }
      mid  { set target [lindex $cells [expr {min(1, [llength $cells] - 1)}]] }
      head { set target [lindex $cells 0] }
    }
    if {$kind eq "buffer"} {
      set spares [nearest_spares sg13g2_buf_4 $target 1]
    } else {
      set spares [nearest_spares sg13g2_inv_2 $target 2]
    }
    chain_spares $spares [input_of $target] $early_label
  } elseif {$base_candidate in {tap_swap tap_swap_pair}} {
    # The nearest free spare buffer takes the tap's place; with a pair, a
    # second one takes the place of the cell ahead of the tap too
    take_over [lindex [nearest_spares sg13g2_buf_4 $tap 1] 0] $tap
    if {$base_candidate eq "tap_swap_pair"} {
      if {[llength $cells] < 2} {
        trunk_fail "the branch of $early_label has no cell ahead of its tap"
      }
      set ahead [lindex $cells end-1]
      take_over [lindex [nearest_spares sg13g2_buf_4 $ahead 1] 0] $ahead
    }
  } elseif {$base_candidate eq "node"} {
    # The next trunk stage on the arm net is the other buffer it feeds
    set arm_net [dict get $branch arm_net]
    set next_stage ""
    foreach iterm [$arm_net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && $inst ne $first && [trunk_cell $inst]} {
        set next_stage $inst
      }
    }
    if {$next_stage eq ""} {
      trunk_fail "the arm net [$arm_net getName] feeds no further trunk stage"
    }
    set node_net [[output_of $next_stage] getNet]
    set first_input [input_of $first]
    $first_input disconnect
    $first_input connect $node_net
    lappend rerouted $arm_net $node_net
    puts "trunk eco: [$first getName] moved from [$arm_net getName] to [$node_net getName] after [$next_stage getName]"
  }
  if {$with_bypass ne ""} {
    if {[llength $cells] < 2 || ($base_candidate eq "node" && [llength $cells] < 3)} {
      trunk_fail "the branch of $early_label has no pad to take out ahead of its tap"
    }
    bypass [lindex $cells end-1]
  }

  set rerouted [lsort -unique $rerouted]
  # The changed nets lose their wires and are routed again: clock nets with
  # the trunk's rule and layers, tie nets with the default rule
  set ndr [$block findNonDefaultRule clock_trunk]
  if {$ndr eq "NULL"} {
    trunk_fail "no clock_trunk wire rule in the database"
  }
  foreach net [concat $rerouted $new_nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  foreach net [concat $rerouted $new_nets] {
    if {[string match spare_* [$net getName]]} continue
    $net setNonDefaultRule $ndr
    set_net_routing -layers $clock_trunk_layers [get_nets [$net getName]]
  }
  foreach spare $used {
    set_dont_touch [get_cells [$spare getName]]
  }
  global_route -end_incremental -congestion_report_file $reports/trunk_congestion.rpt
  route_changed_nets trunk $reports $route_bottom $route_top
}

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
check_routed_wiring trunk $reports
check_placement -verbose
check_macros $partition_halo
check_supplies {VDD VSS}
check_constrained

# Layers that the changed nets now use
proc net_layers {net} {
  set layers {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    trunk_fail "[$net getName] has no wire after routing"
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_TECH_VIA || $op == $odb::dbWireDecoder_VIA} {
      set via [expr {$op == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
      foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL"} {
          dict set layers [$layer getName] 1
        }
      }
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_RECT} {
      dict set layers [[$decoder getLayer] getName] 1
    }
  }
  dict keys $layers
}

proc in_layer_order {names} {
  set ordered {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getName] in $names} {
      lappend ordered [$layer getName]
    }
  }
  return $ordered
}

set changed_layers {}
foreach net [concat $rerouted $new_nets] {
  set layers [in_layer_order [net_layers $net]]
  puts [format "trunk eco: net %s rerouted, %.1f um of wire, on %s" [$net getName] \
    [ord::dbu_to_microns [[$net getWire] getLength]] [join $layers {, }]]
  foreach layer $layers {
    dict set changed_layers $layer 1
  }
}
set layer_order [in_layer_order [dict keys $changed_layers]]

# ---------------------------------------------------------------------------
# Arrivals after, slew, capacitance and fanout on the changed nets
# ---------------------------------------------------------------------------
extract_parasitics -for_timing -ext_model_file $rcx_rules
set after [pin_arrivals]
print_arrivals "pin arrivals after, this flow's extraction at the partition's timing view" $after

set electrical 0
foreach net [concat $rerouted $new_nets] {
  if {[string match spare_* [$net getName]]} continue
  set driver [driver_of $net]
  set name [[$driver getInst] getName]/[[$driver getMTerm] getName]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set slew [get_property [get_pins $load] slew_max]
    puts [format "trunk eco: slew %6.3f ns at %s (driver %s), worst corner" $slew $load $name]
  }
}
with_output_to_variable text {report_check_types -max_slew -max_capacitance -max_fanout -violators}
set out [open $reports/trunk_electrical.rpt w]
puts $out $text
close $out
foreach net [concat $rerouted $new_nets] {
  if {[string first [$net getName] $text] >= 0} {
    puts "trunk eco: [$net getName] breaks a slew, capacitance or fanout limit"
    incr electrical
  }
  foreach iterm [$net getITerms] {
    set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    if {[string first $pin $text] >= 0} {
      puts "trunk eco: $pin breaks a slew, capacitance or fanout limit"
      incr electrical
    }
  }
}
if {$electrical} {
  trunk_fail "$electrical slew, capacitance or fanout misses on the changed nets"
}
report_stage_timing trunk
report_tree $reports/trunk_tree.rpt

# ---------------------------------------------------------------------------
# Summary and outputs
# ---------------------------------------------------------------------------
set kinds {}
foreach spare $used {
  dict incr kinds [[$spare getMaster] getName]
}
puts "trunk eco: cells used: [expr {[llength $used] ? [join [lmap {kind count} $kinds {format "%d %s" $count $kind}] {, }] : "none"}]\
  ([join [lmap spare $used {$spare getName}] {, }])"
puts "trunk eco: cells freed as spares: [expr {[llength $freed] ? [join [lmap cell $freed {format "%s (%s)" [$cell getName] [[$cell getMaster] getName]}] {, }] : "none"}]"
puts "trunk eco: nets rerouted: [llength [concat $rerouted $new_nets]] ([join [lmap net [concat $rerouted $new_nets] {$net getName}] {, }])"
# Nets whose wiring differs from before although the stage did not route
# them: the router moved them to reach the changed pins
set wires_after [wire_signatures]
set changed_names [lmap net [concat $rerouted $new_nets] {$net getName}]
set moved {}
set gone {}
dict for {name signature} $wires_before {
  if {![dict exists $wires_after $name]} {
    lappend gone $name
  } elseif {[dict get $wires_after $name] ne $signature && $name ni $changed_names} {
    lappend moved $name
  }
}
puts "trunk eco: nets taken out: [expr {[llength $gone] ? [join $gone {, }] : "none"}]"
puts "trunk eco: neighbour nets moved by the router: [llength $moved][expr {[llength $moved] ? " ([join $moved {, }])" : ""}]"
puts "trunk eco: nets whose wiring changed: [expr {[llength $changed_names] + [llength $gone] + [llength $moved]}]"
puts "trunk eco: layers changed: [join $layer_order {, }]"

set summary [open $reports/trunk_eco.tsv w]
puts $summary [join {corner partition before_ns after_ns} \t]
foreach corner {slow fast} {
  foreach label $partitions {
    puts $summary [join [list $corner $label [format %.3f [dict get $before $corner $label]] \
                           [format %.3f [dict get $after $corner $label]]] \t]
  }
  puts $summary [join [list $corner spread [format %.3f [spread $before $corner]] [format %.3f [spread $after $corner]]] \t]
}
puts $summary "# candidate $candidate; cells [join [lmap spare $used {$spare getName}] { }]; layers [join $layer_order { }]"
close $summary

write_db $stage_db
write_def_with_via_shapes $out_dir/sce_top.def
write_verilog -remove_cells {sg13g2_fill_*} $out_dir/sce_top.v

# The spread is judged after this stage on the sign-off reading
# (scripts/trunk_check.sh); the flow's own figures above are for comparison
puts "trunk eco: done"

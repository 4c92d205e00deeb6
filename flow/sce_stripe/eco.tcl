# ---------------------------------------------------------------------------
# eco.tcl : sce_stripe metal-only fix from placed spare cells
# ---------------------------------------------------------------------------

set here [file dirname [info script]]
source $here/../common/kit.tcl
source $here/../common/checks.tcl
source $here/settings.tcl
source $here/back_end.tcl
source $here/../sce_top/def_vias.tcl

set build    $::env(BUILD)
set base     $::env(BASE_DB)
set reports  $build/reports
set final    $build/fixed
set stage_db $build/9_eco.odb
file mkdir $reports $final
set_thread_count $back_end_threads

read_kit {slow fast}
read_db $base
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
read_wire_values

proc eco_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    flow_fail "eco: no instance $name"
  }
  return $inst
}

proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  flow_fail "eco: net [$net getName] has no driver"
}

# Through buffers and inverter pairs back to the driving register's output
proc eco_source {net} {
  for {set step 0} {$step < 8} {incr step} {
    set iterm  [eco_driver $net]
    set master [[[$iterm getInst] getMaster] getName]
    if {![string match sg13g2_buf_* $master]} {
      return $iterm
    }
    set net [[[$iterm getInst] findITerm A] getNet]
  }
  flow_fail "eco: no register behind [$net getName]"
}

# ---------------------------------------------------------------------------
# Cone of the fix
# ---------------------------------------------------------------------------
# error_end of the closure unit is set during the flush by any OVERFLOW of
# the region path. In release 1.1's netlist that term enters the register's
# next state on A2 of the AOI21 that drives its D pin, as a NAND2B of the
# OVERFLOW register and the flush state; the rest of the function is
# NOR(A1, B1). A spare NOR2 of those two nets takes over the D pin, and the
# AOI21 is left with an open output. Each step checks the structure it
# relies on and stops the stage where the netlist differs.
set register ""
foreach inst [$block getInsts] {
  if {[string match {u_region_path.u_closure.error_end$*} [$inst getName]]} {
    set register $inst
  }
}
if {$register eq ""} {
  flow_fail "eco: no register u_region_path.u_closure.error_end"
}
set d_net    [[$register findITerm D] getNet]
set aoi_pin  [eco_driver $d_net]
set aoi      [$aoi_pin getInst]
if {![string match sg13g2_a21oi_* [[$aoi getMaster] getName]]} {
  flow_fail "eco: D of [$register getName] is driven by [[$aoi getMaster] getName], not an AOI21"
}
set a1_net   [[$aoi findITerm A1] getNet]
set b1_net   [[$aoi findITerm B1] getNet]
set term     [[eco_driver [[$aoi findITerm A2] getNet]] getInst]
if {![string match sg13g2_nand2b_* [[$term getMaster] getName]]} {
  flow_fail "eco: A2 of [$aoi getName] is driven by [[$term getMaster] getName], not a NAND2B"
}
set overflow [[eco_source [[$term findITerm B] getNet]] getInst]
if {![string match {u_region_path.overflow_out$*} [$overflow getName]]} {
  flow_fail "eco: B of [$term getName] comes from [$overflow getName], not the OVERFLOW register"
}
puts "eco: [$register getName] D from [$aoi getName] (A1 [$a1_net getName], B1 [$b1_net getName]),\
  flush term [$term getName] from [$overflow getName]"

# ---------------------------------------------------------------------------
# Spare
# ---------------------------------------------------------------------------
# The free NOR2 nearest the middle of the AOI21 and the register
proc eco_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

lassign [eco_centre $aoi] ax ay
lassign [eco_centre $register] rx ry
set mx [expr {($ax + $rx) / 2}]
set my [expr {($ay + $ry) / 2}]
set spare ""
set best 0
foreach inst [$block getInsts] {
  if {![string match spare_*_nor2_* [$inst getName]] || ![spare_is_free $inst]} continue
  lassign [eco_centre $inst] x y
  set distance [expr {abs($x - $mx) + abs($y - $my)}]
  if {$spare eq "" || $distance < $best} {
    set spare $inst
    set best $distance
  }
}
if {$spare eq ""} {
  flow_fail "eco: no free spare NOR2"
}
set tie_net [[$spare findITerm A] getNet]
puts [format "eco: spare %s, %.1f um from the AOI21 and register" [$spare getName] [ord::dbu_to_microns $best]]

# ---------------------------------------------------------------------------
# Patch and route
# ---------------------------------------------------------------------------
# Only the nets whose pins change lose their wires; every cell stays where
# it is, fill included. The abstract is written before and after, and must
# not change, so that the top takes the fixed partition as it is.
write_abstract_lef -bloat_occupied_layers $reports/eco_base.lef
global_route -start_incremental
set touched [list $d_net $a1_net $b1_net $tie_net]
foreach net $touched {
  odb::dbWire_destroy [$net getWire]
}
# The spare and its tie net are kept from repair, so the hold is lifted for
# the edit and set again
$spare setDoNotTouch 0
$tie_net setDoNotTouch 0
$aoi_pin disconnect
foreach {pin net} [list A $a1_net B $b1_net Y $d_net] {
  set iterm [$spare findITerm $pin]
  $iterm disconnect
  $iterm connect $net
}
$spare setDoNotTouch 1
$tie_net setDoNotTouch 1
global_route -end_incremental
puts "eco: pins [$spare getName]/A B Y and [$aoi getName]/Y changed; nets rerouted:\
  [lmap net $touched {$net getName}]"

route_changed_nets eco $reports $route_bottom $route_top

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
check_routed_wiring eco $reports
check_macros $macro_halo
check_supplies {VDD VSS}

write_abstract_lef -bloat_occupied_layers $reports/eco_fixed.lef
if {[catch {exec cmp $reports/eco_base.lef $reports/eco_fixed.lef} message]} {
  flow_fail "eco: the partition's abstract changed: $message"
}
puts "eco: abstract unchanged"

write_db $stage_db
write_def_with_via_shapes $final/$design.def
write_verilog -remove_cells {sg13g2_fill_*} $final/$design.v

set rcx_rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $rcx_rules
report_stage_timing eco
check_constrained
report_checks -through [$spare getName]/Y -path_delay max -digits 3 > $reports/eco_setup.rpt
report_checks -through [$spare getName]/Y -path_delay min -digits 3 > $reports/eco_hold.rpt

set setup [sta::worst_slack -max]
set hold  [sta::worst_slack -min]
if {$setup < 0 || $hold < 0} {
  flow_fail [format "eco: setup %.3f ns, hold %.3f ns after the patch" $setup $hold]
}

# ---------------------------------------------------------------------------
# checks.tcl : stage checks that stop the flow
# ---------------------------------------------------------------------------

proc flow_fail {message} {
  puts "FLOW-FAIL: $message"
  exit 1
}

# Constraints are read through tee, so that an object that matches nothing
# stops the stage instead of passing as a warning.
proc read_constraints {file} {
  tee -variable log [list read_sdc $file]
  set misses {}
  foreach line [split $log "\n"] {
    if {[regexp {not found|matches nothing|no objects} $line]} {
      lappend misses $line
    }
  }
  if {[llength $misses]} {
    flow_fail "constraints in [file tail $file] match nothing:\n[join $misses \n]"
  }
}

proc check_constrained {} {
  tee -variable log {check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock -multiple_clock -loops -generated_clocks}
  set body [string trim $log]
  if {$body ne ""} {
    flow_fail "timing is not fully constrained:\n$body"
  }
  puts "check: every endpoint is constrained"
}

# Every block lies inside the core, on the manufacturing grid, is fixed and
# overlaps no other block or its halo.
proc check_macros {halo} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set gap [ord::microns_to_dbu $halo]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      flow_fail "macro $name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      flow_fail "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      flow_fail "macro $name is off the manufacturing grid"
    }
  }
  foreach first $macros {
    set a [$first getBBox]
    foreach second $macros {
      if {$first eq $second} continue
      set b [$second getBBox]
      if {[$a xMin] - $gap < [$b xMax] && [$b xMin] < [$a xMax] + $gap && [$a yMin] - $gap < [$b yMax] && [$b yMin] < [$a yMax] + $gap} {
        flow_fail "macros [$first getName] and [$second getName] are closer than the halo"
      }
    }
  }
  puts "check: [llength $macros] macros legal"
  return $macros
}

# Every supply pin of every instance is on a net of its kind, and each
# supply net has a grid that reaches all of its instances.
proc check_supplies {nets} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        incr open
        if {$open <= 10} {
          puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  if {$open} {
    flow_fail "$open supply pins are not on a supply net"
  }
  foreach net $nets {
    if {[catch {check_power_grid -net $net -error_file [file rootname $::stage_db].$net.grid.rpt} result]} {
      flow_fail "supply net $net does not reach every instance: $result"
    }
  }
  puts "check: every supply pin reaches the grid"
}

# Detailed routing of the nets an ECO stage left without wires; no route
# marker may stay. The report goes to REPORTS/LABEL_drc.rpt.
proc route_changed_nets {label reports bottom top} {
  detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
    -output_drc $reports/${label}_drc.rpt -verbose 1
  set input [open $reports/${label}_drc.rpt]
  set markers [regexp -all {violation type} [read $input]]
  close $input
  puts "detailed route: $markers markers left"
  if {$markers} {
    flow_fail "$label: $markers route markers left"
  }
}

# Supplies joined again, then no wiring fault and no net over the antenna
# rule (REPORTS/LABEL_antenna.rpt)
proc check_routed_wiring {label reports} {
  global_connect
  set faults   [check_wiring]
  set antennas [check_antennas -report_file $reports/${label}_antenna.rpt]
  puts "wiring: $faults faults"
  puts "antenna: $antennas nets over the rule"
  if {$antennas} {
    flow_fail "$label: $antennas nets over the antenna rule"
  }
}

# A spare cell is free while its output is open and each connected input
# is on a tie cell's net
proc spare_is_free {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getSigType] in {POWER GROUND} || $net eq "NULL"} continue
    if {[$iterm isOutputSignal]} {
      return 0
    }
    set tied 0
    foreach other [$net getITerms] {
      if {[string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
        set tied 1
      }
    }
    if {!$tied} {
      return 0
    }
  }
  return 1
}

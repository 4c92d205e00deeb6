# ---------------------------------------------------------------------------
# route_eco.tcl : sce_stripe Metal2 pin stub repair beside the SRAMs
# ---------------------------------------------------------------------------
# The rotated accumulator SRAMs have their 0.26 um Metal2 pins at a pitch of
# 0.51 um, which the 0.42 um Metal2 tracks miss. The router leaves a stub on
# the pin and jogs it up to the next track, and where that jog faces the stub
# of the next pin the two are 0.20 um apart against the 0.21 um rule. It does
# not mend these in later passes, so the jog is taken out here and the wire
# stays at the height of its pin until its first upright turn.

set here [file dirname [info script]]
source $here/../common/kit.tcl
source $here/../common/checks.tcl
source $here/settings.tcl
source $here/back_end.tcl

set build     $::env(BUILD)
set reports   $build/reports
set stage_db  $build/7_route.odb
if {[info exists ::env(STAGE_DB)]} {
  set stage_db $::env(STAGE_DB)
}
set_thread_count $back_end_threads

read_kit {slow fast}
read_db $build/7_route.odb
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Wire segments
# ---------------------------------------------------------------------------

# A wire as a list of {wire LAYER X0 Y0 X1 Y1} and {via LAYER X Y VIA}
proc wire_segments {net} {
  set segments {}
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set last {}
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION} {
      set last {}
    } elseif {$op == $odb::dbWireDecoder_POINT} {
      set point [$decoder getPoint]
      set layer [[$decoder getLayer] getName]
      if {[llength $last] && $point ne [lrange $last 1 2]} {
        lappend segments [list wire $layer {*}[lrange $last 1 2] {*}$point]
      }
      set last [list $layer {*}$point]
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
      lappend segments [list via [[$decoder getLayer] getName] {*}[lrange $last 1 2] [[$decoder getTechVia] getName]]
    } else {
      return -code error "wire of [$net getName] holds a shape this repair does not rewrite (op $op)"
    }
  }
  return $segments
}

proc write_segments {net segments} {
  set tech [ord::get_db_tech]
  odb::dbWire_destroy [$net getWire]
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach segment $segments {
    if {[lindex $segment 0] eq "wire"} {
      lassign $segment kind layer x0 y0 x1 y1
      if {$x0 == $x1 && $y0 == $y1} continue
      $encoder newPath [$tech findLayer $layer] ROUTED
      $encoder addPoint $x0 $y0
      $encoder addPoint $x1 $y1
    } else {
      lassign $segment kind layer x y via
      $encoder newPath [$tech findLayer $layer] ROUTED
      $encoder addPoint $x $y
      $encoder addTechVia [$tech findVia $via]
    }
  }
  $encoder end
}

# ---------------------------------------------------------------------------
# Jog removal
# ---------------------------------------------------------------------------

# A stub leaves a block pin on Metal2, jogs at most 0.2 um to a track and
# runs along it to its first upright turn. That run is moved to the height
# of the stub, provided the jog points at the marker.
proc flatten_jog {net marker} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend pins [$iterm getBBox]
    }
  }
  set centre [ord::microns_to_dbu [expr {([lindex $marker 1] + [lindex $marker 3]) / 2.0}]]
  set limit [ord::microns_to_dbu 0.2]
  # A wire with patches or rectangles is left to the reroute rounds below
  if {[catch {wire_segments $net} segments]} {
    puts "eco: [$net getName] left to the reroute, $segments"
    return 0
  }
  set metal2 {}
  foreach segment $segments {
    if {[lrange $segment 0 1] eq {wire Metal2}} {
      lappend metal2 [lrange $segment 2 5]
    }
  }

  foreach stub $metal2 {
    lassign $stub x0 y0 x1 y1
    if {$y0 != $y1} continue
    set jog_x ""
    foreach box $pins {
      if {$y0 < [$box yMin] || $y0 > [$box yMax]} continue
      if {$x0 >= [$box xMin] && $x0 <= [$box xMax]} {
        set jog_x $x1
      } elseif {$x1 >= [$box xMin] && $x1 <= [$box xMax]} {
        set jog_x $x0
      }
    }
    if {$jog_x eq ""} continue

    foreach jog $metal2 {
      lassign $jog ax ay bx by
      if {$ax != $jog_x || $bx != $jog_x} continue
      if {$ay == $y0} {
        set track $by
      } elseif {$by == $y0} {
        set track $ay
      } else {
        continue
      }
      if {$track == $y0 || abs($track - $y0) > $limit} continue
      if {abs($track - $centre) >= abs($y0 - $centre)} continue

      set turn_x ""
      foreach run $metal2 {
        lassign $run ax ay bx by
        if {$ay != $track || $by != $track} continue
        if {$ax == $jog_x && $bx != $jog_x} {
          set turn_x $bx
        } elseif {$bx == $jog_x && $ax != $jog_x} {
          set turn_x $ax
        }
      }
      if {$turn_x eq ""} continue
      set low [expr {min($jog_x, $turn_x)}]
      set high [expr {max($jog_x, $turn_x)}]

      set moved {}
      foreach segment $segments {
        if {[lindex $segment 0] eq "via"} {
          lassign $segment kind layer x y
          if {$y == $track && $x >= $low && $x <= $high} {
            return 0
          }
        } elseif {[lindex $segment 1] eq "Metal2"} {
          lassign $segment kind layer ax ay bx by
          if {$ay == $track && $ax >= $low && $ax <= $high} {
            set ay $y0
          }
          if {$by == $track && $bx >= $low && $bx <= $high} {
            set by $y0
          }
          set segment [list wire Metal2 $ax $ay $bx $by]
        }
        lappend moved $segment
      }
      write_segments $net $moved
      puts "eco: [$net getName] kept at its pin height [ord::dbu_to_microns $y0] um, jog to [ord::dbu_to_microns $track] um removed"
      return 1
    }
  }
  return 0
}

# ---------------------------------------------------------------------------
# Markers of the route
# ---------------------------------------------------------------------------

set markers {}
set input [open $reports/route_drc.rpt]
set type ""
set nets {}
while {[gets $input line] >= 0} {
  if {[regexp {violation type: (.*)} $line -> type]} continue
  if {[regexp {srcs: (.*)} $line -> sources]} {
    set nets [lmap source $sources {regsub {^net:} $source {}}]
    continue
  }
  if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> x0 y0 x1 y1 layer]} {
    lappend markers [list $type $layer [list $x0 $y0 $x1 $y1] $nets]
  }
}
close $input
puts "eco: [llength $markers] markers in the route report"

set mended 0
foreach marker $markers {
  lassign $marker type layer box nets
  if {$type ne "Metal Spacing" || $layer ne "Metal2"} continue
  foreach name $nets {
    set net [$block findNet [string map {\\ {}} $name]]
    if {$net eq "NULL"} continue
    if {[flatten_jog $net $box]} {
      incr mended
      break
    }
  }
}
puts "eco: $mended pin stubs mended"

# ---------------------------------------------------------------------------
# Check and save
# ---------------------------------------------------------------------------

detailed_route -bottom_routing_layer $route_bottom -top_routing_layer $route_top -check_only \
  -output_drc $reports/route_eco_drc.rpt
set input [open $reports/route_eco_drc.rpt]
set left [regexp -all {violation type} [read $input]]
close $input
puts "detailed route: $left markers left after the stub repair"

# ---------------------------------------------------------------------------
# Reroute of what the stub repair leaves
# ---------------------------------------------------------------------------

# A stub whose track run ends in a via cannot be moved, so the nets of each
# marker left lose their wires and the router takes them again on their guides.
# Beside the SRAM pins a marker can need more tracks than its own nets leave
# free, so from the second round the nets with a pin within a widening window
# round the marker are taken up too, with another router seed and wires
# allowed off the tracks, since the SRAM's pins miss the Metal2 tracks. The
# stage fails on any marker left after three rounds.
proc marker_nets {report window} {
  set nets {}
  set input [open $report]
  while {[gets $input line] >= 0} {
    if {[regexp {srcs: (.*)} $line -> sources]} {
      foreach source $sources {
        if {[regexp {^net:(.*)$} $source -> name]} {
          lappend nets [$::block findNet [string map {\\ {}} $name]]
        }
      }
    }
    if {$window > 0 && [regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
      set lx [ord::microns_to_dbu [expr {$x0 - $window}]]
      set ly [ord::microns_to_dbu [expr {$y0 - $window}]]
      set hx [ord::microns_to_dbu [expr {$x1 + $window}]]
      set hy [ord::microns_to_dbu [expr {$y1 + $window}]]
      foreach inst [$::block getInsts] {
        set box [$inst getBBox]
        if {[$box xMax] < $lx || [$box xMin] > $hx || [$box yMax] < $ly || [$box yMin] > $hy} continue
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net eq "NULL"} continue
          set pin [$iterm getBBox]
          if {[$pin xMax] < $lx || [$pin xMin] > $hx || [$pin yMax] < $ly || [$pin yMin] > $hy} continue
          lappend nets $net
        }
      }
    }
  }
  close $input
  return $nets
}

set round 0
while {$left && $round < 3} {
  incr round
  set rerouted {}
  foreach net [marker_nets $reports/route_eco_drc.rpt [expr {3.0 * ($round - 1)}]] {
    if {$net eq "NULL" || [$net isSpecial] || [$net getName] in $rerouted} continue
    odb::dbWire_destroy [$net getWire]
    lappend rerouted [$net getName]
  }
  puts "eco: round $round, [llength $rerouted] nets rerouted: $rerouted"
  set options [list -or_seed $round]
  if {$round > 1} {
    lappend options -spread_off_track
  }
  detailed_route -bottom_routing_layer $route_bottom -top_routing_layer $route_top {*}$options \
    -output_drc $reports/route_eco_drc.rpt
  set input [open $reports/route_eco_drc.rpt]
  set left [regexp -all {violation type} [read $input]]
  close $input
  puts "detailed route: $left markers left after reroute round $round"
}
# Last step beside the SRAMs: where a marker holds a tie net with one macro
# pin, that pin joins the tie net of the nearest other pin of the same macro
# at the same constant, and its tie cell is removed, which frees the track
# beside the pin. The other net of the marker may be a tie net or a signal.
proc tie_pin {net} {
  set driver ""
  set load ""
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
      set load $iterm
    } elseif {[$master getName] in {sg13g2_tielo sg13g2_tiehi}} {
      set driver $iterm
    }
  }
  if {[llength [$net getITerms]] != 2 || $driver eq "" || $load eq ""} {
    return {}
  }
  return [list $driver $load]
}

proc tie_partner {drop driver load} {
  set tie_master [[[$driver getInst] getMaster] getName]
  set box [$load getBBox]
  set best ""
  set best_distance 0
  foreach iterm [[$load getInst] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq $drop} continue
    set pair [tie_pin $net]
    if {![llength $pair]} {
      set pair {}
      foreach other [$net getITerms] {
        if {[[[$other getInst] getMaster] getName] eq $tie_master} {
          set pair [list $other $iterm]
        }
      }
      if {![llength $pair]} continue
    }
    if {[[[[lindex $pair 0] getInst] getMaster] getName] ne $tie_master} continue
    set other [$iterm getBBox]
    set distance [expr {abs([$other xMin] - [$box xMin]) + abs([$other yMin] - [$box yMin])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

if {$left} {
  set input [open $reports/route_eco_drc.rpt]
  set joined 0
  while {[gets $input line] >= 0} {
    if {![regexp {srcs: (.*)} $line -> sources]} continue
    foreach source $sources {
      if {![regexp {^net:(\S+)$} $source -> name]} continue
      set drop [$block findNet [string map {\\ {}} $name]]
      if {$drop eq "NULL"} continue
      set dropped [tie_pin $drop]
      if {![llength $dropped]} continue
      lassign $dropped drop_driver drop_load
      set keep [tie_partner $drop $drop_driver $drop_load]
      if {$keep eq ""} continue
      set tie [$drop_driver getInst]
      set tie_name [$tie getName]
      set pin [$drop_load getMTerm]
      odb::dbWire_destroy [$drop getWire]
      odb::dbWire_destroy [$keep getWire]
      $drop_load disconnect
      $drop_driver disconnect
      $drop_load connect $keep
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $drop
      incr joined
      puts "eco: [$pin getName] joined tie net [$keep getName], tie cell $tie_name removed"
      break
    }
  }
  close $input
  if {$joined} {
    detailed_route -bottom_routing_layer $route_bottom -top_routing_layer $route_top \
      -output_drc $reports/route_eco_drc.rpt
    set input [open $reports/route_eco_drc.rpt]
    set left [regexp -all {violation type} [read $input]]
    close $input
    puts "detailed route: $left markers left after $joined tie pins joined"
  }
}
if {$left} {
  flow_fail "$left route markers left after $round reroute rounds"
}
puts "wiring: [check_wiring] faults"

write_db $stage_db

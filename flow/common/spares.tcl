# ---------------------------------------------------------------------------
# spares.tcl : spare-cell clusters over the placed core
# ---------------------------------------------------------------------------
set spare_block [ord::get_db_block]
set spare_dbu   [$spare_block getDbUnitsPerMicron]
set spare_core  [$spare_block getCoreArea]
set spare_x0    [expr {double([$spare_core xMin]) / $spare_dbu}]
set spare_y0    [expr {double([$spare_core yMin]) / $spare_dbu}]
set spare_x1    [expr {double([$spare_core xMax]) / $spare_dbu}]
set spare_y1    [expr {double([$spare_core yMax]) / $spare_dbu}]

# ---------------------------------------------------------------------------
# Macros, band and logic cells
# ---------------------------------------------------------------------------
# The band is the strip above and below each partition named in
# spare_band_masters, which holds only port repeaters and so takes the
# smaller mix.
set spare_blocked {}
set spare_kept    {}
set spare_band    {}
set spare_band_split 0.0
foreach inst [$spare_block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set lx [expr {double([$box xMin]) / $spare_dbu}]
  set ly [expr {double([$box yMin]) / $spare_dbu}]
  set ux [expr {double([$box xMax]) / $spare_dbu}]
  set uy [expr {double([$box yMax]) / $spare_dbu}]
  lappend spare_blocked [list [expr {$lx - $spare_macro_halo}] [expr {$ly - $spare_macro_halo}] \
    [expr {$ux + $spare_macro_halo}] [expr {$uy + $spare_macro_halo}]]
  if {[[$inst getMaster] getName] in $spare_band_masters} {
    lappend spare_band [list $lx $spare_y0 $ux $spare_y1]
    set spare_band_split [expr {($ly + $uy) / 2}]
  } else {
    set keep [expr {$spare_macro_halo + $spare_macro_margin}]
    lappend spare_kept [list [expr {$lx - $keep}] [expr {$ly - $keep}] [expr {$ux + $keep}] [expr {$uy + $keep}]]
  }
}

proc spare_inside {x y boxes} {
  foreach box $boxes {
    lassign $box lx ly ux uy
    if {$x >= $lx && $x <= $ux && $y >= $ly && $y <= $uy} {
      return 1
    }
  }
  return 0
}

# Points every spare_step along each row stand for the cells that the tree,
# repair and any later change may place there, outside macros and halos
set spare_points {}
foreach row [$spare_block getRows] {
  set box [$row getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $spare_dbu}]
  set end [expr {double([$box xMax]) / $spare_dbu}]
  for {set x [expr {double([$box xMin]) / $spare_dbu + $spare_step / 2}]} {$x < $end} {set x [expr {$x + $spare_step}]} {
    if {[spare_inside $x $y $spare_blocked]} continue
    lappend spare_points [list $x $y [spare_inside $x $y $spare_band] [spare_inside $x $y $spare_kept]]
  }
}
if {![llength $spare_points]} {
  flow_fail "spares: no placeable rows to cover"
}

# ---------------------------------------------------------------------------
# Cluster sites
# ---------------------------------------------------------------------------
# A grid square with placeable rows gets a cluster at its centre, or at the
# middle of its points where the centre falls near a macro. Sites keep
# spare_macro_margin beyond each halo, because the SRAM pin edges are the
# most crowded wiring of the layout.
proc spare_key {x y} {
  return [expr {int(floor(($x - $::spare_x0) / $::spare_pitch))}],[expr {int(floor(($y - $::spare_y0) / $::spare_pitch))}]
}

array set spare_square {}
set index 0
foreach point $spare_points {
  lassign $point x y
  lappend spare_square([spare_key $x $y]) $index
  incr index
}
set spare_sites {}
array set spare_site_square {}
foreach key [lsort [array names spare_square]] {
  lassign [split $key ,] column row
  set x [expr {$spare_x0 + ($column + 0.5) * $spare_pitch}]
  set y [expr {$spare_y0 + ($row + 0.5) * $spare_pitch}]
  if {$x > $spare_x1 - 15 || $y > $spare_y1 - 8 || [spare_inside $x $y $spare_kept]} {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach index $spare_square($key) {
      lassign [lindex $spare_points $index] point_x point_y band kept
      if {$kept} continue
      set sum_x [expr {$sum_x + $point_x}]
      set sum_y [expr {$sum_y + $point_y}]
      incr count
    }
    if {!$count} continue
    set x [expr {$sum_x / $count}]
    set y [expr {$sum_y / $count}]
  }
  # The bands are long and narrow, so their sites are left to the additions
  # below, which space them about twice the reach apart
  if {[spare_inside $x $y $spare_band]} continue
  set site [list $x $y 0]
  lappend spare_site_square([spare_key $x $y]) $site
  lappend spare_sites $site
}

# Sites are added at the farthest point until every point has one within
# spare_reach: a full cluster for points outside the band, any for the band.
# The reach is below the pitch, so only the eight squares around a point
# can hold a site within it.
proc spare_distance {point site} {
  lassign $point x y band
  lassign $site sx sy site_band
  if {$site_band && !$band} {
    return 1e9
  }
  return [expr {hypot($x - $sx, $y - $sy)}]
}

proc spare_near {point} {
  lassign $point x y
  lassign [split [spare_key $x $y] ,] column row
  set best 1e9
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set key [expr {$column + $dx}],[expr {$row + $dy}]
      if {![info exists ::spare_site_square($key)]} continue
      foreach site $::spare_site_square($key) {
        set best [expr {min($best, [spare_distance $point $site])}]
      }
    }
  }
  return $best
}

set spare_nearest [lmap point $spare_points {spare_near $point}]
set spare_added 0
while {1} {
  set worst -1
  set worst_distance 0.0
  set index 0
  foreach distance $spare_nearest {
    if {$distance > $worst_distance} {
      set worst $index
      set worst_distance $distance
    }
    incr index
  }
  if {$worst_distance <= $spare_reach} break
  set site [lindex $spare_points $worst]
  lassign $site x y band kept
  if {$band} {
    # A band site goes to the middle of the band's rows at that point, which
    # covers the most of the band's length
    set low $y
    set high $y
    foreach point $spare_points {
      lassign $point point_x point_y point_band
      if {!$point_band || abs($point_x - $x) > $spare_step} continue
      if {($point_y - $spare_band_split) * ($y - $spare_band_split) <= 0} continue
      set low  [expr {min($low, $point_y)}]
      set high [expr {max($high, $point_y)}]
    }
    set site [list $x [expr {($low + $high) / 2}] 1 0]
  } elseif {$kept} {
    set best 1e9
    foreach point $spare_points {
      lassign $point point_x point_y point_band point_kept
      if {$point_kept || $point_band != $band} continue
      set distance [expr {hypot($point_x - $x, $point_y - $y)}]
      if {$distance < $best} {
        set best $distance
        set site $point
      }
    }
    lassign $site x y
  }
  lappend spare_site_square([spare_key $x $y]) $site
  lappend spare_sites $site
  incr spare_added
  set spare_nearest [lmap point $spare_points distance $spare_nearest {
    expr {min($distance, [spare_distance $point $site])}
  }]
}

# ---------------------------------------------------------------------------
# Cells
# ---------------------------------------------------------------------------
# A cluster takes two rows centred on its site, gates in one and the flop
# with the ties in the next, so that no spare lies more than about 12 um from
# the site. The legaliser makes room. Every input but a flop's clock and reset
# is tied low, the reset high.
set spare_db    [ord::get_db]
set spare_row   [[lindex [$spare_block getRows] 0] getSite]
set spare_row_h [expr {double([$spare_row getHeight]) / $spare_dbu}]
set spare_site  [expr {double([$spare_row getWidth]) / $spare_dbu}]
set spare_gates {}
set spare_flops {}
set spare_nets  {}
set spare_count [dict create]
set cluster 0
foreach site $spare_sites {
  lassign $site x y band
  set mix [expr {$band ? $spare_band_mix : $spare_mix}]
  set ties sg13g2_tielo
  if {[lsearch -glob $mix *dfr*] >= 0} {
    lappend ties sg13g2_tiehi
  }
  set gate_row {}
  set flop_row {}
  foreach name [concat $mix $ties] {
    set master [$spare_db findMaster $name]
    if {$master eq "NULL"} {
      flow_fail "spares: no master $name"
    }
    if {[string match *dfr* $name] || ($name in $ties && [llength $ties] > 1)} {
      lappend flop_row $master
    } else {
      lappend gate_row $master
    }
  }
  set row_y [expr {$spare_y0 + $spare_row_h * round(($y - $spare_y0) / $spare_row_h - 0.5)}]
  set row_y [expr {min(max($row_y, $spare_y0), $spare_y1 - 2 * $spare_row_h)}]
  set placements {}
  foreach masters [list $gate_row $flop_row] offset {0 1} {
    set width 0.0
    foreach master $masters {
      set width [expr {$width + double([$master getWidth]) / $spare_dbu}]
    }
    set left [expr {$spare_x0 + $spare_site * round(($x - $width / 2 - $spare_x0) / $spare_site)}]
    set left [expr {min(max($left, $spare_x0), $spare_x1 - $width)}]
    foreach master $masters {
      lappend placements [list $master $left [expr {$row_y + $offset * $spare_row_h}]]
      set left [expr {$left + double([$master getWidth]) / $spare_dbu}]
    }
  }

  set label [format spare_%03d $cluster]
  set low   [odb::dbNet_create $spare_block ${label}_lo]
  lappend spare_nets ${label}_lo
  if {"sg13g2_tiehi" in $ties} {
    set high [odb::dbNet_create $spare_block ${label}_hi]
    lappend spare_nets ${label}_hi
  }
  foreach placement $placements {
    lassign $placement master left bottom
    set kind [regsub {^sg13g2_} [$master getName] {}]
    set inst [odb::dbInst_create $spare_block $master ${label}_$kind]
    $inst setOrigin [expr {round($left * $spare_dbu)}] [expr {round($bottom * $spare_dbu)}]
    $inst setPlacementStatus PLACED
    dict incr spare_count [$master getName]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "L_LO"} {
        $iterm connect $low
      } elseif {$pin eq "L_HI"} {
        $iterm connect $high
      } elseif {$pin eq "CLK"} {
        $iterm connect $spare_clock_net
      } elseif {$pin eq "RESET_B"} {
        $iterm connect $high
      } elseif {[$iterm isInputSignal]} {
        $iterm connect $low
      }
    }
    if {[string match *dfr* [$master getName]]} {
      lappend spare_flops ${label}_$kind
    } else {
      lappend spare_gates ${label}_$kind
    }
  }
  incr cluster
}

# Gates, ties and their nets are kept from repair. Flops stay free, because
# the tree builder must connect their clock pins.
set_dont_touch [get_cells $spare_gates]
set_dont_touch [get_nets $spare_nets]
detailed_placement
check_placement -verbose

puts [format "spares: %d clusters (%d grid, %d added for reach), %d gates and ties, %d flops" \
  $cluster [expr {$cluster - $spare_added}] $spare_added [llength $spare_gates] [llength $spare_flops]]
foreach name [lsort [dict keys $spare_count]] {
  puts [format "spares: %-20s %5d" $name [dict get $spare_count $name]]
}

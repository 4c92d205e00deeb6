# ---------------------------------------------------------------------------
# clock_trunk.tcl : pix_clk root, trunk and partition taps
# ---------------------------------------------------------------------------
# Sourced by place.tcl after the design is loaded and before global placement.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc to_um {value} {
  return [expr {double($value) / $::dbu}]
}

# Puts a clock cell on the nearest legal site and fixes it there
proc fix_clock_cell {inst x y} {
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {[to_um [$box yMin]] <= $y && $y < [to_um [$box yMax]] && [to_um [$box xMin]] <= $x && $x < [to_um [$box xMax]]} {
      set site_width [[$row getSite] getWidth]
      set column [expr {int(round(($x * $::dbu - [$box xMin]) / double($site_width)))}]
      $inst setOrient [$row getOrient]
      $inst setLocation [expr {[$box xMin] + $column * $site_width}] [$box yMin]
      $inst setPlacementStatus FIRM
      return
    }
  }
  error "no row under [$inst getName] at $x $y"
}

proc clock_buffer {cell name x y load_pins} {
  set inst [insert_buffer -buffer_cell $cell -load_pins $load_pins \
    -buffer_name $name -net_name ${name}_net -location [list $x $y]]
  set inst [$::block findInst [get_full_name $inst]]
  fix_clock_cell $inst $x $y
  set_dont_touch [get_cells [$inst getName]]
  set ::clock_cells($name) $inst
  return $inst
}

proc clock_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

# ---------------------------------------------------------------------------
# Geometry
# ---------------------------------------------------------------------------
set partitions {}
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sce_stripe"} {
    lappend partitions $inst
  } elseif {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend srams $inst
  }
}
set partitions [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $partitions]
set partition_clock_pins {}
foreach inst $partitions {
  lappend partition_clock_pins [$inst getName]/pix_clk
}

set clock_port [$block findBTerm pix_clk]
set port_box   [$clock_port getBBox]
set spine_x    [to_um [$port_box xMin]]
set corridor_y [expr {([to_um [[$block getCoreArea] yMin]] + [to_um [[[lindex $partitions 0] getBBox] yMin]]) / 2}]

# Trunk stops step down the spine, kept off the SRAMs and their halos
set sram_boxes {}
foreach inst $srams {
  set box [$inst getBBox]
  lappend sram_boxes [list [to_um [$box yMin]] [to_um [$box yMax]] [to_um [$box xMin]] [to_um [$box xMax]]]
}
proc clear_of_srams {x y} {
  foreach box $::sram_boxes {
    lassign $box low high left right
    if {$x > $left && $x < $right && $y > $low - $::sram_halo - 4 && $y < $high + $::sram_halo + 4} {
      return [expr {$low - $::sram_halo - 4}]
    }
  }
  return $y
}
set root_y [clear_of_srams $spine_x [expr {[to_um [[$block getCoreArea] yMax]] - 4}]]

# ---------------------------------------------------------------------------
# Root and spine tap
# ---------------------------------------------------------------------------
set spine_sinks {}
foreach iterm [[$clock_port getNet] getITerms] {
  if {[[[$iterm getInst] getMaster] getName] ne "sce_stripe" && [$iterm isInputSignal]} {
    lappend spine_sinks [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
}
set root [clock_buffer $clock_root_cell clock_root $spine_x $root_y \
  [concat $spine_sinks [get_pins $partition_clock_pins]]]

# The spine's own tree starts from the middle of its sinks
set core_middle [expr {([to_um [[$block getCoreArea] yMin]] + [to_um [[$block getCoreArea] yMax]]) / 2}]
set spine_tap [clock_buffer $clock_tap_cell clock_spine [expr {$spine_x + 20}] $core_middle $spine_sinks]

# ---------------------------------------------------------------------------
# Trunk down the spine to the corridor
# ---------------------------------------------------------------------------
set drop [expr {$root_y - $corridor_y}]
set stops [expr {int(ceil($drop / $clock_trunk_step))}]
for {set stop 1} {$stop <= $stops} {incr stop} {
  set y [expr {$root_y - $drop * $stop / $stops}]
  if {$stop < $stops} {
    set y [clear_of_srams $spine_x $y]
  }
  clock_buffer $clock_trunk_cell clock_trunk_$stop $spine_x $y [get_pins $partition_clock_pins]
}

# ---------------------------------------------------------------------------
# Corridor arms to the partition pins
# ---------------------------------------------------------------------------
# Each arm runs to its far partition. The near partition is taken off the arm
# at the last stop before its pin and gets its own tap.
foreach side {west east} near_index {1 2} far_index {0 3} {
  set near_pin [lindex $partition_clock_pins $near_index]
  set far_pin  [lindex $partition_clock_pins $far_index]
  set near_x   [to_um [[[$block findITerm $near_pin] getBBox] xMin]]
  set far_x    [to_um [[[$block findITerm $far_pin] getBBox] xMin]]
  set span     [expr {$far_x - $spine_x}]
  set stops    [expr {int(ceil(abs($span) / $clock_trunk_step))}]
  set near_taken 0
  for {set stop 1} {$stop <= $stops} {incr stop} {
    set x [expr {$spine_x + $span * $stop / $stops}]
    set loads [list $far_pin]
    if {!$near_taken} {
      lappend loads $near_pin
    }
    clock_buffer $clock_trunk_cell clock_${side}_$stop $x $corridor_y [get_pins $loads]
    set next_x [expr {$spine_x + $span * ($stop + 1) / $stops}]
    if {!$near_taken && abs($next_x - $spine_x) > abs($near_x - $spine_x)} {
      clock_buffer $clock_tap_cell clock_tap_[lindex [split $near_pin /] 0] $near_x [expr {$corridor_y + 8}] [get_pins $near_pin]
      set near_taken 1
    }
  }
  clock_buffer $clock_tap_cell clock_tap_[lindex [split $far_pin /] 0] $far_x [expr {$corridor_y + 8}] [get_pins $far_pin]
}

# ---------------------------------------------------------------------------
# Trunk wiring
# ---------------------------------------------------------------------------
# The trunk keeps to Metal5 and TopMetal1 at twice the width and space, where a
# 1000 um stop costs less than a 500 um stop on the default wire values.
create_ndr -name clock_trunk -width *2 -spacing *2
set trunk_nets [list [$clock_port getNet]]
foreach name [array names clock_cells] {
  if {$name ne "clock_spine"} {
    lappend trunk_nets [[$clock_cells($name) findITerm X] getNet]
  }
}
foreach net $trunk_nets {
  set_net_routing -layers $clock_trunk_layers [get_nets [$net getName]]
  assign_ndr -ndr clock_trunk -net [$net getName]
}

puts "clock trunk: root at [format %.1f $root_y], corridor at [format %.1f $corridor_y]"

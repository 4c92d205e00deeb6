# ---------------------------------------------------------------------------
# floorplan.tcl : sce_top outline, macros, corridor, channels and pins
# ---------------------------------------------------------------------------
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------
read_kit slow

# The abstract gives each input's gate area on the layer where the partition's
# own wiring first reaches it (Metal5). Sign-off counts that gate on every
# layer, and so found a 1.1 mm Metal3 run along the north margin at 1,050
# against 200 that this flow had passed. A run-time copy without the layer
# lets the flow judge and repair the partition pins alike.
set input [open $stripe_lef]
set abstract [read $input]
close $input
regsub -all -line {^(\s*ANTENNAGATEAREA\s+\S+)\s+LAYER\s+\S+\s*;} $abstract {\1 ;} abstract
set stripe_lef_copy $build_dir/sce_stripe_antenna.lef
set output [open $stripe_lef_copy w]
puts -nonewline $output $abstract
close $output
read_lef $stripe_lef_copy
read_liberty $stripe_lib_slow

read_verilog $top_netlist
link_design sce_top
read_sdc $top_sdc

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  if {[set found [$lib findSite $site_name]] ne "NULL"} {
    set site $found
  }
}
set site_width  [expr {double([$site getWidth]) / $dbu}]
set row_height  [expr {double([$site getHeight]) / $dbu}]

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

# ---------------------------------------------------------------------------
# Macros by master
# ---------------------------------------------------------------------------
set partitions {}
set srams {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "sce_stripe"} {
    lappend partitions $inst
  } elseif {[$master getType] eq "BLOCK"} {
    lappend srams $inst
  } elseif {[$master isCore]} {
    if {[dict exists $scan_twins [$master getName]]} {
      set master [[ord::get_db] findMaster [dict get $scan_twins [$master getName]]]
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set partitions [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $partitions]
if {[llength $partitions] != 4 || [llength $srams] != 2} {
  error "expected four sce_stripe and two SRAM instances, found [llength $partitions] and [llength $srams]"
}
foreach inst $srams {
  switch [[$inst getMaster] getName] {
    RM_IHPSG13_1P_256x64_c2_bm_bist { set median_ram $inst }
    RM_IHPSG13_1P_512x64_c2_bm_bist { set star_ram $inst }
  }
}

# ---------------------------------------------------------------------------
# Outline from the partition and the spine's area
# ---------------------------------------------------------------------------
set stripe_master [[lindex $partitions 0] getMaster]
set partition_width  [expr {double([$stripe_master getWidth]) / $dbu}]
set partition_height [expr {double([$stripe_master getHeight]) / $dbu}]

set sram_area 0.0
foreach inst $srams {
  set master [$inst getMaster]
  set sram_area [expr {$sram_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Core corner on the site grid, which rows keep counting from the die origin
set margin_x     [snap_up $core_margin $site_width]
set margin_y     [snap_up $core_margin $row_height]

# The corridor carries the south pins of a far and a near partition into the
# spine on the horizontal layers above the rails, using a share of their tracks.
set south_pins 0
foreach mterm [$stripe_master getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL" && [$mterm getName] ne "pix_clk" && [[$mterm getBBox] yMin] == 0} {
    incr south_pins
  }
}
set tracks_per_um 0.0
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getDirection] eq "HORIZONTAL" && [$layer getRoutingLevel] > 1 \
      && [$layer getRoutingLevel] <= [[[ord::get_db_tech] findLayer TopMetal1] getRoutingLevel]} {
    set tracks_per_um [expr {$tracks_per_um + double($dbu) / [$layer getPitch]}]
  }
}
set corridor_height [expr {max($corridor_min, 2 * $south_pins / ($tracks_per_um * $corridor_share))}]
set row_count    [expr {int(ceil(($partition_height + $corridor_height + $port_band_height) / $row_height))}]
set core_height  [expr {$row_count * $row_height}]
set spine_width  [snap_up [expr {($cell_area + $sram_area) / ($spine_utilization * $core_height)}] $site_width]

# The buses of a pair turn north into the spine beside the star RAM, which
# stands on the corridor. Each gap takes them on the upright layers with the
# corridor's share of the tracks left after the global-route adjustment.
set upright_tracks_per_um 0.0
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getDirection] eq "VERTICAL" && [$layer getRoutingLevel] > 1 \
      && [$layer getRoutingLevel] <= [[[ord::get_db_tech] findLayer TopMetal1] getRoutingLevel]} {
    set adjustment [expr {[dict exists $route_adjustment [$layer getName]] ? [dict get $route_adjustment [$layer getName]] : 0.0}]
    set upright_tracks_per_um [expr {$upright_tracks_per_um + (1.0 - $adjustment) * $dbu / [$layer getPitch]}]
  }
}
set star_ram_width [expr {double([[$star_ram getMaster] getWidth]) / $dbu}]
set bus_gap        [expr {2 * $south_pins / ($upright_tracks_per_um * $corridor_share) + $sram_halo}]
set spine_width    [snap_up [expr {max($spine_width, $star_ram_width + 2 * $bus_gap)}] $site_width]
puts [format "floorplan: bus gap %.2f um beside the star RAM at %.2f upright tracks/um" $bus_gap $upright_tracks_per_um]

# Partition corners on the site grid, so their pins line up with the top's tracks
set partition_x  [list $margin_x]
# Channels are rounded down to whole sites, since 40 um is no multiple
# of the site and the channel must stay within it
set channel_gap [snap_down $channel_width $site_width]
lappend partition_x [snap_up [expr {[lindex $partition_x 0] + $partition_width + $channel_gap}] $site_width]
lappend partition_x [snap_up [expr {[lindex $partition_x 1] + $partition_width + $spine_width}] $site_width]
lappend partition_x [snap_up [expr {[lindex $partition_x 2] + $partition_width + $channel_gap}] $site_width]
set core_width   [expr {[snap_up [expr {[lindex $partition_x 3] + $partition_width}] $site_width] - $margin_x}]
set die_width    [expr {$core_width + 2 * $margin_x}]
set die_height   [expr {$core_height + 2 * $margin_y}]

puts [format "floorplan: partition %.2f x %.2f, spine %.2f x %.2f, corridor %.2f, port band %.2f, die %.2f x %.2f" \
  $partition_width $partition_height $spine_width $core_height \
  [expr {$core_height - $partition_height - $port_band_height}] $port_band_height $die_width $die_height]
puts [format "floorplan: spine cells %.0f um2 with scan flops, SRAMs %.0f um2, corridor for 2 x %d pins at %.2f tracks/um" \
  $cell_area $sram_area $south_pins $tracks_per_um]

initialize_floorplan -site $site_name \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# ---------------------------------------------------------------------------
# Tracks
# ---------------------------------------------------------------------------
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# ---------------------------------------------------------------------------
# Partitions
# ---------------------------------------------------------------------------
# West pair mirrored so that every partition's record pins face the spine
set core_lx     $margin_x
set core_ly     $margin_y
set core_ux     [expr {$margin_x + $core_width}]
set core_uy     [expr {$margin_y + $core_height}]
set partition_y [snap_down [expr {$core_uy - $port_band_height - $partition_height}] 0.42]
set partition_orient {MY MY R0 R0}

foreach inst $partitions x $partition_x orient $partition_orient {
  place_macro -macro_name [$inst getName] -location [list $x $partition_y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}
set spine_lx [expr {double([[[lindex $partitions 1] getBBox] xMax]) / $dbu}]
set spine_ux [expr {double([[[lindex $partitions 2] getBBox] xMin]) / $dbu}]
set spine_cx [snap_down [expr {($spine_lx + $spine_ux) / 2}] $site_width]

# ---------------------------------------------------------------------------
# SRAMs
# ---------------------------------------------------------------------------
# Median RAM against the north edge with pins facing south. Star RAM stands on
# the corridor with pins facing north, so the corridor runs on under it.
set median_width  [expr {double([[$median_ram getMaster] getWidth]) / $dbu}]
set median_height [expr {double([[$median_ram getMaster] getHeight]) / $dbu}]
set star_width    [expr {double([[$star_ram getMaster] getWidth]) / $dbu}]
set star_height   [expr {double([[$star_ram getMaster] getHeight]) / $dbu}]

place_macro -macro_name [$median_ram getName] -orientation R0 -exact -location [list \
  [snap_down [expr {$spine_cx - $median_width / 2}] $site_width] \
  [snap_down [expr {$core_uy - $sram_halo - $median_height}] 0.42]]
place_macro -macro_name [$star_ram getName] -orientation MX -exact -location [list \
  [snap_down [expr {$spine_cx - $star_width / 2}] $site_width] \
  [snap_up [expr {$partition_y}] 0.42]]
foreach inst $srams {
  $inst setPlacementStatus FIRM
}

# ---------------------------------------------------------------------------
# Rows, halos and channels
# ---------------------------------------------------------------------------
cut_rows -halo_width_x $partition_halo -halo_width_y $sram_halo

proc blockage_box {lx ly ux uy} {
  if {$ux - $lx > 0.01 && $uy - $ly > 0.01} {
    create_blockage -region [list $lx $ly $ux $uy]
  }
}

# Plain channels between the partitions of each pair, and any sliver at the east end
set p0 [[lindex $partitions 0] getBBox]
set p1 [[lindex $partitions 1] getBBox]
set p2 [[lindex $partitions 2] getBBox]
set p3 [[lindex $partitions 3] getBBox]
blockage_box [expr {double([$p0 xMax]) / $dbu}] $partition_y [expr {double([$p1 xMin]) / $dbu}] $core_uy
blockage_box [expr {double([$p2 xMax]) / $dbu}] $partition_y [expr {double([$p3 xMin]) / $dbu}] $core_uy
blockage_box [expr {double([$p3 xMax]) / $dbu}] $core_ly $core_ux $core_uy

# The corridor is kept for buses, repeaters and the clock trunk. A soft
# blockage keeps logic out and still lets repair buffers in. It runs under
# the star RAM too, because flops left there shared tree branches with the
# flops above the RAM, and one such branch ran 1.5 mm round it (0.8 ns late).
create_blockage -region [list $core_lx $core_ly $core_ux $partition_y] -soft

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------
place_pin -pin_name pix_clk -layer $pin_layer_vertical -location [list $spine_cx $die_height] -force_to_die_boundary

# Stripe ports above the pixel pins of their partition
foreach inst $partitions {
  regexp {(\d+)$} [$inst getName] -> index
  set lx 1e12
  set ux -1e12
  foreach iterm [$inst getITerms] {
    if {[regexp {^pix_(data|valid|line|frame)_in} [[$iterm getMTerm] getName]]} {
      set box [$iterm getBBox]
      set lx [expr {min($lx, double([$box xMin]) / $dbu)}]
      set ux [expr {max($ux, double([$box xMax]) / $dbu)}]
    }
  }
  set_io_pin_constraint -pin_names [get_ports stripe${index}_*] \
    -region top:[expr {$lx - $stripe_pin_margin}]-[expr {$ux + $stripe_pin_margin}]
}

set south_ports [get_ports {pix_rst_n star_* apb_* irq_out scan_* test_mode}]
set_io_pin_constraint -pin_names $south_ports \
  -region bottom:[expr {$spine_cx - $south_pin_span / 2}]-[expr {$spine_cx + $south_pin_span / 2}]

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 100

# ---------------------------------------------------------------------------
# Save
# ---------------------------------------------------------------------------
file mkdir $build_dir
write_db  $build_dir/1_floorplan.odb
write_def $build_dir/1_floorplan.def
report_design_area

# ---------------------------------------------------------------------------
# floorplan.tcl : sce_stripe outline, macro band, rows and pins
# ---------------------------------------------------------------------------

set here [file dirname [info script]]
source $here/../common/kit.tcl
source $here/../common/checks.tcl
source $here/settings.tcl

set build     $::env(BUILD)
set stage_db  $build/1_floorplan.odb
set_thread_count $threads

read_kit slow
read_verilog $::env(NETLIST)
link_design $design
read_constraints $::env(SDC)

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
  -site      CoreSite

# Cell grid pitches, which the open flow's tracks miss
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_left   [ord::dbu_to_microns [$core xMin]]
set core_right  [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top    [ord::dbu_to_microns [$core yMax]]

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

proc macros_of {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc snap {value pitch {origin 0.0}} {
  expr {$origin + floor(($value - $origin) / $pitch + 1e-6) * $pitch}
}

proc place_block {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "macro %-40s %-5s %8.2f %8.2f %8.2f %8.2f" [$inst getName] $orient \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

proc width_of {inst} {
  ord::dbu_to_microns [[$inst getMaster] getWidth]
}

proc height_of {inst} {
  ord::dbu_to_microns [[$inst getMaster] getHeight]
}

set hist_ram  [macros_of RM_IHPSG13_2P_512x32*]
set label_ram [macros_of RM_IHPSG13_2P_512x16*]
set accum_ram [macros_of RM_IHPSG13_1P_256x64*]
if {[llength $hist_ram] != 1 || [llength $label_ram] != 1 || [llength $accum_ram] != 2} {
  flow_fail "expected one histogram, one label and two accumulator SRAMs"
}

# North band, pins facing south into the core
set band_top [expr {$core_top - [height_of $hist_ram]}]
place_block $hist_ram $core_left [snap $band_top $row_height $core_bottom] R0
set label_x [snap [expr {$core_right - [width_of $label_ram]}] $site_width $core_left]
place_block $label_ram $label_x [snap $band_top $row_height $core_bottom] R0

set channel [expr {$label_x - $core_left - [width_of $hist_ram]}]
if {$channel < $min_channel} {
  flow_fail "pixel channel between the band macros is $channel um"
}

# West and east columns under the band, rotated so that their pins face
# the middle of the core
set band_bottom [ord::dbu_to_microns [[$hist_ram getBBox] yMin]]
set column_top [expr {$band_bottom - $macro_band_gap - $macro_halo}]
set column_y [snap [expr {$column_top - [width_of [lindex $accum_ram 0]]}] $row_height $core_bottom]
place_block [lindex $accum_ram 0] $core_left $column_y R90
set east_x [snap [expr {$core_right - [height_of [lindex $accum_ram 1]]}] $site_width $core_left]
place_block [lindex $accum_ram 1] $east_x $column_y R270

set macros [check_macros $macro_halo]

# Rows under the macros and their halos are cut, which is the keep-out
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

proc pins_matching {patterns} {
  set found {}
  foreach pattern $patterns {
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] && $name ni $found} {
        lappend found $name
      }
    }
  }
  return [lsort -dictionary $found]
}

proc place_row {names layer start pitch edge} {
  set x $start
  foreach name $names {
    set y [expr {$edge eq "south" ? 0.5 : $::die_height - 0.5}]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size {0.30 1.00}
    set x [expr {$x + $pitch}]
  }
  return $x
}

# Pixel stream on the north edge over the channel between the band macros
set pixel_names [pins_matching $pixel_pins]
set channel_middle [expr {$core_left + [width_of $hist_ram] + $channel / 2.0}]
set pixel_start [snap [expr {$channel_middle - [llength $pixel_names] * $pin_pitch / 2.0}] $site_width]
place_row $pixel_names $pin_layer_north $pixel_start $pin_pitch north

# Everything else leaves the south edge from the west end, in groups that
# the spine reads together
set south_groups {
  {pix_rst_n}
  {cfg_*}
  {bg_*}
  {med_*}
  {edge_*}
  {rec_*}
  {sta_*}
  {scan_en test_mode scan_in* scan_out*}
}
set placed [concat $pixel_names [list $clock_pin]]
set x [snap $south_pin_start $site_width]
foreach group $south_groups {
  set names {}
  foreach name [pins_matching $group] {
    if {$name ni $placed} {
      lappend names $name
      lappend placed $name
    }
  }
  set x [expr {[place_row $names $pin_layer_south $x $pin_pitch south] + 2 * $pin_pitch}]
}

set clock_x [snap [expr {$die_width / 2.0}] $site_width]
if {$x > $clock_x - 20.0} {
  flow_fail "south pins run into the clock pin"
}
place_row [list $clock_pin] $pin_layer_south $clock_x $pin_pitch south

set missing {}
foreach bterm [$block getBTerms] {
  if {[$bterm getName] ni $placed} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing]} {
  flow_fail "ports without a pin: $missing"
}

# ---------------------------------------------------------------------------
# Report and save
# ---------------------------------------------------------------------------

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
}
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
puts [format "outline %.2f x %.2f um, core %.0f um2, cells and macros %.0f um2, utilization %.1f%%" \
  $die_width $die_height $core_area $cell_area [expr {100.0 * $cell_area / $core_area}]]

write_db $stage_db

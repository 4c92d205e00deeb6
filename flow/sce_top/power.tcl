# ---------------------------------------------------------------------------
# power.tcl : sce_top supply grid on TopMetal1 and TopMetal2
# ---------------------------------------------------------------------------
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

read_db $build_dir/2_scan.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Supply nets
# ---------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------------------
# TopMetal2 pairs are centred in the core. The grid builder drops a strap that
# comes within about 12 um of the core edge, so the outer pairs keep more.
set core [$block getCoreArea]
set core_height [expr {double([$core dy]) / $dbu}]
set pair_height [expr {2 * $tm2_strap_width + $tm2_strap_spacing}]
set pair_count  [expr {int(floor(($core_height - 2 * $tm2_edge_space - $pair_height) / $tm2_strap_pitch)) + 1}]
set tm2_offset  [expr {($core_height - ($pair_count - 1) * $tm2_strap_pitch - $pair_height + $tm2_strap_width) / 2}]
puts [format "power: %d TopMetal2 pairs, first centre line %.2f um above the core" $pair_count $tm2_offset]

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_ring -grid core -layers {TopMetal2 TopMetal1} -widths $ring_width -spacings $ring_spacing \
  -core_offsets $ring_offset
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_strap_width -spacing $tm1_strap_spacing \
  -pitch $tm1_strap_pitch -offset [expr {$tm1_strap_pitch / 2}] -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $tm2_strap_width -spacing $tm2_strap_spacing \
  -pitch $tm2_strap_pitch -offset $tm2_offset -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ---------------------------------------------------------------------------
# Partitions
# ---------------------------------------------------------------------------
define_pdn_grid -name partition -macro -cells sce_stripe -grid_over_boundary
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

# ---------------------------------------------------------------------------
# SRAMs
# ---------------------------------------------------------------------------
# The macros' supply bars stand upright on Metal4, so Metal5 crosses them
set top_srams {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match RM_IHPSG13_* $master] && [lsearch -exact $top_srams $master] < 0} {
    lappend top_srams $master
  }
}
define_pdn_grid -name sram -macro -cells $top_srams -halo 2.0
add_pdn_stripe -grid sram -layer Metal5 -width $sram_m5_width -spacing $sram_m5_spacing \
  -pitch $sram_m5_pitch -offset [expr {$sram_m5_pitch / 2}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# ---------------------------------------------------------------------------
# Checks and save
# ---------------------------------------------------------------------------
check_power_grid -net VDD
check_power_grid -net VSS
write_db  $build_dir/3_power.odb
write_def $build_dir/3_power.def

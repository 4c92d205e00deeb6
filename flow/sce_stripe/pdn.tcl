# ---------------------------------------------------------------------------
# pdn.tcl : sce_stripe power grid on Metal5 and TopMetal1
# ---------------------------------------------------------------------------

set here [file dirname [info script]]
source $here/../common/kit.tcl
source $here/../common/checks.tcl
source $here/settings.tcl

set build     $::env(BUILD)
set stage_db  $build/3_pdn.odb
set_thread_count $threads

read_kit slow
read_db $build/2_scan.odb

# ---------------------------------------------------------------------------
# Supply nets
# ---------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------------------

proc column_span {side} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [$inst getOrient] ni {R90 R270 MXR90 MYR90}} continue
    set box [$inst getBBox]
    set middle [expr {([$box xMin] + [$box xMax]) / 2}]
    if {($side eq "west") == ($middle < ([$core xMin] + [$core xMax]) / 2)} {
      return [list [ord::dbu_to_microns [expr {[$box xMin] - [$core xMin]}]] \
                   [ord::dbu_to_microns [expr {[$box xMax] - [$core xMin]}]]]
    }
  }
  error "no rotated macro on the $side side"
}

# TopMetal1 straps run the full height and are the block's supply pins. Over
# the rotated column macros they are set closer, because each strap must
# cross the east-west supply bars there to reach them.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins

lassign [column_span west] west_start west_end
lassign [column_span east] east_start east_end
set west_pairs [expr {int(($west_end - $west_start) / $side_strap_pitch)}]
set east_pairs [expr {int(($east_end - $east_start) / $side_strap_pitch)}]
set middle_start [expr {$west_end + $macro_halo + $top_strap_offset}]
set middle_pairs [expr {int(($east_start - $macro_halo - $middle_start) / $top_strap_pitch) + 1}]

add_pdn_stripe -grid core -layer TopMetal1 -width $side_strap_width -pitch $side_strap_pitch \
  -offset [expr {$west_start + $side_strap_pitch / 4.0}] -number_of_straps $west_pairs -extend_to_boundary
add_pdn_stripe -grid core -layer TopMetal1 -width $top_strap_width -pitch $top_strap_pitch \
  -offset $middle_start -number_of_straps $middle_pairs -extend_to_boundary
add_pdn_stripe -grid core -layer TopMetal1 -width $side_strap_width -pitch $side_strap_pitch \
  -offset [expr {$east_start + $side_strap_pitch / 4.0}] -number_of_straps $east_pairs -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ---------------------------------------------------------------------------
# Macro grids
# ---------------------------------------------------------------------------

proc blocks_in {orients} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getOrient] in $orients} {
      lappend names [$inst getName]
    }
  }
  return $names
}

# Upright Metal4 supply bars of the band macros, crossed by Metal5 straps
define_pdn_grid -name band -macro -instances [blocks_in {R0 MY MX R180}] \
  -halo [list $macro_halo $macro_halo] -voltage_domains CORE
add_pdn_stripe -grid band -layer Metal5 -width $band_strap_width \
  -pitch $band_strap_pitch -offset [expr {$band_strap_pitch / 2.0}]
add_pdn_connect -grid band -layers {Metal4 Metal5}
add_pdn_connect -grid band -layers {Metal5 TopMetal1}

# Via stacks from the core's TopMetal1 straps down to the column macros' bars
define_pdn_grid -name column -macro -instances [blocks_in {R90 R270 MXR90 MYR90}] \
  -halo [list $macro_halo $macro_halo] -voltage_domains CORE
add_pdn_connect -grid column -layers {Metal4 TopMetal1}

pdngen

check_supplies {VDD VSS}

write_db $stage_db

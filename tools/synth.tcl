# ---------------------------------------------------------------------------
# synth.tcl : gatesyn script for sce_stripe and sce_top
# ---------------------------------------------------------------------------
# gatesyn tools/synth.tcl TOP OUT [PARTITION_LIB]

lassign $argv top out partition_lib
set kit      $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set threads  4
file mkdir $out

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------

set srams {
  RM_IHPSG13_2P_512x32_c2_bm_bist
  RM_IHPSG13_2P_512x16_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
  RM_IHPSG13_1P_512x64_c2_bm_bist
}

set_thread_count $threads

# The first library sets the units, so the SRAM views come last
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach sram $srams {
  read_liberty $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
}
if {$top eq "sce_top"} {
  read_liberty $partition_lib
}

# Without the technology LEF the estimate falls back to the library's wire
# load model, which more than doubles a large IHP block
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# Scan flops are swapped in after the floorplan
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

# A register must keep its name and polarity for the equivalence check and
# for the sign-off comparison with the RTL
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Modules below the top are found by name in the RTL folder, one module a
# file. SCE_RTL names another folder, such as a release's RTL taken from git.
set rtl rtl
if {[info exists env(SCE_RTL)] && $env(SCE_RTL) ne ""} {
  set rtl $env(SCE_RTL)
}
if {$top eq "sce_top"} {
  read_rtl -top $top -blackbox sce_stripe -library_dir $rtl $rtl/sce_pkg.sv $rtl/$top.sv
} else {
  read_rtl -top $top -library_dir $rtl $rtl/sce_pkg.sv $rtl/$top.sv
}

# The unit-size report keeps each module as a unit of its own, optimised
# across its borders, so that its totals stay close to the flat netlist's
if {[info exists ::sce_keep_units]} {
  set_keep_hierarchy -all -across
}

read_sdc -read_dir /opt/signoff constraints/${top}_func.sdc

# Clock gates stay even where their enable is constant. Each is the cell
# u_cell of the sce_clock_gate wrapper.
set gates [get_cells -quiet -hierarchical {*.u_cell}]
if {[llength $gates]} {
  set_dont_touch $gates
}

# ---------------------------------------------------------------------------
# Build
# ---------------------------------------------------------------------------

synthesize -stages $out/stages
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 -group_path_count 20 > $out/paths.txt
write_netlist $out/$top.v

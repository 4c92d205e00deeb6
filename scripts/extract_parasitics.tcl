# ---------------------------------------------------------------------------
# extract_parasitics.tcl : nominal SPEF of a routed level from its DEF
# ---------------------------------------------------------------------------

# Sign-off reads the DEF with the layout flow platform's technology and cell
# LEFs. The kit's own technology LEF differs in its TopMetal layers and via
# rules, and moved the capacitance of single nets by up to 5%.
set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
read_lef $platform/sg13g2_tech.lef
read_lef $platform/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist
               RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}
foreach lef $::env(SCE_LEFS) { read_lef $lef }
read_def $::env(SCE_DEF)

# The kit's rules are nominal only, so the corners scale the capacitance
# unit of this file afterwards
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $::env(SCE_SPEF)

# ---------------------------------------------------------------------------
# xcheck.mk : four-state reset check of the top in the simulator
# ---------------------------------------------------------------------------

XCHECK_SRAM  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
XCHECK_FILES := rtl/sce_pkg.sv $(filter-out rtl/sce_pkg.sv,$(sort $(wildcard rtl/*.sv))) \
	tb/cells/sg13g2_slgcp_1.v \
	$(XCHECK_SRAM)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	$(XCHECK_SRAM)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	$(XCHECK_SRAM)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
	$(XCHECK_SRAM)/RM_IHPSG13_2P_512x16_c2_bm_bist.v \
	$(XCHECK_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(XCHECK_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	tb/sce_top_xcheck_tb.sv

# Passes only on the bench's own verdict line and a zero exit
xcheck:
	mkdir -p $(BUILD)/xcheck
	$(SIM_TOOL) sim -nospecify --threads 2 --build-threads 2 --top sce_top_xcheck_tb \
	  $(XCHECK_FILES) > $(BUILD)/xcheck/xcheck.log 2>&1 || { tail -5 $(BUILD)/xcheck/xcheck.log; exit 1; }
	grep -q '^XCHECK PASS' $(BUILD)/xcheck/xcheck.log

.PHONY: xcheck

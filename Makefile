# ---------------------------------------------------------------------------
# Makefile : Radville-SCE synthesis, partition layout and checks
# ---------------------------------------------------------------------------

include tools/tools.mk

SHELL        := /bin/bash
BUILD        := build
STRIPE       := $(BUILD)/sce_stripe
VIEWS        := $(STRIPE)/views
KIT          := $(PDK_ROOT)/ihp-sg13g2/libs.ref

RTL          := $(sort $(wildcard rtl/*.sv))
FLOW_COMMON  := flow/common/kit.tcl flow/common/checks.tcl
STRIPE_SET   := flow/sce_stripe/settings.tcl

.PHONY: all stripe synth-stripe synth-top stripe-floorplan stripe-scan stripe-pdn stripe-place stripe-modes stripe-congestion \
        stripe-views stripe-picture stripe-equiv check-floorplan check-floorplan-bad clean-stripe FORCE

all: stripe

stripe: stripe-place stripe-modes check-floorplan

# ---------------------------------------------------------------------------
# Content stamps
# ---------------------------------------------------------------------------
# A stamp is rewritten only when the content of its inputs changes, so a
# stage reruns for a changed input and never for a mere touch.

content_stamp = mkdir -p $(dir $(1)); sha256sum $(2) > $(1).new; \
	if cmp -s $(1).new $(1); then rm -f $(1).new; else mv $(1).new $(1); fi

$(BUILD)/stamps/%.sum: FORCE
	@$(call content_stamp,$@,$(STAMP_INPUTS_$*))

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

STAMP_INPUTS_synth_stripe := $(RTL) tools/synth.tcl constraints/sce_stripe_func.sdc

synth-stripe: $(STRIPE)/synth/sce_stripe.v

$(STRIPE)/synth/sce_stripe.v: $(BUILD)/stamps/synth_stripe.sum
	mkdir -p $(@D)
	$(call synthesize,sce_stripe,$(@D))
	grep -E '^(cells|registers|area|worst)' $(@D)/results.txt

STAMP_INPUTS_synth_top := $(RTL) tools/synth.tcl constraints/sce_top_func.sdc $(VIEWS)/sce_stripe_slow.lib

synth-top: $(BUILD)/sce_top/synth/sce_top.v

$(BUILD)/sce_top/synth/sce_top.v: $(BUILD)/stamps/synth_top.sum
	mkdir -p $(@D)
	$(call synthesize,sce_top,$(@D),$(VIEWS)/sce_stripe_slow.lib)
	grep -E '^(cells|registers|area|worst)' $(@D)/results.txt

# ---------------------------------------------------------------------------
# Partition layout stages
# ---------------------------------------------------------------------------

stripe_env = BUILD=$(STRIPE) NETLIST=$(STRIPE)/synth/sce_stripe.v SDC=constraints/sce_stripe_func.sdc

STAMP_INPUTS_stripe_floorplan := $(STRIPE)/synth/sce_stripe.v constraints/sce_stripe_func.sdc \
	flow/sce_stripe/floorplan.tcl $(STRIPE_SET) $(FLOW_COMMON)
STAMP_INPUTS_stripe_scan      := $(STRIPE)/1_floorplan.odb flow/sce_stripe/scan_swap.tcl $(STRIPE_SET) $(FLOW_COMMON)
STAMP_INPUTS_stripe_pdn       := $(STRIPE)/2_scan.odb flow/sce_stripe/pdn.tcl $(STRIPE_SET) $(FLOW_COMMON)
STAMP_INPUTS_stripe_place     := $(STRIPE)/3_pdn.odb flow/sce_stripe/place.tcl flow/sce_stripe/scan_stitch.tcl tools/layout_hooks.tcl \
	constraints/sce_stripe_func.sdc $(STRIPE_SET) $(FLOW_COMMON)

stripe-floorplan: $(STRIPE)/1_floorplan.odb
stripe-scan:      $(STRIPE)/2_scan.odb
stripe-pdn:       $(STRIPE)/3_pdn.odb
stripe-place:     $(STRIPE)/4_place.odb

$(BUILD)/stamps/stripe_floorplan.sum: $(STRIPE)/synth/sce_stripe.v
$(BUILD)/stamps/stripe_scan.sum: $(STRIPE)/1_floorplan.odb
$(BUILD)/stamps/stripe_pdn.sum: $(STRIPE)/2_scan.odb
$(BUILD)/stamps/stripe_place.sum: $(STRIPE)/3_pdn.odb
$(BUILD)/stamps/stripe_views.sum: $(STRIPE)/4_place.odb
$(BUILD)/stamps/synth_top.sum: $(VIEWS)/sce_stripe_fast.lib

$(STRIPE)/1_floorplan.odb: $(BUILD)/stamps/stripe_floorplan.sum
	mkdir -p $(STRIPE)/logs
	$(stripe_env) $(call layout_stage,flow/sce_stripe/floorplan.tcl,$(STRIPE)/logs/1_floorplan.log)
	grep -E '^(outline|check)' $(STRIPE)/logs/1_floorplan.log

$(STRIPE)/2_scan.odb: $(BUILD)/stamps/stripe_scan.sum
	$(stripe_env) $(call layout_stage,flow/sce_stripe/scan_swap.tcl,$(STRIPE)/logs/2_scan.log)
	grep -E '^scan' $(STRIPE)/logs/2_scan.log

$(STRIPE)/3_pdn.odb: $(BUILD)/stamps/stripe_pdn.sum
	$(stripe_env) $(call layout_stage,flow/sce_stripe/pdn.tcl,$(STRIPE)/logs/3_pdn.log)
	grep -E '^check' $(STRIPE)/logs/3_pdn.log

$(STRIPE)/4_place.odb: $(BUILD)/stamps/stripe_place.sum
	$(stripe_env) $(call layout_stage,flow/sce_stripe/place.tcl,$(STRIPE)/logs/4_place.log)
	grep -E '^(check|scan)' $(STRIPE)/logs/4_place.log
	cat $(STRIPE)/reports/place_wns.rpt

# Both modes' constraints must be complete on the placed design
stripe-modes: $(STRIPE)/4_place.odb
	for mode in func shift; do \
	  BUILD=$(STRIPE) MODE=$$mode $(call layout_stage,flow/sce_stripe/modes.tcl,$(STRIPE)/logs/modes_$$mode.log) || exit 1; \
	  head -3 $(STRIPE)/reports/place_$${mode}_slack.rpt; \
	done

# Global routing estimate of the placement, for its congestion
stripe-congestion: $(STRIPE)/4_place.odb
	BUILD=$(STRIPE) $(call layout_stage,flow/sce_stripe/congestion.tcl,$(STRIPE)/logs/congestion.log)
	grep -A9 'Final congestion report' $(STRIPE)/logs/congestion.log

# ---------------------------------------------------------------------------
# Views for the top, picture, equivalence
# ---------------------------------------------------------------------------

STAMP_INPUTS_stripe_views := $(STRIPE)/4_place.odb flow/sce_stripe/views.tcl constraints/sce_stripe_func.sdc \
	$(STRIPE_SET) $(FLOW_COMMON)

stripe-views: $(VIEWS)/sce_stripe_fast.lib

$(VIEWS)/sce_stripe_fast.lib: $(BUILD)/stamps/stripe_views.sum
	for corner in slow typ fast; do \
	  BUILD=$(STRIPE) STAGE_DB=$(STRIPE)/4_place.odb CORNER=$$corner SDC=constraints/sce_stripe_func.sdc \
	    $(call layout_stage,flow/sce_stripe/views.tcl,$(STRIPE)/logs/views_$$corner.log) || exit 1; \
	done
	ls -l $(VIEWS)

stripe-picture: doc/images/sce_stripe_placed.png

doc/images/sce_stripe_placed.png: $(STRIPE)/4_place.odb flow/sce_stripe/picture.tcl
	mkdir -p $(@D)
	DEF=$(STRIPE)/4_place.def PICTURE=$@ $(call picture,flow/sce_stripe/picture.tcl,$(STRIPE)/logs/picture.log)
	test -s $@

EQUIV_LIBS := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
	$(KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_512x16_c2_bm_bist_slow_1p08V_125C.lib \
	$(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib

stripe-equiv: $(STRIPE)/4_place.odb
	$(call equivalence,sce_stripe,$(STRIPE)/4_place.v,$(STRIPE)/synth/stages,$(STRIPE)/equiv,$(EQUIV_LIBS))

# ---------------------------------------------------------------------------
# Floorplan and scan targets
# ---------------------------------------------------------------------------

check-floorplan: $(STRIPE)/4_place.odb
	python3 scripts/check_floorplan.py $(STRIPE)/4_place.def flow/sce_stripe/settings.tcl $(KIT)

# The bad input is the placed design with the west accumulator SRAM turned
# upright, so that its pins face south into the macro keep-out
check-floorplan-bad: $(STRIPE)/4_place.odb
	sed -E 's/^( *- u_region_path\.u_accum_ram0\.u_macro RM_IHPSG13_1P_256x64\S* \+ FIXED \( [0-9]+ [0-9]+ \)) W ;/\1 N ;/' \
	  $(STRIPE)/4_place.def > $(STRIPE)/bad_floorplan.def
	! cmp -s $(STRIPE)/4_place.def $(STRIPE)/bad_floorplan.def
	! python3 scripts/check_floorplan.py $(STRIPE)/bad_floorplan.def flow/sce_stripe/settings.tcl $(KIT)

clean-stripe:
	rm -rf $(STRIPE)/*.odb $(STRIPE)/logs $(STRIPE)/reports $(BUILD)/stamps/stripe_*

include tools/xcheck.mk
include tools/scan_shift.mk
include checks.mk

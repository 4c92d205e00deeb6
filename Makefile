# ---------------------------------------------------------------------------
# Makefile : Radville-SCE synthesis, layout of both levels and checks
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
STAMP_INPUTS_stripe_place     := $(STRIPE)/3_pdn.odb flow/sce_stripe/place.tcl flow/sce_stripe/scan_stitch.tcl flow/sce_top/def_vias.tcl tools/layout_hooks.tcl \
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
# Top layout stages
# ---------------------------------------------------------------------------

TOP          := $(BUILD)/sce_top
TOP_SET      := flow/sce_top/settings.tcl
TOP_VIEWS    := $(VIEWS)/sce_stripe.lef $(VIEWS)/sce_stripe_slow.lib

top_env = SCE_TOP_BUILD=$(TOP) SCE_TOP_NETLIST=$(TOP)/synth/sce_top.v SCE_TOP_SDC=constraints/sce_top_func.sdc \
	SCE_STRIPE_VIEWS=$(VIEWS)

STAMP_INPUTS_top_floorplan := $(TOP)/synth/sce_top.v constraints/sce_top_func.sdc flow/sce_top/floorplan.tcl \
	$(TOP_VIEWS) $(TOP_SET) $(FLOW_COMMON)
STAMP_INPUTS_top_scan      := $(TOP)/1_floorplan.odb flow/sce_top/scan_swap.tcl $(TOP_SET) $(FLOW_COMMON)
STAMP_INPUTS_top_power     := $(TOP)/2_scan.odb flow/sce_top/power.tcl $(TOP_SET) $(FLOW_COMMON)
STAMP_INPUTS_top_placement := $(TOP)/3_power.odb flow/sce_top/place.tcl flow/sce_top/clock_trunk.tcl \
	flow/sce_top/scan_stitch.tcl flow/sce_top/def_vias.tcl tools/layout_hooks.tcl constraints/sce_top_func.sdc \
	$(TOP_VIEWS) $(TOP_SET) $(FLOW_COMMON)

.PHONY: top-place top-floorplan top-scan top-power top-placement top-picture check-tm2 check-tm2-bad clean-top

top-place: top-placement top-picture

top-floorplan:  $(TOP)/1_floorplan.odb
top-scan:       $(TOP)/2_scan.odb
top-power:      $(TOP)/3_power.odb
top-placement:  $(TOP)/4_place.odb
top-picture:    doc/images/sce_top_placed.png

$(BUILD)/stamps/top_floorplan.sum: $(TOP)/synth/sce_top.v
$(BUILD)/stamps/top_scan.sum: $(TOP)/1_floorplan.odb
$(BUILD)/stamps/top_power.sum: $(TOP)/2_scan.odb
$(BUILD)/stamps/top_placement.sum: $(TOP)/3_power.odb

$(TOP)/1_floorplan.odb: $(BUILD)/stamps/top_floorplan.sum
	mkdir -p $(TOP)/logs
	$(top_env) $(call layout_stage,flow/sce_top/floorplan.tcl,$(TOP)/logs/1_floorplan.log)
	grep -E '^floorplan' $(TOP)/logs/1_floorplan.log

$(TOP)/2_scan.odb: $(BUILD)/stamps/top_scan.sum
	$(top_env) $(call layout_stage,flow/sce_top/scan_swap.tcl,$(TOP)/logs/2_scan.log)
	grep -E '^scan' $(TOP)/logs/2_scan.log

$(TOP)/3_power.odb: $(BUILD)/stamps/top_power.sum
	$(top_env) $(call layout_stage,flow/sce_top/power.tcl,$(TOP)/logs/3_power.log)
	grep -E '^power' $(TOP)/logs/3_power.log

$(TOP)/4_place.odb: $(BUILD)/stamps/top_placement.sum
	$(top_env) $(call layout_stage,flow/sce_top/place.tcl,$(TOP)/logs/4_place.log)
	grep -E '^(scan chain|clock trunk|check|placed|spine)' $(TOP)/logs/4_place.log

doc/images/sce_top_placed.png: $(TOP)/4_place.odb flow/sce_top/image.tcl
	mkdir -p $(@D)
	$(top_env) SCE_TOP_IMAGE_DEF=$(TOP)/4_place.def SCE_TOP_IMAGE_PNG=$@ \
	  $(call picture,flow/sce_top/image.tcl,$(TOP)/logs/picture.log)
	test -s $@

# TopMetal2 lines wider than 5 um keep 5 um to a neighbour over 50 um (TM2.bR)
check-tm2: $(TOP)/4_place.odb
	python3 scripts/check_tm2_spacing.py $(TOP)/4_place.def

# The bad input is the placed grid with the first TopMetal2 strap of VDD
# moved 6 um towards its VSS partner, which leaves them 4 um apart. The
# script's self-test must pass too, which fails it on its own bad samples.
check-tm2-bad: $(TOP)/4_place.odb
	python3 scripts/check_tm2_spacing.py --self-test
	perl -pe 'if (!$$moved && s/(NEW TopMetal2 \d+ \+ SHAPE STRIPE \( \d+ )(\d+)( \) \( \d+ )(\d+)/$$1 . ($$2 - 6000) . $$3 . ($$4 - 6000)/e) { $$moved = 1 }' \
	  $(TOP)/4_place.def > $(TOP)/bad_tm2.def
	! cmp -s $(TOP)/4_place.def $(TOP)/bad_tm2.def
	! python3 scripts/check_tm2_spacing.py $(TOP)/bad_tm2.def

clean-top:
	rm -rf $(TOP)/*.odb $(TOP)/*.def $(TOP)/logs $(TOP)/reports $(BUILD)/stamps/top_*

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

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

.PHONY: all stripe synth-stripe synth-top unit-sizes stripe-floorplan stripe-scan stripe-pdn stripe-place stripe-modes stripe-congestion \
        stripe-views stripe-picture stripe-equiv check-floorplan check-floorplan-bad clean-stripe FORCE

all: stripe

stripe: stripe-place stripe-modes check-floorplan

# ---------------------------------------------------------------------------
# Content stamps
# ---------------------------------------------------------------------------
# A stamp is rewritten only when the content of its inputs changes, so a
# stage reruns for a changed input and never for a mere touch.

content_stamp = mkdir -p $(dir $(1)); sha256sum $(2) > $(1).new || { rm -f $(1).new; exit 1; }; \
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

# Size of each unit at both levels, from rtl/ (or SCE_RTL), with every module
# kept. The top reads the partition's timing view only as a black box.
UNITS     := $(BUILD)/units
UNITS_LIB ?= $(VIEWS)/sce_stripe_slow.lib

unit-sizes:
	mkdir -p $(UNITS)/sce_stripe $(UNITS)/sce_top
	$(call synthesize_units,sce_stripe,$(UNITS)/sce_stripe)
	$(call synthesize_units,sce_top,$(UNITS)/sce_top,$(UNITS_LIB))
	$(PYTHON) scripts/unit_sizes.py $(UNITS)/sce_stripe/cells.txt sce_stripe --tsv $(UNITS)/sce_stripe.tsv
	$(PYTHON) scripts/unit_sizes.py $(UNITS)/sce_top/cells.txt sce_top --tsv $(UNITS)/sce_top.tsv

# ---------------------------------------------------------------------------
# Partition layout stages
# ---------------------------------------------------------------------------

stripe_env = BUILD=$(STRIPE) NETLIST=$(STRIPE)/synth/sce_stripe.v SDC=constraints/sce_stripe_func.sdc

STAMP_INPUTS_stripe_floorplan := $(STRIPE)/synth/sce_stripe.v constraints/sce_stripe_func.sdc \
	flow/sce_stripe/floorplan.tcl $(STRIPE_SET) $(FLOW_COMMON)
STAMP_INPUTS_stripe_scan      := $(STRIPE)/1_floorplan.odb flow/sce_stripe/scan_swap.tcl $(STRIPE_SET) $(FLOW_COMMON)
STAMP_INPUTS_stripe_pdn       := $(STRIPE)/2_scan.odb flow/sce_stripe/pdn.tcl $(STRIPE_SET) $(FLOW_COMMON)
STAMP_INPUTS_stripe_place     := $(STRIPE)/3_pdn.odb flow/sce_stripe/place.tcl flow/common/spares.tcl flow/sce_stripe/scan_stitch.tcl flow/sce_top/def_vias.tcl tools/layout_hooks.tcl \
	constraints/sce_stripe_func.sdc $(STRIPE_SET) $(FLOW_COMMON)

stripe-floorplan: $(STRIPE)/1_floorplan.odb
stripe-scan:      $(STRIPE)/2_scan.odb
stripe-pdn:       $(STRIPE)/3_pdn.odb
stripe-place:     $(STRIPE)/4_place.odb

$(BUILD)/stamps/stripe_floorplan.sum: $(STRIPE)/synth/sce_stripe.v
$(BUILD)/stamps/stripe_scan.sum: $(STRIPE)/1_floorplan.odb
$(BUILD)/stamps/stripe_pdn.sum: $(STRIPE)/2_scan.odb
$(BUILD)/stamps/stripe_place.sum: $(STRIPE)/3_pdn.odb
$(BUILD)/stamps/stripe_views.sum: $(STRIPE)/8_final.odb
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
# Partition back-end stages
# ---------------------------------------------------------------------------

BACK_END := flow/sce_stripe/back_end.tcl $(STRIPE_SET) $(FLOW_COMMON) tools/layout_hooks.tcl constraints/sce_stripe_func.sdc
FINAL    := $(STRIPE)/final

STAMP_INPUTS_stripe_cts    := $(STRIPE)/4_place.odb flow/sce_stripe/cts.tcl $(BACK_END)
STAMP_INPUTS_stripe_groute := $(STRIPE)/5_cts.odb flow/sce_stripe/groute.tcl $(BACK_END)
STAMP_INPUTS_stripe_droute := $(STRIPE)/6_groute.odb flow/sce_stripe/droute.tcl flow/sce_stripe/route_eco.tcl $(BACK_END)
STAMP_INPUTS_stripe_finish := $(STRIPE)/7_route.odb flow/sce_stripe/finish.tcl flow/sce_top/def_vias.tcl $(BACK_END)
STAMP_INPUTS_stripe_gds    := $(FINAL)/sce_stripe.def flow/sce_stripe/stream.py

.PHONY: stripe-cts stripe-groute stripe-droute stripe-finish stripe-gds stripe-routed-picture stripe-back-end

stripe-back-end: stripe-gds stripe-views stripe-routed-picture

stripe-cts:            $(STRIPE)/5_cts.odb
stripe-groute:         $(STRIPE)/6_groute.odb
stripe-droute:         $(STRIPE)/7_route.odb
stripe-finish:         $(STRIPE)/8_final.odb
stripe-gds:            $(FINAL)/sce_stripe.gds
stripe-routed-picture: doc/images/sce_stripe_routed.png

$(BUILD)/stamps/stripe_cts.sum: $(STRIPE)/4_place.odb
$(BUILD)/stamps/stripe_groute.sum: $(STRIPE)/5_cts.odb
$(BUILD)/stamps/stripe_droute.sum: $(STRIPE)/6_groute.odb
$(BUILD)/stamps/stripe_finish.sum: $(STRIPE)/7_route.odb
$(BUILD)/stamps/stripe_gds.sum: $(STRIPE)/8_final.odb

$(STRIPE)/5_cts.odb: $(BUILD)/stamps/stripe_cts.sum
	$(stripe_env) $(call layout_stage,flow/sce_stripe/cts.tcl,$(STRIPE)/logs/5_cts.log)
	grep -E '^(clock tree|hold cells|timing|check)' $(STRIPE)/logs/5_cts.log

$(STRIPE)/6_groute.odb: $(BUILD)/stamps/stripe_groute.sum
	$(stripe_env) $(call layout_stage,flow/sce_stripe/groute.tcl,$(STRIPE)/logs/6_groute.log)
	grep -E '^(global route|antenna|timing|check)' $(STRIPE)/logs/6_groute.log

$(STRIPE)/7_route.odb: $(BUILD)/stamps/stripe_droute.sum
	$(stripe_env) $(call layout_stage,flow/sce_stripe/droute.tcl,$(STRIPE)/logs/7_route.log)
	grep -E '^(detailed route|antenna|timing|check)' $(STRIPE)/logs/7_route.log
	$(stripe_env) $(call layout_stage,flow/sce_stripe/route_eco.tcl,$(STRIPE)/logs/7_route_eco.log)
	grep -E '^(eco|detailed route|wiring)' $(STRIPE)/logs/7_route_eco.log

# Fill, checks, final DEF and netlist
$(STRIPE)/8_final.odb: $(BUILD)/stamps/stripe_finish.sum
	mkdir -p $(FINAL)
	$(stripe_env) $(call layout_stage,flow/sce_stripe/finish.tcl,$(STRIPE)/logs/8_final.log)
	grep -E '^(fill|wiring|drc|antenna|timing|check|def)' $(STRIPE)/logs/8_final.log

$(FINAL)/sce_stripe.def: $(STRIPE)/8_final.odb

# The DEF is merged with the kit's cell and SRAM layouts by KLayout
$(FINAL)/sce_stripe.gds: $(BUILD)/stamps/stripe_gds.sum
	DEF=$(FINAL)/sce_stripe.def GDS=$@ WORK=$(STRIPE)/stream \
	  $(call stream,flow/sce_stripe/stream.py,$(STRIPE)/logs/9_gds.log)
	grep -E '^gds' $(STRIPE)/logs/9_gds.log

doc/images/sce_stripe_routed.png: $(FINAL)/sce_stripe.def flow/sce_stripe/routed_picture.tcl
	mkdir -p $(@D)
	DEF=$(FINAL)/sce_stripe.def PICTURE=$@ $(call picture,flow/sce_stripe/routed_picture.tcl,$(STRIPE)/logs/routed_picture.log)
	test -s $@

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
STAMP_INPUTS_top_placement := $(TOP)/3_power.odb flow/sce_top/place.tcl flow/sce_top/clock_trunk.tcl flow/common/spares.tcl \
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

# Back end of the top, on the routed partition's views
TOP_FINAL    := $(TOP)/final
TOP_BACK_END := flow/sce_top/back_end.tcl $(TOP_SET) $(FLOW_COMMON) tools/layout_hooks.tcl constraints/sce_top_func.sdc \
	$(TOP_VIEWS) $(VIEWS)/sce_stripe_fast.lib

# The trunk is balanced on its routed wires before signal routing and trimmed
# after it, each time read as sign-off reads it
TRUNK_FLOW := flow/sce_top/trunk_reading.tcl flow/sce_top/def_vias.tcl scripts/extract_parasitics.tcl

STAMP_INPUTS_top_cts    := $(TOP)/4_place.odb flow/sce_top/cts.tcl $(STRIPE)/reports/final_tree.rpt $(TOP_BACK_END)
STAMP_INPUTS_top_groute := $(TOP)/5_cts.odb flow/sce_top/groute.tcl $(TRUNK_FLOW) flow/sce_top/trunk_balance.tcl \
	flow/sce_top/trunk_trial.tcl $(TOP_BACK_END)
STAMP_INPUTS_top_droute := $(TOP)/6_groute.odb flow/sce_top/droute.tcl $(TRUNK_FLOW) $(TOP_BACK_END)
STAMP_INPUTS_top_finish := $(TOP)/7_route.odb flow/sce_top/finish.tcl flow/sce_top/def_vias.tcl $(TOP_BACK_END)
STAMP_INPUTS_top_gds    := $(TOP_FINAL)/sce_top.def $(FINAL)/sce_stripe.gds $(VIEWS)/sce_stripe.lef flow/sce_top/stream.py

.PHONY: top-back-end top-cts top-groute top-droute top-finish top-gds top-routed-picture

top-back-end: top-gds top-trunk-gds top-routed-picture

top-cts:            $(TOP)/5_cts.odb
top-groute:         $(TOP)/6_groute.odb
top-droute:         $(TOP)/7_route.odb
top-finish:         $(TOP)/8_final.odb
top-gds:            $(TOP_FINAL)/sce_top.gds
top-routed-picture: doc/images/sce_top_routed.png

$(BUILD)/stamps/top_cts.sum: $(TOP)/4_place.odb
$(BUILD)/stamps/top_groute.sum: $(TOP)/5_cts.odb
$(BUILD)/stamps/top_droute.sum: $(TOP)/6_groute.odb
$(BUILD)/stamps/top_finish.sum: $(TOP)/7_route.odb
$(BUILD)/stamps/top_gds.sum: $(TOP)/8_final.odb $(FINAL)/sce_stripe.gds

$(TOP)/5_cts.odb: $(BUILD)/stamps/top_cts.sum
	$(top_env) $(call layout_stage,flow/sce_top/cts.tcl,$(TOP)/logs/5_cts.log)
	grep -E '^(clock tree|hold cells|timing|check)' $(TOP)/logs/5_cts.log

$(TOP)/6_groute.odb: $(BUILD)/stamps/top_groute.sum
	$(top_env) $(call layout_stage,flow/sce_top/groute.tcl,$(TOP)/logs/6_groute.log)
	grep -E '^(global route|antenna|clock trunk|trunk balance|  (slow|fast) |timing|check)' $(TOP)/logs/6_groute.log

$(TOP)/7_route.odb: $(BUILD)/stamps/top_droute.sum
	$(top_env) $(call layout_stage,flow/sce_top/droute.tcl,$(TOP)/logs/7_route.log)
	grep -E '^(detailed route|antenna|wiring|trunk balance|  (slow|fast) |timing|check)' $(TOP)/logs/7_route.log

# Fill, checks, final DEF and netlist
$(TOP)/8_final.odb: $(BUILD)/stamps/top_finish.sum
	mkdir -p $(TOP_FINAL)
	$(top_env) $(call layout_stage,flow/sce_top/finish.tcl,$(TOP)/logs/8_final.log)
	grep -E '^(fill|wiring|antenna|timing|check|def)' $(TOP)/logs/8_final.log

$(TOP_FINAL)/sce_top.def: $(TOP)/8_final.odb

# The DEF is merged with the kit's cells and SRAMs and the partition's GDS
$(TOP_FINAL)/sce_top.gds: $(BUILD)/stamps/top_gds.sum
	DEF=$(TOP_FINAL)/sce_top.def GDS=$@ STRIPE_LEF=$(VIEWS)/sce_stripe.lef STRIPE_GDS=$(FINAL)/sce_stripe.gds \
	  $(call stream,flow/sce_top/stream.py,$(TOP)/logs/9_gds.log)
	grep -E '^gds' $(TOP)/logs/9_gds.log

# The clock trunk at the partition pins, read as sign-off reads it
# (scripts/trunk_check.sh, with the partition's sign-off parasitics) on the
# routed top. The metal-only stage takes the pin and the gap from that
# reading and acts only where the slow spread is over its target, so on a
# top that the flow balanced it changes nothing, and sign-off's frozen
# section proves that. It stays ready for a later metal-only change, and
# top-trunk-check reads the result again.
TOP_TRUNK        := $(TOP)/trunk
TRUNK_STRIPE_RUN ?= $(BUILD)/signoff_runs/stripe_full
TRUNK_READING    := scripts/trunk_check.sh scripts/trunk_report.tcl scripts/flat_timing.tcl scripts/extract_parasitics.tcl \
	scripts/stitch_spef.py $(VIEWS)/sce_stripe.lef $(TRUNK_STRIPE_RUN)/report.json

STAMP_INPUTS_top_trunk_before := $(TOP_FINAL)/sce_top.def $(TOP_FINAL)/sce_top.v $(TRUNK_READING)
STAMP_INPUTS_top_trunk        := $(TOP_FINAL)/sce_top.def flow/sce_top/trunk_eco.tcl $(TOP_TRUNK)/before/slow_func/trunk.tsv \
	$(VIEWS)/sce_stripe.lef $(VIEWS)/sce_stripe_slow.lib $(VIEWS)/sce_stripe_fast.lib $(TOP_BACK_END)
STAMP_INPUTS_top_trunk_gds    := $(TOP_TRUNK)/sce_top.def $(FINAL)/sce_stripe.gds $(VIEWS)/sce_stripe.lef flow/sce_top/stream.py

.PHONY: top-trunk top-trunk-gds top-trunk-before top-trunk-check top-trunk-check-bad top-trunk-unchanged top-trunk-unchanged-bad

top-trunk:        $(TOP_TRUNK)/sce_top.def
top-trunk-gds:    $(TOP_TRUNK)/sce_top.gds
top-trunk-before: $(TOP_TRUNK)/before/slow_func/trunk.tsv

$(BUILD)/stamps/top_trunk_before.sum: $(TOP)/8_final.odb
$(BUILD)/stamps/top_trunk.sum: $(TOP_TRUNK)/before/slow_func/trunk.tsv
$(BUILD)/stamps/top_trunk_gds.sum: $(TOP_TRUNK)/sce_top.def $(FINAL)/sce_stripe.gds

$(TOP_TRUNK)/before/slow_func/trunk.tsv: $(BUILD)/stamps/top_trunk_before.sum
	bash scripts/trunk_check.sh $(TOP_TRUNK)/before $(TOP_FINAL)/sce_top.def $(TOP_FINAL)/sce_top.v \
	  $(VIEWS)/sce_stripe.lef $(TRUNK_STRIPE_RUN)

$(TOP_TRUNK)/sce_top.def: $(BUILD)/stamps/top_trunk.sum
	mkdir -p $(TOP_TRUNK)
	$(top_env) SCE_STRIPE_VIEWS=$(VIEWS) SCE_TRUNK_BEFORE=$(TOP_TRUNK)/before SCE_TRUNK_OUT=$(TOP_TRUNK) \
	  $(call layout_stage,flow/sce_top/trunk_eco.tcl,$(TOP)/logs/10_trunk.log)
	grep -E '^(trunk eco|detailed route|wiring|antenna|timing|  (slow|fast) )' $(TOP)/logs/10_trunk.log

$(TOP_TRUNK)/sce_top.gds: $(BUILD)/stamps/top_trunk_gds.sum
	DEF=$(TOP_TRUNK)/sce_top.def GDS=$@ STRIPE_LEF=$(VIEWS)/sce_stripe.lef STRIPE_GDS=$(FINAL)/sce_stripe.gds \
	  $(call stream,flow/sce_top/stream.py,$(TOP)/logs/10_gds_trunk.log)
	grep -E '^gds' $(TOP)/logs/10_gds_trunk.log

# The sign-off reading of the changed top: slow spread within 50 ps, fast
# spread no wider than before the stage
top-trunk-check: $(TOP_TRUNK)/sce_top.def
	bash scripts/trunk_check.sh $(TOP_TRUNK)/after $(TOP_TRUNK)/sce_top.def $(TOP_TRUNK)/sce_top.v \
	  $(VIEWS)/sce_stripe.lef $(TRUNK_STRIPE_RUN) $(TOP_TRUNK)/before

# The bad input is the routed top judged against a slow limit of 5 ps in
# place of the plan's 50 ps
top-trunk-check-bad: $(TOP_TRUNK)/before/slow_func/trunk.tsv
	! TRUNK_SLOW_LIMIT=0.005 bash scripts/trunk_check.sh $(TOP_TRUNK)/bad $(TOP_FINAL)/sce_top.def $(TOP_FINAL)/sce_top.v \
	  $(VIEWS)/sce_stripe.lef $(TRUNK_STRIPE_RUN) $(TOP_TRUNK)/before > $(TOP)/logs/trunk_check_bad.log 2>&1
	grep 'trunk report: FAIL partition pin spread .* over 0.005 ns at the slow corner' $(TOP)/logs/trunk_check_bad.log | head -1

# On a top that the flow balanced, the stage leaves the routed top as it is.
# The bad input is the routed top's DEF with one component moved by a site.
top-trunk-unchanged: $(TOP_TRUNK)/sce_top.def
	cmp $(TOP_FINAL)/sce_top.def $(TOP_TRUNK)/sce_top.def
	cmp $(TOP_FINAL)/sce_top.v $(TOP_TRUNK)/sce_top.v
	@echo "trunk stage: routed top unchanged"

top-trunk-unchanged-bad: $(TOP_TRUNK)/sce_top.def
	perl -pe 'if (!$$moved && s/^(\s+- \S+ sg13g2_\S+ \+ PLACED \( )(\d+)/$$1 . ($$2 + 480)/e) { $$moved = 1 }' \
	  $(TOP_TRUNK)/sce_top.def > $(TOP)/bad_trunk.def
	! cmp -s $(TOP_FINAL)/sce_top.def $(TOP)/bad_trunk.def

# Every candidate of the stage on the same top, each in a folder of its
# own, read as sign-off reads it; run with -j2 or -j3. The stage's choice in
# flow/sce_top/trunk_eco.tcl comes from this table.
TRUNK_CANDIDATES := buffer_tap buffer_mid buffer_head inverter_pair_tap inverter_pair_mid tap_swap tap_swap_pair node \
	buffer_tap_bypass tap_swap_bypass node_bypass
CANDIDATES_DIR   := $(TOP)/trunk_candidates

.PHONY: top-trunk-candidates

top-trunk-candidates: $(foreach candidate,$(TRUNK_CANDIDATES),$(CANDIDATES_DIR)/$(candidate)/reading/fast_func/trunk.tsv)
	python3 scripts/trunk_candidates.py --before $(TOP_TRUNK)/before --folder $(CANDIDATES_DIR) $(TRUNK_CANDIDATES) \
	  | tee $(CANDIDATES_DIR)/table.rst

$(CANDIDATES_DIR)/%/reading/fast_func/trunk.tsv: $(TOP_TRUNK)/before/slow_func/trunk.tsv flow/sce_top/trunk_eco.tcl
	rm -rf $(CANDIDATES_DIR)/$*
	mkdir -p $(CANDIDATES_DIR)/$*
	$(top_env) SCE_STRIPE_VIEWS=$(VIEWS) SCE_TRUNK_BEFORE=$(TOP_TRUNK)/before SCE_TRUNK_ECO=$* \
	  SCE_TRUNK_OUT=$(CANDIDATES_DIR)/$* $(LAYOUT_TOOL) -exit flow/sce_top/trunk_eco.tcl > $(CANDIDATES_DIR)/$*/stage.log 2>&1 || true
	if grep -q '^trunk eco: done' $(CANDIDATES_DIR)/$*/stage.log; then \
	  bash scripts/trunk_check.sh $(CANDIDATES_DIR)/$*/reading $(CANDIDATES_DIR)/$*/sce_top.def $(CANDIDATES_DIR)/$*/sce_top.v \
	    $(VIEWS)/sce_stripe.lef $(TRUNK_STRIPE_RUN) > $(CANDIDATES_DIR)/$*/reading.log 2>&1 || { tail -5 $(CANDIDATES_DIR)/$*/reading.log; exit 1; }; \
	else mkdir -p $(@D); touch $@; fi

doc/images/sce_top_routed.png: $(TOP_TRUNK)/sce_top.def flow/sce_top/image.tcl
	mkdir -p $(@D)
	$(top_env) SCE_TOP_IMAGE_DEF=$(TOP_TRUNK)/sce_top.def SCE_TOP_IMAGE_PNG=$@ \
	  $(call picture,flow/sce_top/image.tcl,$(TOP)/logs/routed_picture.log)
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
	rm -rf $(TOP)/*.odb $(TOP)/*.def $(TOP)/logs $(TOP)/reports $(TOP_FINAL) $(BUILD)/stamps/top_*

# ---------------------------------------------------------------------------
# Views for the top, picture, equivalence
# ---------------------------------------------------------------------------

# Corner, sign-off's corner name and its factor on the kit's nominal
# capacitance. Sign-off scales only the capacitance unit of its extraction,
# so resistance stays nominal at every corner.
CORNER_SCALES := slow:slow_1p08V_125C:1.12 typ:typ_1p20V_25C:1 fast:fast_1p32V_m40C:0.88

# $(call corner_spefs,NOMINAL_SPEF,FOLDER): one SPEF a corner, named as sign-off names it
corner_spefs = for entry in $(CORNER_SCALES); do \
	  name=$$(echo $$entry | cut -d: -f2); scale=$$(echo $$entry | cut -d: -f3); \
	  sed "0,/^\*C_UNIT/s/^\*C_UNIT .*/*C_UNIT $$scale PF/" $(1) > $(2)/$$name.spef || exit 1; \
	done

# The views are those of the routed partition, one session a corner. The
# top reads them before the partition's sign-off run exists, so the final
# DEF is extracted here as sign-off extracts it.
VIEW_PARASITICS := $(VIEWS)/parasitics

STAMP_INPUTS_stripe_views := $(STRIPE)/8_final.odb $(FINAL)/sce_stripe.def flow/sce_stripe/routed_views.tcl \
	scripts/extract_parasitics.tcl $(BACK_END)

stripe-views: $(VIEWS)/sce_stripe_fast.lib

$(VIEWS)/sce_stripe_fast.lib: $(BUILD)/stamps/stripe_views.sum
	mkdir -p $(VIEW_PARASITICS)
	SCE_DEF=$(FINAL)/sce_stripe.def SCE_SPEF=$(VIEW_PARASITICS)/nominal.spef SCE_LEFS= \
	  openroad -no_init -no_splash -threads 4 -exit scripts/extract_parasitics.tcl > $(STRIPE)/logs/views_extract.log 2>&1 \
	  || { tail -20 $(STRIPE)/logs/views_extract.log; exit 1; }
	$(call corner_spefs,$(VIEW_PARASITICS)/nominal.spef,$(VIEW_PARASITICS))
	for entry in $(CORNER_SCALES); do \
	  corner=$${entry%%:*}; name=$$(echo $$entry | cut -d: -f2); \
	  BUILD=$(STRIPE) STAGE_DB=$(STRIPE)/8_final.odb CORNER=$$corner SDC=constraints/sce_stripe_func.sdc \
	    SPEF=$(VIEW_PARASITICS)/$$name.spef \
	    $(call layout_stage,flow/sce_stripe/routed_views.tcl,$(STRIPE)/logs/views_$$corner.log) || exit 1; \
	  grep '^view:' $(STRIPE)/logs/views_$$corner.log; \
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
	$(call equivalence,sce_stripe,$(STRIPE)/4_place.v,$(STRIPE)/synth/stages,$(STRIPE)/equiv,$(EQUIV_LIBS),rtl)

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

# ---------------------------------------------------------------------------
# Hand-off views of both levels
# ---------------------------------------------------------------------------
# Every view is written from the routed databases and the sign-off runs
# named below, so that an integration copy can point them elsewhere.

HANDOFF            ?= $(BUILD)/handoff
HANDOFF_STRIPE_DB  ?= $(STRIPE)/8_final.odb
HANDOFF_TOP_DB     ?= $(TOP_TRUNK)/10_trunk.odb
HANDOFF_STRIPE_GDS ?= $(FINAL)/sce_stripe.gds
HANDOFF_TOP_GDS    ?= $(TOP_TRUNK)/sce_top.gds
HANDOFF_STRIPE_RUN ?= $(BUILD)/signoff_runs/stripe_full
HANDOFF_TOP_RUN    ?= $(BUILD)/signoff_runs/top_full
HANDOFF_CORNERS    := slow typ fast
HANDOFF_STA        := sta -no_init -no_splash -threads 4 -exit
SPEF_CORNERS       := slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C

.PHONY: handoff handoff-views handoff-spef handoff-sdc handoff-gds handoff-check handoff-check-bad

handoff: handoff-gds handoff-check

# The views read an SDC without driving cells, which the timing model would
# count into every arc from the clock port, and each corner's SPEF of the
# sign-off runs
handoff-views: handoff-spef
	mkdir -p $(HANDOFF)/sce_stripe $(HANDOFF)/sce_top
	cp constraints/sce_stripe_func.sdc $(HANDOFF)/sce_stripe/view_func.sdc
	sed '/set_driving_cell/d' constraints/sce_top_func.sdc > $(HANDOFF)/sce_top/view_func.sdc
	for corner in $(HANDOFF_CORNERS); do \
	  HANDOFF_DESIGN=sce_stripe HANDOFF_CORNER=$$corner HANDOFF_DB=$(HANDOFF_STRIPE_DB) \
	    HANDOFF_SDC=$(HANDOFF)/sce_stripe/view_func.sdc HANDOFF_OUT=$(HANDOFF)/sce_stripe \
	    HANDOFF_SPEF=$(HANDOFF)/sce_stripe/sce_stripe_$$corner.spef \
	    $(call layout_stage,scripts/handoff_views.tcl,$(HANDOFF)/sce_stripe/views_$$corner.log) || exit 1; \
	  grep '^handoff:' $(HANDOFF)/sce_stripe/views_$$corner.log; \
	done
	for corner in $(HANDOFF_CORNERS); do \
	  HANDOFF_DESIGN=sce_top HANDOFF_CORNER=$$corner HANDOFF_DB=$(HANDOFF_TOP_DB) \
	    HANDOFF_SDC=$(HANDOFF)/sce_top/view_func.sdc HANDOFF_OUT=$(HANDOFF)/sce_top \
	    HANDOFF_SPEF=$(HANDOFF)/sce_top/sce_top_$$corner.spef \
	    HANDOFF_PARTITION_LIB=$(HANDOFF)/sce_stripe/sce_stripe_$$corner.lib \
	    $(call layout_stage,scripts/handoff_views.tcl,$(HANDOFF)/sce_top/views_$$corner.log) || exit 1; \
	  grep '^handoff:' $(HANDOFF)/sce_top/views_$$corner.log; \
	done

# Each level's own SPEF, as the sign-off runs extracted it
handoff-spef:
	mkdir -p $(HANDOFF)/sce_stripe $(HANDOFF)/sce_top
	for pair in $(SPEF_CORNERS); do \
	  corner=$${pair%%:*}; name=$${pair#*:}; \
	  cp $(HANDOFF_STRIPE_RUN)/parasitics/$$name.spef $(HANDOFF)/sce_stripe/sce_stripe_$$corner.spef || exit 1; \
	  cp $(HANDOFF_TOP_RUN)/parasitics/$$name.spef $(HANDOFF)/sce_top/sce_top_$$corner.spef || exit 1; \
	done

# Port constraints of each mode, with the delays moved onto the clock pin
handoff-sdc: handoff-views handoff-spef
	for level in sce_stripe sce_top; do for mode in func shift; do for corner in slow fast; do \
	  partition_lib=; [ $$level = sce_top ] && partition_lib=$(HANDOFF)/sce_stripe/sce_stripe_$$corner.lib; \
	  HANDOFF_DESIGN=$$level HANDOFF_CORNER=$$corner HANDOFF_SDC=constraints/$${level}_$$mode.sdc \
	    HANDOFF_NETLIST=$(HANDOFF)/$$level/$$level.v HANDOFF_SPEF=$(HANDOFF)/$$level/$${level}_$$corner.spef \
	    HANDOFF_OUT_SDC=$(HANDOFF)/$$level/$${level}_$${mode}_$$corner.sdc \
	    HANDOFF_PARTITION_LIB=$$partition_lib \
	    $(HANDOFF_STA) scripts/handoff_sdc.tcl > $(HANDOFF)/$$level/sdc_$${mode}_$$corner.log 2>&1 \
	    || { tail -5 $(HANDOFF)/$$level/sdc_$${mode}_$$corner.log; exit 1; }; \
	  grep '^handoff sdc' $(HANDOFF)/$$level/sdc_$${mode}_$$corner.log; \
	done; done; done

handoff-gds: handoff-views
	$(or $(PYTHON_EXE),python3) scripts/handoff_gds.py --partition-gds $(HANDOFF_STRIPE_GDS) --top-gds $(HANDOFF_TOP_GDS) \
	  --partition-lef $(HANDOFF)/sce_stripe/sce_stripe.lef --top-lef $(HANDOFF)/sce_top/sce_top.lef --out $(HANDOFF)

# ---------------------------------------------------------------------------
# Hand-off check
# ---------------------------------------------------------------------------
# $(call handoff_check,VIEWS): both levels in the timer and both abstracts
# in the layout tool, then their pin lists side by side

handoff_check = set -e; \
	for level in sce_stripe sce_top; do \
	  HANDOFF_DIR=$(1) HANDOFF_LEVEL=$$level HANDOFF_PINS=$(1)/pins_$$level.tsv \
	    $(HANDOFF_STA) scripts/handoff_check.tcl > $(1)/check_$$level.log 2>&1 \
	    || { tail -5 $(1)/check_$$level.log; exit 1; }; \
	  grep '^handoff check' $(1)/check_$$level.log; \
	done; \
	HANDOFF_DIR=$(1) HANDOFF_PINS=$(1)/pins_lef.tsv $(call layout_stage,scripts/handoff_lef_pins.tcl,$(1)/check_lef.log); \
	grep '^handoff lef' $(1)/check_lef.log; \
	python3 scripts/handoff_compare.py --views $(1) $(1)/pins_lef.tsv $(1)/pins_sce_stripe.tsv $(1)/pins_sce_top.tsv

handoff-check: handoff-sdc
	$(call handoff_check,$(HANDOFF))

# The bad input is a linked copy of the views whose partition abstract has
# lost its scan_en pin; the edit replaces the link by a file of its own
handoff-check-bad:
	rm -rf $(HANDOFF)_bad
	mkdir -p $(HANDOFF)_bad
	cp -rs $(abspath $(HANDOFF))/sce_stripe $(abspath $(HANDOFF))/sce_top $(HANDOFF)_bad/
	perl -0pi -e 's/  PIN scan_en\n.*?  END scan_en\n//s' $(HANDOFF)_bad/sce_stripe/sce_stripe.lef
	! cmp -s $(HANDOFF)/sce_stripe/sce_stripe.lef $(HANDOFF)_bad/sce_stripe/sce_stripe.lef
	! ( $(call handoff_check,$(HANDOFF)_bad) ) > $(HANDOFF)_bad/check.log 2>&1
	cat $(HANDOFF)_bad/check.log
	grep -q 'handoff check: FAIL sce_stripe: 1 pins in the liberty_slow, not in the LEF: scan_en' $(HANDOFF)_bad/check.log

# ---------------------------------------------------------------------------
# Timing views against their parasitics
# ---------------------------------------------------------------------------
# Each corner's view must carry the port loads, clock insertion and
# clock-to-output arcs of its level timed with that corner's sign-off SPEF.
# The partition's views for the top are judged against the partition's
# sign-off run, and the hand-off views against the SPEF beside them.

VIEW_CHECK := $(BUILD)/view_check

# $(call check_view,DESIGN,CORNER,VIEW,NETLIST,SPEF,SDC,FOLDER[,PARTITION_LIB])
check_view = python3 scripts/check_views.py --design $(1) --corner $(2) --view $(3) --netlist $(4) --spef $(5) \
	--sdc $(6) --work $(VIEW_CHECK)/$(7) $(if $(8),--partition-lib $(8))

.PHONY: check-views check-views-bad

check-views:
	status=0; for entry in $(CORNER_SCALES); do \
	  corner=$${entry%%:*}; name=$$(echo $$entry | cut -d: -f2); \
	  $(call check_view,sce_stripe,$$corner,$(VIEWS)/sce_stripe_$$corner.lib,$(FINAL)/sce_stripe.v,\
	    $(HANDOFF_STRIPE_RUN)/parasitics/$$name.spef,constraints/sce_stripe_func.sdc,flow) || status=1; \
	  $(call check_view,sce_stripe,$$corner,$(HANDOFF)/sce_stripe/sce_stripe_$$corner.lib,$(HANDOFF)/sce_stripe/sce_stripe.v,\
	    $(HANDOFF)/sce_stripe/sce_stripe_$$corner.spef,$(HANDOFF)/sce_stripe/view_func.sdc,handoff) || status=1; \
	  $(call check_view,sce_top,$$corner,$(HANDOFF)/sce_top/sce_top_$$corner.lib,$(HANDOFF)/sce_top/sce_top.v,\
	    $(HANDOFF)/sce_top/sce_top_$$corner.spef,$(HANDOFF)/sce_top/view_func.sdc,handoff,\
	    $(HANDOFF)/sce_stripe/sce_stripe_$$corner.lib) || status=1; \
	done; exit $$status

# $(call bad_top_view,CORNER,LOG): the check must fail the top's view of the
# corner that stands in the bad folder
bad_top_view = ! $(call check_view,sce_top,$(1),$(VIEW_CHECK)/bad/sce_top_$(1).lib,$(HANDOFF)/sce_top/sce_top.v,\
	  $(HANDOFF)/sce_top/sce_top_$(1).spef,$(HANDOFF)/sce_top/view_func.sdc,bad,\
	  $(HANDOFF)/sce_stripe/sce_stripe_$(1).lib) > $(VIEW_CHECK)/bad/$(2).log 2>&1 && \
	cat $(VIEW_CHECK)/bad/$(2).log && \
	grep -q 'view check: FAIL sce_top_$(1).lib: .* values differ' $(VIEW_CHECK)/bad/$(2).log

# The bad inputs are the partition's slow view written from the nominal
# extraction, with the capacitance left unscaled at the slow corner, the
# top's typical view written over the partition's slow view, which puts the
# partition's registers and outputs late, and the top's fast view with its
# early clock-to-output arcs made 3% earlier, beyond the bound on the
# pessimistic side
check-views-bad:
	rm -rf $(VIEW_CHECK)/bad
	mkdir -p $(VIEW_CHECK)/bad
	BUILD=$(STRIPE) VIEWS=$(VIEW_CHECK)/bad STAGE_DB=$(STRIPE)/8_final.odb CORNER=slow SDC=constraints/sce_stripe_func.sdc \
	  SPEF=$(VIEW_PARASITICS)/nominal.spef \
	  $(call layout_stage,flow/sce_stripe/routed_views.tcl,$(VIEW_CHECK)/bad/views_slow.log)
	! $(call check_view,sce_stripe,slow,$(VIEW_CHECK)/bad/sce_stripe_slow.lib,$(FINAL)/sce_stripe.v,\
	  $(HANDOFF_STRIPE_RUN)/parasitics/slow_1p08V_125C.spef,constraints/sce_stripe_func.sdc,bad) > $(VIEW_CHECK)/bad/check.log 2>&1
	cat $(VIEW_CHECK)/bad/check.log
	grep -q 'view check: FAIL sce_stripe_slow.lib: .* values differ' $(VIEW_CHECK)/bad/check.log
	grep -q 'pix_clk max rise insertion' $(VIEW_CHECK)/bad/check.log
	HANDOFF_DESIGN=sce_top HANDOFF_CORNER=typ HANDOFF_DB=$(HANDOFF_TOP_DB) \
	  HANDOFF_SDC=$(HANDOFF)/sce_top/view_func.sdc HANDOFF_OUT=$(VIEW_CHECK)/bad \
	  HANDOFF_SPEF=$(HANDOFF)/sce_top/sce_top_typ.spef HANDOFF_PARTITION_LIB=$(HANDOFF)/sce_stripe/sce_stripe_slow.lib \
	  $(call layout_stage,scripts/handoff_views.tcl,$(VIEW_CHECK)/bad/views_top_typ.log)
	$(call bad_top_view,typ,check_top)
	grep -q 'pix_clk max rise insertion' $(VIEW_CHECK)/bad/check_top.log
	grep -q 'scan_out.* from pix_clk max .* clock to output' $(VIEW_CHECK)/bad/check_top.log
	python3 scripts/view_bad_early.py --view $(HANDOFF)/sce_top/sce_top_fast.lib --factor 0.97 \
	  --out $(VIEW_CHECK)/bad/sce_top_fast.lib
	$(call bad_top_view,fast,check_top_early)
	grep -q 'scan_out.* from pix_clk min .* clock to output' $(VIEW_CHECK)/bad/check_top_early.log

include tools/xcheck.mk
include tools/scan_shift.mk
include checks.mk

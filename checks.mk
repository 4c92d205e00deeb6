# ---------------------------------------------------------------------------
# checks.mk : model, bench, early sign-off and CI targets
# ---------------------------------------------------------------------------

PYTHON        ?= python3
SIGNOFF_OUT   := $(BUILD)/signoff_runs
FUNCTION_JOBS ?= $(shell nproc)

# ---------------------------------------------------------------------------
# Reference model
# ---------------------------------------------------------------------------

model-check:
	$(PYTHON) model/check_model.py

# Committed scenes must equal what their generator writes
cases-check:
	rm -rf $(BUILD)/cases
	$(PYTHON) model/make_cases.py --folder $(BUILD)/cases
	diff -r tests/cases $(BUILD)/cases

# ---------------------------------------------------------------------------
# Bench, coverage and mutants through sign-off
# ---------------------------------------------------------------------------

function-check:
	signoff run signoff/sce_top.toml --only lock,design,bench,coverage,mutants -j $(FUNCTION_JOBS) --out $(SIGNOFF_OUT)/top_function

bench-check:
	signoff run signoff/sce_top.toml --only lock,design,bench -j 8 --out $(SIGNOFF_OUT)/top_bench

# Cases kept out of the sign-off runs, on the top's bench and on the partition's,
# and the top's test of a pixel reset during the median scans
bench-cases:
	bash scripts/bench_cases.sh $(BUILD)/bench_cases neighbour_abort full_frame flush_wait
	BUILD_DIR=$(CURDIR)/$(BUILD)/directed/scan_reset bash tb/directed/scan_reset/run.sh
	bash scripts/bench_stripe.sh $(BUILD)/bench_stripe full_frame:0 full_frame:1 full_frame:2 full_frame:3 partition_abort:1 \
	  seams:1:36 flush_wait:1 flush_overflow:1

# Each record check of the partition bench must fail on a mutant of its own,
# with its own message: $(call bench_bad,MUTANT,CASE:STRIPE[:DELAY],MESSAGE).
# The record rules' monitor is silenced so that it does not end a run first.
MUTANTS  := $(BUILD)/bench_mutants
bench_bad = BENCH_PLUSARGS=+no_record_rules bash scripts/bench_mutant.sh $(MUTANTS) $(1) fail $(2) && \
	grep -m1 -E '$(3)' $(MUTANTS)/$(1)/build/$(subst :,_,$(2)).log

# The top's bench on a mutant in partition u_stripe0 alone, as sign-off's
# mutants are drawn: $(call bench_bad_top,MUTANT,CASE,MESSAGE).
bench_bad_top = MUTANT_BENCH=top MUTANT_STRIPE=0 bash scripts/bench_mutant.sh $(MUTANTS)/top $(1) fail $(2) && \
	grep -m1 -E '$(3)' $(MUTANTS)/top/$(1)/build/$(2).log

bench-cases-bad:
	$(call bench_bad,keep_newer,seams:0,carries last on LINK. not on the record the model gives)
	$(call bench_bad,gather_odd_late,many_stars:1,CLOSURE .* of close line [0-9]+ sent after)
	$(call bench_bad,frame_max_sums,seams:0,FRAME_MAX \(I Ix Iy\) .* expected)
	$(call bench_bad,key_end_slots,seams:0,KEY_END with 1 last flags)
	$(call bench_bad,frame_end_overtakes,seams:0,records after the last FRAME_END)
	$(call bench_bad,frame_max_pending,partition_abort:1,FRAME_END not sent within)
	$(call bench_bad,frame_end_error,partition_abort:1,FRAME_END error bit 0. expected 1)
	$(call bench_bad,frame_end_error,flush_overflow:1,frame 1: FRAME_END error bit 0. expected 1)
	$(call bench_bad,length_silent,partition_abort:1,[0-9]+ LENGTH pulses. expected [0-9]+)
	$(call bench_bad,snap_early,seams:1:36,MISMATCH seams stripe 1)
	$(call bench_bad_top,maxima_bit1,seams,RECORD ORDER .*u_lane: FRAME_END record landed before its frame.s FRAME_MAX)
	bash scripts/scan_reset_bad.sh $(BUILD)/directed_bad/scan_reset

# The record rules must fail where a fainter closing class is kept as the frame
# maximum, where the frame maximum leaves with the other parity, and where the
# early closures of frame 1 are released during the flush of frame 0. The
# partition's testbench shows its port monitor failing, with the error limit
# raised so that the RTL assertions do not end the run first, and the frame
# parity assertion on the early closures. The top's testbench has no monitor
# and shows both RTL assertions failing, the frame parity one on new labels
# tagged with the other parity, since the top's credits end the flush before
# any early closure of the next frame.
RULES_BAD := $(BUILD)/record_rules_bad

rules_stripe = BENCH_PLUSARGS=+verilator+error+limit+1000000 \
	bash scripts/bench_mutant.sh $(RULES_BAD)/stripe $(1) fail $(2) && \
	grep -m1 'MISMATCH RECORD RULE $(3)' $(RULES_BAD)/stripe/$(1)/build/$(subst :,_,$(2)).log
rules_top = MUTANT_BENCH=top MUTANT_STRIPE=$(2) bash scripts/bench_mutant.sh $(RULES_BAD)/top $(1) fail $(3) && \
	grep -m1 'Assertion failed.*RECORD RULE $(4)' $(RULES_BAD)/top/$(1)/build/$(3).log

record-rules-bad:
	$(call rules_stripe,max_swap,seams:0,frame maximum)
	$(call rules_stripe,max_parity,seams:0,frame parity)
	$(call rules_stripe,early_release,flush_wait:1,frame)
	grep -m1 'Assertion failed.*RECORD RULE frame parity' $(RULES_BAD)/stripe/early_release/build/flush_wait_1.log
	$(call rules_top,max_swap,0,seams,frame maximum)
	$(call rules_top,frame_tag,1,seams,frame parity)

# Flush of 128 open classes behind a full ring. Frame 1 overflows its line
# queue during the flush and its list is marked invalid, which the model does
# not predict, so this run fails. Frame 0 stays valid.
bench-ring-full:
	bash scripts/bench_stripe.sh $(BUILD)/bench_ring_full ring_full:1

# ---------------------------------------------------------------------------
# Repair tests
# ---------------------------------------------------------------------------
# One testbench a repaired rule, each failing on the RTL before its repair.
# REPAIR_RTL points them at another RTL folder.

REPAIR_TESTS := seam_unions last_line_pause timeout_status frame_step config_busy reset_hold frame_queue
REPAIR_RTL   ?= $(CURDIR)/rtl

repair-tests:
	bash scripts/run_checks.sh $(BUILD)/repairs/checks \
	  $(foreach test,$(REPAIR_TESTS),$(test)="RTL_DIR=$(REPAIR_RTL) BUILD_DIR=$(CURDIR)/$(BUILD)/repairs/$(test) bash tb/repairs/$(test)/run.sh")

.PHONY: repair-tests

# ---------------------------------------------------------------------------
# Early sign-off of each level
# ---------------------------------------------------------------------------

early-stripe: $(STRIPE)/4_place.odb
	signoff run signoff/sce_stripe.toml --early $(STRIPE)/4_place.def --out $(SIGNOFF_OUT)/stripe_early

early-top: $(BUILD)/sce_top/synth/sce_top.v
	signoff run signoff/sce_top.toml --early $(BUILD)/sce_top/synth/sce_top.v --out $(SIGNOFF_OUT)/top_early

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------

CI_STEPS := \
	model=make\ model-check \
	cases=make\ cases-check \
	xcheck=make\ xcheck \
	function=make\ function-check \
	bench_cases=make\ bench-cases \
	bench_bad=make\ bench-cases-bad \
	rules_bad=make\ record-rules-bad \
	repairs=make\ repair-tests \
	stripe_place=make\ stripe-place \
	stripe_equiv=make\ stripe-equiv \
	floorplan=make\ check-floorplan \
	floorplan_bad=make\ check-floorplan-bad \
	early_stripe=make\ early-stripe \
	early_top=make\ early-top

ci:
	bash scripts/run_checks.sh $(BUILD)/ci $(CI_STEPS)

.PHONY: model-check cases-check function-check bench-check bench-cases bench-cases-bad record-rules-bad bench-ring-full \
        early-stripe early-top ci

# ---------------------------------------------------------------------------
# Own sign-off scripts
# ---------------------------------------------------------------------------
# Flat timing, the clock report and the layout targets that sign-off does
# not judge. Inputs are copied into $(OWN) first, because the levels are
# rebuilt while these run.

OWN          := $(BUILD)/own
STRIPE_RUN   ?= $(SIGNOFF_OUT)/stripe_full
TOP_RUN      ?= $(SIGNOFF_OUT)/top_full
STA          := sta -no_init -no_splash -threads 3 -exit
KIT_REF      := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CORNER_NAMES := slow_1p08V_125C fast_1p32V_m40C

.PHONY: own-inputs flat-timing flat-timing-stripe flat-timing-bad clock-report clock-report-stripe clock-report-bad \
        layout-targets layout-targets-bad signoff-own

# The top's own sign-off output is used once it exists. Until then the
# routed top is extracted here, and its corners scale the capacitance unit
# as sign-off does with the kit's nominal rules (x1.12 slow, x0.88 fast).
# Each corner's SPEF files are then stitched at the partition pins.
own-inputs:
	rm -rf $(OWN)/stripe $(OWN)/top
	mkdir -p $(OWN)/stripe/layout $(OWN)/stripe/parasitics $(OWN)/top/layout $(OWN)/top/parasitics
	cp $(STRIPE_RUN)/layout/final.v $(STRIPE_RUN)/layout/final.def $(OWN)/stripe/layout/
	for corner in $(CORNER_NAMES); do cp $(STRIPE_RUN)/parasitics/$$corner.spef $(OWN)/stripe/parasitics/; done
	if [ -s $(TOP_RUN)/layout/final.v ]; then \
	  cp $(TOP_RUN)/layout/final.v $(TOP_RUN)/layout/final.def $(OWN)/top/layout/; \
	  for corner in $(CORNER_NAMES); do cp $(TOP_RUN)/parasitics/$$corner.spef $(OWN)/top/parasitics/ || exit 1; done; \
	else \
	  cp $(BUILD)/sce_top/trunk/sce_top.v $(OWN)/top/layout/final.v; \
	  cp $(BUILD)/sce_top/trunk/sce_top.def $(OWN)/top/layout/final.def; \
	  cp $(VIEWS)/sce_stripe.lef $(OWN)/top/sce_stripe.lef; \
	  SCE_DEF=$(OWN)/top/layout/final.def SCE_SPEF=$(OWN)/top/parasitics/nominal.spef SCE_LEFS=$(OWN)/top/sce_stripe.lef \
	    openroad -no_init -no_splash -threads 3 -exit scripts/extract_parasitics.tcl > $(OWN)/top/extract.log 2>&1 \
	    || { tail -20 $(OWN)/top/extract.log; exit 1; }; \
	  sed '0,/^\*C_UNIT/s/^\*C_UNIT .*/*C_UNIT 1.12 PF/' $(OWN)/top/parasitics/nominal.spef > $(OWN)/top/parasitics/slow_1p08V_125C.spef; \
	  sed '0,/^\*C_UNIT/s/^\*C_UNIT .*/*C_UNIT 0.88 PF/' $(OWN)/top/parasitics/nominal.spef > $(OWN)/top/parasitics/fast_1p32V_m40C.spef; \
	fi
	for corner in $(CORNER_NAMES); do \
	  python3 scripts/stitch_spef.py --top $(OWN)/top/parasitics/$$corner.spef \
	    --partition $(OWN)/stripe/parasitics/$$corner.spef --instances u_stripe0 u_stripe1 u_stripe2 u_stripe3 \
	    --out $(OWN)/top/parasitics/flat_$$corner.spef || exit 1; \
	done

flat_env = SCE_STRIPE_RUN=$(OWN)/stripe SCE_TOP_RUN=$(2) SCE_CORNER=$(1) SCE_REPORTS=$(OWN)/$(3)/$(1)

# Each corner is timed with the kit's cell library and again with the flow
# platform's copy that sign-off reads (reports with the suffix _flow), in the
# functional mode and in scan shift (suffix _shift)
flat-timing:
	status=0; for mode in func shift; do for corner in slow fast; do for source in kit flow; do \
	  name=flat_timing$$([ $$source = kit ] || echo _$$source)$$([ $$mode = func ] || echo _$$mode); \
	  SCE_MODE=$$mode SCE_CELL_SOURCE=$$source $(call flat_env,$$corner,$(OWN)/top,$$name) $(STA) scripts/flat_timing.tcl \
	    > $(OWN)/$${name}_$$corner.log 2>&1; \
	  echo "mode $$mode, cells $$source:"; grep -A13 '^flat timing: sce_top' $(OWN)/$${name}_$$corner.log; \
	  tail -1 $(OWN)/$${name}_$$corner.log | grep -q PASS || status=1; \
	done; done; done; exit $$status

flat-timing-stripe:
	status=0; for mode in func shift; do for corner in slow fast; do for source in kit flow; do \
	  name=flat_timing_stripe$$([ $$source = kit ] || echo _$$source)$$([ $$mode = func ] || echo _$$mode); \
	  SCE_MODE=$$mode SCE_CELL_SOURCE=$$source $(call flat_env,$$corner,,$$name) $(STA) scripts/flat_timing.tcl \
	    > $(OWN)/$${name}_$$corner.log 2>&1; \
	  echo "mode $$mode, cells $$source:"; grep -A9 '^flat timing: sce_stripe' $(OWN)/$${name}_$$corner.log; \
	  tail -1 $(OWN)/$${name}_$$corner.log | grep -q PASS || status=1; \
	done; done; done; exit $$status

# The bad input is the partition's slow SPEF with its capacitance unit
# raised fifty times, as from an extraction in the wrong unit
flat-timing-bad:
	rm -rf $(OWN)/bad_stripe
	mkdir -p $(OWN)/bad_stripe/layout $(OWN)/bad_stripe/parasitics
	cp $(OWN)/stripe/layout/final.v $(OWN)/bad_stripe/layout/
	sed '0,/^\*C_UNIT/s/^\*C_UNIT .*/*C_UNIT 56 PF/' $(OWN)/stripe/parasitics/slow_1p08V_125C.spef \
	  > $(OWN)/bad_stripe/parasitics/slow_1p08V_125C.spef
	! SCE_STRIPE_RUN=$(OWN)/bad_stripe SCE_CORNER=slow SCE_REPORTS=$(OWN)/flat_timing_bad \
	  $(STA) scripts/flat_timing.tcl > $(OWN)/flat_timing_bad.log 2>&1
	grep 'flat timing: FAIL' $(OWN)/flat_timing_bad.log

clock-report:
	status=0; for corner in slow fast; do \
	  $(call flat_env,$$corner,$(OWN)/top,clock_report) $(STA) scripts/clock_report.tcl > $(OWN)/clock_report_$$corner.log 2>&1; \
	  grep -v '^\[\|^Warning' $(OWN)/clock_report_$$corner.log | grep -A200 '^clock report:' | grep -v 'RM_IHPSG13\|^$$'; \
	  tail -1 $(OWN)/clock_report_$$corner.log | grep -q PASS || status=1; \
	done; exit $$status

clock-report-stripe:
	status=0; for corner in slow fast; do \
	  $(call flat_env,$$corner,,clock_report_stripe) $(STA) scripts/clock_report.tcl > $(OWN)/clock_report_stripe_$$corner.log 2>&1; \
	  tail -1 $(OWN)/clock_report_stripe_$$corner.log; \
	  tail -1 $(OWN)/clock_report_stripe_$$corner.log | grep -q PASS || status=1; \
	done; exit $$status

# The bad input is an added SDC that limits clock-path slew to 50 ps
clock-report-bad:
	! SCE_EXTRA_SDC=tests/fixtures/clock_path_slew.sdc $(call flat_env,slow,,clock_report_bad) \
	  $(STA) scripts/clock_report.tcl > $(OWN)/clock_report_bad.log 2>&1
	grep 'clock report: FAIL.*clock-path slew' $(OWN)/clock_report_bad.log

layout_targets = python3 scripts/check_layout_targets.py --partition-def $(OWN)/stripe/layout/final.def \
	--top-def $(OWN)/top/layout/final.def --kit $(KIT_REF) --work $(OWN)/seam/$(1)

layout-targets:
	$(call layout_targets,good)

# Bad inputs made by the script: a top cell moved into the west channel,
# the record port four cycles late in a copy of the lane's RTL, the top die
# stretched by half in a copy of its DEF, the buffer of stripe0_valid_in
# moved 500 um from its port, and the partition's middle spare cluster taken out
layout-targets-bad:
	! $(call layout_targets,channel) --fault channel > $(OWN)/layout_targets_channel.log 2>&1
	grep 'FAIL west channel holds no cells' $(OWN)/layout_targets_channel.log
	! $(call layout_targets,seam) --fault seam > $(OWN)/layout_targets_seam.log 2>&1
	grep 'FAIL seam records land in' $(OWN)/layout_targets_seam.log
	! $(call layout_targets,outline) --fault outline > $(OWN)/layout_targets_outline.log 2>&1
	grep 'FAIL top die aspect ratio' $(OWN)/layout_targets_outline.log
	! $(call layout_targets,port_buffer) --fault port-buffer > $(OWN)/layout_targets_port_buffer.log 2>&1
	grep 'FAIL stripe0 port buffers at most' $(OWN)/layout_targets_port_buffer.log
	! $(call layout_targets,spare_cluster) --fault spare-cluster > $(OWN)/layout_targets_spare_cluster.log 2>&1
	grep 'FAIL partition sg13g2_nand2_1: .* every logic cell within' $(OWN)/layout_targets_spare_cluster.log

# ---------------------------------------------------------------------------
# Clock arrival, crossings and budgets for the integration notes
# ---------------------------------------------------------------------------
# The generated tables are committed under doc/generated. Each names the
# script and the sign-off runs it was made from.

GENERATED ?= doc/generated
RUN_LABEL ?=
generated_doc = python3 scripts/generated_doc.py --runs $(STRIPE_RUN) $(TOP_RUN) --label "$(RUN_LABEL)"

.PHONY: clock-arrival clock-arrival-bad clock-arrival-doc crossing-tables crossing-tables-doc pin-table-doc integration-docs

clock-arrival:
	rm -rf $(OWN)/clock_arrival
	status=0; for corner in slow fast; do \
	  $(call flat_env,$$corner,$(OWN)/top,clock_arrival) $(STA) scripts/clock_arrival.tcl > $(OWN)/clock_arrival_$$corner.log 2>&1; \
	  grep -E '^(clock arrival|pix_clk skew)' $(OWN)/clock_arrival_$$corner.log; \
	  tail -1 $(OWN)/clock_arrival_$$corner.log | grep -q PASS || status=1; \
	done; exit $$status

# The table is written whatever its verdict, since a missed budget is shown
# in it, and clock-arrival keeps the verdict
clock-arrival-doc:
	$(MAKE) clock-arrival || true
	$(generated_doc) --out $(GENERATED)/clock_arrival.rst --target clock-arrival-doc --script scripts/clock_arrival.tcl \
	  $(OWN)/clock_arrival/slow/clock_arrival.rst $(OWN)/clock_arrival/fast/clock_arrival.rst

# The bad input is a budget window of 50 ps around the mean register arrival
# in place of the 0.35 ns that the skew limit gives
clock-arrival-bad:
	! SCE_ARRIVAL_WINDOW=0.05 $(call flat_env,slow,$(OWN)/top,clock_arrival_bad) \
	  $(STA) scripts/clock_arrival.tcl > $(OWN)/clock_arrival_bad.log 2>&1
	grep 'clock arrival: FAIL.*outside its budget' $(OWN)/clock_arrival_bad.log | cut -c1-300

# Worst crossing of each port group and the partition's port budgets, from
# the flat timing of both corners and the slow corner's register arrivals
crossing-tables:
	python3 scripts/crossing_tables.py --sdc constraints/sce_stripe_func.sdc --lef $(HANDOFF)/sce_stripe/sce_stripe.lef \
	  --crossings slow=$(OWN)/flat_timing/slow/crossings.tsv fast=$(OWN)/flat_timing/fast/crossings.tsv \
	  --arrivals slow=$(OWN)/clock_arrival/slow/register_groups.tsv fast=$(OWN)/clock_arrival/fast/register_groups.tsv \
	  --summaries slow=$(OWN)/flat_timing/slow/summary.rpt fast=$(OWN)/flat_timing/fast/summary.rpt \
	  --out $(OWN)/tables

crossing-tables-doc:
	rm -rf $(OWN)/flat_timing
	$(MAKE) flat-timing || true
	$(MAKE) crossing-tables
	$(generated_doc) --out $(GENERATED)/crossings.rst --target crossing-tables-doc --script scripts/crossing_tables.py \
	  $(OWN)/tables/crossings.rst
	$(generated_doc) --out $(GENERATED)/port_budgets.rst --target crossing-tables-doc --script scripts/crossing_tables.py \
	  $(OWN)/tables/port_budgets.rst

pin-table-doc:
	mkdir -p $(OWN)/tables
	python3 scripts/pin_table.py --lef $(HANDOFF)/sce_top/sce_top.lef --macro sce_top --out $(OWN)/tables/pins.rst
	$(generated_doc) --out $(GENERATED)/pins.rst --target pin-table-doc --script scripts/pin_table.py $(OWN)/tables/pins.rst

# Needs own-inputs and handoff first; the crossing tables read the register
# arrivals that the clock arrival writes
integration-docs:
	$(MAKE) clock-arrival-doc
	$(MAKE) crossing-tables-doc
	$(MAKE) pin-table-doc

# The top's sign-off feed points must lie on the ring of its routed DEF;
# power-sources writes them after a change of the outline. The bad input is
# the DEF with the ring's north lines moved 1 um up.
power-sources:
	python3 scripts/power_sources.py $(TOP_FINAL)/sce_top.def signoff/sce_top_base.toml

power-sources-check:
	python3 scripts/power_sources.py $(TOP_FINAL)/sce_top.def signoff/sce_top_base.toml --check

power-sources-check-bad:
	mkdir -p $(OWN)
	perl -pe 's/(TopMetal2 6000 \+ SHAPE RING \( \d+ )(\d+)( \) \( \d+ )(\d+)/$$2 > 100000 ? $$1 . ($$2 + 1000) . $$3 . ($$4 + 1000) : $$&/e' \
	  $(TOP_FINAL)/sce_top.def > $(OWN)/bad_ring.def
	! python3 scripts/power_sources.py $(OWN)/bad_ring.def signoff/sce_top_base.toml --check > $(OWN)/power_sources_bad.log 2>&1
	grep 'power sources: FAIL the feed points' $(OWN)/power_sources_bad.log

.PHONY: power-sources power-sources-check power-sources-check-bad

OWN_STEPS := \
	inputs=make\ own-inputs \
	flat_timing=make\ flat-timing \
	flat_timing_stripe=make\ flat-timing-stripe \
	flat_timing_bad=make\ flat-timing-bad \
	clock_report=make\ clock-report \
	clock_report_stripe=make\ clock-report-stripe \
	clock_report_bad=make\ clock-report-bad \
	layout_targets=make\ layout-targets \
	layout_targets_bad=make\ layout-targets-bad

signoff-own:
	bash scripts/run_checks.sh $(OWN)/checks $(OWN_STEPS)

# ---------------------------------------------------------------------------
# Whole sign-off: every level from its sources to GDS, the command, own checks
# ---------------------------------------------------------------------------
# The partition's run comes first, since the top's levels check reads it.
# Both runs are release runs, so the run that signs the design off is also
# the release, and the hand-off views and the integration notes' tables are
# made from the same layouts.
#
# The partition's run takes most of the time, so the top is laid out up to
# its GDS and the checks that read no sign-off run are made beside it. The
# trunk stage, the top's run and the checks that read the runs' reports and
# parasitics follow once it has ended. Each group of checks has its own log
# folder; the target fails if either group has a failure.

SIGNOFF_JOBS  ?= 12
SIGNOFF_FLAGS ?= --release

SIGNOFF_EARLY := \
	xcheck=make\ xcheck \
	bench_cases=make\ bench-cases \
	bench_bad=make\ bench-cases-bad \
	rules_bad=make\ record-rules-bad \
	repairs=make\ repair-tests \
	tm2=make\ check-tm2 \
	power_sources=make\ power-sources-check \
	power_sources_bad=make\ power-sources-check-bad \
	scan_stripe=make\ scan-shift-stripe \
	scan_top=make\ scan-shift-top

SIGNOFF_LATE := \
	stripe_verdict="grep -q '\"verdict\": *\"\(PASS\|OPEN\)\"' $(SIGNOFF_OUT)/stripe_full/report.json" \
	top_verdict="grep -q '\"verdict\": *\"\(PASS\|OPEN\)\"' $(SIGNOFF_OUT)/top_full/report.json" \
	trunk_check=make\ top-trunk-check \
	trunk_check_bad=make\ top-trunk-check-bad \
	trunk_unchanged=make\ top-trunk-unchanged \
	trunk_unchanged_bad=make\ top-trunk-unchanged-bad \
	own=make\ signoff-own \
	handoff=make\ handoff \
	handoff_bad=make\ handoff-check-bad \
	views=make\ check-views \
	views_bad=make\ check-views-bad \
	clock_arrival=make\ clock-arrival \
	clock_arrival_bad=make\ clock-arrival-bad \
	integration_docs=make\ integration-docs

signoff: stripe-back-end stripe-picture
	mkdir -p $(SIGNOFF_OUT)
	signoff run signoff/sce_stripe.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/stripe_full \
	  > $(SIGNOFF_OUT)/stripe_full.log 2>&1 & stripe=$$!; \
	$(MAKE) top-gds top-picture; \
	bash scripts/run_checks.sh $(BUILD)/signoff_own/early $(SIGNOFF_EARLY); early=$$?; \
	wait $$stripe; cat $(SIGNOFF_OUT)/stripe_full.log; \
	$(MAKE) top-back-end top-picture; \
	signoff run signoff/sce_top.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/top_full; \
	bash scripts/run_checks.sh $(BUILD)/signoff_own/late $(SIGNOFF_LATE); late=$$?; \
	echo "own checks: early group $$([ $$early -eq 0 ] && echo PASS || echo FAIL), late group $$([ $$late -eq 0 ] && echo PASS || echo FAIL)"; \
	[ $$early -eq 0 ] && [ $$late -eq 0 ]

.PHONY: signoff

# The kit's extra DRC rules on both levels, which a release of this size
# leaves out. A run that is no release takes them on the partition by
# default, and the top's run reads the partition's sign-off run for its
# clean GDS.
DRC_JOBS ?= 6

signoff-drc-extra:
	signoff run signoff/sce_stripe.toml --only drc -j $(DRC_JOBS) --out $(SIGNOFF_OUT)/stripe_drc_extra
	signoff run signoff/sce_top_drc.toml --only drc -j $(DRC_JOBS) --out $(SIGNOFF_OUT)/top_drc_extra

.PHONY: signoff-drc-extra

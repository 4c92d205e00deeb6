# ---------------------------------------------------------------------------
# checks.mk : model, bench, early sign-off and CI targets
# ---------------------------------------------------------------------------

PYTHON      ?= python3
SIGNOFF_OUT := $(BUILD)/signoff_runs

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
	signoff run signoff/sce_top.toml --only lock,design,bench,coverage,mutants -j 12 --out $(SIGNOFF_OUT)/top_function

bench-check:
	signoff run signoff/sce_top.toml --only lock,design,bench -j 8 --out $(SIGNOFF_OUT)/top_bench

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
	stripe_place=make\ stripe-place \
	stripe_equiv=make\ stripe-equiv \
	floorplan=make\ check-floorplan \
	floorplan_bad=make\ check-floorplan-bad \
	early_stripe=make\ early-stripe \
	early_top=make\ early-top

ci:
	bash scripts/run_checks.sh $(BUILD)/ci $(CI_STEPS)

.PHONY: model-check cases-check function-check bench-check early-stripe early-top ci

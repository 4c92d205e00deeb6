# ---------------------------------------------------------------------------
# scan_shift.mk : scan shift simulation of the placed partition
# ---------------------------------------------------------------------------

SCAN_SHIFT     := $(BUILD)/scan_shift
SCAN_SHIFT_SIM := $(SIM_TOOL) sim -nospecify --threads 2 --build-threads 2 --top scan_shift_tb -f {files}

scan_shift_stripe = python3 scripts/scan_shift.py $(SCAN_SHIFT)/sce_stripe_place.v --clock pix_clk \
	--simulator '$(SCAN_SHIFT_SIM)' --build $(SCAN_SHIFT)/$(1)

.PHONY: scan-shift-stripe scan-shift-stripe-bad

# The placed netlist is copied first, so a layout run that starts meanwhile
# cannot rewrite it under the simulator
$(SCAN_SHIFT)/sce_stripe_place.v: $(STRIPE)/4_place.odb
	mkdir -p $(@D)
	cp $(STRIPE)/4_place.v $@

scan-shift-stripe: $(SCAN_SHIFT)/sce_stripe_place.v
	$(call scan_shift_stripe,stripe)

# Both faults must fail in the bench itself, not only in the trace: chain 1
# cut in the middle, and chains 0 and 2, which have the same length, swapped
# at their heads. A crash of the simulator does not count as a failure here.
scan-shift-stripe-bad: $(SCAN_SHIFT)/sce_stripe_place.v
	! $(call scan_shift_stripe,stripe_cut) --fault cut:1
	grep -q '^SCAN FAIL 1 of 4 chains' $(SCAN_SHIFT)/stripe_cut/simulation.log
	! $(call scan_shift_stripe,stripe_swap) --fault swap:0:2
	grep -q '^SCAN FAIL 2 of 4 chains' $(SCAN_SHIFT)/stripe_swap/simulation.log

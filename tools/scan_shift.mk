# ---------------------------------------------------------------------------
# scan_shift.mk : scan shift simulation of the placed partition and top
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

# ---------------------------------------------------------------------------
# Top level
# ---------------------------------------------------------------------------
# Chains 0 to 15 run through the partitions, which the trace cannot enter, so
# every length is given: each partition's four chains from its stitching log,
# then the top's own chains 16 to 20 from the top's log. The partition's
# netlist and its lengths are copied together, so a partition run that lands
# meanwhile cannot pair one netlist with the other's lengths.

SCAN_SHIFT_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SCAN_SHIFT_PARTITION := $(SCAN_SHIFT)/top/sce_stripe_place.v \
	$(SCAN_SHIFT_SRAM)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
	$(SCAN_SHIFT_SRAM)/RM_IHPSG13_2P_512x16_c2_bm_bist.v \
	$(SCAN_SHIFT_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

scan_shift_top = python3 scripts/scan_shift.py $(SCAN_SHIFT)/top/sce_top_place.v --top sce_top \
	--clock pix_clk --clock apb_clk $(addprefix --library ,$(SCAN_SHIFT_PARTITION)) \
	--simulator '$(SCAN_SHIFT_SIM)' --build $(SCAN_SHIFT)/$(1)

.PHONY: scan-shift-top scan-shift-top-bad

$(SCAN_SHIFT)/top/sce_stripe_place.v: $(STRIPE)/4_place.odb
	mkdir -p $(@D)
	cp $(STRIPE)/4_place.v $@
	sed -n 's/^scan chains: \(.*\) flops$$/\1/p' $(STRIPE)/logs/4_place.log > $(@D)/sce_stripe_lengths.txt
	test $$(wc -w < $(@D)/sce_stripe_lengths.txt) -eq 4

$(SCAN_SHIFT)/top/sce_top_place.v: $(TOP)/4_place.odb
	mkdir -p $(@D)
	cp $(TOP)/4_place.v $@
	sed -n 's/^scan chains: //p' $(TOP)/logs/4_place.log | awk '{for (i = 2; i <= NF; i += 2) print $$i}' \
	  > $(@D)/sce_top_lengths.txt
	test $$(wc -w < $(@D)/sce_top_lengths.txt) -eq 5

top_lengths = $$(echo $$(cat $(SCAN_SHIFT)/top/sce_stripe_lengths.txt) $$(cat $(SCAN_SHIFT)/top/sce_stripe_lengths.txt) \
	$$(cat $(SCAN_SHIFT)/top/sce_stripe_lengths.txt) $$(cat $(SCAN_SHIFT)/top/sce_stripe_lengths.txt) \
	$$(cat $(SCAN_SHIFT)/top/sce_top_lengths.txt) | tr ' ' ',')

scan-shift-top: $(SCAN_SHIFT)/top/sce_top_place.v $(SCAN_SHIFT)/top/sce_stripe_place.v
	$(call scan_shift_top,top/run) --lengths $(top_lengths)

# A chain cannot be cut in a copy here, since the trace stops at the
# partitions, so the bad input is a wrong length: chain 5 (through u_stripe1)
# and chain 20 (the top's bus chain) each one flop longer than stitched.
scan-shift-top-bad: $(SCAN_SHIFT)/top/sce_top_place.v $(SCAN_SHIFT)/top/sce_stripe_place.v
	! $(call scan_shift_top,top/bad_lengths) --lengths $$(echo $(top_lengths) | \
	  awk -F, -v OFS=, '{$$6 += 1; $$21 += 1; print}')
	grep -q '^SCAN FAIL 2 of 21 chains' $(SCAN_SHIFT)/top/bad_lengths/simulation.log

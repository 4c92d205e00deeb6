# ---------------------------------------------------------------------------
# tools.mk : how synthesis, layout, simulation and equivalence are called
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Programs
# ---------------------------------------------------------------------------

SYNTH_TOOL   := gatesyn
LAYOUT_TOOL  := laypnr
SIM_TOOL     := poppy
EQUIV_TOOL   := eqcheck
PICTURE_TOOL := openroad -gui -no_init

export QT_QPA_PLATFORM := offscreen
export LAYOUT_HOOKS    := $(CURDIR)/tools/layout_hooks.tcl

# ---------------------------------------------------------------------------
# Synthesis: $(call synthesize,TOP,OUT[,PARTITION_LIB])
# ---------------------------------------------------------------------------

synthesize = $(SYNTH_TOOL) tools/synth.tcl $(1) $(2) $(3) > $(2)/synth.log 2>&1 \
	|| { tail -20 $(2)/synth.log; exit 1; }

synthesize_units = $(SYNTH_TOOL) tools/synth_units.tcl $(1) $(2) $(3) > $(2)/synth.log 2>&1 \
	|| { tail -20 $(2)/synth.log; exit 1; }

# ---------------------------------------------------------------------------
# Layout stage: $(call layout_stage,SCRIPT,LOG); environment set by the caller
# ---------------------------------------------------------------------------

layout_stage = $(LAYOUT_TOOL) -exit $(1) > $(2) 2>&1 \
	|| { grep -E 'FLOW-FAIL|ERROR|Error' $(2) | head -20; exit 1; }

picture = $(PICTURE_TOOL) $(1) > $(2) 2>&1

# ---------------------------------------------------------------------------
# Simulation: $(call simulate,FILELIST,TOP,SEED)
# ---------------------------------------------------------------------------

simulate = $(SIM_TOOL) sim -f $(1) --top $(2) --seed $(3)

# ---------------------------------------------------------------------------
# Equivalence of a placed partition against its RTL
# ---------------------------------------------------------------------------
# $(call equivalence,TOP,NETLIST,STAGES,FOLDER,LIBS[,RTL_FOLDER])
# The checker refuses inputs in its working folder and paths through links,
# so it runs in the real folder with its inputs one level below.

equivalence = set -e; \
	folder=$$(realpath -m $(4)); rm -rf $$folder; mkdir -p $$folder/in; \
	for lib in $(5); do cp $$lib $$folder/in/; done; \
	cp -r $(3) $$folder/in/stages; \
	python3 tools/strip_ports.py $(2) $$folder/in/net.v scan_out; \
	$(SYNTH_TOOL) ref --top $(1) $(addprefix --lib ,$(5)) --remove-port scan_out \
	  -o $$folder/in/ref.v --findings $$folder/in/findings.txt \
	  -y $(or $(6),rtl) $(or $(6),rtl)/sce_pkg.sv $(or $(6),rtl)/$(1).sv \
	  > $$folder/ref.log 2>&1; \
	sed -e "s|@LIBS@|$(foreach lib,$(5),'in/$(notdir $(lib))',)|; s|,\]|]|" tools/$(1)_equiv.yaml > $$folder/job.yaml; \
	cd $$folder; status=0; $(EQUIV_TOOL) --config job.yaml > run.log 2>&1 || status=$$?; \
	tail -3 run.log; exit $$status

# ---------------------------------------------------------------------------
# Stream a DEF to GDS: $(call stream,SCRIPT,LOG); environment set by the caller
# ---------------------------------------------------------------------------

stream = klayout -zz -r $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }

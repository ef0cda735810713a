SYNTHESIS_TOOL := gatesyn
LAYOUT_TOOL := laypnr
SIMULATOR := poppy
EQUIVALENCE_TOOL := eqcheck
VIEWER := openroad
GDS_TOOL := klayout

# synthesis: $(call synthesize,OUTPUT_DIR,RTL_FILES)
synthesize = $(SYNTHESIS_TOOL) tools/synth.tcl $(1) $(THREADS) $(2)

# one layout stage: $(call layout_stage,SCRIPT)
layout_stage = $(LAYOUT_TOOL) -exit $(1)

# four-state simulation: $(call simulate,FILE_LIST,TOP,SEED)
simulate = $(SIMULATOR) sim -f $(1) --top $(2) --seed $(3)

# equivalence of a netlist and the RTL: $(call prove_equal,JOB_FILE)
prove_equal = $(EQUIVALENCE_TOOL) --config $(1)

# picture of a DEF: $(call draw,SCRIPT)
draw = QT_QPA_PLATFORM=offscreen $(VIEWER) -gui -exit $(1)

# GDS merge: $(call merge_gds,SCRIPT,ARGUMENTS)
merge_gds = $(GDS_TOOL) -zz -r $(1) $(2)

.PHONY: tool-versions
tool-versions:
	@$(SYNTHESIS_TOOL) --version
	@$(LAYOUT_TOOL) -version
	@$(SIMULATOR) --version
	@$(EQUIVALENCE_TOOL) --version
	@$(VIEWER) -version
	@$(GDS_TOOL) -v

SYNTHESIS_TOOL := gatesyn
LAYOUT_TOOL := laypnr
SIMULATOR := poppy
EQUIVALENCE_TOOL := eqcheck
GDS_TOOL := klayout

# synthesis: $(call synthesize,OUTPUT_DIR,RTL_FILES)
synthesize = $(SYNTHESIS_TOOL) tools/synth.tcl $(1) $(THREADS) $(2)

# one layout stage: $(call layout_stage,SCRIPT)
layout_stage = $(LAYOUT_TOOL) -exit $(1)

# four-state simulation: $(call simulate,FILE_LIST,TOP,SEED[,NAME=VALUE ...]), the words setting parameters of the top
simulate = $(SIMULATOR) sim -f $(1) --top $(2) --seed $(3)$(foreach parameter,$(4), -G $(parameter))

# elaboration alone: $(call elaborate,FILE_LIST,TOP[,NAME=VALUE ...]), and the text that marks its error lines
elaborate = $(SIMULATOR) elab -f $(1) --top $(2)$(foreach parameter,$(3), -G $(parameter))
elaboration_error := : error:

# equivalence: $(call prove_equal,synth,NETLIST,RUN_DIR,RTL_FILES) or
# $(call prove_equal,layout,NETLIST,RUN_DIR,SYNTHESIZED_NETLIST)
prove_equal = tools/equivalence/prove.sh $(1) $(2) $(3) $(4)
equivalence_files = $(wildcard tools/equivalence/*)

# registers whose next state differs: $(call changed_registers,RELEASE_NETLIST,NEW_NETLIST,RUN_DIR,LIST)
changed_registers = tools/equivalence/changed_registers.sh $(1) $(2) $(3) $(4)

# GDS merge: $(call merge_gds,SCRIPT,ARGUMENTS)
merge_gds = $(GDS_TOOL) -zz -r $(1) $(2)

.PHONY: tool-versions
tool-versions:
	@$(SYNTHESIS_TOOL) --version
	@$(LAYOUT_TOOL) -version
	@$(SIMULATOR) --version
	@$(EQUIVALENCE_TOOL) --version
	@$(GDS_TOOL) -v

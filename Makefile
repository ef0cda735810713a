include tools/tools.mk

export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
export THREADS ?= 8
export BUILD_DIR := build/dseq

# the final layout that the views and the own checks read. a release made as an ECO passes its own folder
# and database to a recursive make (views-1.1, own-checks-1.1).
FINAL_DIR ?= $(BUILD_DIR)
FINAL_DB ?= 14_metal_fill

RTL := $(sort $(wildcard rtl/*.v))

# a later release's layout settings, which flow/open.tcl reads after flow/settings.tcl. release 1.0 has
# none, so its stamps hash the same inputs as before.
export FLOW_SETTINGS ?=
LAYOUT_COMMON = $(strip flow/settings.tcl flow/open.tcl constraints/func.sdc $(SRAM_LIBS) $(FLOW_SETTINGS))

.PHONY: all eco-1.1 sources-1.1 model-test-1.1 sources-1.2 model-test-1.2 route-1.2 gds-1.2 picture-1.2 views-1.2 \
	views-commit-1.2 equiv-1.2 early-1.2 check-1.2 flow-check-1.2 pins-1.2 pins-routed-1.2 port-trace-1.2 \
	axi-reset-unmended-1.2 insertion-delay-1.2 insertion-reference-1.1 ndr-spacing-1.2 own-checks-1.2 \
	density-signoff-1.2 signoff-1.2 reset-reach reset-reach-1.1 reset-reach-1.2 acquisition-sweep \
	release-1.2 synth floorplan place clock_tree global_route detail_route eco metal_fill route gds picture congestion-picture \
	equiv-1.1 views-1.1 views-commit-1.1 own-checks-1.1 density-signoff-1.1 extra-rules-1.1 signoff-1.1 release-1.1 \
	early check flow-check equiv equiv-place views views-commit antenna-check density-report model-test bench sim-lanes4 sum-wrap \
	lanes-refused reset-x insertion-delay scan-shift integration-check ndr-spacing own-checks faults faults-1.2 ci signoff release \
	density-signoff extra-rules clean FORCE
.SECONDEXPANSION:
.DEFAULT_GOAL := all

all: route gds picture

synth: $(BUILD_DIR)/synth/synth.v
floorplan: $(BUILD_DIR)/5_power_grid.odb
place: $(BUILD_DIR)/place.def
clock_tree: $(BUILD_DIR)/9_clock_tree.odb
global_route: $(BUILD_DIR)/10_global_route.odb
detail_route: $(BUILD_DIR)/11_detail_route.odb
eco: $(BUILD_DIR)/13_eco.odb
metal_fill: $(BUILD_DIR)/14_metal_fill.odb
route: $(BUILD_DIR)/final.def
gds: $(BUILD_DIR)/final.gds
picture: $(BUILD_DIR)/floorplan.png
congestion-picture: $(BUILD_DIR)/congestion.png

# content stamps
# a stamp holds a hash of a step's inputs and is rewritten only when that hash changes, so a step is
# redone when the content of its inputs changes, whatever their dates. values_NAME holds settings that
# reach a step from make alone, such as macros of the RTL, and is hashed with the files.
# the new hash is written to a file of the make process's own, since a recursive make (own-checks-1.1)
# may hash the same stamp beside its parent
%.sha256: $$(inputs_$$(notdir $$*)) FORCE
	@mkdir -p $(@D)
	@new=$@.new.$$$$; \
	{ sha256sum $(inputs_$(notdir $*)); $(if $(values_$(notdir $*)),echo '$(values_$(notdir $*))';) } | sha256sum > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

# run a step with its log, and show the end of the log if it fails: $(call run,COMMAND,NAME[,BUILD_FOLDER])
run = @mkdir -p $(or $(3),$(BUILD_DIR))/logs $(or $(3),$(BUILD_DIR))/reports; \
	start=$$(date +%s); \
	$(1) > $(or $(3),$(BUILD_DIR))/logs/$(2).log 2>&1 || { tail -30 $(or $(3),$(BUILD_DIR))/logs/$(2).log; exit 1; }; \
	echo "$(2): $$(( $$(date +%s) - start )) s"

# SRAM timing views
# the kit's SRAM Liberty gives the A_DOUT load limit as 6.4e-14 in a library whose unit is the picofarad,
# so every load breaks it and repair buffers each read output. the build reads a copy with the 0.064 pF
# that the delay tables reach.
SRAM_LIBS := $(addprefix $(BUILD_DIR)/kit/RM_IHPSG13_1P_64x64_c2_bm_bist_,slow_1p08V_125C.lib fast_1p32V_m55C.lib)
$(BUILD_DIR)/kit/%.lib: $(FLOW_HOME)/platforms/ihp-sg13g2/lib/%.lib
	@mkdir -p $(@D)
	sed 's/max_capacitance *: *"6.4e-14"/max_capacitance : 0.064/' $< > $@

# synthesis
# the layout is release 1.0's, from the sources as released. later releases are ECOs on its final
# database, whose source changes are patches applied to a copy (eco-1.1 below).
inputs_synth = $(RTL) $(SRAM_LIBS) tools/synth.tcl flow/settings.tcl constraints/func.sdc
$(BUILD_DIR)/synth/synth.v: $(BUILD_DIR)/stamps/synth.sha256
	@mkdir -p $(BUILD_DIR)/synth
	$(call run,$(call synthesize,$(BUILD_DIR)/synth,$(RTL)),synth)

# layout through detailed placement, one database a stage
inputs_1_floorplan = $(BUILD_DIR)/synth/synth.v flow/floorplan.tcl $(LAYOUT_COMMON)
$(BUILD_DIR)/1_floorplan.odb: $(BUILD_DIR)/stamps/1_floorplan.sha256
	$(call run,$(call layout_stage,flow/floorplan.tcl),1_floorplan)

inputs_2_scan_swap = $(BUILD_DIR)/1_floorplan.odb flow/scan_swap.tcl $(LAYOUT_COMMON)
$(BUILD_DIR)/2_scan_swap.odb: $(BUILD_DIR)/stamps/2_scan_swap.sha256
	$(call run,$(call layout_stage,flow/scan_swap.tcl),2_scan_swap)

inputs_3_macros = $(BUILD_DIR)/2_scan_swap.odb flow/macros.tcl $(LAYOUT_COMMON)
$(BUILD_DIR)/3_macros.odb: $(BUILD_DIR)/stamps/3_macros.sha256
	$(call run,$(call layout_stage,flow/macros.tcl),3_macros)

inputs_4_regions = $(BUILD_DIR)/3_macros.odb flow/regions.tcl $(LAYOUT_COMMON)
$(BUILD_DIR)/4_regions.odb: $(BUILD_DIR)/stamps/4_regions.sha256
	$(call run,$(call layout_stage,flow/regions.tcl),4_regions)

inputs_5_power_grid = $(BUILD_DIR)/4_regions.odb flow/power_grid.tcl $(LAYOUT_COMMON)
$(BUILD_DIR)/5_power_grid.odb: $(BUILD_DIR)/stamps/5_power_grid.sha256
	$(call run,$(call layout_stage,flow/power_grid.tcl),5_power_grid)

inputs_6_global_place = $(BUILD_DIR)/5_power_grid.odb flow/global_place.tcl $(LAYOUT_COMMON)
$(BUILD_DIR)/6_global_place.odb: $(BUILD_DIR)/stamps/6_global_place.sha256
	$(call run,$(call layout_stage,flow/global_place.tcl),6_global_place)

inputs_7_scan_stitch = $(BUILD_DIR)/6_global_place.odb flow/scan_stitch.tcl $(LAYOUT_COMMON)
$(BUILD_DIR)/7_scan_stitch.odb: $(BUILD_DIR)/stamps/7_scan_stitch.sha256
	$(call run,$(call layout_stage,flow/scan_stitch.tcl),7_scan_stitch)

inputs_8_place = $(BUILD_DIR)/7_scan_stitch.odb flow/detail_place.tcl flow/reset_tree.tcl $(LAYOUT_COMMON)
$(BUILD_DIR)/8_place.odb: $(BUILD_DIR)/stamps/8_place.sha256
	$(call run,$(call layout_stage,flow/detail_place.tcl),8_place)

$(BUILD_DIR)/place.def: $(BUILD_DIR)/8_place.odb
	@test -f $@

# clock trees, routing and filler cells
inputs_9_clock_tree = $(BUILD_DIR)/8_place.odb flow/clock_tree.tcl $(LAYOUT_COMMON)
$(BUILD_DIR)/9_clock_tree.odb: $(BUILD_DIR)/stamps/9_clock_tree.sha256
	$(call run,$(call layout_stage,flow/clock_tree.tcl),9_clock_tree)

inputs_10_global_route = $(BUILD_DIR)/9_clock_tree.odb flow/global_route.tcl $(LAYOUT_COMMON)
$(BUILD_DIR)/10_global_route.odb: $(BUILD_DIR)/stamps/10_global_route.sha256
	$(call run,$(call layout_stage,flow/global_route.tcl),10_global_route)

inputs_11_detail_route = $(BUILD_DIR)/10_global_route.odb flow/detail_route.tcl $(LAYOUT_COMMON)
$(BUILD_DIR)/11_detail_route.odb: $(BUILD_DIR)/stamps/11_detail_route.sha256
	$(call run,$(call layout_stage,flow/detail_route.tcl),11_detail_route)

inputs_12_fill = $(BUILD_DIR)/11_detail_route.odb flow/fill.tcl $(LAYOUT_COMMON)
$(BUILD_DIR)/12_fill.odb: $(BUILD_DIR)/stamps/12_fill.sha256
	$(call run,$(call layout_stage,flow/fill.tcl),12_fill)

# last misses by ECO on the routed database
inputs_13_eco = $(BUILD_DIR)/12_fill.odb flow/eco.tcl flow/parasitics.tcl $(LAYOUT_COMMON)
$(BUILD_DIR)/13_eco.odb: $(BUILD_DIR)/stamps/13_eco.sha256
	$(call run,$(call layout_stage,flow/eco.tcl),13_eco)

# metal fill, and the final database with its checks and routed timing
inputs_14_metal_fill = $(BUILD_DIR)/13_eco.odb flow/metal_fill.tcl flow/fill_rules.json flow/parasitics.tcl \
	$(LAYOUT_COMMON)
$(BUILD_DIR)/14_metal_fill.odb: $(BUILD_DIR)/stamps/14_metal_fill.sha256
	$(call run,$(call layout_stage,flow/metal_fill.tcl),14_metal_fill)

$(BUILD_DIR)/final.def: $(BUILD_DIR)/14_metal_fill.odb
	@test -f $@

# GDS from the kit's cell and SRAM layouts
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM := RM_IHPSG13_1P_64x64_c2_bm_bist
GDS_LEFS := $(addprefix $(PLATFORM_DIR)/lef/,sg13g2_tech.lef sg13g2_stdcell.lef $(SRAM).lef)
GDS_CELLS := $(addprefix $(PLATFORM_DIR)/gds/,sg13g2_stdcell.gds $(SRAM).gds)
inputs_gds = $(BUILD_DIR)/final.def flow/gds.py $(GDS_LEFS) $(GDS_CELLS)
$(BUILD_DIR)/final.gds: $(BUILD_DIR)/stamps/gds.sha256
	$(call run,$(call merge_gds,flow/gds.py,-rd def_file=$(BUILD_DIR)/final.def -rd out_file=$@ \
		-rd layer_map=$(PLATFORM_DIR)/sg13g2.map -rd "lef_files=$(GDS_LEFS)" -rd "gds_files=$(GDS_CELLS)" \
		-rd top=dseq),gds)

# pictures of the final layout, drawn from its DEF
PICTURE_LEFS := $(addprefix $(PLATFORM_DIR)/lef/,sg13g2_stdcell.lef $(SRAM).lef)

inputs_picture = $(BUILD_DIR)/final.def scripts/layout_picture.py $(PICTURE_LEFS)
$(BUILD_DIR)/floorplan.png: $(BUILD_DIR)/stamps/picture.sha256
	$(call run,python3 scripts/layout_picture.py floorplan $(BUILD_DIR)/final.def $@ $(PICTURE_LEFS),picture)

$(BUILD_DIR)/reports/congestion.rpt: $(BUILD_DIR)/10_global_route.odb
	@test -f $@

inputs_congestion_picture = $(BUILD_DIR)/final.def $(BUILD_DIR)/reports/congestion.rpt scripts/layout_picture.py \
	$(PICTURE_LEFS)
$(BUILD_DIR)/congestion.png: $(BUILD_DIR)/stamps/congestion_picture.sha256
	$(call run,python3 scripts/layout_picture.py congestion $(BUILD_DIR)/final.def $@ $(PICTURE_LEFS) \
		--congestion $(BUILD_DIR)/reports/congestion.rpt --width 1000,congestion_picture)

# stamps that only pattern rules reach are intermediate files to make, which would delete them after the run
.PRECIOUS: %.sha256

# equivalence with the RTL
# layout netlists are proved in functional mode, with scan_en held low
equiv: $(BUILD_DIR)/equiv/synth/pass $(BUILD_DIR)/equiv/14_metal_fill/pass
equiv-place: $(BUILD_DIR)/equiv/synth/pass $(BUILD_DIR)/equiv/8_place/pass

inputs_equiv_synth = $(BUILD_DIR)/synth/synth.v $(RTL) flow/settings.tcl $(SRAM_LIBS) $(equivalence_files)
$(BUILD_DIR)/equiv/synth/pass: $(BUILD_DIR)/stamps/equiv_synth.sha256
	$(call run,$(call prove_equal,synth,$(BUILD_DIR)/synth/synth.v,$(BUILD_DIR)/equiv/synth,$(RTL)),equiv_synth)

# a layout netlist is proved against the synthesized netlist once that has passed against the RTL
inputs_equiv_layout = $(BUILD_DIR)/synth/synth.v scripts/equiv.tcl flow/settings.tcl $(SRAM_LIBS) $(equivalence_files)
inputs_equiv_8_place = $(BUILD_DIR)/8_place.odb $(inputs_equiv_layout)
inputs_equiv_14_metal_fill = $(BUILD_DIR)/14_metal_fill.odb $(inputs_equiv_layout)
$(BUILD_DIR)/equiv/%/pass: $(BUILD_DIR)/stamps/equiv_%.sha256 $(BUILD_DIR)/equiv/synth/pass
	$(call run,EQUIV_DATABASE=$(BUILD_DIR)/$*.odb EQUIV_NETLIST=$(BUILD_DIR)/equiv/$*.v \
		$(call layout_stage,scripts/equiv.tcl),equiv_$*_netlist)
	$(call run,$(call prove_equal,layout,$(BUILD_DIR)/equiv/$*.v,$(BUILD_DIR)/equiv/$*,$(BUILD_DIR)/synth/synth.v),equiv_$*)

# release 1.1
# an ECO on release 1.0's final database: the changed registers' fan-in cones are copied from release
# 1.1's netlist into it, the logic that they leave dead is removed, and the new cells are placed, routed
# and filled with every other cell in place
ECO_DIR := build/dseq_1_1
ECO_PREFIX := eco_1_1_

eco-1.1: $(ECO_DIR)/final.gds $(ECO_DIR)/equiv/synth/pass $(ECO_DIR)/equiv/eco/pass

# release 1.1's sources: a copy of the released sources with the patches of eco/release-1.1 applied in
# their order, and every case written again by the copy's generator. the copy stops at a patch that does
# not apply exactly. release 1.1's synthesis, equivalence proof, bench and model read the copy, through
# its design description design_1_1.json.
ECO_SOURCES := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/release-1.1/*.patch))
ECO_RTL := $(addprefix $(ECO_SOURCES)/,$(RTL))
sources-1.1: $(ECO_SOURCES)/applied

inputs_eco_sources = $(sort $(shell find rtl tb tests model -type f -not -path '*/__pycache__/*')) $(ECO_PATCHES) \
	scripts/eco_sources.sh
$(ECO_SOURCES)/applied: $(ECO_DIR)/stamps/eco_sources.sha256
	@rm -f $@
	$(call run,scripts/eco_sources.sh $(ECO_SOURCES) $(ECO_PATCHES),sources,$(ECO_DIR))
	@touch $@

$(ECO_RTL): $(ECO_SOURCES)/applied
	@test -f $@

inputs_eco_synth = $(ECO_RTL) $(SRAM_LIBS) tools/synth.tcl flow/settings.tcl constraints/func.sdc
$(ECO_DIR)/synth/synth.v: $(ECO_DIR)/stamps/eco_synth.sha256
	@mkdir -p $(ECO_DIR)/synth
	$(call run,$(call synthesize,$(ECO_DIR)/synth,$(ECO_RTL)),synth,$(ECO_DIR))

inputs_eco_equiv_synth = $(ECO_DIR)/synth/synth.v $(ECO_RTL) flow/settings.tcl $(SRAM_LIBS) $(equivalence_files)
$(ECO_DIR)/equiv/synth/pass: $(ECO_DIR)/stamps/eco_equiv_synth.sha256
	$(call run,$(call prove_equal,synth,$(ECO_DIR)/synth/synth.v,$(ECO_DIR)/equiv/synth,$(ECO_RTL)),equiv_synth,$(ECO_DIR))

# the registers whose next state differs between the two releases' netlists
inputs_eco_changed = $(BUILD_DIR)/synth/synth.v $(ECO_DIR)/synth/synth.v flow/settings.tcl $(SRAM_LIBS) \
	$(equivalence_files)
$(ECO_DIR)/changed_registers.txt: $(ECO_DIR)/stamps/eco_changed.sha256
	$(call run,$(call changed_registers,$(BUILD_DIR)/synth/synth.v,$(ECO_DIR)/synth/synth.v,$(ECO_DIR)/changed,$@),changed,$(ECO_DIR))

inputs_eco_patch = $(ECO_DIR)/synth/synth.v $(ECO_DIR)/changed_registers.txt scripts/cone_copy.py $(SRAM_LIBS)
$(ECO_DIR)/patch.txt: $(ECO_DIR)/stamps/eco_patch.sha256
	$(call run,python3 scripts/cone_copy.py --netlist $(ECO_DIR)/synth/synth.v --registers $(ECO_DIR)/changed_registers.txt \
		--liberty $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(filter %slow_1p08V_125C.lib,$(SRAM_LIBS)) \
		--prefix $(ECO_PREFIX) --out $@,patch,$(ECO_DIR))

inputs_eco_layout = $(BUILD_DIR)/14_metal_fill.odb $(ECO_DIR)/patch.txt flow/eco_1_1.tcl flow/parasitics.tcl \
	flow/fill_rules.json $(LAYOUT_COMMON)
$(ECO_DIR)/eco.odb: $(ECO_DIR)/stamps/eco_layout.sha256
	$(call run,ECO_DIR=$(ECO_DIR) ECO_PREFIX=$(ECO_PREFIX) ECO_PATCH=$(ECO_DIR)/patch.txt \
		$(call layout_stage,flow/eco_1_1.tcl),eco,$(ECO_DIR))

$(ECO_DIR)/final.def: $(ECO_DIR)/eco.odb
	@test -f $@

inputs_eco_gds = $(ECO_DIR)/final.def flow/gds.py $(GDS_LEFS) $(GDS_CELLS)
$(ECO_DIR)/final.gds: $(ECO_DIR)/stamps/eco_gds.sha256
	$(call run,$(call merge_gds,flow/gds.py,-rd def_file=$(ECO_DIR)/final.def -rd out_file=$@ \
		-rd layer_map=$(PLATFORM_DIR)/sg13g2.map -rd "lef_files=$(GDS_LEFS)" -rd "gds_files=$(GDS_CELLS)" \
		-rd top=dseq),gds,$(ECO_DIR))

# the ECO's netlist against release 1.1's synthesized netlist
inputs_eco_equiv_layout = $(ECO_DIR)/eco.odb $(ECO_DIR)/synth/synth.v scripts/equiv.tcl flow/settings.tcl \
	$(SRAM_LIBS) $(equivalence_files)
$(ECO_DIR)/equiv/eco/pass: $(ECO_DIR)/stamps/eco_equiv_layout.sha256 $(ECO_DIR)/equiv/synth/pass
	$(call run,EQUIV_DATABASE=$(ECO_DIR)/eco.odb EQUIV_NETLIST=$(ECO_DIR)/equiv/eco.v \
		$(call layout_stage,scripts/equiv.tcl),equiv_eco_netlist,$(ECO_DIR))
	$(call run,$(call prove_equal,layout,$(ECO_DIR)/equiv/eco.v,$(ECO_DIR)/equiv/eco,$(ECO_DIR)/synth/synth.v),equiv_eco,$(ECO_DIR))

# release 1.2
# a new layout of release 1.1's function at lower power. its sources are release 1.1's patched copy with
# the patches of eco/release-1.2 applied after those of eco/release-1.1, in a copy that make writes and
# that the design description design_1_2.json names.
R12_DIR := build/dseq_1_2
R12_SOURCES := $(R12_DIR)/src
R12_PATCHES := $(sort $(wildcard eco/release-1.2/*.patch))
# the AXI slave's mend, which the bench's refused-write phases fail without
R12_AXI_MEND := eco/release-1.2/05-axi-reset-handshake.patch
R12_RTL := $(addprefix $(R12_SOURCES)/,$(RTL))
sources-1.2: $(R12_SOURCES)/applied

inputs_r12_sources = $(inputs_eco_sources) $(R12_PATCHES)
$(R12_SOURCES)/applied: $(R12_DIR)/stamps/r12_sources.sha256
	@rm -f $@
	$(call run,scripts/eco_sources.sh $(R12_SOURCES) $(ECO_PATCHES) $(R12_PATCHES),sources,$(R12_DIR))
	@touch $@

$(R12_RTL): $(R12_SOURCES)/applied
	@test -f $@

model-test-1.2: $(R12_SOURCES)/applied
	python3 $(R12_SOURCES)/model/test_model.py

# release 1.2's layout runs release 1.0's stages in a folder of its own, in a make of its own that reads the
# copy's RTL and release 1.2's settings. the copy is made first. every make of that folder passes the same
# three variables, since one without them would hash release 1.0's inputs and rebuild the folder from them.
R12_SETTINGS := flow/settings_1_2.tcl
r12_make = BUILD_DIR=$(R12_DIR) RTL="$(R12_RTL)" FLOW_SETTINGS=$(R12_SETTINGS)

route-1.2: sources-1.2
	$(MAKE) route $(r12_make)

gds-1.2: sources-1.2
	$(MAKE) gds $(r12_make)

picture-1.2: sources-1.2
	$(MAKE) picture $(r12_make)

equiv-1.2: sources-1.2
	$(MAKE) equiv $(r12_make)

# hand-off views, from the signed-off database
views_dir := $(FINAL_DIR)/views/$(FINAL_DB)
views_session = VIEWS_DATABASE=$(FINAL_DIR)/$(FINAL_DB).odb VIEWS_DIR=$(views_dir)
views_written = $(addprefix $(views_dir)/,dseq.gds dseq.lef dseq.v dseq_physical.v dseq_slow.spef dseq_fast.spef \
	dseq_func.sdc dseq_shift.sdc dseq_slow.lib dseq_fast.lib)
views: $(views_written) $(views_dir)/read_back.pass

inputs_views_$(FINAL_DB) = $(FINAL_DIR)/$(FINAL_DB).odb scripts/views.tcl scripts/pin_antenna.tcl \
	flow/parasitics.tcl constraints/shift.sdc $(LAYOUT_COMMON)
$(views_dir)/dseq.lef: $(FINAL_DIR)/stamps/views_$(FINAL_DB).sha256
	$(call run,$(views_session) $(call layout_stage,scripts/views.tcl),views_$(FINAL_DB),$(FINAL_DIR))

$(addprefix $(views_dir)/,dseq.v dseq_physical.v dseq_slow.spef dseq_fast.spef dseq_func.sdc dseq_shift.sdc): \
		$(views_dir)/dseq.lef
	@test -f $@

# one session a corner
inputs_views_$(FINAL_DB)_slow = $(FINAL_DIR)/$(FINAL_DB).odb $(views_dir)/dseq_slow.spef scripts/views_corner.tcl \
	$(LAYOUT_COMMON)
inputs_views_$(FINAL_DB)_fast = $(FINAL_DIR)/$(FINAL_DB).odb $(views_dir)/dseq_fast.spef scripts/views_corner.tcl \
	$(LAYOUT_COMMON)
$(views_dir)/dseq_%.lib: $(FINAL_DIR)/stamps/views_$(FINAL_DB)_%.sha256
	$(call run,$(views_session) VIEWS_CORNER=$* $(call layout_stage,scripts/views_corner.tcl),views_$(FINAL_DB)_$*,$(FINAL_DIR))

$(views_dir)/dseq.gds: $(FINAL_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

# each view read once by the tool that an integrator reads it with
inputs_views_read_back = $(views_written) $(FINAL_DIR)/final.def scripts/views_read_back.sh \
	$(wildcard scripts/read_back_*) flow/settings.tcl $(SRAM_LIBS)
$(views_dir)/read_back.pass: $(FINAL_DIR)/stamps/views_read_back.sha256
	@rm -f $@
	$(call run,scripts/views_read_back.sh --def $(FINAL_DIR)/final.def $(views_dir),views_read_back,$(FINAL_DIR))
	@touch $@

# the release's LEF and Liberty models, committed in views/
views-commit: $(addprefix $(views_dir)/,dseq.lef dseq_slow.lib dseq_fast.lib read_back.pass)
	cp $(addprefix $(views_dir)/,dseq.lef dseq_slow.lib dseq_fast.lib) views/

# release 1.1's views, from the ECO's final database. its LEF is committed beside the models only where it
# differs from release 1.0's.
eco_views_dir := $(ECO_DIR)/views/eco
views-1.1: eco-1.1
	$(MAKE) views FINAL_DIR=$(ECO_DIR) FINAL_DB=eco

views-commit-1.1: views-1.1
	mkdir -p views/release-1.1
	cp $(addprefix $(eco_views_dir)/,dseq_slow.lib dseq_fast.lib) views/release-1.1/
	cmp -s $(eco_views_dir)/dseq.lef views/dseq.lef || cp $(eco_views_dir)/dseq.lef views/release-1.1/

# release 1.2's views, from its own final database, and its LEF and Liberty models committed in
# views/release-1.2
views-1.2: sources-1.2
	$(MAKE) views $(r12_make)

views-commit-1.2: views-1.2
	mkdir -p views/release-1.2
	cp $(addprefix $(R12_DIR)/views/14_metal_fill/,dseq.lef dseq_slow.lib dseq_fast.lib) views/release-1.2/

# density of the final GDS over the die and over 800 um windows, a report beside sign-off's density rules
PYTHON_EXE ?= python3
density-report: $(FINAL_DIR)/final.gds
	$(PYTHON_EXE) scripts/density_report.py $(FINAL_DIR)/final.gds

# antenna data of the LEF pins against the layout and the kit's cell LEF
antenna-check: $(views_dir)/dseq.lef $(FINAL_DIR)/final.def
	python3 scripts/check_pin_antenna.py --lef $(views_dir)/dseq.lef --def $(FINAL_DIR)/final.def \
		--show fec_ready --show fec_valid $(GDS_LEFS)

# checks
early: $(BUILD_DIR)/place.def
	signoff run signoff/dseq.toml --early $(BUILD_DIR)/place.def -j $(THREADS) --out build/signoff/dseq.early

check: $(BUILD_DIR)/place.def
	python3 scripts/check_floorplan.py $(BUILD_DIR) $(strip flow/settings.tcl $(FLOW_SETTINGS))

# the reset tree's double spacing, kept by the router
ndr-spacing: $(FINAL_DIR)/final.def
	python3 scripts/ndr_spacing.py $(FINAL_DIR)/final.def reset_tree --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef

flow-check: $(BUILD_DIR)/14_metal_fill.odb
	scripts/flow_check.sh $(BUILD_DIR)/14_metal_fill.odb

# release 1.2's placed and routed design. the early run judges the placed DEF under release 1.2's
# configuration.
early-1.2: sources-1.2
	$(MAKE) place $(r12_make)
	signoff run signoff/dseq_1_2.toml --early $(R12_DIR)/place.def -j $(THREADS) --out build/signoff/dseq_1_2.early

check-1.2: sources-1.2
	$(MAKE) check $(r12_make)

flow-check-1.2: sources-1.2
	$(MAKE) flow-check $(r12_make)

ndr-spacing-1.2: sources-1.2
	$(MAKE) ndr-spacing $(r12_make)

# simulation and the project's own checks
CHECKS_DIR := $(FINAL_DIR)/checks
model-test:
	python3 model/test_model.py

# the acquisition sequence of the specification and the reference model's own run, on seeds 1 to 1300 of the
# model's channel generator
acquisition-sweep:
	mkdir -p $(BUILD_DIR)/checks
	python3 scripts/acquisition_sweep.py --jobs $(THREADS) > $(BUILD_DIR)/checks/acquisition_sweep.txt
	cat $(BUILD_DIR)/checks/acquisition_sweep.txt

model-test-1.1: $(ECO_SOURCES)/applied
	python3 $(ECO_SOURCES)/model/test_model.py

bench:
	signoff run signoff/dseq.toml --only lock,design,bench -j $(THREADS) --out build/signoff/dseq.bench

# the checks of the sources read those of SOURCES, the released ones unless a later release names its copy
SOURCES ?=
sources_env = $(if $(SOURCES),DSEQ_SOURCES=$(SOURCES))

sim-lanes4:
	$(sources_env) scripts/sim_lanes4.sh $(CHECKS_DIR)/lanes4

sum-wrap:
	$(sources_env) scripts/sum_wrap_sim.sh --work $(CHECKS_DIR)/sum_wrap

lanes-refused:
	$(sources_env) scripts/lanes_refused.sh --work $(CHECKS_DIR)/lanes_refused

reset-x:
	$(sources_env) scripts/reset_x_check.sh --work $(CHECKS_DIR)/reset_x

# the routed parasitics of the final database, the nominal extraction standing in at the typical corner.
# ARRIVAL_REFERENCE holds the mean arrivals to keep to, those of the release that the chip was built for.
# a miss of that reference that signoff/pending lists under ARRIVAL_PENDING_KEY stays open and passes.
ARRIVAL_REFERENCE ?=
ARRIVAL_PENDING_KEY ?=
insertion-delay: $(FINAL_DIR)/$(FINAL_DB).odb
	ln -sf final.spef $(FINAL_DIR)/final_typ.spef
	scripts/insertion_delay.sh --work $(CHECKS_DIR)/insertion_delay --spef $(FINAL_DIR)/final_CORNER.spef \
		$(if $(ARRIVAL_REFERENCE),--reference $(ARRIVAL_REFERENCE) )$(if $(ARRIVAL_PENDING_KEY),--pending-key \
		$(ARRIVAL_PENDING_KEY) )$(FINAL_DIR)/$(FINAL_DB).odb

# the reset ports followed forward through every asynchronous clear to the data inputs that they reach, on
# the synthesized netlist in functional mode. no register so reached, nor one cleared at once, may feed the
# other clock domain.
inputs_reset_reach = $(FINAL_DIR)/synth/synth.v scripts/reset_reach.tcl flow/settings.tcl constraints/func.sdc \
	$(SRAM_LIBS)
reset-reach: $(CHECKS_DIR)/reset_reach.pass

$(CHECKS_DIR)/reset_reach.pass: $(FINAL_DIR)/stamps/reset_reach.sha256
	@rm -f $@
	$(call run,RESET_REACH_NETLIST=$(FINAL_DIR)/synth/synth.v RESET_REACH_REPORT=$(CHECKS_DIR)/reset_reach.txt \
		$(call layout_stage,scripts/reset_reach.tcl),reset_reach,$(FINAL_DIR))
	@touch $@

# the chains are stitched in release 1.0's build, and an ECO keeps them
scan-shift: $(FINAL_DIR)/$(FINAL_DB).odb
	scripts/scan_shift_sim.sh --work $(CHECKS_DIR)/scan_shift --chains $(BUILD_DIR)/reports/scan_chains.txt \
		$(FINAL_DIR)/$(FINAL_DB).odb

# the macro from its LEF and Liberty models between stand-ins of its neighbours, against the flat reading
# of the routed layout. the neighbours' registers are clocked at the mean arrival of the macro's, from the
# insertion delay check (dseq integration notes, section Clocks); INTEGRATION_CLOCK=pins clocks them at the
# macro's clock pins instead.
INTEGRATION_CLOCK ?= mean
integration_inputs = $(addprefix $(views_dir)/,dseq.lef dseq_slow.lib dseq_fast.lib) $(FINAL_DIR)/final.def
integration-check: $(integration_inputs) insertion-delay
	scripts/integration_check.sh --work $(CHECKS_DIR)/integration --views $(views_dir) --def $(FINAL_DIR)/final.def \
		--spef $(FINAL_DIR)/final_CORNER.spef --clock $(INTEGRATION_CLOCK) --latency $(CHECKS_DIR)/insertion_delay

own-checks: reset-x insertion-delay scan-shift integration-check sim-lanes4 sum-wrap lanes-refused check antenna-check \
	ndr-spacing

# release 1.2 against release 1.1, which the chip was built for
# its pins and outline equal release 1.1's committed LEF, in its own LEF view and in its routed DEF
R11_LEF := views/release-1.1/dseq.lef
pins-1.2: views-1.2
	python3 scripts/pins_compare.py $(R11_LEF) $(R12_DIR)/views/14_metal_fill/dseq.lef

pins-routed-1.2: route-1.2
	python3 scripts/pins_compare.py $(R11_LEF) $(R12_DIR)/final.def

# every port in every cycle of every bench run, on release 1.2's RTL against release 1.1's with the two
# patches of release 1.2 that change the AXI slave's timing and the reads of STATUS and DROPS
R12_TIMING_PATCHES := $(R12_AXI_MEND) eco/release-1.2/07-clk-side-crossing-resets.patch
R12_TRACE_REFERENCE := $(R12_DIR)/checks/port_trace_reference
port-trace-1.2: sources-1.1 sources-1.2
	mkdir -p $(R12_DIR)/checks
	scripts/eco_sources.sh $(R12_TRACE_REFERENCE) $(ECO_PATCHES) $(R12_TIMING_PATCHES) > $(R12_TRACE_REFERENCE).log
	scripts/port_trace.sh --work $(R12_DIR)/checks/port_trace --reference $(R12_TRACE_REFERENCE) \
		--design $(R12_SOURCES) --runs-from design_1_2.json

# mean clock arrivals at each corner within 50 ps of release 1.1's, whose figures stand in a committed
# reference that insertion-reference-1.1 writes from release 1.1's final database
R11_ARRIVALS := tests/cases/insertion_delay_1_1.txt
insertion-delay-1.2: sources-1.2
	$(MAKE) insertion-delay $(r12_make) ARRIVAL_REFERENCE=$(R11_ARRIVALS) ARRIVAL_PENDING_KEY=arrival_1_2

insertion-reference-1.1: $(ECO_DIR)/eco.odb
	ln -sf final.spef $(ECO_DIR)/final_typ.spef
	scripts/insertion_delay.sh --work $(ECO_DIR)/checks/insertion_reference --spef $(ECO_DIR)/final_CORNER.spef \
		$(ECO_DIR)/eco.odb
	python3 scripts/clock_arrival_compare.py --write $(R11_ARRIVALS) --by "make insertion-reference-1.1" \
		$(ECO_DIR)/checks/insertion_reference

reset-reach-1.2: sources-1.2
	$(MAKE) reset-reach $(r12_make)

# release 1.0's own checks on release 1.2's layout and copy, then those against release 1.1
own-checks-1.2: sources-1.1 sources-1.2
	$(MAKE) own-checks $(r12_make) SOURCES=$(R12_SOURCES) ARRIVAL_REFERENCE=$(R11_ARRIVALS) \
		ARRIVAL_PENDING_KEY=arrival_1_2
	$(MAKE) pins-1.2 pins-routed-1.2 port-trace-1.2 reset-reach-1.2

# release 1.2's bench on a copy without the AXI slave's mend fails test=axi_reset, on the phases of a
# write that the port refused as axi_rst_n fell
axi-reset-unmended-1.2:
	mkdir -p $(R12_FAULTS)
	scripts/eco_sources.sh $(R12_FAULTS)/unmended $(ECO_PATCHES) $(filter-out $(R12_AXI_MEND),$(R12_PATCHES)) \
		> $(R12_FAULTS)/unmended.log
	scripts/bench_run.sh --sources $(R12_FAULTS)/unmended --work $(R12_FAULTS)/axi_reset +test=axi_reset +seed=6; \
		test $$? -eq 1

# each own check fails on its deliberate bad input
faults: $(BUILD_DIR)/8_place.odb $(views_dir)/dseq.lef $(views_dir)/dseq.gds $(BUILD_DIR)/final.def $(integration_inputs) \
	insertion-delay
	scripts/reset_x_check.sh --work $(CHECKS_DIR)/reset_x_fault --rtl-patch tests/faults/reset_x_output_count.patch; \
		test $$? -eq 1
	scripts/insertion_delay.sh --work $(CHECKS_DIR)/insertion_delay_fault $(BUILD_DIR)/8_place.odb; test $$? -eq 1
	scripts/scan_shift_sim.sh --work $(CHECKS_DIR)/scan_shift_fault --edit tests/faults/scan_chain_cut.tcl \
		$(BUILD_DIR)/8_place.odb; test $$? -eq 1
	scripts/sum_wrap_sim.sh --work $(CHECKS_DIR)/sum_wrap_fault --rtl-patch tests/faults/sum_wrap_saturate.patch; \
		test $$? -eq 1
	scripts/lanes_refused.sh --work $(CHECKS_DIR)/lanes_refused_fault --values 4; test $$? -eq 1
	mkdir -p $(CHECKS_DIR)/views_fault
	sed '/^  PIN fec_ready$$/,/^  END fec_ready$$/d' $(views_dir)/dseq.lef > $(CHECKS_DIR)/views_fault/pin_removed.lef
	python3 scripts/check_pin_antenna.py --lef $(CHECKS_DIR)/views_fault/pin_removed.lef --def $(BUILD_DIR)/final.def \
		$(GDS_LEFS); test $$? -eq 1
	sed '/^  PIN smp_valid$$/,/^  END smp_valid$$/ s/ANTENNAGATEAREA [0-9.]*/ANTENNAGATEAREA 0.0100/' $(views_dir)/dseq.lef \
		> $(CHECKS_DIR)/views_fault/wrong_gate.lef
	python3 scripts/check_pin_antenna.py --lef $(CHECKS_DIR)/views_fault/wrong_gate.lef --def $(BUILD_DIR)/final.def \
		$(GDS_LEFS); test $$? -eq 1
	sed 's/^  SIZE [0-9.]* BY/  SIZE 2500.00 BY/' $(views_dir)/dseq.lef > $(CHECKS_DIR)/views_fault/wrong_size.lef
	python3 scripts/read_back_gds.py $(views_dir)/dseq.gds $(CHECKS_DIR)/views_fault/wrong_size.lef; test $$? -eq 1
	mkdir -p $(CHECKS_DIR)/views_fault/pin_moved
	sed '/^  PIN axi_clk$$/,/^  END axi_clk$$/ s/RECT  \([0-9.]*\) \([0-9.]*\) \([0-9.]*\)/RECT  1\1 \2 1\3/' \
		$(views_dir)/dseq.lef > $(CHECKS_DIR)/views_fault/pin_moved/dseq.lef
	READ_BACK_VIEWS=$(CHECKS_DIR)/views_fault/pin_moved READ_BACK_DEF=$(BUILD_DIR)/final.def \
		openroad -no_init -no_splash -exit scripts/read_back_lef.tcl; test $$? -eq 1
	scripts/integration_check.sh --work $(CHECKS_DIR)/integration_fault --views $(views_dir) --clock mean \
		--latency $(CHECKS_DIR)/insertion_delay --edit tests/faults/integration_setup_longer.py; test $$? -eq 1
	python3 scripts/ndr_spacing.py $(BUILD_DIR)/final.def reset_tree \
		--lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
		--also 'u_core.u_tile\[3\].u_lane_1.u_term._0355_'; test $$? -eq 1
	mkdir -p $(CHECKS_DIR)/eco_fault
	sed '0,/^@@ -\([0-9]*\),/s//@@ -1\1,/' $(firstword $(ECO_PATCHES)) > $(CHECKS_DIR)/eco_fault/offset.patch
	! cmp -s $(firstword $(ECO_PATCHES)) $(CHECKS_DIR)/eco_fault/offset.patch
	scripts/eco_sources.sh $(CHECKS_DIR)/eco_fault/src $(CHECKS_DIR)/eco_fault/offset.patch $(wordlist 2,99,$(ECO_PATCHES)); \
		test $$? -eq 1
	$(MAKE) faults-1.2

# the checks against release 1.1 on their bad inputs: a LEF with clk two tracks along, an output that reads
# zero while fec_valid is low, and release 1.1's own clock arrivals against a reference 0.1 ns later
R12_FAULTS := $(R12_DIR)/checks/faults
faults-1.2: sources-1.1 sources-1.2 $(ECO_DIR)/eco.odb axi-reset-unmended-1.2
	mkdir -p $(R12_FAULTS)
	sed '/^  PIN clk$$/,/^  END clk$$/ s/RECT  1281.5 0 1281.7 0.72/RECT  1282.46 0 1282.66 0.72/' $(R11_LEF) \
		> $(R12_FAULTS)/pin_moved.lef
	! cmp -s $(R11_LEF) $(R12_FAULTS)/pin_moved.lef
	python3 scripts/pins_compare.py $(R11_LEF) $(R12_FAULTS)/pin_moved.lef; test $$? -eq 1
	scripts/port_trace.sh --work $(R12_FAULTS)/port_trace --reference $(ECO_SOURCES) --design $(R12_SOURCES) \
		--runs-from design_1_2.json --rtl-patch tests/faults/port_trace_idle_decision.patch; test $$? -eq 1
	rm -rf $(R12_FAULTS)/reset_reach
	mkdir -p $(R12_FAULTS)/reset_reach/synth
	cp -r $(R12_SOURCES)/rtl $(R12_FAULTS)/reset_reach/rtl
	patch -s -p1 -d $(R12_FAULTS)/reset_reach < tests/faults/reset_reach_take_payload.patch
	BUILD_DIR=$(R12_DIR) $(call synthesize,$(R12_FAULTS)/reset_reach/synth,$(addprefix $(R12_FAULTS)/reset_reach/,$(RTL))) \
		> $(R12_FAULTS)/reset_reach/synth.log
	BUILD_DIR=$(R12_DIR) RESET_REACH_NETLIST=$(R12_FAULTS)/reset_reach/synth/synth.v \
		RESET_REACH_REPORT=$(R12_FAULTS)/reset_reach/reset_reach.txt $(call layout_stage,scripts/reset_reach.tcl); \
		test $$? -eq 1
	awk '/^#/ {print; next} {printf "%s %s %.3f\n", $$1, $$2, $$3 + 0.1}' $(R11_ARRIVALS) > $(R12_FAULTS)/arrivals_later.txt
	ln -sf final.spef $(ECO_DIR)/final_typ.spef
	scripts/insertion_delay.sh --work $(R12_FAULTS)/insertion_delay --spef $(ECO_DIR)/final_CORNER.spef \
		--reference $(R12_FAULTS)/arrivals_later.txt $(ECO_DIR)/eco.odb; test $$? -eq 1

# continuous integration: functional checks, the flow through detailed routing, and the checks on its result
ci:
	scripts/ci.sh

# the whole sign-off from a clean build
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from the run
SIGNOFF_FLAGS ?=
signoff: all views equiv
	signoff run signoff/dseq.toml $(SIGNOFF_FLAGS) -j $(THREADS) --out build/signoff/dseq
	$(MAKE) -j 2 density-signoff own-checks

# the release bars: the same checks, with nothing left open
release: all views equiv
	signoff run signoff/dseq.toml --release $(SIGNOFF_FLAGS) -j $(THREADS) --out build/signoff/dseq.release
	$(MAKE) -j 2 density-signoff own-checks

# the kit's density deck on the final layout, run by sign-off with its own configuration, since the
# release configuration leaves the deck out for the chip's TopMetal2 rule (signoff/pending). make
# signoff and make release run it.
density-signoff: $(BUILD_DIR)/final.gds
	signoff run signoff/dseq_density.toml --only drc -j $(THREADS) --out build/signoff/dseq_density

# the kit's extra DRC rules, which a release of this size leaves out. they run for hours on one core
# and need the machine's memory to themselves.
extra-rules: $(BUILD_DIR)/final.gds
	@mkdir -p build/signoff
	sed 's/^extra_rules = false$$/extra_rules = true/' signoff/dseq.toml > build/signoff/dseq_extra.toml
	grep -q '^extra_rules = true$$' build/signoff/dseq_extra.toml
	signoff run build/signoff/dseq_extra.toml --only drc -j $(THREADS) --out build/signoff/dseq_extra

# release 1.1, judged as release 1.0 is, on the ECO's build
equiv-1.1: $(ECO_DIR)/equiv/synth/pass $(ECO_DIR)/equiv/eco/pass

own-checks-1.1: sources-1.1
	$(MAKE) own-checks FINAL_DIR=$(ECO_DIR) FINAL_DB=eco SOURCES=$(ECO_SOURCES)

reset-reach-1.1: sources-1.1
	$(MAKE) reset-reach FINAL_DIR=$(ECO_DIR)

signoff-1.1: eco-1.1 views-1.1 equiv-1.1
	signoff run signoff/dseq_1_1.toml $(SIGNOFF_FLAGS) -j $(THREADS) --out build/signoff/dseq_1_1
	$(MAKE) -j 2 density-signoff-1.1 own-checks-1.1

release-1.1: eco-1.1 views-1.1 equiv-1.1
	signoff run signoff/dseq_1_1.toml --release $(SIGNOFF_FLAGS) -j $(THREADS) --out build/signoff/dseq_1_1.release
	$(MAKE) -j 2 density-signoff-1.1 own-checks-1.1

# the kit's extra DRC rules on release 1.1's GDS, alone on the machine, as extra-rules does for release 1.0
extra-rules-1.1: $(ECO_DIR)/final.gds
	@mkdir -p build/signoff
	sed 's/^extra_rules = false$$/extra_rules = true/' signoff/dseq_1_1.toml > build/signoff/dseq_1_1_extra.toml
	grep -q '^extra_rules = true$$' build/signoff/dseq_1_1_extra.toml
	signoff run build/signoff/dseq_1_1_extra.toml --only drc -j $(THREADS) --out build/signoff/dseq_1_1_extra

density-signoff-1.1: $(ECO_DIR)/final.gds
	signoff run signoff/dseq_1_1_density.toml --only drc -j $(THREADS) --out build/signoff/dseq_1_1_density

# release 1.2, a layout of its own, judged as release 1.0 is. the layout, views and proofs are made in one
# make of release 1.2's folder, since two side by side would build the same stages.
signoff-1.2: sources-1.2
	$(MAKE) all views equiv $(r12_make)
	signoff run signoff/dseq_1_2.toml $(SIGNOFF_FLAGS) -j $(THREADS) --out build/signoff/dseq_1_2
	$(MAKE) -j 2 density-signoff-1.2 own-checks-1.2

release-1.2: sources-1.2
	$(MAKE) all views equiv $(r12_make)
	signoff run signoff/dseq_1_2.toml --release $(SIGNOFF_FLAGS) -j $(THREADS) --out build/signoff/dseq_1_2.release
	$(MAKE) -j 2 density-signoff-1.2 own-checks-1.2

density-signoff-1.2: gds-1.2
	signoff run signoff/dseq_1_2_density.toml --only drc -j $(THREADS) --out build/signoff/dseq_1_2_density

clean:
	rm -rf $(BUILD_DIR) $(ECO_DIR) $(R12_DIR) build/signoff

# ============================================================================
# rules.mk : metal-only change of a routed top
# ============================================================================

# A change names its patch folder (rtl.patch, tb.patch, patch.txt and the
# patched design.json) and the final layout that it starts from, with the
# netlist, abstract and spare plan written beside it:
#   make eco ECO_PATCHES=eco/NAME ECO_BASE_FINAL=path/to/final
# Release 1.3's change (eco/result_held on release 1.2's top) is built from
# its own commit, since its patch is part of rtl/ and tb/ from release 1.4 on.
ECO_PATCHES    ?=
ECO_BASE_FINAL ?= $(TOP_FINAL)
ECO_BASE_PLAN  ?= $(TOP_SPARE_PLAN)

ECO_GOALS := $(filter eco eco-%,$(MAKECMDGOALS))
ifneq ($(ECO_GOALS),)
ifeq ($(ECO_PATCHES),)
$(error $(firstword $(ECO_GOALS)): name the change's patch folder as ECO_PATCHES)
endif
endif

ECO_BUILD   := $(BUILD)/isobar_dpa_eco
ECO_SRC     := $(ECO_BUILD)/src

# ----------------------------------------------------------------------------
# Patched copies of the RTL and the testbench
# ----------------------------------------------------------------------------

# Every RTL and bench file is copied, so that the tile's copies stay equal
# to rtl/ and the patched design reads one folder
ECO_SOURCES := $(wildcard rtl/*.sv) $(wildcard tb/*.sv tb/*.py tb/vectors/* tb/models/*)
ECO_PATCH_FILES := $(ECO_PATCHES)/rtl.patch $(wildcard $(ECO_PATCHES)/tb.patch)

.PHONY: eco-sources
eco-sources: $(ECO_SRC)/patched.txt

$(ECO_SRC)/patched.txt: $(ECO_SOURCES) $(ECO_PATCH_FILES)
	rm -rf $(ECO_SRC) $(ECO_SRC).part
	@mkdir -p $(ECO_SRC).part
	cp -r rtl tb $(ECO_SRC).part/
	$(foreach patch,$(ECO_PATCH_FILES),patch -p1 -s --no-backup-if-mismatch -d $(ECO_SRC).part -i $(ROOT)/$(patch) &&) true
	@# The tile's sources must stay as they are, since the tile is not changed
	$(foreach file,$(TILE_RTL),cmp -s $(file) $(ECO_SRC).part/$(file) || \
		{ echo "eco-sources: the patch changes the tile's $(file)"; exit 1; };)
	cd $(ECO_SRC).part && sha256sum rtl/*.sv tb/*.sv > patched.txt
	mv $(ECO_SRC).part $(ECO_SRC)

# ----------------------------------------------------------------------------
# Synthesis of the patched top, for equivalence only
# ----------------------------------------------------------------------------

ECO_RTL     := $(TOP_RTL:rtl/%=$(ECO_SRC)/rtl/%)
ECO_NETLIST := $(ECO_BUILD)/synth/isobar_dpa.v

.PHONY: eco-synth
eco-synth: $(ECO_NETLIST)

$(ECO_RTL): $(ECO_SRC)/patched.txt ;

$(ECO_NETLIST): $(ECO_SRC)/patched.txt constraints/isobar_dpa.func.sdc tools/synth.tcl $(TOP_LIBERTY) $(TOP_TILE_LIB)
	@mkdir -p $(@D)
	$(call synthesize,isobar_dpa,$(ECO_RTL),constraints/isobar_dpa.func.sdc,$@.part,$(TOP_LIBERTY) $(TOP_TILE_LIB),$(@D)) \
		> $(@D)/synth.log 2>&1
	mv $@.part $@

# ----------------------------------------------------------------------------
# The ECO on the start layout
# ----------------------------------------------------------------------------

ECO_FLOW     := flow/isobar_dpa_eco
ECO_BASE_DEF := $(ECO_BASE_FINAL)/isobar_dpa.def
ECO_SCRIPTS  := $(ECO_FLOW)/setup.tcl $(TOP_SCRIPTS) $(TOP_FLOW)/setup.tcl
ECO_TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
ECO_LEFS     := $(foreach vt,L SL R,--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) --lef $(TOP_TILE_LEF)
ECO_FINAL    := $(ECO_BUILD)/final

ECO_LAYOUT_ENV = $(subst TOP_BUILD=$(TOP_BUILD),TOP_BUILD=$(ECO_BUILD),$(TOP_LAYOUT_ENV)) \
	ECO_BUILD=$(ECO_BUILD) ECO_BASE_DEF=$(ECO_BASE_DEF) ECO_EDITS=$(ECO_BUILD)/7_map.edits

.PHONY: eco eco-map eco-route eco-final eco-gds eco-views

eco: eco-synth eco-final eco-gds eco-views eco-paths $(ECO_BUILD)/reports/spares.used.txt \
	$(ECO_BUILD)/reports/spares.plan.txt

# Patch netlist onto spares, clock leaves and chains
eco-map: $(ECO_BUILD)/7_map.edits

$(ECO_BUILD)/7_map.edits: $(ECO_BASE_DEF) $(ECO_PATCHES)/patch.txt scripts/eco_map.py $(ECO_BASE_PLAN) $(TOP_LIBERTY) \
		$(TOP_TILE_LEF)
	@mkdir -p $(ECO_BUILD)/reports
	python3 scripts/eco_map.py --netlist $(ECO_BASE_FINAL)/isobar_dpa.v --def $(ECO_BASE_DEF) --plan $(ECO_BASE_PLAN) \
		$(foreach lib,$(TOP_LIBERTY),--liberty $(lib)) --patch $(ECO_PATCHES)/patch.txt --tile-lef $(TOP_TILE_LEF) \
		--edits $@.part --report $(ECO_BUILD)/reports/7_map.rpt > $(ECO_BUILD)/map.log
	mv $@.part $@

# Pin moves on the start layout
$(ECO_BUILD)/7_edit.def: $(ECO_BUILD)/7_map.edits $(ECO_FLOW)/edit.tcl $(ECO_SCRIPTS)
	$(ECO_LAYOUT_ENV) $(call layout,$(ECO_FLOW)/edit.tcl,$(ECO_BUILD)/edit.log)

# Route session: every existing net held, taps and new nets routed
ECO_HELD := $(ECO_BUILD)/7_held
$(ECO_HELD).def: $(ECO_BUILD)/7_edit.def scripts/eco_wiring.py
	python3 scripts/eco_wiring.py hold --def $< --base-def $(ECO_BASE_DEF) --changes $(ECO_BUILD)/7_edit.nets \
		--tech-lef $(ECO_TECH_LEF) $(ECO_LEFS) --output $@.part --report $(ECO_BUILD)/reports/7_held.rpt \
		--fresh $(ECO_HELD).fresh --taps $(ECO_HELD).taps --kept $(ECO_HELD).kept --block $(ECO_HELD).block
	mv $@.part $@

$(ECO_BUILD)/7_routed.def: $(ECO_HELD).def $(ECO_FLOW)/route.tcl $(ECO_SCRIPTS)
	$(ECO_LAYOUT_ENV) $(call layout,$(ECO_FLOW)/route.tcl,$(ECO_BUILD)/route.log)

# The routed connections into the edited layout, held layers checked
$(ECO_BUILD)/7_spliced.def: $(ECO_BUILD)/7_routed.def scripts/eco_wiring.py
	python3 scripts/eco_wiring.py splice --def $(ECO_BUILD)/7_edit.def --routed $< --base-def $(ECO_BASE_DEF) \
		--changes $(ECO_BUILD)/7_edit.nets --tech-lef $(ECO_TECH_LEF) --held-layers "M5 M6 M7 M8 M9" \
		--taps $(ECO_HELD).taps --kept $(ECO_HELD).kept --output $@.part --report $(ECO_BUILD)/reports/7_splice.rpt \
		--windows $(ECO_BUILD)/reports/7_splice.windows
	mv $@.part $@

eco-route: $(ECO_BUILD)/7_spliced.def

# Router check, final layout, netlist and chains. The abstract is the
# start's, since pins, outline and the blocked layers are kept.
eco-final: $(ECO_FINAL)/isobar_dpa.def

$(ECO_FINAL)/isobar_dpa.def: $(ECO_BUILD)/7_spliced.def $(ECO_FLOW)/final.tcl $(ECO_SCRIPTS) $(TOP_TILE_SCAN) \
		$(TOP_CORNER_LIBERTY) $(ECO_BASE_FINAL)/isobar_dpa.lef
	@mkdir -p $(@D)
	$(ECO_LAYOUT_ENV) $(call layout,$(ECO_FLOW)/final.tcl,$(ECO_BUILD)/final.log)
	cp $(ECO_BASE_FINAL)/isobar_dpa.lef $(ECO_FINAL)/isobar_dpa.lef

# Files that the final stage writes beside its DEF
$(ECO_FINAL)/isobar_dpa.v $(ECO_FINAL)/isobar_dpa.odb $(ECO_FINAL)/isobar_dpa.scan \
	$(ECO_FINAL)/isobar_dpa.lef: $(ECO_FINAL)/isobar_dpa.def ;

eco-gds: $(ECO_FINAL)/isobar_dpa.gds

$(ECO_FINAL)/isobar_dpa.gds: $(ECO_FINAL)/isobar_dpa.def $(TOP_FLOW)/gds.py $(TOP_TILE_GDS) $(TOP_TILE_LEF)
	$(PYTHON_EXE) $(TOP_FLOW)/gds.py --def $< $(TOP_GDS_INPUTS) --top isobar_dpa --output $@.part \
		> $(ECO_BUILD)/gds.log 2>&1 || { tail -5 $(ECO_BUILD)/gds.log; exit 1; }
	mv $@.part $@

# Timing views of the changed top, one corner a session
ECO_VIEW_LIBS := $(foreach corner,SS TT FF,$(ECO_BUILD)/views/isobar_dpa_$(corner).lib)

eco-views: $(ECO_VIEW_LIBS)

$(ECO_BUILD)/views/isobar_dpa_%.lib: $(ECO_FINAL)/isobar_dpa.def $(TOP_FLOW)/views.tcl $(TOP_VIEW_SDC) $(TOP_SCRIPTS) \
		$(TOP_SLOW_LIBERTY) $(TOP_TYPICAL_LIBERTY) $(TOP_FAST_LIBERTY)
	@mkdir -p $(@D)
	TOP_VIEW_CORNER=$* TOP_VIEW_SDC=$(TOP_VIEW_SDC) $(ECO_LAYOUT_ENV) \
		$(call layout,$(TOP_FLOW)/views.tcl,$(ECO_BUILD)/views_$*.log)

# The start's spare plan, which the changed top's checks read
$(ECO_BUILD)/reports/spares.plan.txt: $(ECO_BASE_PLAN)
	@mkdir -p $(@D)
	cp $< $@.part
	mv $@.part $@

# The spares that the patch uses, with their roles and nets
$(ECO_BUILD)/reports/spares.used.txt: $(ECO_FINAL)/isobar_dpa.def $(ECO_BUILD)/7_map.edits scripts/eco_map.py
	python3 scripts/eco_map.py used --edits $(ECO_BUILD)/7_map.edits --def $< --plan $(ECO_BASE_PLAN) --output $@.part
	mv $@.part $@

# Slack of every path through a pin that the patch connects, each corner and
# mode in a session of its own
ECO_PATH_REPORTS := $(foreach mode,func shift,$(foreach corner,SS FF,$(ECO_BUILD)/reports/8_paths_$(mode)_$(corner).rpt))

.PHONY: eco-paths
eco-paths: $(ECO_PATH_REPORTS)

$(ECO_BUILD)/reports/8_paths_%.rpt: $(ECO_FINAL)/isobar_dpa.def $(ECO_FLOW)/paths.tcl $(ECO_SCRIPTS) $(TOP_CORNER_LIBERTY)
	ECO_MODE=$(word 1,$(subst _, ,$*)) ECO_CORNER=$(word 2,$(subst _, ,$*)) $(ECO_LAYOUT_ENV) \
		$(call layout,$(ECO_FLOW)/paths.tcl,$(ECO_BUILD)/paths_$*.log)

# ----------------------------------------------------------------------------
# Equivalence of the changed layout's netlist with the patched RTL
# ----------------------------------------------------------------------------

# The used spare flops take their registers' names in a copy of the
# netlist, since the proof pairs registers by name
ECO_EQUIV_NETLIST := $(ECO_BUILD)/equiv_names/isobar_dpa.v

$(ECO_EQUIV_NETLIST): $(ECO_FINAL)/isobar_dpa.def $(ECO_NETLIST) $(ECO_PATCHES)/patch.txt scripts/eco_map.py
	@mkdir -p $(@D)
	python3 scripts/eco_map.py rename --edits $(ECO_BUILD)/7_map.edits --patch $(ECO_PATCHES)/patch.txt \
		--netlist $(ECO_FINAL)/isobar_dpa.v --synthesis $(ECO_NETLIST) --output $@.part
	mv $@.part $@

.PHONY: eco-layout-equiv
eco-layout-equiv: $(ECO_EQUIV_NETLIST)
	$(call prove_layout,isobar_dpa,$(ECO_RTL),$(ECO_EQUIV_NETLIST),$(ECO_BUILD)/synth/hints,$(TOP_LIBERTY) $(TOP_TILE_LIB),clk --clock axi_clk,$(ECO_BUILD)/layout_equiv,scan_en: 0,scan_out)

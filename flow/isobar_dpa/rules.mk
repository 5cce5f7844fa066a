# ============================================================================
# rules.mk : top-level flow targets
# ============================================================================

TOP_BUILD := $(BUILD)/isobar_dpa
TOP_FLOW  := flow/isobar_dpa

# The tiles are a hardened block: only the top's own modules are built here
TOP_RTL := \
	rtl/dpa_pkg.sv \
	rtl/dpa_clock_gate.sv \
	rtl/dpa_operand_fifo.sv \
	rtl/dpa_sequencer.sv \
	rtl/dpa_drain.sv \
	rtl/dpa_run_control.sv \
	rtl/dpa_axi_regs.sv \
	rtl/isobar_dpa.sv

# The tile's abstract is written with its final layout
$(BUILD)/dpa_tile/views/dpa_tile.lef: $(BUILD)/dpa_tile/final/dpa_tile.def ;

# The top is built on one copy of the tile's abstract, views and GDS, so
# that a tile rebuilt meanwhile never mixes into a half-built top. A copy is
# taken where it is missing, keeping the tile's times, and top-tile-views
# takes all of them afresh.
TOP_TILE        := $(TOP_BUILD)/tile
TOP_TILE_FILES  := views/dpa_tile.lef final/dpa_tile.gds final/dpa_tile.scan
TOP_TILE_VIEWS  := views/dpa_tile_SS.lib views/dpa_tile_TT.lib views/dpa_tile_FF.lib

define top_tile_copy
$(TOP_TILE)/$(notdir $(1)): $(if $(wildcard $(BUILD)/dpa_tile/$(1)),,$(BUILD)/dpa_tile/$(1))
	@mkdir -p $$(@D)
	cp -p $(BUILD)/dpa_tile/$(1) $$@.part
	mv $$@.part $$@
endef
$(foreach file,$(TOP_TILE_FILES),$(eval $(call top_tile_copy,$(file))))

# The tile is signed off on a minimum input delay on a_data, b_data and ctl,
# which the top must keep. Its own views ask only what its layout needs, so
# the top's copies carry the budget as the hold of these pins, for the top's
# repair and its sign-off alike (specification, section 11.2).
TOP_TILE_BUDGET_SDC := constraints/dpa_tile.func.sdc constraints/dpa_tile.shift.sdc \
	constraints/isobar_dpa.func.sdc constraints/isobar_dpa.shift.sdc

define top_tile_view
$(TOP_TILE)/dpa_tile_$(1).lib: $(if $(wildcard $(BUILD)/dpa_tile/views/dpa_tile_$(1).lib),,$(BUILD)/dpa_tile/views/dpa_tile_$(1).lib) \
		scripts/tile_view_budget.py $(TOP_TILE_BUDGET_SDC)
	@mkdir -p $$(@D)
	python3 scripts/tile_view_budget.py --view $(BUILD)/dpa_tile/views/dpa_tile_$(1).lib --corner $(1) \
		--insertion $(BUILD)/dpa_tile/reports/views_$(1).clock.rpt \
		$(foreach sdc,$(filter constraints/dpa_tile.%,$(TOP_TILE_BUDGET_SDC)),--tile-sdc $(sdc)) \
		$(foreach sdc,$(filter constraints/isobar_dpa.%,$(TOP_TILE_BUDGET_SDC)),--top-sdc $(sdc)) \
		--output $$@.part
	mv $$@.part $$@
endef
$(foreach corner,SS TT FF,$(eval $(call top_tile_view,$(corner))))

.PHONY: top-tile-views
top-tile-views:
	rm -f $(addprefix $(TOP_TILE)/,$(notdir $(TOP_TILE_FILES) $(TOP_TILE_VIEWS)))
	$(MAKE) $(addprefix $(TOP_TILE)/,$(notdir $(TOP_TILE_FILES) $(TOP_TILE_VIEWS)))

TOP_TILE_LEF := $(TOP_TILE)/dpa_tile.lef
TOP_TILE_LIB := $(TOP_TILE)/dpa_tile_SS.lib
TOP_TILE_GDS := $(TOP_TILE)/dpa_tile.gds
TOP_TILE_SCAN := $(TOP_TILE)/dpa_tile.scan

TOP_VT      ?= LVT
TOP_LIBERTY := $(call kit_liberty,$(TOP_VT))
TOP_NETLIST := $(TOP_BUILD)/synth/isobar_dpa.v
TOP_SDC     := constraints/isobar_dpa.func.sdc constraints/isobar_dpa.shift.sdc

# From the clock tree on, repair and reports time the slow and the fast
# corner together, each with the tile's view of that corner
TOP_SLOW_LIBERTY    := $(call kit_liberty_at,$(TOP_VT),SS) $(TOP_TILE)/dpa_tile_SS.lib
TOP_FAST_LIBERTY    := $(call kit_liberty_at,$(TOP_VT),FF) $(TOP_TILE)/dpa_tile_FF.lib
TOP_TYPICAL_LIBERTY := $(call kit_liberty_at,$(TOP_VT),TT) $(TOP_TILE)/dpa_tile_TT.lib
TOP_CORNER_LIBERTY  := $(TOP_SLOW_LIBERTY) $(TOP_FAST_LIBERTY)

# Environment of the layout scripts
TOP_LAYOUT_ENV = TOP_BUILD=$(TOP_BUILD) TOP_NETLIST=$(TOP_NETLIST) \
	TOP_LIBERTY='$(TOP_LIBERTY)' TOP_TILE_LEF=$(TOP_TILE_LEF) \
	TOP_TILE_LIB=$(TOP_TILE_LIB) PLATFORM_DIR=$(PLATFORM_DIR) \
	TOP_SLOW_LIBERTY='$(TOP_SLOW_LIBERTY)' TOP_FAST_LIBERTY='$(TOP_FAST_LIBERTY)' \
	TOP_TYPICAL_LIBERTY='$(TOP_TYPICAL_LIBERTY)' TOP_TILE_SCAN=$(TOP_TILE_SCAN)

TOP_SCRIPTS := $(TOP_FLOW)/setup.tcl $(TOP_FLOW)/pin_hold.tcl $(wildcard flow/lib/*.tcl)

.PHONY: top-synth top-floorplan top-pdn top-place top-clock top-route top-eco top-final top-gds top-views top-early \
	top-spares

# Spare cells of each stage from placement on against the plans that
# placement and the clock tree's repair wrote: a stage that moved, resized,
# removed or connected a spare fails, and its database or DEF is removed. The
# stages before the later clusters are checked against placement's plan, and
# the units of the top only from the tree's repair on.
TOP_SPARE_PLAN       := $(TOP_BUILD)/reports/spares.plan.txt
TOP_SPARE_PLACE_PLAN := $(TOP_BUILD)/reports/spares.place.plan.txt
TOP_SPARE_EARLY_DEFS  = $(foreach stage,3_place 4_1_tree,$(TOP_BUILD)/$(stage).def)
TOP_SPARE_DEFS        = $(foreach stage,4_cts 5_1_groute 5_route 6_eco 6_1_hold,$(TOP_BUILD)/$(stage).def) \
	$(TOP_BUILD)/final/isobar_dpa.def

# $(call top_spares,TARGET,STAGES[,early])
top_spares = python3 scripts/check_spares.py check \
		$(if $(3),--plan $(TOP_SPARE_PLACE_PLAN) --placement-only,--plan $(TOP_SPARE_PLAN)) --design isobar_dpa \
		$(foreach stage,$(2),--def $(TOP_BUILD)/$(stage).def) > $(TOP_BUILD)/reports/$(notdir $(lastword $(2))).spares.rpt || \
	{ grep -v '^PASS' $(TOP_BUILD)/reports/$(notdir $(lastword $(2))).spares.rpt; rm -f $(1); exit 1; }

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

top-synth: $(TOP_NETLIST)

# The tile's view comes last, as the synthesis of a macro
$(TOP_NETLIST): $(TOP_RTL) constraints/isobar_dpa.func.sdc tools/synth.tcl $(TOP_LIBERTY) $(TOP_TILE_LIB)
	@mkdir -p $(@D)
	$(call synthesize,isobar_dpa,$(TOP_RTL),constraints/isobar_dpa.func.sdc,$@.part,$(TOP_LIBERTY) $(TOP_TILE_LIB),$(@D)) \
		> $(@D)/synth.log 2>&1
	mv $@.part $@

# ----------------------------------------------------------------------------
# Floorplan, power grid and placement
# ----------------------------------------------------------------------------

top-floorplan: $(TOP_BUILD)/1_floorplan.odb

$(TOP_BUILD)/1_floorplan.odb: $(TOP_NETLIST) $(TOP_TILE_LEF) $(TOP_FLOW)/floorplan.tcl $(TOP_FLOW)/scan.tcl $(TOP_SCRIPTS) $(TOP_SDC)
	@mkdir -p $(@D)
	$(TOP_LAYOUT_ENV) $(call layout,$(TOP_FLOW)/floorplan.tcl,$(TOP_BUILD)/floorplan.log)

top-pdn: $(TOP_BUILD)/2_pdn.odb

$(TOP_BUILD)/2_pdn.odb: $(TOP_BUILD)/1_floorplan.odb $(TOP_FLOW)/pdn.tcl $(TOP_SCRIPTS)
	$(TOP_LAYOUT_ENV) $(call layout,$(TOP_FLOW)/pdn.tcl,$(TOP_BUILD)/pdn.log)

top-place: $(TOP_BUILD)/3_place.odb

$(TOP_BUILD)/3_place.odb: $(TOP_BUILD)/2_pdn.odb $(TOP_FLOW)/place.tcl $(TOP_FLOW)/scan.tcl $(TOP_SCRIPTS) $(TOP_TILE_LIB)
	$(TOP_LAYOUT_ENV) $(call layout,$(TOP_FLOW)/place.tcl,$(TOP_BUILD)/place.log)
	$(call top_spares,$@,3_place,early)

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

top-clock: $(TOP_BUILD)/4_cts.odb

$(TOP_BUILD)/4_1_tree.odb: $(TOP_BUILD)/3_place.odb $(TOP_FLOW)/clock.tcl $(TOP_SCRIPTS) $(TOP_SLOW_LIBERTY)
	$(TOP_LAYOUT_ENV) $(call layout,$(TOP_FLOW)/clock.tcl,$(TOP_BUILD)/clock.log)
	$(call top_spares,$@,4_1_tree,early)

$(TOP_BUILD)/4_cts.odb: $(TOP_BUILD)/4_1_tree.odb $(TOP_FLOW)/clock_repair.tcl $(TOP_SCRIPTS) $(TOP_CORNER_LIBERTY)
	$(TOP_LAYOUT_ENV) $(call layout,$(TOP_FLOW)/clock_repair.tcl,$(TOP_BUILD)/clock_repair.log)
	$(call top_spares,$@,4_cts)

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

top-route: $(TOP_BUILD)/5_route.odb

$(TOP_BUILD)/5_route.odb: $(TOP_BUILD)/4_cts.odb $(TOP_FLOW)/route.tcl $(TOP_SCRIPTS)
	$(TOP_LAYOUT_ENV) $(call layout,$(TOP_FLOW)/route.tcl,$(TOP_BUILD)/route.log)
	$(call top_spares,$@,5_1_groute 5_route)

# ----------------------------------------------------------------------------
# ECO on the routed database
# ----------------------------------------------------------------------------

top-eco: $(TOP_BUILD)/6_1_hold.odb

$(TOP_BUILD)/6_eco.odb: $(TOP_BUILD)/5_route.odb $(TOP_FLOW)/eco.tcl $(TOP_SCRIPTS)
	$(TOP_LAYOUT_ENV) $(call layout,$(TOP_FLOW)/eco.tcl,$(TOP_BUILD)/eco.log)
	$(call top_spares,$@,6_eco)

# Hold at the fast corner alone, in a session of its own
$(TOP_BUILD)/6_1_hold.odb: $(TOP_BUILD)/6_eco.odb $(TOP_FLOW)/eco_hold.tcl $(TOP_FLOW)/fifo_clocks.tcl $(TOP_SCRIPTS) $(TOP_FAST_LIBERTY)
	$(TOP_LAYOUT_ENV) $(call layout,$(TOP_FLOW)/eco_hold.tcl,$(TOP_BUILD)/eco_hold.log)
	$(call top_spares,$@,6_1_hold)

# ----------------------------------------------------------------------------
# Fill, final layout, GDS and views
# ----------------------------------------------------------------------------

TOP_FINAL := $(TOP_BUILD)/final

top-final: $(TOP_FINAL)/isobar_dpa.def

# Setup at the slow corner alone after the fast hold round
$(TOP_BUILD)/reports/6_1_hold_slow.summary.rpt: $(TOP_BUILD)/6_1_hold.odb $(TOP_FLOW)/slow_check.tcl $(TOP_SCRIPTS) $(TOP_SLOW_LIBERTY)
	$(TOP_LAYOUT_ENV) $(call layout,$(TOP_FLOW)/slow_check.tcl,$(TOP_BUILD)/slow_check.log) || { rm -f $@; exit 1; }

$(TOP_FINAL)/isobar_dpa.def: $(TOP_BUILD)/6_1_hold.odb $(TOP_BUILD)/reports/6_1_hold_slow.summary.rpt \
		$(TOP_FLOW)/final.tcl $(TOP_SCRIPTS) $(TOP_TILE_SCAN)
	@mkdir -p $(@D)
	$(TOP_LAYOUT_ENV) $(call layout,$(TOP_FLOW)/final.tcl,$(TOP_BUILD)/final.log)
	$(call top_spares,$@,final/isobar_dpa)

# Stream with the kit's layer map, the cells' own layouts in every Vt
# flavour and the tile's GDS
TOP_GDS_INPUTS = --technology $(PLATFORM_DIR)/KLayout/asap7.lyt \
	$(foreach lef,asap7_tech_1x_201209 asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_SL_1x_220121a,--lef $(PLATFORM_DIR)/lef/$(lef).lef) \
	--lef $(TOP_TILE_LEF) \
	$(foreach vt,L R SL,--cells $(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	--block $(TOP_TILE_GDS)

top-gds: $(TOP_FINAL)/isobar_dpa.gds

$(TOP_FINAL)/isobar_dpa.gds: $(TOP_FINAL)/isobar_dpa.def $(TOP_FLOW)/gds.py $(TOP_TILE_GDS) $(TOP_TILE_LEF)
	$(PYTHON_EXE) $(TOP_FLOW)/gds.py --def $< $(TOP_GDS_INPUTS) --top isobar_dpa --output $@.part \
		> $(TOP_BUILD)/gds.log 2>&1 || { tail -5 $(TOP_BUILD)/gds.log; exit 1; }
	mv $@.part $@

# Timing views, one corner a session, from the functional SDC without its
# driving cell
TOP_VIEWS     := $(TOP_BUILD)/views
TOP_VIEW_SDC  := $(TOP_VIEWS)/isobar_dpa.func.sdc
TOP_VIEW_LIBS := $(foreach corner,SS TT FF,$(TOP_VIEWS)/isobar_dpa_$(corner).lib)

top-views: $(TOP_VIEW_LIBS)

$(TOP_VIEW_SDC): constraints/isobar_dpa.func.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@.part
	mv $@.part $@

$(TOP_VIEWS)/isobar_dpa_%.lib: $(TOP_FINAL)/isobar_dpa.def $(TOP_FLOW)/views.tcl $(TOP_VIEW_SDC) $(TOP_SCRIPTS) \
		$(TOP_SLOW_LIBERTY) $(TOP_TYPICAL_LIBERTY) $(TOP_FAST_LIBERTY)
	TOP_VIEW_CORNER=$* TOP_VIEW_SDC=$(TOP_VIEW_SDC) $(TOP_LAYOUT_ENV) \
		$(call layout,$(TOP_FLOW)/views.tcl,$(TOP_BUILD)/views_$*.log)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Every stage's spares again, without running a stage
top-spares:
	python3 scripts/check_spares.py check --plan $(TOP_SPARE_PLACE_PLAN) --placement-only --design isobar_dpa \
		$(TOP_SPARE_EARLY_DEFS:%=--def %)
	python3 scripts/check_spares.py check --plan $(TOP_SPARE_PLAN) --design isobar_dpa $(TOP_SPARE_DEFS:%=--def %)

top-early: $(TOP_BUILD)/3_place.odb
	signoff run signoff/isobar_dpa.toml --early $(TOP_BUILD)/3_place.def

# ----------------------------------------------------------------------------
# Equivalence of the synthesized top, with the tile as a black box
# ----------------------------------------------------------------------------

.PHONY: top-equiv top-layout-equiv

top-equiv: $(TOP_NETLIST)
	$(call prove_synthesis,isobar_dpa,$(TOP_RTL),$(TOP_NETLIST),$(TOP_BUILD)/synth/hints,$(TOP_LIBERTY) $(TOP_TILE_LIB),clk --clock axi_clk,$(TOP_BUILD)/equiv)

# The scan-stitched layout netlist, with scan_en held off and the scan
# outputs, which the chains drive, left out of both designs
top-layout-equiv: $(TOP_FINAL)/isobar_dpa.def
	$(call prove_layout,isobar_dpa,$(TOP_RTL),$(TOP_FINAL)/isobar_dpa.v,$(TOP_BUILD)/synth/hints,$(TOP_LIBERTY) $(TOP_TILE_LIB),clk --clock axi_clk,$(TOP_BUILD)/layout_equiv,scan_en: 0,scan_out)

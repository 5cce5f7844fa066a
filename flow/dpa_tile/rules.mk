# ============================================================================
# rules.mk : tile synthesis, floorplan and placement targets
# ============================================================================

TILE_BUILD := $(BUILD)/dpa_tile
TILE_FLOW  := flow/dpa_tile

# Modules of the top are left out of the tile's sources
TILE_OUTSIDE := isobar_dpa dpa_operand_fifo dpa_sequencer dpa_drain dpa_axi_regs dpa_run_control
TILE_RTL    ?= rtl/dpa_pkg.sv $(filter-out rtl/dpa_pkg.sv $(TILE_OUTSIDE:%=rtl/%.sv),$(wildcard rtl/dpa_*.sv))

# Vt flavours of the tile, LVT first; SLVT is added only where timing needs it
TILE_VT      ?= LVT
TILE_LIBERTY := $(call kit_liberty,$(TILE_VT))
TILE_NETLIST := $(TILE_BUILD)/synth/dpa_tile.v
TILE_SDC     := constraints/dpa_tile.func.sdc constraints/dpa_tile.shift.sdc

# From the clock tree on, repair times the slow and the fast corner together
# and may give SLVT to the few cells that LVT can't close
TILE_REPAIR_VT       ?= LVT SLVT
TILE_SLOW_LIBERTY    := $(call kit_liberty_at,$(TILE_REPAIR_VT),SS)
TILE_FAST_LIBERTY    := $(call kit_liberty_at,$(TILE_REPAIR_VT),FF)
TILE_TYPICAL_LIBERTY := $(call kit_liberty_at,$(TILE_REPAIR_VT),TT)
TILE_CORNER_LIBERTY  := $(TILE_SLOW_LIBERTY) $(TILE_FAST_LIBERTY)

# Environment of the layout scripts
TILE_LAYOUT_ENV = TILE_BUILD=$(TILE_BUILD) TILE_NETLIST=$(TILE_NETLIST) \
	TILE_LIBERTY='$(TILE_LIBERTY)' PLATFORM_DIR=$(PLATFORM_DIR) \
	TILE_SLOW_LIBERTY='$(TILE_SLOW_LIBERTY)' TILE_FAST_LIBERTY='$(TILE_FAST_LIBERTY)' \
	TILE_TYPICAL_LIBERTY='$(TILE_TYPICAL_LIBERTY)'

.PHONY: tile-synth tile-equiv tile-floorplan tile-place tile-clock tile-route tile-eco tile-final tile-gds tile-views tile-layout-equiv tile-check tile-early \
	tile-spares

# Spare cells of each stage from placement on against the plan that
# placement wrote: a stage that moved, resized, removed or connected a spare
# fails, and its database or DEF is removed
TILE_SPARE_PLAN := $(TILE_BUILD)/reports/spares.plan.txt
TILE_SPARE_DEFS  = $(foreach stage,2_place 3_1_tree 3_cts 4_1_groute 4_route 5_eco,$(TILE_BUILD)/$(stage).def) \
	$(TILE_BUILD)/final/dpa_tile.def

# $(call tile_spares,TARGET,STAGES)
tile_spares = python3 scripts/check_spares.py check --plan $(TILE_SPARE_PLAN) --design dpa_tile \
		$(foreach stage,$(2),--def $(TILE_BUILD)/$(stage).def) > $(TILE_BUILD)/reports/$(notdir $(lastword $(2))).spares.rpt || \
	{ grep -v '^PASS' $(TILE_BUILD)/reports/$(notdir $(lastword $(2))).spares.rpt; rm -f $(1); exit 1; }

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

tile-synth: $(TILE_NETLIST)

$(TILE_NETLIST): $(TILE_RTL) constraints/dpa_tile.func.sdc tools/synth.tcl $(TILE_LIBERTY)
	@mkdir -p $(@D)
	$(call synthesize,dpa_tile,$(TILE_RTL),constraints/dpa_tile.func.sdc,$@.part,$(TILE_LIBERTY),$(@D)) \
		> $(@D)/synth.log 2>&1
	mv $@.part $@

tile-equiv: $(TILE_NETLIST)
	$(call prove_synthesis,dpa_tile,$(TILE_RTL),$(TILE_NETLIST),$(TILE_BUILD)/synth/hints,$(TILE_LIBERTY),clk,$(TILE_BUILD)/equiv)

# The scan-stitched layout netlist, with scan_en held off and the scan
# outputs, which the chains drive, left out of both designs
tile-layout-equiv: $(TILE_BUILD)/final/dpa_tile.def
	$(call prove_layout,dpa_tile,$(TILE_RTL),$(TILE_BUILD)/final/dpa_tile.v,$(TILE_BUILD)/synth/hints,$(TILE_SLOW_LIBERTY),clk,$(TILE_BUILD)/layout_equiv,scan_en: 0,scan_out)

# ----------------------------------------------------------------------------
# Floorplan and placement
# ----------------------------------------------------------------------------

TILE_SCRIPTS := $(TILE_FLOW)/setup.tcl $(wildcard flow/lib/*.tcl)

tile-floorplan: $(TILE_BUILD)/1_floorplan.odb

$(TILE_BUILD)/1_floorplan.odb: $(TILE_NETLIST) $(TILE_FLOW)/floorplan.tcl $(TILE_FLOW)/scan.tcl $(TILE_SCRIPTS) $(TILE_SDC)
	$(TILE_LAYOUT_ENV) $(call layout,$(TILE_FLOW)/floorplan.tcl,$(TILE_BUILD)/floorplan.log)

tile-place: $(TILE_BUILD)/2_place.odb

$(TILE_BUILD)/2_place.odb: $(TILE_BUILD)/1_floorplan.odb $(TILE_FLOW)/place.tcl $(TILE_FLOW)/scan.tcl $(TILE_SCRIPTS)
	$(TILE_LAYOUT_ENV) $(call layout,$(TILE_FLOW)/place.tcl,$(TILE_BUILD)/place.log)
	$(call tile_spares,$@,2_place)

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

tile-clock: $(TILE_BUILD)/3_cts.odb

$(TILE_BUILD)/3_1_tree.odb: $(TILE_BUILD)/2_place.odb $(TILE_FLOW)/clock.tcl $(TILE_SCRIPTS) $(TILE_SDC) $(TILE_SLOW_LIBERTY)
	$(TILE_LAYOUT_ENV) $(call layout,$(TILE_FLOW)/clock.tcl,$(TILE_BUILD)/clock.log)
	$(call tile_spares,$@,3_1_tree)

$(TILE_BUILD)/3_cts.odb: $(TILE_BUILD)/3_1_tree.odb $(TILE_FLOW)/clock_repair.tcl $(TILE_SCRIPTS) $(TILE_CORNER_LIBERTY)
	$(TILE_LAYOUT_ENV) $(call layout,$(TILE_FLOW)/clock_repair.tcl,$(TILE_BUILD)/clock_repair.log)
	$(call tile_spares,$@,3_cts)

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

tile-route: $(TILE_BUILD)/4_route.odb

$(TILE_BUILD)/4_route.odb: $(TILE_BUILD)/3_cts.odb $(TILE_FLOW)/route.tcl $(TILE_SCRIPTS)
	$(TILE_LAYOUT_ENV) $(call layout,$(TILE_FLOW)/route.tcl,$(TILE_BUILD)/route.log)
	$(call tile_spares,$@,4_1_groute 4_route)

# ----------------------------------------------------------------------------
# ECO on the routed database
# ----------------------------------------------------------------------------

tile-eco: $(TILE_BUILD)/5_eco.odb

$(TILE_BUILD)/5_eco.odb: $(TILE_BUILD)/4_route.odb $(TILE_FLOW)/eco.tcl $(TILE_SCRIPTS)
	$(TILE_LAYOUT_ENV) $(call layout,$(TILE_FLOW)/eco.tcl,$(TILE_BUILD)/eco.log)
	$(call tile_spares,$@,5_eco)

# ----------------------------------------------------------------------------
# Fill, final layout and views
# ----------------------------------------------------------------------------

TILE_FINAL := $(TILE_BUILD)/final

tile-final: $(TILE_FINAL)/dpa_tile.def

$(TILE_FINAL)/dpa_tile.def: $(TILE_BUILD)/5_eco.odb $(TILE_FLOW)/final.tcl $(TILE_SCRIPTS)
	@mkdir -p $(@D)
	$(TILE_LAYOUT_ENV) $(call layout,$(TILE_FLOW)/final.tcl,$(TILE_BUILD)/final.log)
	$(call tile_spares,$@,final/dpa_tile)

# Stream with the kit's layer map and the cells' own layouts, every Vt flavour
TILE_GDS_INPUTS = --technology $(PLATFORM_DIR)/KLayout/asap7.lyt \
	$(foreach lef,asap7_tech_1x_201209 asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_SL_1x_220121a,--lef $(PLATFORM_DIR)/lef/$(lef).lef) \
	$(foreach vt,L R SL,--cells $(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

tile-gds: $(TILE_FINAL)/dpa_tile.gds

$(TILE_FINAL)/dpa_tile.gds: $(TILE_FINAL)/dpa_tile.def $(TILE_FLOW)/gds.py
	$(PYTHON_EXE) $(TILE_FLOW)/gds.py --def $< $(TILE_GDS_INPUTS) --top dpa_tile --output $@.part \
		> $(TILE_BUILD)/gds.log 2>&1 || { tail -5 $(TILE_BUILD)/gds.log; exit 1; }
	mv $@.part $@

# Timing views, one corner a session, from the functional SDC without its
# driving cell
TILE_VIEWS     := $(TILE_BUILD)/views
TILE_VIEW_SDC  := $(TILE_VIEWS)/dpa_tile.func.sdc
TILE_VIEW_LIBS := $(foreach corner,SS TT FF,$(TILE_VIEWS)/dpa_tile_$(corner).lib)

tile-views: $(TILE_VIEW_LIBS) $(TILE_FINAL)/dpa_tile.def

$(TILE_VIEW_SDC): constraints/dpa_tile.func.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@.part
	mv $@.part $@

$(TILE_VIEWS)/dpa_tile_%.lib: $(TILE_FINAL)/dpa_tile.def $(TILE_FLOW)/views.tcl $(TILE_VIEW_SDC) $(TILE_SCRIPTS) \
		$(TILE_SLOW_LIBERTY) $(TILE_TYPICAL_LIBERTY) $(TILE_FAST_LIBERTY)
	TILE_VIEW_CORNER=$* TILE_VIEW_SDC=$(TILE_VIEW_SDC) $(TILE_LAYOUT_ENV) \
		$(call layout,$(TILE_FLOW)/views.tcl,$(TILE_BUILD)/views_$*.log)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

tile-check: $(TILE_BUILD)/2_place.odb
	PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/check_floorplan.py --def $(TILE_BUILD)/2_place.def --settings $(TILE_FLOW)/setup.tcl

# Every stage's spares again, without running a stage
tile-spares:
	python3 scripts/check_spares.py check --plan $(TILE_SPARE_PLAN) --design dpa_tile $(TILE_SPARE_DEFS:%=--def %)

tile-early: $(TILE_BUILD)/2_place.odb
	signoff run signoff/dpa_tile.toml --early $(TILE_BUILD)/2_place.def

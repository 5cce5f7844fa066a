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

# Environment of the layout scripts
TILE_LAYOUT_ENV = TILE_BUILD=$(TILE_BUILD) TILE_NETLIST=$(TILE_NETLIST) \
	TILE_LIBERTY='$(TILE_LIBERTY)' PLATFORM_DIR=$(PLATFORM_DIR)

.PHONY: tile-synth tile-equiv tile-floorplan tile-place tile-check tile-early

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

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

tile-check: $(TILE_BUILD)/2_place.odb
	PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/check_floorplan.py --def $(TILE_BUILD)/2_place.def --settings $(TILE_FLOW)/setup.tcl

tile-early: $(TILE_BUILD)/2_place.odb
	signoff run signoff/dpa_tile.toml --early $(TILE_BUILD)/2_place.def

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

# Abstract and slow timing view of the placed tile
TOP_TILE_LEF ?= $(BUILD)/dpa_tile/views/dpa_tile.lef
TOP_TILE_LIB ?= $(BUILD)/dpa_tile/views/dpa_tile_SS.lib

# The tile's abstract is written with its final layout
$(BUILD)/dpa_tile/views/dpa_tile.lef: $(BUILD)/dpa_tile/final/dpa_tile.def ;

TOP_VT      ?= LVT
TOP_LIBERTY := $(call kit_liberty,$(TOP_VT))
TOP_NETLIST := $(TOP_BUILD)/synth/isobar_dpa.v
TOP_SDC     := constraints/isobar_dpa.func.sdc constraints/isobar_dpa.shift.sdc

# Environment of the layout scripts
TOP_LAYOUT_ENV = TOP_BUILD=$(TOP_BUILD) TOP_NETLIST=$(TOP_NETLIST) \
	TOP_LIBERTY='$(TOP_LIBERTY)' TOP_TILE_LEF=$(TOP_TILE_LEF) \
	TOP_TILE_LIB=$(TOP_TILE_LIB) PLATFORM_DIR=$(PLATFORM_DIR)

TOP_SCRIPTS := $(TOP_FLOW)/setup.tcl $(wildcard flow/lib/*.tcl)

.PHONY: top-synth top-floorplan top-pdn top-place top-early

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

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

top-early: $(TOP_BUILD)/3_place.odb
	signoff run signoff/isobar_dpa.toml --early $(TOP_BUILD)/3_place.def

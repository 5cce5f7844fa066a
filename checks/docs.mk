# ============================================================================
# docs.mk : tables and pictures of the documents from the final layouts
# ============================================================================

DOCS_BUILD ?= $(BUILD)/docs

.PHONY: doc-tables doc-cells doc-pins doc-power doc-hold-cells pictures

doc-tables: doc-cells doc-pins doc-power doc-hold-cells
	@echo "docs: tables in $(DOCS_BUILD)"

DOCS_TILE_DEF := $(abspath $(TILE_BUILD)/final/dpa_tile.def)
DOCS_TOP_DEF  := $(abspath $(TOP_BUILD)/final/isobar_dpa.def)
DOCS_TILE_LEF := $(abspath $(TILE_BUILD)/views/dpa_tile.lef)
DOCS_TOP_LEF  := $(abspath $(TOP_BUILD)/final/isobar_dpa.lef)

# ----------------------------------------------------------------------------
# Placed cells by class
# ----------------------------------------------------------------------------

DOCS_CELLS := $(DOCS_BUILD)/cell_classes.rst

doc-cells: $(DOCS_CELLS)

$(DOCS_CELLS): $(DOCS_TOP_DEF) $(DOCS_TILE_DEF) scripts/cell_classes.py
	@mkdir -p $(@D)
	python3 scripts/cell_classes.py $(OWN_LEF:%=--lef %) \
		--level isobar_dpa $(DOCS_TOP_DEF) --level dpa_tile $(DOCS_TILE_DEF) \
		--instances isobar_dpa $(DOCS_BUILD)/isobar_dpa.classes --instances dpa_tile $(DOCS_BUILD)/dpa_tile.classes \
		> $@.part
	mv $@.part $@
	cat $@

# ----------------------------------------------------------------------------
# Pins and outline
# ----------------------------------------------------------------------------

DOCS_PINS := $(DOCS_BUILD)/isobar_dpa.pins.rst $(DOCS_BUILD)/dpa_tile.pins.rst

doc-pins: $(DOCS_PINS)

$(DOCS_BUILD)/isobar_dpa.pins.rst: $(DOCS_TOP_LEF) scripts/lef_pins.py
	@mkdir -p $(@D)
	python3 scripts/lef_pins.py $< --width a_data 136 --width b_data 136 --merge s_axi_ "s_axi_*" > $@.part
	mv $@.part $@
	cat $@

$(DOCS_BUILD)/dpa_tile.pins.rst: $(DOCS_TILE_LEF) scripts/lef_pins.py
	@mkdir -p $(@D)
	python3 scripts/lef_pins.py $< > $@.part
	mv $@.part $@
	cat $@

# ----------------------------------------------------------------------------
# Power split
# ----------------------------------------------------------------------------

# The activity of the idle-to-load check: its workload run, netlists and
# parasitics, each window in a session of its own at the typical corner
DOCS_POWER := $(DOCS_BUILD)/power

$(DOCS_POWER)/%.cells.txt: $(OWN_WORKLOAD) flow/checks/power_split.tcl $(call own_liberty,TT)
	@mkdir -p $(@D)
	rm -f $@ $(DOCS_POWER)/$*.total.rpt
	SPLIT_WINDOW=$* SPLIT_REPORTS=$(DOCS_POWER) SPLIT_WORKLOAD_LOG=$(OWN_WORKLOAD) \
	SPLIT_VCD=$(OWN_POWER)/workload.vcd SPLIT_VCD_SCOPE=isobar_dpa_tb/dut \
	SPLIT_SDC=constraints/isobar_dpa.func.sdc SPLIT_TYPICAL_LIBERTY='$(call own_liberty,TT)' \
	SPLIT_TILE_NETLIST=$(OWN_TILE_NETLIST) SPLIT_TILE_SPEF=$(basename $(OWN_TILE_NETLIST)).spef \
	SPLIT_TOP_NETLIST=$(OWN_TOP_NETLIST) SPLIT_TOP_SPEF=$(basename $(OWN_TOP_NETLIST)).spef \
		$(call layout,flow/checks/power_split.tcl,$(DOCS_POWER)/$*.log)

doc-power: $(DOCS_CELLS) $(DOCS_POWER)/load.cells.txt $(DOCS_POWER)/idle.cells.txt scripts/power_split.py
	python3 scripts/power_split.py \
		--window load $(DOCS_POWER)/load.cells.txt $(DOCS_POWER)/load.total.rpt \
		--window idle $(DOCS_POWER)/idle.cells.txt $(DOCS_POWER)/idle.total.rpt \
		--top-classes $(DOCS_BUILD)/isobar_dpa.classes --tile-classes $(DOCS_BUILD)/dpa_tile.classes \
		> $(DOCS_BUILD)/power_split.rst.part
	mv $(DOCS_BUILD)/power_split.rst.part $(DOCS_BUILD)/power_split.rst
	cat $(DOCS_BUILD)/power_split.rst

# ----------------------------------------------------------------------------
# Hold cells against the buffers, from the kit's Liberty
# ----------------------------------------------------------------------------

DOCS_HOLD_CELLS := $(DOCS_BUILD)/hold_cells.rst

doc-hold-cells: $(DOCS_HOLD_CELLS)

$(DOCS_HOLD_CELLS): scripts/hold_cells.py $(KIT_BUILD)/lib/asap7sc7p5t_INVBUF_LVT_FF.lib $(KIT_BUILD)/lib/asap7sc7p5t_INVBUF_LVT_SS.lib
	@mkdir -p $(@D)
	python3 scripts/hold_cells.py --fast $(KIT_BUILD)/lib/asap7sc7p5t_INVBUF_LVT_FF.lib \
		--slow $(KIT_BUILD)/lib/asap7sc7p5t_INVBUF_LVT_SS.lib > $@.part
	mv $@.part $@

# ----------------------------------------------------------------------------
# Layout pictures
# ----------------------------------------------------------------------------

DOCS_CELL_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

pictures: doc/images/isobar_dpa.png doc/images/dpa_tile.png

doc/images/isobar_dpa.png: $(DOCS_TOP_DEF) scripts/layout_picture.py
	$(PYTHON_EXE) scripts/layout_picture.py --level top --def $(DOCS_TOP_DEF) \
		$(DOCS_CELL_LEF:%=--lef %) --lef $(TOP_TILE_LEF) --output $@

doc/images/dpa_tile.png: $(DOCS_TILE_DEF) scripts/layout_picture.py
	$(PYTHON_EXE) scripts/layout_picture.py --level tile --def $(DOCS_TILE_DEF) \
		$(DOCS_CELL_LEF:%=--lef %) --output $@

# ----------------------------------------------------------------------------
# Tables into the documents
# ----------------------------------------------------------------------------

.PHONY: doc-paste

doc-paste: doc-tables
	python3 scripts/paste_tables.py --doc doc/specification.rst --doc doc/integration.rst \
		--table $(DOCS_CELLS) --table $(DOCS_BUILD)/power_split.rst --table $(DOCS_HOLD_CELLS) $(DOCS_PINS:%=--table %)

# ============================================================================
# links.mk : clock skew of scan chain links at the fast corner
# ============================================================================

LINKS_BUILD   := $(BUILD)/checks/links
LINKS_TILE_DB ?= $(TILE_FINAL)/dpa_tile.odb
LINKS_TOP_DB  ?= $(TOP_FINAL)/isobar_dpa.odb
LINKS_TAG     ?=

.PHONY: chain-links chain-links-tile chain-links-top

# $(call chain_links,ENV,SETUP,DATABASE,SDC,LIBERTY,REPORT)
chain_links = @mkdir -p $(LINKS_BUILD) && $(1) CHECK_SETUP=$(2) CHECK_DB=$(3) CHECK_SDC=$(4) \
	CHECK_LIBERTY='$(5)' CHECK_REPORT=$(6) $(call layout,flow/checks/chain_links.tcl,$(basename $(6)).log) && \
	head -9 $(6)

# Both final layouts, in the func mode at FF, where hold binds
chain-links: chain-links-tile chain-links-top

chain-links-tile:
	$(call chain_links,$(TILE_LAYOUT_ENV),$(TILE_FLOW)/setup.tcl,$(LINKS_TILE_DB),constraints/dpa_tile.func.sdc,\
		$(call kit_liberty_at,$(TILE_REPAIR_VT),FF),$(LINKS_BUILD)/dpa_tile_FF$(LINKS_TAG).rpt)

chain-links-top:
	$(call chain_links,$(TOP_LAYOUT_ENV),$(TOP_FLOW)/setup.tcl,$(LINKS_TOP_DB),constraints/isobar_dpa.func.sdc,\
		$(call kit_liberty_at,$(TOP_VT),FF) $(TOP_TILE)/dpa_tile_FF.lib,$(LINKS_BUILD)/isobar_dpa_FF$(LINKS_TAG).rpt)

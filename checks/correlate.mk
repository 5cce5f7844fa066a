# ============================================================================
# correlate.mk : flow timing against sign-off on the final layouts
# ============================================================================

CORR_BUILD          := $(BUILD)/correlate
CORR_SIGNOFF_TILE   ?= $(BUILD)/signoff/dpa_tile
CORR_SIGNOFF_TOP    ?= $(BUILD)/signoff/isobar_dpa

.PHONY: correlate correlate-flow correlate-parasitics

# $(call corr_session,SETUP,DB,SDC,CORNER,LIBERTY,OUT,LAYOUT_ENV)
corr_session = $(7) CHECK_SETUP=$(1) CHECK_DB=$(2) CHECK_SDC=$(3) CHECK_CORNER=$(4) \
	CHECK_LIBERTY='$(5)' CHECK_OUT=$(6) $(call layout,flow/checks/correlate.tcl,$(6)/$(4).log)

correlate-flow:
	@mkdir -p $(CORR_BUILD)/dpa_tile $(CORR_BUILD)/isobar_dpa
	$(call corr_session,$(TILE_FLOW)/setup.tcl,$(TILE_FINAL)/dpa_tile.odb,constraints/dpa_tile.func.sdc,SS,$(TILE_SLOW_LIBERTY),$(CORR_BUILD)/dpa_tile,$(TILE_LAYOUT_ENV))
	$(call corr_session,$(TILE_FLOW)/setup.tcl,$(TILE_FINAL)/dpa_tile.odb,constraints/dpa_tile.func.sdc,FF,$(TILE_FAST_LIBERTY),$(CORR_BUILD)/dpa_tile,$(TILE_LAYOUT_ENV))
	$(call corr_session,$(TOP_FLOW)/setup.tcl,$(TOP_FINAL)/isobar_dpa.odb,constraints/isobar_dpa.func.sdc,SS,$(TOP_SLOW_LIBERTY),$(CORR_BUILD)/isobar_dpa,$(TOP_LAYOUT_ENV))
	$(call corr_session,$(TOP_FLOW)/setup.tcl,$(TOP_FINAL)/isobar_dpa.odb,constraints/isobar_dpa.func.sdc,FF,$(TOP_FAST_LIBERTY),$(CORR_BUILD)/isobar_dpa,$(TOP_LAYOUT_ENV))

# Sign-off's own endpoint slacks come from its whole runs' timing folders
correlate: correlate-flow
	python3 scripts/correlate_timing.py --level dpa_tile --flow $(CORR_BUILD)/dpa_tile \
		--signoff $(CORR_SIGNOFF_TILE)/timing/func --note "flow's timer on its own extraction" \
		--output $(CORR_BUILD)/dpa_tile.txt
	python3 scripts/correlate_timing.py --level isobar_dpa --flow $(CORR_BUILD)/isobar_dpa \
		--signoff $(CORR_SIGNOFF_TOP)/timing/func --note "flow's timer on its own extraction" \
		--output $(CORR_BUILD)/isobar_dpa.txt

# The flow's timer on sign-off's own SPEF of each corner, which leaves delay
# calculation, libraries and constraints as the only terms that can differ
CORR_PARASITICS := $(CORR_BUILD)/parasitics

correlate-parasitics:
	@mkdir -p $(CORR_PARASITICS)/dpa_tile $(CORR_PARASITICS)/isobar_dpa
	$(call corr_session,$(TILE_FLOW)/setup.tcl,$(TILE_FINAL)/dpa_tile.odb,constraints/dpa_tile.func.sdc,SS,$(TILE_SLOW_LIBERTY),$(CORR_PARASITICS)/dpa_tile,$(TILE_LAYOUT_ENV) CHECK_SPEF=$(CORR_SIGNOFF_TILE)/parasitics/SS.spef)
	$(call corr_session,$(TILE_FLOW)/setup.tcl,$(TILE_FINAL)/dpa_tile.odb,constraints/dpa_tile.func.sdc,FF,$(TILE_FAST_LIBERTY),$(CORR_PARASITICS)/dpa_tile,$(TILE_LAYOUT_ENV) CHECK_SPEF=$(CORR_SIGNOFF_TILE)/parasitics/FF.spef)
	$(call corr_session,$(TOP_FLOW)/setup.tcl,$(TOP_FINAL)/isobar_dpa.odb,constraints/isobar_dpa.func.sdc,SS,$(TOP_SLOW_LIBERTY),$(CORR_PARASITICS)/isobar_dpa,$(TOP_LAYOUT_ENV) CHECK_SPEF=$(CORR_SIGNOFF_TOP)/parasitics/SS.spef)
	$(call corr_session,$(TOP_FLOW)/setup.tcl,$(TOP_FINAL)/isobar_dpa.odb,constraints/isobar_dpa.func.sdc,FF,$(TOP_FAST_LIBERTY),$(CORR_PARASITICS)/isobar_dpa,$(TOP_LAYOUT_ENV) CHECK_SPEF=$(CORR_SIGNOFF_TOP)/parasitics/FF.spef)
	python3 scripts/correlate_timing.py --level dpa_tile --flow $(CORR_PARASITICS)/dpa_tile \
		--signoff $(CORR_SIGNOFF_TILE)/timing/func --note "flow's timer on sign-off's SPEF" \
		--output $(CORR_BUILD)/dpa_tile.parasitics.txt
	python3 scripts/correlate_timing.py --level isobar_dpa --flow $(CORR_PARASITICS)/isobar_dpa \
		--signoff $(CORR_SIGNOFF_TOP)/timing/func --note "flow's timer on sign-off's SPEF" \
		--output $(CORR_BUILD)/isobar_dpa.parasitics.txt

# ============================================================================
# handoff.mk : hand-off views of both levels and their checks
# ============================================================================

HANDOFF        := $(BUILD)/handoff
HANDOFF_CHECKS := $(HANDOFF)/checks
HANDOFF_MODELS := $(HANDOFF_CHECKS)/models
HANDOFF_FAIL   := $(HANDOFF)/fail_once
HANDOFF_LEVELS := dpa_tile isobar_dpa
MODEL_CORNERS  := SS FF

.PHONY: handoff handoff-files check-models check-lef check-models-fail-once check-lef-fail-once

# Every view gathered, then both checks on the gathered files, the second
# also where the first fails
handoff: handoff-files
	status=0; \
	$(MAKE) --no-print-directory check-models || status=1; \
	$(MAKE) --no-print-directory check-lef || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Layouts and views that the hand-off reads
# ----------------------------------------------------------------------------

# A file of the flows that exists is named by absolute path, for which make
# has no rule: its date is compared but no flow stage runs again for the
# hand-off. A missing one keeps the flow's own name, and its stages are built.
handoff_source  = $(if $(wildcard $(1)),$(abspath $(1)),$(1))
handoff_sources = $(foreach file,$(1),$(call handoff_source,$(file)))

# Files that the final stage writes beside its DEF
$(TILE_FINAL)/dpa_tile.v $(TILE_FINAL)/dpa_tile.odb $(TILE_FINAL)/dpa_tile.scan: $(TILE_FINAL)/dpa_tile.def ;
$(TOP_FINAL)/isobar_dpa.v $(TOP_FINAL)/isobar_dpa.odb $(TOP_FINAL)/isobar_dpa.scan \
	$(TOP_FINAL)/isobar_dpa.lef: $(TOP_FINAL)/isobar_dpa.def ;

# ----------------------------------------------------------------------------
# Sources of each level
# ----------------------------------------------------------------------------

handoff_final_dpa_tile    := $(TILE_FINAL)
handoff_views_dpa_tile    := $(TILE_VIEWS)
handoff_lef_dpa_tile      := $(TILE_VIEWS)/dpa_tile.lef
handoff_setup_dpa_tile    := $(TILE_FLOW)/setup.tcl
handoff_view_sdc_dpa_tile := $(TILE_VIEW_SDC)
handoff_netlists_dpa_tile := $(TILE_FINAL)/dpa_tile.v
handoff_made_dpa_tile     := tile-final, flow/dpa_tile/final.tcl
handoff_views_by_dpa_tile := tile-views, flow/dpa_tile/views.tcl
handoff_lef_by_dpa_tile   := tile-final, flow/dpa_tile/final.tcl (write_abstract_lef)
handoff_gds_by_dpa_tile   := tile-gds, flow/dpa_tile/gds.py

handoff_final_isobar_dpa    := $(TOP_FINAL)
handoff_views_isobar_dpa    := $(TOP_VIEWS)
handoff_lef_isobar_dpa      := $(TOP_FINAL)/isobar_dpa.lef
handoff_setup_isobar_dpa    := $(TOP_FLOW)/setup.tcl
handoff_view_sdc_isobar_dpa := $(TOP_VIEW_SDC)
handoff_netlists_isobar_dpa := $(TILE_FINAL)/dpa_tile.v $(TOP_FINAL)/isobar_dpa.v
handoff_made_isobar_dpa     := top-final, flow/isobar_dpa/final.tcl
handoff_views_by_isobar_dpa := top-views, flow/isobar_dpa/views.tcl
handoff_lef_by_isobar_dpa   := top-final, flow/isobar_dpa/final.tcl (write_abstract_lef)
handoff_gds_by_isobar_dpa   := top-gds, flow/isobar_dpa/gds.py, with the 16 tiles' layout merged

handoff_env_dpa_tile   = $(TILE_LAYOUT_ENV)
handoff_env_isobar_dpa = $(TOP_LAYOUT_ENV)

# $(call handoff_liberty_LEVEL,CORNER): the cells' Liberty of the level's final layout
handoff_liberty_dpa_tile   = $(call kit_liberty_at,$(TILE_REPAIR_VT),$(1))
handoff_liberty_isobar_dpa = $(call kit_liberty_at,$(TOP_VT),$(1)) $(TOP_TILE)/dpa_tile_$(1).lib

# ----------------------------------------------------------------------------
# Hand-off folder of one level
# ----------------------------------------------------------------------------

# $(call handoff_copy,DESTINATION,SOURCE)
define handoff_copy
$(1): $(2)
	@mkdir -p $$(@D)
	cp $$< $$@.part
	mv $$@.part $$@
endef

# $(call handoff_files,LEVEL)
handoff_files = $(addprefix $(HANDOFF)/$(1)/,$(1).gds $(1).lef $(1)_SS.lib $(1)_TT.lib $(1)_FF.lib $(1).v $(1).spef \
	$(1).func.sdc $(1).shift.sdc $(1).scan.json $(1).scan.txt)

# $(call handoff_level,LEVEL)
define handoff_level
$$(eval $$(call handoff_copy,$(HANDOFF)/$(1)/$(1).gds,$(call handoff_source,$(handoff_final_$(1))/$(1).gds)))
$$(eval $$(call handoff_copy,$(HANDOFF)/$(1)/$(1).lef,$(call handoff_source,$(handoff_lef_$(1)))))
$$(eval $$(call handoff_copy,$(HANDOFF)/$(1)/$(1).v,$(call handoff_source,$(handoff_final_$(1))/$(1).v)))
$(foreach corner,SS TT FF,$$(eval $$(call handoff_copy,$(HANDOFF)/$(1)/$(1)_$(corner).lib,$(call handoff_source,$(handoff_views_$(1))/$(1)_$(corner).lib))))
$(foreach mode,func shift,$$(eval $$(call handoff_copy,$(HANDOFF)/$(1)/$(1).$(mode).sdc,constraints/$(1).$(mode).sdc)))

# Parasitics of the routed layout, from the final database
$(HANDOFF)/$(1)/$(1).spef: $(call handoff_source,$(handoff_final_$(1))/$(1).odb) flow/checks/parasitics.tcl \
		$(call own_liberty,SS)
	@mkdir -p $$(@D) $(HANDOFF_CHECKS)
	$(handoff_env_$(1)) CHECK_SETUP=$(handoff_setup_$(1)) CHECK_DB=$(handoff_final_$(1))/$(1).odb \
	CHECK_LIBERTY='$(call own_liberty,SS)' CHECK_SPEF=$$@.part \
		$$(call layout,flow/checks/parasitics.tcl,$(HANDOFF_CHECKS)/$(1)_spef.log)
	mv $$@.part $$@

# The model's context, with the level's ports
$(HANDOFF_MODELS)/$(1)_context.v: $(HANDOFF)/$(1)/$(1).v scripts/model_context.py
	@mkdir -p $$(@D)
	python3 scripts/model_context.py --netlist $$< --top $(1) --output $$@.part
	mv $$@.part $$@

# Scan chains traced through the final netlists
$(HANDOFF)/$(1)/$(1).scan.txt: $(HANDOFF)/$(1)/$(1).scan.json ;
$(HANDOFF)/$(1)/$(1).scan.json: $(call handoff_sources,$(handoff_netlists_$(1)) $(handoff_final_$(1))/$(1).scan) \
		scripts/describe_scan.py scripts/scan_shift.py scripts/netlist.py
	@mkdir -p $$(@D)
	python3 scripts/describe_scan.py $(handoff_netlists_$(1):%=--netlist %) --top $(1) \
		--flow-description $(handoff_final_$(1))/$(1).scan --json $$@.part --text $(HANDOFF)/$(1)/$(1).scan.txt
	mv $$@.part $$@

$(HANDOFF)/$(1)/MANIFEST.txt: $(call handoff_files,$(1)) scripts/handoff_manifest.py
	python3 scripts/handoff_manifest.py --folder $(HANDOFF)/$(1) --design $(1) --output $$@ \
		--file $(1).gds "$(handoff_gds_by_$(1))" \
		--file $(1).lef "$(handoff_lef_by_$(1))" \
		$(foreach corner,SS TT FF,--file $(1)_$(corner).lib "$(handoff_views_by_$(1)), $(corner) corner") \
		--file $(1).v "$(handoff_made_$(1)), scan-stitched netlist without fill, decap and tap cells" \
		--file $(1).spef "handoff, flow/checks/parasitics.tcl, the kit's one extraction corner (every timing corner uses it)" \
		--file $(1).func.sdc "handoff, copy of constraints/$(1).func.sdc, which sources /opt/signoff/sdc.tcl" \
		--file $(1).shift.sdc "handoff, copy of constraints/$(1).shift.sdc, which sources /opt/signoff/sdc.tcl" \
		--file $(1).scan.json "handoff, scripts/describe_scan.py" \
		--file $(1).scan.txt "handoff, scripts/describe_scan.py"
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))

# A GDS or view older than its final DEF was not made again with it: the
# hand-off names it with the target that makes it, removes the manifests and
# fails
handoff_made_from = $(addsuffix :$(handoff_final_$(1))/$(1).def,$(handoff_final_$(1))/$(1).gds:$(2)-gds \
	$(handoff_lef_$(1)):$(2)-final $(handoff_final_$(1))/$(1).v:$(2)-final \
	$(foreach corner,SS TT FF,$(handoff_views_$(1))/$(1)_$(corner).lib:$(2)-views))
HANDOFF_MADE_FROM := $(call handoff_made_from,dpa_tile,tile) $(call handoff_made_from,isobar_dpa,top)

handoff-files: $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/$(level)/MANIFEST.txt)
	@stale=0; \
	for entry in $(HANDOFF_MADE_FROM); do \
		IFS=: read made target from <<< "$$entry"; \
		if [ $$made -ot $$from ]; then echo "handoff: $$made is older than $$from; make $$target"; stale=1; fi; \
	done; \
	if [ $$stale -eq 0 ]; then echo "handoff: every view is as new as its final DEF"; \
	else rm -f $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/$(level)/MANIFEST.txt); fi; \
	exit $$stale

# ----------------------------------------------------------------------------
# Timing models against the layouts
# ----------------------------------------------------------------------------

# $(call model_session,LEVEL,CORNER): port slack of the routed layout and of
# its model at one corner, each in its own session, both under the
# functional SDC less its driving cell, as the models were written
define model_session
$(HANDOFF_MODELS)/$(1)_layout_$(2).txt: $(call handoff_source,$(handoff_final_$(1))/$(1).odb) $(HANDOFF)/$(1)/$(1).spef \
		$(call handoff_sources,$(handoff_view_sdc_$(1)) $(call handoff_liberty_$(1),$(2))) \
		flow/checks/layout_ports.tcl flow/checks/port_slack.tcl
	@mkdir -p $$(@D)
	$(handoff_env_$(1)) CHECK_SETUP=$(handoff_setup_$(1)) CHECK_CORNER=$(2) \
	CHECK_LIBERTY='$(call handoff_liberty_$(1),$(2))' CHECK_DB=$(handoff_final_$(1))/$(1).odb \
	CHECK_SPEF=$(HANDOFF)/$(1)/$(1).spef CHECK_SDC=$(handoff_view_sdc_$(1)) CHECK_PORTS=$$@.part \
		$$(call layout,flow/checks/layout_ports.tcl,$$(@:.txt=.log))
	mv $$@.part $$@

$(HANDOFF_MODELS)/$(1)_model_$(2).txt: $(HANDOFF)/$(1)/$(1)_$(2).lib $(HANDOFF_MODELS)/$(1)_context.v \
		$(call handoff_source,$(handoff_view_sdc_$(1))) flow/checks/model_ports.tcl flow/checks/port_slack.tcl
	@mkdir -p $$(@D)
	CHECK_MODEL=$$< CHECK_CONTEXT=$(HANDOFF_MODELS)/$(1)_context.v CHECK_CONTEXT_TOP=$(1)_context \
	CHECK_SDC=$(handoff_view_sdc_$(1)) CHECK_PORTS=$$@.part \
		$$(call layout,flow/checks/model_ports.tcl,$$(@:.txt=.log))
	mv $$@.part $$@
endef

$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(MODEL_CORNERS),$(eval $(call model_session,$(level),$(corner)))))

MODEL_PAIRS := $(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(MODEL_CORNERS),$(level):$(corner)))

check-models: $(foreach pair,$(MODEL_PAIRS),$(HANDOFF_MODELS)/$(subst :,_model_,$(pair)).txt \
		$(HANDOFF_MODELS)/$(subst :,_layout_,$(pair)).txt)
	python3 scripts/check_models.py $(foreach pair,$(MODEL_PAIRS),--compare "$(subst :, ,$(pair))" \
		$(HANDOFF_MODELS)/$(subst :,_model_,$(pair)).txt $(HANDOFF_MODELS)/$(subst :,_layout_,$(pair)).txt) \
		> $(HANDOFF_CHECKS)/models.out; status=$$?; \
	grep -E '^(PASS|FAIL) [^ ]+ [A-Z]+: ' $(HANDOFF_CHECKS)/models.out; \
	grep -E '^FAIL [^ ]+ [A-Z]+ [^ ]+ (setup|hold): ' $(HANDOFF_CHECKS)/models.out | head -20; \
	tail -1 $(HANDOFF_CHECKS)/models.out; exit $$status

# ----------------------------------------------------------------------------
# Top abstract against the specification and the GDS
# ----------------------------------------------------------------------------

check-lef: $(HANDOFF)/isobar_dpa/isobar_dpa.lef $(HANDOFF)/isobar_dpa/isobar_dpa.gds $(HANDOFF)/isobar_dpa/isobar_dpa.v
	@mkdir -p $(HANDOFF_CHECKS)
	$(PYTHON_EXE) scripts/check_lef.py --lef $(HANDOFF)/isobar_dpa/isobar_dpa.lef --gds $(HANDOFF)/isobar_dpa/isobar_dpa.gds \
		--netlist $(HANDOFF)/isobar_dpa/isobar_dpa.v > $(HANDOFF_CHECKS)/lef.out; status=$$?; \
		cat $(HANDOFF_CHECKS)/lef.out; exit $$status

# ----------------------------------------------------------------------------
# Each check on a bad input
# ----------------------------------------------------------------------------

# $(call handoff_expect_fail,NAME,COMMAND,TEXT): the check must end in CHECK
# FAIL with exit 1, and one of its FAIL lines must name TEXT, the damage
handoff_expect_fail = { $(2) > $(HANDOFF_FAIL)/$(1).out 2>&1; status=$$?; } ; \
	if [ $$status -eq 1 ] && [ "$$(tail -1 $(HANDOFF_FAIL)/$(1).out)" = "CHECK FAIL" ] && \
		grep '^FAIL' $(HANDOFF_FAIL)/$(1).out | grep -qF -- '$(3)'; then \
		echo "PASS $(1) fails on its bad input"; \
	else \
		echo "FAIL $(1) gave exit $$status on its bad input"; exit 1; \
	fi

# The tile's slow model with the late clock-to-output arc of c_data[0]
# scaled by 1.2, against the tile's layout
check-models-fail-once: $(HANDOFF)/dpa_tile/dpa_tile_SS.lib $(HANDOFF_MODELS)/dpa_tile_context.v \
		$(HANDOFF_MODELS)/dpa_tile_layout_SS.txt scripts/damage_view.py
	rm -rf $(HANDOFF_FAIL)/models
	@mkdir -p $(HANDOFF_FAIL)/models
	python3 scripts/damage_view.py liberty --input $(HANDOFF)/dpa_tile/dpa_tile_SS.lib \
		--output $(HANDOFF_FAIL)/models/dpa_tile_SS.lib --pin 'c_data[0]' --timing-type rising_edge --scale 1.2
	CHECK_MODEL=$(HANDOFF_FAIL)/models/dpa_tile_SS.lib CHECK_CONTEXT=$(HANDOFF_MODELS)/dpa_tile_context.v \
	CHECK_CONTEXT_TOP=dpa_tile_context CHECK_SDC=$(TILE_VIEW_SDC) CHECK_PORTS=$(HANDOFF_FAIL)/models/model_SS.txt \
		$(call layout,flow/checks/model_ports.tcl,$(HANDOFF_FAIL)/models/model_SS.log)
	@$(call handoff_expect_fail,models,python3 scripts/check_models.py --compare "dpa_tile SS damaged" \
		$(HANDOFF_FAIL)/models/model_SS.txt $(HANDOFF_MODELS)/dpa_tile_layout_SS.txt,c_data[0])

# The top's abstract with pin a_data[0] moved from the west edge to the east
check-lef-fail-once: $(HANDOFF)/isobar_dpa/isobar_dpa.lef $(HANDOFF)/isobar_dpa/isobar_dpa.gds \
		$(HANDOFF)/isobar_dpa/isobar_dpa.v scripts/damage_view.py
	rm -rf $(HANDOFF_FAIL)/lef
	@mkdir -p $(HANDOFF_FAIL)/lef
	python3 scripts/damage_view.py lef --input $(HANDOFF)/isobar_dpa/isobar_dpa.lef \
		--output $(HANDOFF_FAIL)/lef/isobar_dpa.lef --pin 'a_data[0]'
	@$(call handoff_expect_fail,lef,$(PYTHON_EXE) scripts/check_lef.py --lef $(HANDOFF_FAIL)/lef/isobar_dpa.lef \
		--gds $(HANDOFF)/isobar_dpa/isobar_dpa.gds --netlist $(HANDOFF)/isobar_dpa/isobar_dpa.v,a_data[0] at)

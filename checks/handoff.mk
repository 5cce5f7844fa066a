# ============================================================================
# handoff.mk : hand-off views of both levels and their checks
# ============================================================================

HANDOFF        := $(BUILD)/handoff
HANDOFF_CHECKS := $(HANDOFF)/checks
HANDOFF_MODELS := $(HANDOFF_CHECKS)/models
HANDOFF_FAIL   := $(HANDOFF)/fail_once
HANDOFF_LEVELS := dpa_tile isobar_dpa
MODEL_CORNERS  := SS FF

.PHONY: handoff handoff-files check-models check-lef check-handoff-sdc check-models-fail-once check-lef-fail-once \
	check-handoff-sdc-fail-once

# Every view gathered, then the checks on the gathered files, each also
# where an earlier one fails
handoff: handoff-files
	status=0; \
	$(MAKE) --no-print-directory check-models || status=1; \
	$(MAKE) --no-print-directory check-lef || status=1; \
	$(MAKE) --no-print-directory check-handoff-sdc || status=1; \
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

handoff_spare_plan_dpa_tile   := $(TILE_SPARE_PLAN)
handoff_spare_plan_isobar_dpa := $(TOP_SPARE_PLAN)

# A metal-only ECO's list of the spares that it connected, where a level has
# one: its spare list, chain description and manifest then count them as used
handoff_spares_used_dpa_tile   ?=
handoff_spares_used_isobar_dpa ?=

# $(call handoff_used,LEVEL): the option that passes a level's list
handoff_used = $(if $(handoff_spares_used_$(1)),--used $(handoff_spares_used_$(1)))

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

HANDOFF_MODES   := func shift
HANDOFF_CORNERS := SS TT FF

# $(call handoff_sdc_files,LEVEL): one SDC for each mode and corner
handoff_sdc_files = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(1).$(mode).$(corner).sdc))

# $(call handoff_files,LEVEL)
handoff_files = $(addprefix $(HANDOFF)/$(1)/,$(1).gds $(1).lef $(1)_SS.lib $(1)_TT.lib $(1)_FF.lib $(1).v $(1).spef \
	$(call handoff_sdc_files,$(1)) $(1).scan.json $(1).scan.txt $(1).spares.txt)

# $(call handoff_level,LEVEL)
define handoff_level
$$(eval $$(call handoff_copy,$(HANDOFF)/$(1)/$(1).gds,$(call handoff_source,$(handoff_final_$(1))/$(1).gds)))
$$(eval $$(call handoff_copy,$(HANDOFF)/$(1)/$(1).lef,$(call handoff_source,$(handoff_lef_$(1)))))
$$(eval $$(call handoff_copy,$(HANDOFF)/$(1)/$(1).v,$(call handoff_source,$(handoff_final_$(1))/$(1).v)))
$(foreach corner,SS TT FF,$$(eval $$(call handoff_copy,$(HANDOFF)/$(1)/$(1)_$(corner).lib,$(call handoff_source,$(handoff_views_$(1))/$(1)_$(corner).lib))))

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
$(HANDOFF)/$(1)/$(1).scan.json: $(call handoff_sources,$(handoff_netlists_$(1)) $(handoff_final_$(1))/$(1).scan \
		$(handoff_spares_used_$(1))) scripts/describe_scan.py scripts/scan_shift.py scripts/netlist.py
	@mkdir -p $$(@D)
	python3 scripts/describe_scan.py $(handoff_netlists_$(1):%=--netlist %) --top $(1) $(call handoff_used,$(1)) \
		--flow-description $(handoff_final_$(1))/$(1).scan --json $$@.part --text $(HANDOFF)/$(1)/$(1).scan.txt
	mv $$@.part $$@

# Spare cells of the final layout, checked against the placement's plan
$(HANDOFF)/$(1)/$(1).spares.txt: $(call handoff_sources,$(handoff_final_$(1))/$(1).def $(handoff_spare_plan_$(1)) \
		$(handoff_spares_used_$(1))) scripts/check_spares.py
	@mkdir -p $$(@D) $(HANDOFF_CHECKS)
	python3 scripts/check_spares.py list --plan $(handoff_spare_plan_$(1)) --def $(handoff_final_$(1))/$(1).def \
		--design $(1) $(call handoff_used,$(1)) --output $$@.part > $(HANDOFF_CHECKS)/$(1)_spares.out || \
		{ grep -v '^PASS' $(HANDOFF_CHECKS)/$(1)_spares.out; exit 1; }
	mv $$@.part $$@

$(HANDOFF)/$(1)/MANIFEST.txt: $(call handoff_files,$(1)) $(handoff_spares_used_$(1)) scripts/handoff_manifest.py
	python3 scripts/handoff_manifest.py --folder $(HANDOFF)/$(1) --design $(1) $(call handoff_used,$(1)) --output $$@ \
		--file $(1).gds "$(handoff_gds_by_$(1))" \
		--file $(1).lef "$(handoff_lef_by_$(1))" \
		$(foreach corner,SS TT FF,--file $(1)_$(corner).lib "$(handoff_views_by_$(1)), $(corner) corner") \
		--file $(1).v "$(handoff_made_$(1)), scan-stitched netlist without fill, decap and tap cells" \
		--file $(1).spef "handoff, flow/checks/parasitics.tcl, the kit's one extraction corner (every timing corner uses it)" \
		$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),--file $(1).$(mode).$(corner).sdc \
			"handoff, flow/checks/handoff_sdc.tcl and scripts/handoff_sdc.py, constraints/$(1).$(mode).sdc timed from the clock ports, with the final layout's reference register arrivals and clock reconvergence credits at $(corner) folded into the port delays")) \
		--file $(1).scan.json "handoff, scripts/describe_scan.py" \
		--file $(1).scan.txt "handoff, scripts/describe_scan.py" \
		--file $(1).spares.txt "handoff, scripts/check_spares.py list, the final layout's spare cells against the plan report of flow/lib/spares.tcl, and at the top each unit's own clusters and the spares near it"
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
# SDC of each mode and corner
# ----------------------------------------------------------------------------

HANDOFF_SDC        := $(HANDOFF)/sdc
HANDOFF_SDC_CHECKS := $(HANDOFF_CHECKS)/sdc
HANDOFF_SDC_HELPER := /opt/signoff/sdc.tcl
HANDOFF_TECH_LEF   := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

# Modes that the Liberty models were written in: the others are checked on
# the layout alone, against the layout under the committed SDC
HANDOFF_MODEL_MODES := func

# Levels whose model differs from the layout where the inputs have the SDC's
# driving cell: their model checks keep it on the clock ports alone, on both
# sides (flow/checks/handoff_sdc_drive.tcl)
HANDOFF_CLOCK_DRIVE_LEVELS := isobar_dpa

# $(call handoff_drive,LEVEL,MODE): all or clocks
handoff_drive = $(if $(and $(filter $(1),$(HANDOFF_CLOCK_DRIVE_LEVELS)),$(filter $(2),$(HANDOFF_MODEL_MODES))),clocks,all)

# $(call handoff_driver_liberty,CORNER): the kit's Liberty that holds the
# driving cell of the SDC
handoff_driver_liberty = $(filter %_INVBUF_LVT_$(1).lib,$(call kit_liberty_at,LVT,$(1)))

# $(call handoff_layout_env,LEVEL,CORNER): the final layout and its
# parasitics at one corner
handoff_layout_env = $(handoff_env_$(1)) CHECK_SETUP=$(handoff_setup_$(1)) CHECK_CORNER=$(2) \
	CHECK_LIBERTY='$(call handoff_liberty_$(1),$(2))' CHECK_DB=$(handoff_final_$(1))/$(1).odb \
	CHECK_SPEF=$(HANDOFF)/$(1)/$(1).spef

handoff_layout_inputs = $(call handoff_source,$(handoff_final_$(1))/$(1).odb) $(HANDOFF)/$(1)/$(1).spef \
	$(call handoff_sources,$(call handoff_liberty_$(1),$(2)))

handoff_check_scripts = flow/checks/port_slack.tcl flow/checks/handoff_sdc_drive.tcl

# $(call handoff_layout_session,LEVEL,CORNER,SDC,DRIVE,PORTS): port slack of
# the final layout at one corner
handoff_layout_session = $(call handoff_layout_env,$(1),$(2)) CHECK_SDC=$(3) CHECK_DRIVE=$(4) CHECK_PORTS=$(5).part \
		$(call layout,flow/checks/handoff_sdc_check.tcl,$(5:.txt=.log)) && \
	mv $(5).part $(5)

# $(call handoff_model_session,LEVEL,CORNER,SDC,DRIVE,PORTS): port slack of
# the level's abstract and model at one corner
handoff_model_session = CHECK_TECH_LEF=$(HANDOFF_TECH_LEF) CHECK_LEF=$(HANDOFF)/$(1)/$(1).lef \
	CHECK_DRIVER_LIBERTY='$(call handoff_driver_liberty,$(2))' CHECK_MODEL=$(HANDOFF)/$(1)/$(1)_$(2).lib \
	CHECK_CONTEXT=$(HANDOFF_MODELS)/$(1)_context.v CHECK_CONTEXT_TOP=$(1)_context CHECK_SDC=$(3) CHECK_DRIVE=$(4) \
	CHECK_PORTS=$(5).part \
		$(call layout,flow/checks/handoff_sdc_check_model.tcl,$(5:.txt=.log)) && \
	mv $(5).part $(5)

handoff_model_inputs = $(HANDOFF)/$(1)/$(1).lef $(HANDOFF)/$(1)/$(1)_$(2).lib $(HANDOFF_MODELS)/$(1)_context.v \
	$(call handoff_sources,$(call handoff_driver_liberty,$(2))) flow/checks/handoff_sdc_check_model.tcl \
	$(handoff_check_scripts)

# $(call handoff_sdc_case,LEVEL,MODE,CORNER)
define handoff_sdc_case
# Clock arrival of the reference registers and credit of each port, on the
# final layout under the committed SDC
$(HANDOFF_SDC)/$(1).$(2).$(3).timing.txt: $(call handoff_layout_inputs,$(1),$(3)) constraints/$(1).$(2).sdc \
		$(HANDOFF_SDC_HELPER) flow/checks/handoff_sdc.tcl
	@mkdir -p $$(@D)
	$(call handoff_layout_env,$(1),$(3)) CHECK_SDC=constraints/$(1).$(2).sdc CHECK_TIMING=$$@.part \
		$$(call layout,flow/checks/handoff_sdc.tcl,$$(@:.txt=.log))
	mv $$@.part $$@

$(HANDOFF)/$(1)/$(1).$(2).$(3).sdc: $(HANDOFF_SDC)/$(1).$(2).$(3).timing.txt constraints/$(1).$(2).sdc \
		scripts/handoff_sdc.py scripts/check_report.py
	@mkdir -p $$(@D)
	python3 scripts/handoff_sdc.py --sdc constraints/$(1).$(2).sdc --timing $$< --corner $(3) --output $$@.part
	mv $$@.part $$@

# The layout's own port slack under the committed SDC
$(HANDOFF_SDC_CHECKS)/$(1).$(2).$(3).committed.txt: $(call handoff_layout_inputs,$(1),$(3)) \
		constraints/$(1).$(2).sdc $(HANDOFF_SDC_HELPER) flow/checks/handoff_sdc_check.tcl $(handoff_check_scripts)
	@mkdir -p $$(@D)
	$$(call handoff_layout_session,$(1),$(3),constraints/$(1).$(2).sdc,$(call handoff_drive,$(1),$(2)),$$@)

# The same ports under the hand-off SDC, on the model where there is one and
# on the same layout where there is none
$(if $(filter $(2),$(HANDOFF_MODEL_MODES)),
$(HANDOFF_SDC_CHECKS)/$(1).$(2).$(3).handoff.txt: $(HANDOFF)/$(1)/$(1).$(2).$(3).sdc $(call handoff_model_inputs,$(1),$(3))
	@mkdir -p $$(@D)
	$$(call handoff_model_session,$(1),$(3),$$<,$(call handoff_drive,$(1),$(2)),$$@)
,
$(HANDOFF_SDC_CHECKS)/$(1).$(2).$(3).handoff.txt: $(HANDOFF)/$(1)/$(1).$(2).$(3).sdc $(call handoff_layout_inputs,$(1),$(3)) \
		flow/checks/handoff_sdc_check.tcl $(handoff_check_scripts)
	@mkdir -p $$(@D)
	$$(call handoff_layout_session,$(1),$(3),$$<,$(call handoff_drive,$(1),$(2)),$$@)
)
endef

$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	$(eval $(call handoff_sdc_case,$(level),$(mode),$(corner))))))

HANDOFF_SDC_CASES := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),\
	$(foreach corner,$(HANDOFF_CORNERS),$(level).$(mode).$(corner))))

# $(call handoff_sdc_compare,CASE,HANDOFF_PORTS)
handoff_sdc_compare = --compare "$(subst ., ,$(1))" $(2) $(HANDOFF_SDC_CHECKS)/$(1).committed.txt \
	$(HANDOFF_SDC_CHECKS)/$(1).ports.txt

check-handoff-sdc: $(foreach case,$(HANDOFF_SDC_CASES),$(HANDOFF_SDC_CHECKS)/$(case).handoff.txt \
		$(HANDOFF_SDC_CHECKS)/$(case).committed.txt) scripts/handoff_sdc_check.py
	python3 scripts/handoff_sdc_check.py $(foreach case,$(HANDOFF_SDC_CASES),\
		$(call handoff_sdc_compare,$(case),$(HANDOFF_SDC_CHECKS)/$(case).handoff.txt)) \
		> $(HANDOFF_CHECKS)/handoff_sdc.out; status=$$?; \
	grep -E '^(PASS|FAIL) [^ ]+ [a-z]+ [A-Z]+: ' $(HANDOFF_CHECKS)/handoff_sdc.out; \
	grep -E '^FAIL [^ ]+ [a-z]+ [A-Z]+ [^ ]+ (setup|hold): ' $(HANDOFF_CHECKS)/handoff_sdc.out | head -20; \
	tail -1 $(HANDOFF_CHECKS)/handoff_sdc.out; exit $$status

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

# The fast corner's SDC against the slow corner's model and layout, and the
# reverse, at both levels in the functional mode
HANDOFF_SDC_SWAPS := $(foreach level,$(HANDOFF_LEVELS),$(level):SS:FF $(level):FF:SS)

# $(call handoff_swap_*,LEVEL:MODEL_CORNER:SDC_CORNER)
swap_level  = $(word 1,$(subst :, ,$(1)))
swap_corner = $(word 2,$(subst :, ,$(1)))
swap_sdc    = $(HANDOFF)/$(call swap_level,$(1))/$(call swap_level,$(1)).func.$(word 3,$(subst :, ,$(1))).sdc
swap_ports  = $(HANDOFF_FAIL)/sdc/$(call swap_level,$(1)).func.$(call swap_corner,$(1)).with_$(word 3,$(subst :, ,$(1)))
swap_layout = $(HANDOFF_SDC_CHECKS)/$(call swap_level,$(1)).func.$(call swap_corner,$(1)).committed.txt
swap_drive  = $(call handoff_drive,$(call swap_level,$(1)),func)

handoff_swap_inputs  = $(call swap_sdc,$(1)) $(call swap_layout,$(1)) \
	$(call handoff_model_inputs,$(call swap_level,$(1)),$(call swap_corner,$(1)))
handoff_swap_session = $(call handoff_model_session,$(call swap_level,$(1)),$(call swap_corner,$(1)),$(call swap_sdc,$(1)),$(call swap_drive,$(1)),$(call swap_ports,$(1)).txt)
handoff_swap_compare = --compare "$(call swap_level,$(1)) func $(call swap_corner,$(1)) with the $(word 3,$(subst :, ,$(1))) SDC" \
	$(call swap_ports,$(1)).txt $(call swap_layout,$(1)) $(call swap_ports,$(1)).ports.txt

check-handoff-sdc-fail-once: $(foreach swap,$(HANDOFF_SDC_SWAPS),$(call handoff_swap_inputs,$(swap))) \
		scripts/handoff_sdc_check.py
	rm -rf $(HANDOFF_FAIL)/sdc
	@mkdir -p $(HANDOFF_FAIL)/sdc
	$(foreach swap,$(HANDOFF_SDC_SWAPS),$(call handoff_swap_session,$(swap)) &&) true
	@$(call handoff_expect_fail,sdc,python3 scripts/handoff_sdc_check.py \
		$(foreach swap,$(HANDOFF_SDC_SWAPS),$(call handoff_swap_compare,$(swap))),with the FF SDC)

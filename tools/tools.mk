# ============================================================================
# tools.mk : synthesis, layout, simulation and equivalence tool bindings
# ============================================================================

GATESYN ?= gatesyn
LAYPNR  ?= laypnr
POPPY   ?= poppy
EQCHECK ?= eqcheck

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
KIT_BUILD    := $(BUILD)/kit
KIT_CORNER   := SS
LIB_GROUPS   := AO INVBUF OA SEQ SIMPLE

# Uncompressed run-time copies of the slow Liberty, one file per group and Vt
kit_liberty = $(foreach vt,$(1),$(foreach group,$(LIB_GROUPS),$(KIT_BUILD)/lib/asap7sc7p5t_$(group)_$(vt)_$(KIT_CORNER).lib))

$(KIT_BUILD)/lib/asap7sc7p5t_%.lib:
	@mkdir -p $(@D)
	source=$$(ls $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(subst _$(KIT_CORNER),,$*)_$(KIT_CORNER)_nldm_*.lib* | head -1) && \
	case $$source in *.gz) gzip -dc $$source > $@.part ;; *) cp $$source $@.part ;; esac && \
	mv $@.part $@

# $(call kit_liberty_at,VTS,CORNER): the same copies at another corner (SS, TT, FF)
kit_liberty_at = $(foreach vt,$(1),$(foreach group,$(LIB_GROUPS),$(KIT_BUILD)/lib/asap7sc7p5t_$(group)_$(vt)_$(2).lib))

define kit_corner_rule
$(KIT_BUILD)/lib/asap7sc7p5t_%_$(1).lib:
	@mkdir -p $$(@D)
	source=$$$$(ls $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$$*_$(1)_nldm_*.lib* | head -1) && \
	case $$$$source in *.gz) gzip -dc $$$$source > $$@.part ;; *) cp $$$$source $$@.part ;; esac && \
	mv $$@.part $$@
endef
$(foreach corner,TT FF,$(eval $(call kit_corner_rule,$(corner))))

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# $(call synthesize,TOP,FILES,SDC,NETLIST,LIBERTY,REPORT_DIR)
synthesize = SYNTH_TOP='$(1)' SYNTH_FILES='$(2)' SYNTH_SDC='$(3)' SYNTH_NETLIST='$(4)' \
	SYNTH_LIBERTY='$(5)' SYNTH_REPORTS='$(6)' SYNTH_THREADS=$(THREADS) \
	$(GATESYN) $(ROOT)/tools/synth.tcl

# ----------------------------------------------------------------------------
# Place and route
# ----------------------------------------------------------------------------

# $(call layout,SCRIPT,LOG)
layout = $(LAYPNR) -no_init -no_splash -threads $(THREADS) -exit -log $(2) $(1) > /dev/null

# ----------------------------------------------------------------------------
# Simulation and equivalence
# ----------------------------------------------------------------------------

# $(call simulate,FILELIST,TOP,SEED)
simulate = $(POPPY) sim -f $(1) --top $(2) --seed $(3)

# $(call prove_synthesis,TOP,FILES,NETLIST,HINTS,LIBERTY,CLOCK,FOLDER)
# eqcheck refuses paths through links and inputs in its own folder, so the
# inputs are copied one folder below the real path of FOLDER.
prove_synthesis = rm -rf $(7) && mkdir -p $(7)/in && \
	$(GATESYN) ref --top $(1) $(foreach lib,$(5),--lib $(lib)) --findings $(7)/in/ref.findings \
		-o $(7)/in/ref.v $(2) > $(7)/ref.log 2>&1 && \
	cp $(3) $(7)/in/net.v && cp -r $(4) $(7)/in/hints && cp $(5) $(7)/in/ && \
	cd $$(readlink -f $(7)) && \
	python3 $(ROOT)/tools/eqcheck/job.py --top $(1) --clock $(6) --liberty $(notdir $(5)) > job.yaml && \
	$(EQCHECK) --config job.yaml > eqcheck.out 2>&1; \
	status=$$?; tail -1 eqcheck.out; exit $$status

# $(call prove_layout,TOP,FILES,NETLIST,HINTS,LIBERTY,CLOCK,FOLDER,HELD,REMOVED)
# The layout's netlist against the RTL in functional mode: the inputs HELD
# (NAME: VALUE, ...) stay constant and the outputs REMOVED, which the layout
# added or rewired, leave both designs.
prove_layout = rm -rf $(7) && mkdir -p $(7)/in && \
	$(GATESYN) ref --top $(1) $(foreach lib,$(5),--lib $(lib)) $(foreach port,$(9),--remove-port $(port)) \
		--findings $(7)/in/ref.findings -o $(7)/in/ref.v $(2) > $(7)/ref.log 2>&1 && \
	python3 $(ROOT)/scripts/remove_ports.py --top $(1) --netlist $(3) --ports $(9) > $(7)/in/net.v && \
	cp -r $(4) $(7)/in/hints && cp $(5) $(7)/in/ && \
	cd $$(readlink -f $(7)) && \
	python3 $(ROOT)/tools/eqcheck/job.py --top $(1) --clock $(6) --liberty $(notdir $(5)) > job.yaml && \
	echo 'constants: {$(8)}' >> job.yaml && \
	$(EQCHECK) --config job.yaml > eqcheck.out 2>&1; \
	status=$$?; tail -1 eqcheck.out; exit $$status

# ============================================================================
# rules.mk : checks of the targets that sign-off does not measure
# ============================================================================

OWN_BUILD := $(BUILD)/checks

.PHONY: own-checks check-slvt check-utilization check-clock-tree check-flat-timing check-power check-scan-shift \
	check-router-calls check-fifo-skew check-own-fail-once check-flat-fail-once check-spares-fail-once \
	check-spare-units-fail-once check-fifo-skew-fail-once

own-checks: check-slvt check-utilization check-clock-tree check-flat-timing check-power check-scan-shift \
	check-router-calls check-fifo-skew

# ----------------------------------------------------------------------------
# Router calls: every detailed route of both levels closes at its first call
# ----------------------------------------------------------------------------

check-router-calls:
	python3 scripts/router_calls.py $(TILE_BUILD)/reports dpa_tile 4_route 5_eco
	python3 scripts/router_calls.py $(TOP_BUILD)/reports isobar_dpa 5_route 6_eco 6_1_hold

# ----------------------------------------------------------------------------
# Stages that the checks read
# ----------------------------------------------------------------------------

# A level's final layout, else its latest numbered stage. The flows' files are
# named by absolute path, so that make compares their dates but never runs a
# flow's stage for a check.
own_stage_db = $(abspath $(firstword $(wildcard $(1)/final/$(2).odb) $(lastword $(sort $(wildcard $(1)/[0-9]_*.odb)))))
own_stage    = $(if $(findstring /final/,$(1)),final,$(basename $(notdir $(1))))

OWN_TILE_DB    := $(call own_stage_db,$(TILE_BUILD),dpa_tile)
OWN_TOP_DB     := $(call own_stage_db,$(TOP_BUILD),isobar_dpa)
OWN_TILE_STAGE := $(call own_stage,$(OWN_TILE_DB))
OWN_TOP_STAGE  := $(call own_stage,$(OWN_TOP_DB))

# The top's final layout, and the list of the spares that a metal-only ECO
# connected, which release 1.2 does not have: the changed top's checks set
# both (flow/isobar_dpa_eco/checks.mk)
OWN_TOP_FINAL   := $(TOP_BUILD)/final
OWN_SPARES_USED :=

OWN_EXPORT       := $(OWN_BUILD)/export
OWN_TILE_NETLIST := $(OWN_EXPORT)/dpa_tile.$(OWN_TILE_STAGE).v
OWN_TOP_NETLIST  := $(OWN_EXPORT)/isobar_dpa.$(OWN_TOP_STAGE).v

# Run-time Liberty of both Vt flavours at a corner
own_liberty = $(call kit_liberty_at,LVT SLVT,$(1))

# ----------------------------------------------------------------------------
# Netlists and parasitics of the stages
# ----------------------------------------------------------------------------

# $(call own_export,SETUP,DB,SDC,NETLIST,LAYOUT_ENV)
own_export = @test -n "$(2)" || { echo "checks: $(notdir $(1:%/setup.tcl=%)) has no layout database yet"; exit 1; } && \
	mkdir -p $(OWN_EXPORT) && \
	$(5) CHECK_SETUP=$(1) CHECK_DB=$(2) CHECK_SDC=$(3) CHECK_NETLIST=$(4).part CHECK_SPEF=$(basename $(4)).spef \
	CHECK_DATA=$(basename $(4)).txt CHECK_LIBERTY='$(call own_liberty,SS)' \
	$(call layout,flow/checks/export.tcl,$(basename $(4)).log) && \
	mv $(4).part $(4)

$(OWN_TILE_NETLIST): $(OWN_TILE_DB) flow/checks/export.tcl $(call own_liberty,SS)
	$(call own_export,flow/dpa_tile/setup.tcl,$(OWN_TILE_DB),constraints/dpa_tile.func.sdc,$@,$(TILE_LAYOUT_ENV))

$(OWN_TOP_NETLIST): $(OWN_TOP_DB) flow/checks/export.tcl $(call own_liberty,SS)
	$(call own_export,flow/isobar_dpa/setup.tcl,$(OWN_TOP_DB),constraints/isobar_dpa.func.sdc,$@,$(TOP_LAYOUT_ENV))

OWN_TILE_DATA := $(basename $(OWN_TILE_NETLIST)).txt
OWN_TOP_DATA  := $(basename $(OWN_TOP_NETLIST)).txt
OWN_PENDING   := $(OWN_BUILD)/pending

# ----------------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------------

check-slvt: $(OWN_TILE_NETLIST) $(OWN_TOP_NETLIST)
	python3 scripts/check_slvt_share.py --macro dpa_tile \
		--partition dpa_tile $(OWN_TILE_STAGE) $(OWN_TILE_NETLIST) \
		--partition isobar_dpa $(OWN_TOP_STAGE) $(OWN_TOP_NETLIST) \
		--pending $(OWN_PENDING)/slvt.rows

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

OWN_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(abspath $(TOP_TILE_LEF))

check-utilization:
	python3 scripts/check_utilization.py $(OWN_LEF:%=--lef %) \
		--level dpa_tile $(TILE_FLOW)/setup.tcl utilization $(TILE_BUILD)/2_place.def $(TILE_BUILD)/final/dpa_tile.def \
		--level isobar_dpa $(TOP_FLOW)/setup.tcl margin_utilization $(TOP_BUILD)/3_place.def $(OWN_TOP_FINAL)/isobar_dpa.def \
		--pending $(OWN_PENDING)/utilization.rows

# ----------------------------------------------------------------------------
# Flat timing and clock arrival
# ----------------------------------------------------------------------------

OWN_FLAT := $(OWN_BUILD)/flat

# Modes whose sessions write the clock arrival report
OWN_ARRIVAL_MODES := func

# Each mode and corner in its own session. A failed session leaves its
# reports short or missing: a missing report fails the rule, and the checks
# fail on a short one.
own_flat_session = -CHECK_MODE=$(1) CHECK_CORNER=$(2) CHECK_SDC=constraints/isobar_dpa.$(1).sdc \
	CHECK_REPORTS=$(OWN_FLAT)/$(1).part CHECK_LIBERTY='$(call own_liberty,$(2))' \
	CHECK_TILE_NETLIST=$(OWN_TILE_NETLIST) CHECK_TILE_SPEF=$(basename $(OWN_TILE_NETLIST)).spef \
	CHECK_TOP_NETLIST=$(OWN_TOP_NETLIST) CHECK_TOP_SPEF=$(basename $(OWN_TOP_NETLIST)).spef \
	CHECK_USED_SPARES=$(OWN_SPARES_USED) \
		$(call layout,flow/checks/flat.tcl,$(OWN_FLAT)/$(1)_$(2).log)

$(OWN_FLAT)/%/slack.txt: $(OWN_TILE_NETLIST) $(OWN_TOP_NETLIST) flow/checks/flat.tcl constraints/isobar_dpa.%.sdc \
		$(call own_liberty,SS) $(call own_liberty,FF) $(OWN_SPARES_USED)
	rm -rf $(OWN_FLAT)/$*.part $(OWN_FLAT)/$*
	@mkdir -p $(OWN_FLAT)/$*.part
	$(call own_flat_session,$*,SS)
	$(call own_flat_session,$*,FF)
	cat $(OWN_FLAT)/$*.part/slack_SS.txt $(OWN_FLAT)/$*.part/slack_FF.txt > $(OWN_FLAT)/$*.part/slack.txt
	$(if $(filter $(OWN_ARRIVAL_MODES),$*),cat $(OWN_FLAT)/$*.part/arrival_SS.txt $(OWN_FLAT)/$*.part/arrival_FF.txt \
		> $(OWN_FLAT)/$*.part/arrival.txt)
	mv $(OWN_FLAT)/$*.part $(OWN_FLAT)/$*

check-flat-timing: $(OWN_FLAT)/func/slack.txt $(OWN_FLAT)/shift/slack.txt
	python3 scripts/check_flat_timing.py --reports $(OWN_FLAT)/func --reports $(OWN_FLAT)/shift \
		--data $(OWN_TILE_DATA) --data $(OWN_TOP_DATA) --pending $(OWN_PENDING)/flat_timing.rows

check-clock-tree: $(OWN_FLAT)/func/slack.txt
	python3 scripts/check_clock_tree.py --arrivals $(OWN_FLAT)/func/arrival.txt \
		--data $(OWN_TILE_DATA) --data $(OWN_TOP_DATA) --pending $(OWN_PENDING)/clock_tree.rows

# ----------------------------------------------------------------------------
# FIFO entry to issue register skew
# ----------------------------------------------------------------------------

# Largest skew of a FIFO's entry or read pointer group against its issue
# register group at FF, ps (specification, section 9.4)
OWN_FIFO_SKEW_LIMIT := 8.0

check-fifo-skew: $(OWN_FLAT)/func/slack.txt
	python3 scripts/check_fifo_skew.py --report $(OWN_FLAT)/func/fifo_skew_FF.txt --limit $(OWN_FIFO_SKEW_LIMIT) \
		--data $(OWN_TILE_DATA) --data $(OWN_TOP_DATA) --pending $(OWN_PENDING)/fifo_skew.rows

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

OWN_SCAN        := $(OWN_BUILD)/scan
OWN_CELL_MODELS := $(OWN_BUILD)/cells/asap7sc7p5t_L_SL.v
OWN_KIT_MODELS  := $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)

# The kit has Verilog models of its RVT cells only: the copies take the LVT
# and SLVT names
$(OWN_CELL_MODELS): scripts/cell_models.py
	@mkdir -p $(@D)
	python3 scripts/cell_models.py $(OWN_KIT_MODELS:%=--model %) --flavour L --flavour SL --output $@.part
	mv $@.part $@

# The flow's chain description is compared where the final layout is read
own_description = $(if $(filter final,$(2)),$(addprefix --description ,$(wildcard $(1))))

# $(call own_shift_run,TOP,NETLISTS,CLOCKS,DESCRIPTION)
own_shift_run = python3 scripts/scan_shift.py bench $(2:%=--netlist %) --top $(1) $(3:%=--clock %) $(4) \
		--bench $(OWN_SCAN)/$(1)_tb.sv --expected $(OWN_SCAN)/$(1).json && \
	$(call simulate_netlist,$(OWN_CELL_MODELS) $(2) $(OWN_SCAN)/$(1)_tb.sv,scan_shift_tb,1,$(OWN_SCAN)/$(1).log)

check-scan-shift: $(OWN_TILE_NETLIST) $(OWN_TOP_NETLIST) $(OWN_CELL_MODELS) $(OWN_SPARES_USED)
	rm -rf $(OWN_SCAN)
	@mkdir -p $(OWN_SCAN)
	-$(call own_shift_run,dpa_tile,$(OWN_TILE_NETLIST),clk,$(call own_description,$(TILE_BUILD)/final/dpa_tile.scan,$(OWN_TILE_STAGE)))
	-$(call own_shift_run,isobar_dpa,$(OWN_TILE_NETLIST) $(OWN_TOP_NETLIST),clk axi_clk,$(call own_description,$(OWN_TOP_FINAL)/isobar_dpa.scan,$(OWN_TOP_STAGE)) $(OWN_SPARES_USED:%=--used %))
	python3 scripts/scan_shift.py judge --data $(OWN_TILE_DATA) --data $(OWN_TOP_DATA) \
		--run $(OWN_SCAN)/dpa_tile.json $(OWN_SCAN)/dpa_tile.log \
		--run $(OWN_SCAN)/isobar_dpa.json $(OWN_SCAN)/isobar_dpa.log \
		--pending $(OWN_PENDING)/scan_shift.rows

# ----------------------------------------------------------------------------
# Idle-to-load power ratio
# ----------------------------------------------------------------------------

OWN_POWER       := $(OWN_BUILD)/power
OWN_BENCH_FILES ?= $(wildcard tb/*_pkg.sv) tb/isobar_dpa_tb.sv
OWN_WORKLOAD    := $(OWN_POWER)/workload.log
OWN_POWER_FILES := $(OWN_CELL_MODELS) $(OWN_TILE_NETLIST) $(OWN_TOP_NETLIST) $(OWN_BENCH_FILES)
OWN_ACTIVITY    := the workload test (seed 1) on both levels' netlists, every signal dumped by the simulator

# The workload test on the netlists; a failed run still leaves its log, which
# the check reads
$(OWN_WORKLOAD): $(OWN_POWER_FILES)
	@mkdir -p $(@D)
	rm -f $(OWN_POWER)/workload.vcd
	-$(call simulate_dump,$(OWN_POWER_FILES),isobar_dpa_tb,1,+test=workload,$(OWN_POWER)/workload.vcd,$@.part)
	mv $@.part $@

# Each window in its own session, at the typical corner. A failed session
# leaves no report, and the check fails on it.
$(OWN_POWER)/%.power.json: $(OWN_WORKLOAD) flow/checks/power.tcl $(call own_liberty,TT)
	rm -f $(OWN_POWER)/$*.*
	-CHECK_WINDOW=$* CHECK_REPORTS=$(OWN_POWER) CHECK_WORKLOAD_LOG=$(OWN_WORKLOAD) \
	CHECK_VCD=$(OWN_POWER)/workload.vcd CHECK_VCD_SCOPE=isobar_dpa_tb/dut \
	CHECK_SDC=constraints/isobar_dpa.func.sdc CHECK_TYPICAL_LIBERTY='$(call own_liberty,TT)' \
	CHECK_TILE_NETLIST=$(OWN_TILE_NETLIST) CHECK_TILE_SPEF=$(basename $(OWN_TILE_NETLIST)).spef \
	CHECK_TOP_NETLIST=$(OWN_TOP_NETLIST) CHECK_TOP_SPEF=$(basename $(OWN_TOP_NETLIST)).spef \
		$(call layout,flow/checks/power.tcl,$(OWN_POWER)/$*.log)

check-power: $(OWN_POWER)/load.power.json $(OWN_POWER)/idle.power.json
	python3 scripts/check_power_ratio.py --reports $(OWN_POWER) --workload-log $(OWN_WORKLOAD) \
		--activity "$(OWN_ACTIVITY)" --data $(OWN_TILE_DATA) --data $(OWN_TOP_DATA) \
		--pending $(OWN_PENDING)/power_ratio.rows

# ----------------------------------------------------------------------------
# Each check on a bad input
# ----------------------------------------------------------------------------

OWN_CASES     := tests/cases/own_checks
OWN_FAIL_ONCE := $(OWN_BUILD)/fail_once

# $(call own_expect_fail,NAME,COMMAND): the check must end in CHECK FAIL with exit 1
own_expect_fail = { $(2) > $(OWN_FAIL_ONCE)/$(1).out 2>&1; status=$$?; } ; \
	if [ $$status -eq 1 ] && [ "$$(tail -1 $(OWN_FAIL_ONCE)/$(1).out)" = "CHECK FAIL" ]; then \
		echo "PASS $(1) fails on its bad input"; \
	else \
		echo "FAIL $(1) gave exit $$status on its bad input"; exit 1; \
	fi

check-own-fail-once: $(OWN_CELL_MODELS) check-models-fail-once check-lef-fail-once check-handoff-sdc-fail-once \
		check-flat-fail-once check-spares-fail-once check-spare-units-fail-once check-fifo-skew-fail-once
	rm -rf $(OWN_FAIL_ONCE)
	@mkdir -p $(OWN_FAIL_ONCE)
	@$(call own_expect_fail,slvt,python3 scripts/check_slvt_share.py --partition dpa_tile case $(OWN_CASES)/slvt_over.v)
	@$(call own_expect_fail,utilization,python3 scripts/check_utilization.py $(OWN_LEF:%=--lef %) \
		--level dpa_tile $(TILE_FLOW)/setup.tcl utilization $(OWN_CASES)/utilization_over.def $(OWN_CASES)/utilization_over.def)
	@$(call own_expect_fail,clock_tree,python3 scripts/check_clock_tree.py --arrivals $(OWN_CASES)/clock_skewed.txt)
	@$(call own_expect_fail,flat_timing,python3 scripts/check_flat_timing.py --reports $(OWN_CASES)/flat_hold_miss)
	@$(call own_expect_fail,power_ratio,python3 scripts/check_power_ratio.py --reports $(OWN_CASES)/power_idle_high \
		--workload-log $(OWN_CASES)/power_idle_high/workload.log --activity "a hand-made case")
	@python3 scripts/scan_shift.py bench --netlist $(OWN_CASES)/scan_se_open.v --top scan_pair --clock clk \
		--bench $(OWN_FAIL_ONCE)/scan_pair_tb.sv --expected $(OWN_FAIL_ONCE)/scan_pair.json > /dev/null
	-@$(call simulate_netlist,$(OWN_CELL_MODELS) $(OWN_CASES)/scan_se_open.v $(OWN_FAIL_ONCE)/scan_pair_tb.sv,scan_shift_tb,1,$(OWN_FAIL_ONCE)/scan_pair.log)
	@$(call own_expect_fail,scan_shift,python3 scripts/scan_shift.py judge \
		--run $(OWN_FAIL_ONCE)/scan_pair.json $(OWN_FAIL_ONCE)/scan_pair.log)
	@cp -r $(OWN_CASES)/router_two_calls $(OWN_FAIL_ONCE)/
	@{ python3 scripts/router_calls.py $(OWN_FAIL_ONCE)/router_two_calls isobar_dpa 5_route \
		> $(OWN_FAIL_ONCE)/router_calls.out 2>&1; status=$$?; } ; \
	if [ $$status -eq 1 ] && grep -q '^isobar_dpa router calls: 5_route 2 calls (3/0) closed FAIL$$' $(OWN_FAIL_ONCE)/router_calls.out; then \
		echo "PASS router_calls fails on its bad input, a route closed at its second call"; \
	else \
		echo "FAIL router_calls gave exit $$status on its bad input"; exit 1; \
	fi

# The flat check on a copy of its own reports in which one tile's a_data
# comes 1 ps inside the budget in the shift mode at FF; it must fail on
# that pin group. A session whose used-spare list names a top spare flop
# with its clock still tied must stop before its slack, naming the flop.
OWN_FLAT_FAIL      := $(OWN_BUILD)/flat_fail_once
OWN_UNCLOCKED_CASE := $(OWN_CASES)/spares_used_unclocked.txt

check-flat-fail-once: $(OWN_FLAT)/func/slack.txt $(OWN_FLAT)/shift/slack.txt $(OWN_UNCLOCKED_CASE)
	rm -rf $(OWN_FLAT_FAIL)
	@mkdir -p $(OWN_FLAT_FAIL)
	cp -r $(OWN_FLAT)/func $(OWN_FLAT)/shift $(OWN_FLAT_FAIL)/
	awk '$$1 == "u_tile_r0_c0" { $$3 = "39.0" } { print }' $(OWN_FLAT)/shift/tile_pins_FF.txt \
		> $(OWN_FLAT_FAIL)/shift/tile_pins_FF.txt
	@grep -q '^u_tile_r0_c0 [-0-9.]* 39.0 ' $(OWN_FLAT_FAIL)/shift/tile_pins_FF.txt
	@{ python3 scripts/check_flat_timing.py --reports $(OWN_FLAT_FAIL)/func --reports $(OWN_FLAT_FAIL)/shift \
		> $(OWN_FLAT_FAIL)/check.out 2>&1; status=$$?; } ; \
	if [ $$status -eq 1 ] && [ "$$(tail -1 $(OWN_FLAT_FAIL)/check.out)" = "CHECK FAIL" ] && \
		grep -q '^FAIL shift FF: a_data at the tiles at least 39.0 ps .*(u_tile_r0_c0)' $(OWN_FLAT_FAIL)/check.out; then \
		echo "PASS flat_tile_pins fails on its bad input, at the damaged pin group"; \
	else \
		echo "FAIL flat_tile_pins gave exit $$status on its bad input"; exit 1; \
	fi
	@{ CHECK_MODE=func CHECK_CORNER=SS CHECK_SDC=constraints/isobar_dpa.func.sdc CHECK_REPORTS=$(OWN_FLAT_FAIL)/unclocked \
	CHECK_LIBERTY='$(call own_liberty,SS)' CHECK_USED_SPARES=$(OWN_UNCLOCKED_CASE) \
	CHECK_TILE_NETLIST=$(OWN_TILE_NETLIST) CHECK_TILE_SPEF=$(basename $(OWN_TILE_NETLIST)).spef \
	CHECK_TOP_NETLIST=$(OWN_TOP_NETLIST) CHECK_TOP_SPEF=$(basename $(OWN_TOP_NETLIST)).spef \
		$(call layout,flow/checks/flat.tcl,$(OWN_FLAT_FAIL)/unclocked.log); status=$$?; } ; \
	if [ $$status -ne 0 ] && [ ! -e $(OWN_FLAT_FAIL)/unclocked/slack_SS.txt ] && \
		grep -q 'flat: the used spare flop spare_east_row_1_flop_0 has no clock arrival' $(OWN_FLAT_FAIL)/unclocked.log; then \
		echo "PASS flat_used_spares stops on a used spare flop without a clock arrival"; \
	else \
		echo "FAIL flat_used_spares gave exit $$status on a used spare flop without a clock arrival"; exit 1; \
	fi

# The FIFO skew check on hand-made reports. One has u_fifo_b2's entry_2
# group 9.3 ps before its issue registers and every other FIFO within the
# limit, and must fail on that FIFO alone; with that group moved to -7.9 ps
# it must pass. One report ends inside a line, one lacks u_fifo_a3, one has
# u_fifo_b0's read pointer group empty, and one is missing: the check can't
# run on any of them and must fail with exit 2.
OWN_FIFO_FAIL := $(OWN_BUILD)/fifo_skew_fail_once
OWN_FIFO_OVER := $(OWN_CASES)/fifo_skew_over.txt

# $(call own_fifo_case,NAME,REPORT,EXIT,VERDICT,TEXT): the check on REPORT
# must give EXIT and CHECK VERDICT, with a line that holds TEXT
own_fifo_case = python3 scripts/check_fifo_skew.py --report $(2) --limit $(OWN_FIFO_SKEW_LIMIT) \
		> $(OWN_FIFO_FAIL)/$(1).out 2>&1; result=$$?; \
	if [ $$result -eq $(3) ] && [ "$$(tail -1 $(OWN_FIFO_FAIL)/$(1).out)" = "CHECK $(4)" ] && \
		grep -qF -- '$(5)' $(OWN_FIFO_FAIL)/$(1).out; then \
		echo "PASS fifo_skew gives exit $(3) on the $(1) report: $$(grep -m1 -F -- '$(5)' $(OWN_FIFO_FAIL)/$(1).out)"; \
	else \
		echo "FAIL fifo_skew gave exit $$result on the $(1) report"; status=1; \
	fi

check-fifo-skew-fail-once: scripts/check_fifo_skew.py $(OWN_FIFO_OVER) $(OWN_CASES)/fifo_skew_malformed.txt
	rm -rf $(OWN_FIFO_FAIL)
	@mkdir -p $(OWN_FIFO_FAIL)
	awk '$$1 == "u_fifo_b2" && $$2 == "entry_2" { $$6 = "238.90"; $$7 = "237.82"; $$8 = "240.22"; $$9 = "-7.90" } { print }' $(OWN_FIFO_OVER) \
		> $(OWN_FIFO_FAIL)/within.txt
	grep -v '^ *u_fifo_a3 ' $(OWN_FIFO_OVER) > $(OWN_FIFO_FAIL)/lacking.txt
	awk '$$1 == "u_fifo_b0" && $$2 == "read_pointer" { $$4 = 0; $$6 = $$7 = $$8 = $$9 = "none" } { print }' $(OWN_FIFO_OVER) \
		> $(OWN_FIFO_FAIL)/empty.txt
	@status=0; \
	$(call own_fifo_case,over,$(OWN_FIFO_OVER),1,FAIL,FAIL u_fifo_b2     246.8); \
	if [ "$$(grep -c '^FAIL' $(OWN_FIFO_FAIL)/over.out)" != 1 ]; then \
		echo "FAIL fifo_skew fails on more than u_fifo_b2 in the over report"; status=1; \
	fi; \
	$(call own_fifo_case,within,$(OWN_FIFO_FAIL)/within.txt,0,PASS,PASS u_fifo_b2); \
	$(call own_fifo_case,malformed,$(OWN_CASES)/fifo_skew_malformed.txt,2,FAIL,line 37 reads); \
	$(call own_fifo_case,lacking,$(OWN_FIFO_FAIL)/lacking.txt,2,FAIL,lacks u_fifo_a3); \
	$(call own_fifo_case,empty,$(OWN_FIFO_FAIL)/empty.txt,2,FAIL,the read_pointer group of u_fifo_b0 is empty); \
	$(call own_fifo_case,missing,$(OWN_FIFO_FAIL)/missing.txt,2,FAIL,No such file); \
	exit $$status

# The tile's final DEF four times, each with one spare damaged: its NAND2
# resized, removed, with an input on a signal net or with its output
# connected. Each copy must fail, on a FAIL line that names the damage. The
# reset checks' count of spare flops must fail on the tile's final netlist
# with one spare flop on the clock, and the scan check's count of flops off
# the chains where one spare flop has lost its spare name.
#
# A fifth copy has the control cluster's NAND2 and first flop connected as a
# metal-only ECO connects them, and tests/cases/own_checks/spares_used.txt
# lists both. The spare check must pass with that list and fail where the
# list leaves the NAND2 out or gives its input another net. With the list,
# the clocked netlist passes the count of spare flops, and the scan check
# fails on the used flop, which no chain holds.
OWN_SPARES_FAIL  := $(OWN_BUILD)/spares_fail_once
OWN_SPARE_DAMAGE := resized:NAND2x2 removed:is?missing input:pin?A?is?on output:output?Y?is?connected
OWN_SPARES_USED_CASE := $(OWN_CASES)/spares_used.txt

# $(call own_used_spares,NAME,LIST,VERDICT,TEXT): the spare check on the
# used copy with LIST must end in VERDICT with a line that holds TEXT
own_used_spares = python3 scripts/check_spares.py check --plan $(TILE_SPARE_PLAN) --design dpa_tile \
		--def $(OWN_SPARES_FAIL)/dpa_tile.used.def --used $(2) > $(OWN_SPARES_FAIL)/$(1).out 2>&1; result=$$?; \
	if [ $$result -eq $(if $(filter PASS,$(3)),0,1) ] && [ "$$(tail -1 $(OWN_SPARES_FAIL)/$(1).out)" = "CHECK $(3)" ] && \
		grep '^$(3)' $(OWN_SPARES_FAIL)/$(1).out | grep -qF -- '$(4)'; then \
		echo "PASS spares $(if $(filter PASS,$(3)),passes,fails) with the $(1) list: $$(grep -m1 -F -- '$(4)' $(OWN_SPARES_FAIL)/$(1).out)"; \
	else \
		echo "FAIL spares gave exit $$result with the $(1) list"; status=1; \
	fi

check-spares-fail-once: $(abspath $(TILE_BUILD)/final/dpa_tile.def $(TILE_BUILD)/final/dpa_tile.v) scripts/check_spares.py \
		$(OWN_SPARES_USED_CASE)
	rm -rf $(OWN_SPARES_FAIL)
	@mkdir -p $(OWN_SPARES_FAIL)
	@status=0; \
	for entry in $(OWN_SPARE_DAMAGE); do \
		kind=$${entry%%:*}; text=$$(echo $${entry#*:} | tr '?' ' '); \
		python3 scripts/check_spares.py damage --plan $(TILE_SPARE_PLAN) --input $(TILE_BUILD)/final/dpa_tile.def \
			--kind $$kind --output $(OWN_SPARES_FAIL)/dpa_tile.$$kind.def || { status=1; continue; }; \
		python3 scripts/check_spares.py check --plan $(TILE_SPARE_PLAN) --design dpa_tile \
			--def $(OWN_SPARES_FAIL)/dpa_tile.$$kind.def > $(OWN_SPARES_FAIL)/$$kind.out 2>&1; result=$$?; \
		if [ $$result -eq 1 ] && [ "$$(tail -1 $(OWN_SPARES_FAIL)/$$kind.out)" = "CHECK FAIL" ] && \
			grep '^FAIL' $(OWN_SPARES_FAIL)/$$kind.out | grep -qF -- "$$text"; then \
			echo "PASS spares fails on a spare $$kind: $$(grep -m1 '^FAIL' $(OWN_SPARES_FAIL)/$$kind.out)"; \
		else \
			echo "FAIL spares gave exit $$result on a spare $$kind"; status=1; \
		fi; \
	done; \
	sed '0,/spare_control_flop_0 (.CLK(spare_control_low)/s//spare_control_flop_0 (.CLK(clk)/' \
		$(TILE_BUILD)/final/dpa_tile.v > $(OWN_SPARES_FAIL)/dpa_tile.clocked.v; \
	python3 scripts/check_spares.py flops --netlist $(OWN_SPARES_FAIL)/dpa_tile.clocked.v \
		> $(OWN_SPARES_FAIL)/clocked.out 2>&1; result=$$?; \
	if [ $$result -eq 1 ] && grep -q '^FAIL dpa_tile: spare_control_flop_0 pin CLK is on clk' $(OWN_SPARES_FAIL)/clocked.out; then \
		echo "PASS spare flops fail on a clocked spare: $$(grep -m1 '^FAIL' $(OWN_SPARES_FAIL)/clocked.out)"; \
	else \
		echo "FAIL spare flops gave exit $$result on a clocked spare"; status=1; \
	fi; \
	sed 's/ spare_control_flop_0 (/ stray_flop (/' $(TILE_BUILD)/final/dpa_tile.v > $(OWN_SPARES_FAIL)/dpa_tile.stray.v; \
	python3 scripts/scan_shift.py bench --netlist $(OWN_SPARES_FAIL)/dpa_tile.stray.v --top dpa_tile --clock clk \
		--bench $(OWN_SPARES_FAIL)/stray_tb.sv --expected $(OWN_SPARES_FAIL)/stray.json > /dev/null; \
	python3 scripts/scan_shift.py judge --run $(OWN_SPARES_FAIL)/stray.json /dev/null > $(OWN_SPARES_FAIL)/stray.out 2>&1; \
	result=$$?; \
	if [ $$result -eq 1 ] && grep '^FAIL dpa_tile' $(OWN_SPARES_FAIL)/stray.out | grep -qF 'off the chains: stray_flop'; then \
		echo "PASS scan coverage fails on a flop off the chains: $$(grep -m1 'stray_flop' $(OWN_SPARES_FAIL)/stray.out)"; \
	else \
		echo "FAIL scan coverage gave exit $$result on a flop off the chains"; status=1; \
	fi; \
	python3 scripts/check_spares.py damage --plan $(TILE_SPARE_PLAN) --input $(TILE_BUILD)/final/dpa_tile.def \
		--kind used --output $(OWN_SPARES_FAIL)/dpa_tile.used.def || status=1; \
	grep -v '^used spare_control_nand ' $(OWN_SPARES_USED_CASE) > $(OWN_SPARES_FAIL)/left_out.txt; \
	sed 's/A:eco_case_input/A:eco_case_output/' $(OWN_SPARES_USED_CASE) > $(OWN_SPARES_FAIL)/wrong_net.txt; \
	$(call own_used_spares,complete,$(OWN_SPARES_USED_CASE),PASS,2 used (case_flop$(comma) case_gate)); \
	$(call own_used_spares,left_out,$(OWN_SPARES_FAIL)/left_out.txt,FAIL,spare_control_nand pin A is on eco_case_input$(comma) planned on); \
	$(call own_used_spares,wrong_net,$(OWN_SPARES_FAIL)/wrong_net.txt,FAIL,spare_control_nand pin A is on eco_case_input$(comma) listed on eco_case_output); \
	python3 scripts/check_spares.py flops --netlist $(OWN_SPARES_FAIL)/dpa_tile.clocked.v --used $(OWN_SPARES_USED_CASE) \
		> $(OWN_SPARES_FAIL)/clocked_used.out 2>&1; result=$$?; \
	if [ $$result -eq 0 ] && grep -q '^PASS dpa_tile: .* (1 of them used spares, as listed)' $(OWN_SPARES_FAIL)/clocked_used.out; then \
		echo "PASS spare flops pass a clocked spare that the list names: $$(grep -m1 '^PASS' $(OWN_SPARES_FAIL)/clocked_used.out)"; \
	else \
		echo "FAIL spare flops gave exit $$result on a clocked spare that the list names"; status=1; \
	fi; \
	python3 scripts/scan_shift.py bench --netlist $(TILE_BUILD)/final/dpa_tile.v --top dpa_tile --clock clk \
		--used $(OWN_SPARES_USED_CASE) --bench $(OWN_SPARES_FAIL)/used_tb.sv --expected $(OWN_SPARES_FAIL)/used.json > /dev/null; \
	python3 scripts/scan_shift.py judge --run $(OWN_SPARES_FAIL)/used.json /dev/null > $(OWN_SPARES_FAIL)/used_scan.out 2>&1; \
	result=$$?; \
	if [ $$result -eq 1 ] && grep '^FAIL dpa_tile' $(OWN_SPARES_FAIL)/used_scan.out | grep -qF 'off the chains: spare_control_flop_0'; then \
		echo "PASS scan coverage fails on a used spare flop off the chains: $$(grep -m1 'used spares among' $(OWN_SPARES_FAIL)/used_scan.out)"; \
	else \
		echo "FAIL scan coverage gave exit $$result on a used spare flop off the chains"; status=1; \
	fi; \
	exit $$status

# A hand-made top whose plan lacks the register file's three clusters, while
# east_row_3 lies within 20 um of its registers. The spare check must fail
# on the register file alone, with none of its own clusters counted.
OWN_SPARE_UNITS_CASE := $(OWN_CASES)/spares_units
OWN_SPARE_UNITS_FAIL := $(OWN_BUILD)/spare_units_fail_once

check-spare-units-fail-once: $(OWN_SPARE_UNITS_CASE)/plan.txt $(OWN_SPARE_UNITS_CASE)/isobar_dpa.def scripts/check_spares.py
	@mkdir -p $(OWN_SPARE_UNITS_FAIL)
	@{ python3 scripts/check_spares.py check --plan $(OWN_SPARE_UNITS_CASE)/plan.txt --design isobar_dpa \
		--def $(OWN_SPARE_UNITS_CASE)/isobar_dpa.def > $(OWN_SPARE_UNITS_FAIL)/units.out 2>&1; status=$$?; } ; \
	failed=$$(grep -c '^FAIL' $(OWN_SPARE_UNITS_FAIL)/units.out); \
	if [ $$status -eq 1 ] && [ "$$(tail -1 $(OWN_SPARE_UNITS_FAIL)/units.out)" = "CHECK FAIL" ] && \
		[ $$failed -eq $$(grep -c '^FAIL isobar_dpa isobar_dpa unit register file ' $(OWN_SPARE_UNITS_FAIL)/units.out) ] && \
		grep -q '^FAIL .* unit register file .*: 0 of 3 own clusters within 20 um; other clusters within 20 um: east_row_3;' \
			$(OWN_SPARE_UNITS_FAIL)/units.out; then \
		echo "PASS spares fail on a plan without the register file's clusters: $$(grep -m1 '0 of 3' $(OWN_SPARE_UNITS_FAIL)/units.out)"; \
	else \
		echo "FAIL spares gave exit $$status on a plan without the register file's clusters"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Reset values and counter carry, in CI
# ----------------------------------------------------------------------------

ci-checks: check-reset-state check-counter-carry check-tests-fail-once

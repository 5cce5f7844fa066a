# ============================================================================
# checks.mk : simulator runs of the project's own checks
# ============================================================================

CHECK_BUILD  := $(BUILD)/checks
CHECK_DESIGN := design.json
RTL_FILES    := $(shell python3 -c "import json; print(' '.join(json.load(open('$(CHECK_DESIGN)'))['files']))")
CELL_MODELS  := tb/models/ICGx2_ASAP7_75t_L.sv

.PHONY: check-reset-x

# The RTL that the reset checks simulate holds no spare flop. The spare flops
# of the final netlists are counted apart by name, and each must have its
# clock and inputs tied and its output open, so that no reset has to reach it.
# Spare flops that a metal-only ECO's list (RESET_SPARES_USED) names are
# functional flops of the patched RTL.
RESET_SPARE_NETLISTS = $(wildcard $(BUILD)/dpa_tile/final/dpa_tile.v $(BUILD)/isobar_dpa/final/isobar_dpa.v)
RESET_SPARES_USED   :=
reset_spares = $(if $(RESET_SPARE_NETLISTS),python3 scripts/check_spares.py flops $(RESET_SPARE_NETLISTS:%=--netlist %) \
	$(RESET_SPARES_USED:%=--used %) \
	> $(CHECK_BUILD)/reset_spares.out; status=$$?; sed 's/^/spares: /' $(CHECK_BUILD)/reset_spares.out; exit $$status,\
	echo "spares: no final netlist yet; the RTL holds no spare flop")

# Four-state reset check: no control output unknown once the resets have acted
check-reset-x:
	@mkdir -p $(CHECK_BUILD)
	$(POPPY) sim $(RTL_FILES) $(CELL_MODELS) tests/reset_x_tb.sv --top reset_x_tb --seed 1 \
	  > $(CHECK_BUILD)/reset_x.log 2>&1 || { tail -5 $(CHECK_BUILD)/reset_x.log; exit 1; }
	grep -q '^X-CHECK PASS' $(CHECK_BUILD)/reset_x.log
	tail -1 $(CHECK_BUILD)/reset_x.log
	@$(reset_spares)

# ----------------------------------------------------------------------------
# Reset values, counter carry and their bad inputs
# ----------------------------------------------------------------------------

.PHONY: check-reset-state check-counter-carry check-tests-fail-once check-mutant-equivalence

BENCH_FILES   := $(shell python3 -c "import json; print(' '.join(json.load(open('$(CHECK_DESIGN)'))['bench']['files']))")
RESET_STATE   := $(CHECK_BUILD)/reset_state
TESTS_FAILING := $(CHECK_BUILD)/tests_fail_once
MUTANT_PROOF  := $(CHECK_BUILD)/mutant_proof
comma         := ,

# $(call faulted_rtl,NAME,FILE): the RTL copied to $(CHECK_BUILD)/faults/NAME
# with tests/cases/faults/NAME.sed applied to FILE, which must change
faulted_rtl = rm -rf $(CHECK_BUILD)/faults/$(1) && mkdir -p $(CHECK_BUILD)/faults/$(1) && \
	cp $(RTL_FILES) $(CHECK_BUILD)/faults/$(1)/ && \
	sed -i -f tests/cases/faults/$(1).sed $(CHECK_BUILD)/faults/$(1)/$(2) && \
	! cmp -s rtl/$(2) $(CHECK_BUILD)/faults/$(1)/$(2)
faulted_files = $(addprefix $(CHECK_BUILD)/faults/$(1)/,$(notdir $(2)))

# Every bench run with the reset-state check bound in, as it stands and with
# the stall held high through each core reset. The random start run begins
# from unknown values here, since the simulator has four states.
check-reset-state:
	rm -rf $(RESET_STATE)
	@mkdir -p $(RESET_STATE)
	@$(reset_spares)
	@python3 -c "import json; print('\n'.join(json.load(open('$(CHECK_DESIGN)'))['bench']['plusargs']))" > $(RESET_STATE)/plusargs.txt
	@status=0; run=0; \
	while read -r plusargs; do \
	  run=$$((run + 1)); \
	  for variant in plain stall_in_reset; do \
	    extra=$$([ $$variant = plain ] || echo +$$variant); \
	    log=$(RESET_STATE)/run$$run.$$variant.log; \
	    $(POPPY) sim $(RTL_FILES) $(CELL_MODELS) $(BENCH_FILES) tests/reset_state_check.sv --top isobar_dpa_tb \
	      --seed 1 --threads 1 --build-threads 1 $$plusargs $$extra > $$log 2>&1; \
	    if [ $$? -eq 0 ] && grep -q '^BENCH PASS' $$log && grep -q '^RESET-STATE PASS' $$log; then \
	      echo "PASS $$plusargs$${extra:+ $$extra}:$$(grep '^RESET-STATE PASS' $$log | cut -d: -f2)"; \
	    else \
	      echo "FAIL $$plusargs$${extra:+ $$extra}: $$(grep -m1 'RESET-STATE MISMATCH\|RESET-STATE FAIL\|BENCH FAIL' $$log)"; \
	      status=1; \
	    fi; \
	  done; \
	done < $(RESET_STATE)/plusargs.txt; \
	exit $$status

# Both cycle counters deposited below the wrap of their low word
check-counter-carry:
	@mkdir -p $(CHECK_BUILD)
	$(POPPY) sim $(RTL_FILES) $(CELL_MODELS) tests/counter_carry_tb.sv --top counter_carry_tb --seed 1 --threads 1 --build-threads 1 \
	  > $(CHECK_BUILD)/counter_carry.log 2>&1 || { grep 'COUNTER-CARRY' $(CHECK_BUILD)/counter_carry.log; exit 1; }
	grep '^COUNTER-CARRY PASS' $(CHECK_BUILD)/counter_carry.log

# $(call expect_failure,NAME,COMMAND,VERDICT): the run must fail and print VERDICT
expect_failure = { $(2) > $(TESTS_FAILING)/$(1).log 2>&1; status=$$?; }; \
	if [ $$status -ne 0 ] && grep -q '$(3)' $(TESTS_FAILING)/$(1).log; then \
		echo "PASS $(1) fails on its bad input: $$(grep -m1 '$(3)' $(TESTS_FAILING)/$(1).log)"; \
	else \
		echo "FAIL $(1) gave exit $$status on its bad input"; exit 1; \
	fi

check-tests-fail-once:
	rm -rf $(TESTS_FAILING)
	@mkdir -p $(TESTS_FAILING)
	@$(call expect_failure,counter_carry_expectation,$(POPPY) sim $(RTL_FILES) $(CELL_MODELS) tests/counter_carry_tb.sv \
		--top counter_carry_tb --seed 1 --threads 1 --build-threads 1 +high_offset=1,COUNTER-CARRY FAIL)
	@$(call faulted_rtl,busy_count_no_carry,dpa_run_control.sv)
	@$(call expect_failure,counter_carry_fault,$(POPPY) sim $(call faulted_files,busy_count_no_carry,$(RTL_FILES)) \
		$(CELL_MODELS) tests/counter_carry_tb.sv --top counter_carry_tb --seed 1 --threads 1 --build-threads 1,COUNTER-CARRY FAIL)
	@$(call faulted_rtl,start_seen_reset,dpa_run_control.sv)
	@$(call expect_failure,reset_state_fault,$(POPPY) sim $(call faulted_files,start_seen_reset,$(RTL_FILES)) \
		$(CELL_MODELS) $(BENCH_FILES) tests/reset_state_check.sv --top isobar_dpa_tb --seed 1 --threads 1 --build-threads 1 \
		+test=registers +seed=7,RESET-STATE MISMATCH)
	@$(call faulted_rtl,res_last_reset,dpa_drain.sv)
	@$(call expect_failure,bench_reset_value,$(POPPY) sim $(call faulted_files,res_last_reset,$(RTL_FILES)) \
		$(CELL_MODELS) $(BENCH_FILES) --top isobar_dpa_tb --seed 1 --threads 1 --build-threads 1 +test=workload +seed=1,BENCH FAIL: reset value)
	@$(call expect_failure,bench_special_coverage,$(POPPY) sim $(RTL_FILES) $(CELL_MODELS) $(BENCH_FILES) \
		--top isobar_dpa_tb --seed 1 --threads 1 --build-threads 1 +test=specials +seed=3 +drop_special=503,BENCH FAIL: tile (1$(comma) 1) never saw)

# The E2M1 survivor of the tile's mutants against the frozen RTL: the faulted
# tile is synthesized and proved equal at its ports from the reset on. Only
# exit 0 passes; no answer within the budget is a failure.
check-mutant-equivalence: $(TILE_LIBERTY)
	rm -rf $(MUTANT_PROOF)
	@mkdir -p $(MUTANT_PROOF)/in
	@$(call faulted_rtl,e2m1_second_zero,dpa_slot.sv)
	$(GATESYN) ref --top dpa_tile $(foreach lib,$(TILE_LIBERTY),--lib $(lib)) --findings $(MUTANT_PROOF)/in/ref.findings \
		-o $(MUTANT_PROOF)/in/ref.v $(TILE_RTL) > $(MUTANT_PROOF)/ref.log 2>&1
	$(GATESYN) --top dpa_tile $(foreach lib,$(TILE_LIBERTY),--lib $(lib)) --threads 1 --same-polarity \
		--stages $(MUTANT_PROOF)/in/hints -o $(MUTANT_PROOF)/in/net.v \
		$(call faulted_files,e2m1_second_zero,$(TILE_RTL)) > $(MUTANT_PROOF)/synth.log 2>&1
	cp $(TILE_LIBERTY) $(MUTANT_PROOF)/in/
	cd $$(readlink -f $(MUTANT_PROOF)) && \
	python3 $(ROOT)/tools/eqcheck/mutant_job.py --top dpa_tile --clock clk --reset rst=1 --constant scan_en=0 \
		--liberty $(notdir $(TILE_LIBERTY)) --wall 900 > job.yaml && \
	$(EQCHECK) --config job.yaml > eqcheck.out 2>&1; \
	status=$$?; grep -v 'diagnosis: suspect' eqcheck.out | tail -3; exit $$status

# ============================================================================
# checks.mk : simulator runs of the project's own checks
# ============================================================================

CHECK_BUILD := $(BUILD)/checks
RTL_FILES   := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
CELL_MODELS := tb/models/ICGx2_ASAP7_75t_L.sv

.PHONY: check-reset-x

# Four-state reset check: no control output unknown once the resets have acted
check-reset-x:
	@mkdir -p $(CHECK_BUILD)
	$(POPPY) sim $(RTL_FILES) $(CELL_MODELS) tests/reset_x_tb.sv --top reset_x_tb --seed 1 \
	  > $(CHECK_BUILD)/reset_x.log 2>&1 || { tail -5 $(CHECK_BUILD)/reset_x.log; exit 1; }
	grep -q '^X-CHECK PASS' $(CHECK_BUILD)/reset_x.log
	tail -1 $(CHECK_BUILD)/reset_x.log

# ============================================================================
# Makefile : build, test and sign-off entry points
# ============================================================================

SHELL   := /bin/bash
ROOT    := $(CURDIR)
BUILD   := build
THREADS ?= 8

# A checkout laid anew dates every file afresh: files whose content the last
# build already used get that build's dates back, so that only stages whose
# inputs changed in content run again
$(shell python3 scripts/keep_dates.py $(BUILD) >&2)

.PHONY: all test ci signoff clean

all: test

# Tool bindings and per-level flows
include tools/tools.mk
include flow/dpa_tile/rules.mk
include flow/isobar_dpa/rules.mk
include flow/isobar_dpa_eco/rules.mk
include tools/checks.mk
include tools/own_checks.mk
include checks/rules.mk
include flow/isobar_dpa_eco/checks.mk
include checks/handoff.mk
include checks/docs.mk
include checks/correlate.mk
include checks/links.mk
-include tb/bench.mk
-include model/model.mk

clean:
	rm -rf $(BUILD)/*

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

.PHONY: ci ci-lock ci-model ci-function ci-flows ci-tile ci-top ci-checks

# The bench runs beside the flows, on threads of their own
CI_FUNCTION_THREADS ?= 6

ci: ci-lock ci-model
	$(MAKE) -j2 --no-print-directory ci-function ci-flows
	@echo "ci: every step passed"

ci-lock:
	signoff lock

ci-model:
	python3 -m pytest -q tests/test_model.py

# The bench at both levels, its coverage and its mutants
ci-function:
	signoff run signoff/dpa_tile.toml --only lock,design,bench,coverage,mutants -j $(CI_FUNCTION_THREADS) --out $(BUILD)/signoff/ci_tile_function
	signoff run signoff/isobar_dpa.toml --only lock,design,bench,coverage,mutants -j $(CI_FUNCTION_THREADS) --out $(BUILD)/signoff/ci_top_function

# Every level's flow and the own checks, one after another
ci-flows: ci-tile ci-top ci-checks

ci-tile:
	$(MAKE) tile-final tile-views tile-gds
	$(MAKE) tile-check tile-equiv tile-layout-equiv
	signoff run signoff/dpa_tile.toml --early $(BUILD)/dpa_tile/2_place.def --out $(BUILD)/signoff/ci_tile_early
	signoff run signoff/dpa_tile.toml --only routing,slack --out $(BUILD)/signoff/ci_tile_routed -j $(THREADS)

# The top through detailed routing on the tile just built
ci-top: ci-tile
	$(MAKE) top-tile-views
	$(MAKE) top-final top-gds top-equiv
	python3 scripts/check_top_floorplan.py --def $(BUILD)/isobar_dpa/3_place.def --tile-lef $(BUILD)/dpa_tile/views/dpa_tile.lef
	signoff run signoff/isobar_dpa.toml --early $(BUILD)/isobar_dpa/3_place.def --out $(BUILD)/signoff/ci_top_early
	$(MAKE) top-layout-equiv
	signoff run signoff/isobar_dpa.toml --only routing,slack --out $(BUILD)/signoff/ci_top_routed -j $(THREADS)

ci-checks: ci-top
	$(MAKE) check-reset-x check-own-fail-once check-flat-timing check-clock-tree check-scan-shift check-router-calls

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

OWN_CHECK_TARGETS := own-checks check-reset-x check-own-fail-once check-reset-state check-counter-carry check-tests-fail-once

# Every level from the committed files to GDS and views, the project's own
# checks, then the whole sign-off of the tile and of the top, one at a time
signoff:
	$(MAKE) tile-final tile-views tile-gds
	$(MAKE) top-tile-views
	$(MAKE) top-final top-gds top-views
	$(MAKE) $(OWN_CHECK_TARGETS)
	signoff run signoff/dpa_tile.toml -j $(THREADS) --out $(BUILD)/signoff/dpa_tile
	signoff run signoff/isobar_dpa.toml -j $(THREADS) --out $(BUILD)/signoff/isobar_dpa

# Release: every level from the committed files, the own checks, the hand-off
# views with their checks, then the release sign-off of the tile and the top
.PHONY: release
release:
	$(MAKE) tile-final tile-views tile-gds
	$(MAKE) top-tile-views
	$(MAKE) top-final top-gds top-views
	$(MAKE) $(OWN_CHECK_TARGETS)
	$(MAKE) handoff
	signoff run signoff/dpa_tile.toml --release -j $(THREADS) --out $(BUILD)/signoff/dpa_tile
	signoff run signoff/isobar_dpa.toml --release -j $(THREADS) --out $(BUILD)/signoff/isobar_dpa

# The own checks' verdicts on the current layouts, for runs/excerpts
.PHONY: own-checks-excerpt
own-checks-excerpt:
	@mkdir -p $(BUILD)/checks
	set -o pipefail; $(MAKE) $(OWN_CHECK_TARGETS) 2>&1 | tee $(BUILD)/checks/own_checks.log
	python3 scripts/excerpt_checks.py $(BUILD)/checks/own_checks.log \
		--title "'make $(OWN_CHECK_TARGETS)'" --output runs/excerpts/own_checks.txt

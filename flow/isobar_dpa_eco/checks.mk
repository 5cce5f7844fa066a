# ============================================================================
# checks.mk : own checks of a changed top
# ============================================================================

ECO_CHECKS      := $(BUILD)/checks_eco
ECO_FINAL       := $(ECO_BUILD)/final
ECO_SPARE_PLAN  := $(ECO_BUILD)/reports/spares.plan.txt
ECO_SPARES_USED := $(ECO_BUILD)/reports/spares.used.txt
ECO_DESIGN      := $(ECO_PATCHES)/design.json

.PHONY: eco-own-checks eco-spares eco-router-calls

# The ECO's route closes at its one call
eco-router-calls:
	python3 scripts/router_calls.py $(ECO_BUILD)/reports isobar_dpa_eco 7_route

# ----------------------------------------------------------------------------
# Spares of the final layout
# ----------------------------------------------------------------------------

# Every spare against the start's plan, the used ones against the change's list
eco-spares:
	@mkdir -p $(ECO_CHECKS)
	python3 scripts/check_spares.py check --plan $(ECO_SPARE_PLAN) --design isobar_dpa --def $(ECO_FINAL)/isobar_dpa.def \
		--used $(ECO_SPARES_USED) > $(ECO_CHECKS)/spares.out; \
	status=$$?; grep -v '^PASS' $(ECO_CHECKS)/spares.out; grep -m1 ' used (' $(ECO_CHECKS)/spares.out; exit $$status

# ----------------------------------------------------------------------------
# The top's own checks on the changed top
# ----------------------------------------------------------------------------

# Each check runs in a make call of its own, on the changed top's final
# database, chain description and used-spare list, the patched RTL and bench,
# and with an output folder of its own. The database is named by absolute
# path, for which make has no rule, so no flow stage of the top runs; the
# tile's final netlist is exported again into that folder. A metal-only
# change keeps the placement, so utilization reads the start's placed DEF
# beside the changed final DEF. Router calls are left out, since the check
# reads the routes of the start's stages, which the ECO does not run again.
ECO_BENCH_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('$(ECO_DESIGN)'))['bench']['files']))")

ECO_CHECK_SETTINGS = OWN_BUILD=$(ECO_CHECKS) CHECK_BUILD=$(ECO_CHECKS) \
	OWN_TOP_DB=$(abspath $(ECO_FINAL)/isobar_dpa.odb) OWN_TOP_FINAL=$(ECO_FINAL) OWN_SPARES_USED=$(ECO_SPARES_USED) \
	OWN_BENCH_FILES='$(ECO_BENCH_FILES)' CHECK_DESIGN=$(ECO_DESIGN) CELL_MODELS=$(ECO_SRC)/tb/models/ICGx2_ASAP7_75t_L.sv \
	RESET_SPARE_NETLISTS='$(TILE_FINAL)/dpa_tile.v $(ECO_FINAL)/isobar_dpa.v' RESET_SPARES_USED=$(ECO_SPARES_USED)

ECO_OWN_CHECKS := eco-spares eco-router-calls check-slvt check-utilization check-scan-shift check-flat-timing check-clock-tree \
	check-power check-reset-x check-reset-state

# Every check runs, also where an earlier one fails
eco-own-checks: eco-sources
	@for file in $(ECO_FINAL)/isobar_dpa.odb $(ECO_FINAL)/isobar_dpa.def $(ECO_FINAL)/isobar_dpa.v \
		$(ECO_FINAL)/isobar_dpa.scan $(ECO_SPARE_PLAN) $(ECO_SPARES_USED); do \
		test -f $$file || { echo "eco-own-checks: $$file is missing"; exit 1; }; \
	done
	@status=0; \
	for check in $(ECO_OWN_CHECKS); do \
		echo "eco-own-checks: $$check"; \
		$(MAKE) --no-print-directory $$check $(ECO_CHECK_SETTINGS) || { echo "eco-own-checks: $$check FAIL"; status=1; }; \
	done; \
	exit $$status

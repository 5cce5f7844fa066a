# ============================================================================
# rules.mk : release 1.3 metal-only change of the top
# ============================================================================

ECO_BUILD   := $(BUILD)/isobar_dpa_eco
ECO_PATCHES := eco/result_held
ECO_SRC     := $(ECO_BUILD)/src

# ----------------------------------------------------------------------------
# Patched copies of the RTL and the testbench
# ----------------------------------------------------------------------------

# Every RTL and bench file is copied, so that the tile's copies stay equal
# to rtl/ and the patched design reads one folder
ECO_SOURCES := $(wildcard rtl/*.sv) $(wildcard tb/*.sv tb/*.py tb/vectors/* tb/models/*)
ECO_PATCH_FILES := $(ECO_PATCHES)/rtl.patch $(wildcard $(ECO_PATCHES)/tb.patch)

.PHONY: eco-sources
eco-sources: $(ECO_SRC)/patched.txt

$(ECO_SRC)/patched.txt: $(ECO_SOURCES) $(ECO_PATCH_FILES)
	rm -rf $(ECO_SRC) $(ECO_SRC).part
	@mkdir -p $(ECO_SRC).part
	cp -r rtl tb $(ECO_SRC).part/
	$(foreach patch,$(ECO_PATCH_FILES),patch -p1 -s --no-backup-if-mismatch -d $(ECO_SRC).part -i $(ROOT)/$(patch) &&) true
	cd $(ECO_SRC).part && sha256sum rtl/*.sv tb/*.sv > patched.txt
	mv $(ECO_SRC).part $(ECO_SRC)

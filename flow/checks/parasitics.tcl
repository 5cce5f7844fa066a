# ============================================================================
# parasitics.tcl : extracted parasitics of a level's final layout
# ============================================================================

source $::env(CHECK_SETUP)

read_kit {} $::env(CHECK_LIBERTY)
read_db $::env(CHECK_DB)

# Extracted as the timing views are. The kit has one set of extraction
# rules, which every timing corner uses, so one SPEF serves all three views.
extract_parasitics -for_timing -ext_model_file $extraction_rules
write_spef $::env(CHECK_SPEF)

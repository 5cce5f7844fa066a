# ============================================================================
# chain_links.tcl : clock skew of scan chain links, one corner
# ============================================================================

source $::env(CHECK_SETUP)

read_kit {} $::env(CHECK_LIBERTY)
read_db $::env(CHECK_DB)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)

# The routed layout, extracted with the kit's via resistances
apply_via_resistance $via_resistance
extract_parasitics -for_timing -ext_model_file $extraction_rules
write_chain_links $::env(CHECK_REPORT)

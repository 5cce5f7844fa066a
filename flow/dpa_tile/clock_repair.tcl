# ============================================================================
# clock_repair.tcl : tile timing repair behind the clock tree
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

# Port budgets count from the mean arrival at the registers once the tree
# stands, so the constraints are read again with the tree marked as built.
set ::clock_tree_built 1
read_kit_corners $lef_files $corner_liberty
restore_stage $build_dir 3_1_tree [list $sdc_func]
apply_wire_rc $layer_rc $signal_wire_rc $clock_wire_rc
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

estimate_parasitics -placement
report_stage $build_dir 3_1_tree

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold  -hold_margin  $hold_margin

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

detailed_placement
check_placement -verbose

estimate_parasitics -placement
save_stage $build_dir 3_cts
report_stage $build_dir 3_cts
report_insertion $build_dir 3_cts clk [dict keys $corner_liberty]

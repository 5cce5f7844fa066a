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
# Scan chains by clock branch
# ----------------------------------------------------------------------------

# Each chain keeps its flops, taken again one clock net at a time from the
# latest branch to the earliest, so that a link launches no earlier than it
# captures
set ordered [order_segments_by_branch [port_chain_heads $scan_chains scan_in]]
puts "clock_repair: $ordered flops of $scan_chains chains ordered by clock branch"
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold_with $hold_cells $hold_margin

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

detailed_placement
check_placement -verbose

estimate_parasitics -placement
save_stage $build_dir 3_cts
report_stage $build_dir 3_cts
report_insertion $build_dir 3_cts clk [dict keys $corner_liberty]

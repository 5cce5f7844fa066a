# ============================================================================
# clock.tcl : tile clock tree below the root gates
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

# The tree is built at the slow corner alone: with the fast corner loaded too
# it came out one level deeper, which the stall path to the root gates can't
# afford.
read_kit $lef_files [dict get $corner_liberty slow]
restore_stage $build_dir 2_place [list $sdc_func]
apply_wire_rc $layer_rc $signal_wire_rc $clock_wire_rc
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The root buffer at the clock pin gives the root gates a sharp edge, which
# shortens their enable setup time.
estimate_parasitics -placement
clock_tree_synthesis \
    -buf_list  $clock_buffers \
    -root_buf  $clock_root_buffer \
    -max_skew  $clock_max_skew \
    -apply_ndr $clock_ndr

report_cts -out_file $build_dir/reports/3_1_tree.cts.rpt
save_stage $build_dir 3_1_tree

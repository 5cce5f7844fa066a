# ============================================================================
# views.tcl : top Liberty timing view at one corner
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

# One corner a session: with several loaded, every view took the slow
# corner's clock-to-output. The SDC has no set_driving_cell, whose cell
# would count into every arc.
set view_corner  $::env(TOP_VIEW_CORNER)
set view_liberty [dict create \
    SS $::env(TOP_SLOW_LIBERTY) \
    TT $::env(TOP_TYPICAL_LIBERTY) \
    FF $::env(TOP_FAST_LIBERTY)]

set ::clock_tree_built 1
read_kit_corners $lef_files [dict create $view_corner [dict get $view_liberty $view_corner]]
restore_stage $build_dir/final $design [list $::env(TOP_VIEW_SDC)]

extract_parasitics -for_timing -ext_model_file $extraction_rules
report_stage $build_dir views_$view_corner
report_insertion $build_dir views_$view_corner clk [list $view_corner]

write_timing_model \
    -library_name ${design}_$view_corner \
    -cell_name    $design \
    $build_dir/views/${design}_$view_corner.lib

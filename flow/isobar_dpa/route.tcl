# ============================================================================
# route.tcl : top global route, repair and detailed route
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
read_kit_corners $lef_files $corner_liberty
restore_stage $build_dir 4_cts [list $sdc_func]
apply_wire_rc $layer_rc $signal_wire_rc $clock_wire_rc
apply_via_resistance $via_resistance
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

global_route \
    -guide_file             $build_dir/5_1_groute.guide \
    -congestion_report_file $build_dir/reports/5_1_groute.congestion.rpt

estimate_parasitics -global_routing
report_stage $build_dir 5_1_groute_start

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------

# Only timing is repaired here: slew and load limits were met behind the
# tree, and a second repair_design on routed lengths took the long nets for
# faults and buffered half the die
global_route -start_incremental
repair_timing -setup -setup_margin $route_setup_margin
repair_hold_beside_pins $hold_cells $route_hold_margin -max_buffer_percent $hold_buffer_share \
    -setup_margin $slow_setup_floor
detailed_placement
check_placement -verbose
global_route -end_incremental
global_connect

estimate_parasitics -global_routing
save_stage $build_dir 5_1_groute
report_stage $build_dir 5_1_groute

# ASAP7's technology LEF has no antenna rules, so this finds nothing by design
check_antennas -report_file $build_dir/reports/5_1_groute.antenna.rpt

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route_closed $build_dir/reports/5_route.drc.rpt

check_antennas -report_file $build_dir/reports/5_route.antenna.rpt
save_stage $build_dir 5_route

# The router's patches are dropped by extraction, so it follows the save
extract_parasitics -for_timing -ext_model_file $extraction_rules
report_stage $build_dir 5_route
report_insertion $build_dir 5_route clk [dict keys $corner_liberty]
report_block_clock $build_dir 5_route clk [dict keys $corner_liberty]
report_block_pins $build_dir 5_route $tile_master {a_data* b_data* ctl* stall rst c_data*}

# ============================================================================
# final.tcl : tile fill, final layout, netlist, abstract and scan chains
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
read_kit_corners $lef_files $corner_liberty
restore_stage $build_dir 5_eco [list $sdc_func]
set_routing_layers -signal $signal_layers -clock $clock_layers

set final_dir $build_dir/final
set views_dir $build_dir/views
file mkdir $final_dir $views_dir

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Every gap in every row gets a decap or filler, largest first
filler_placement $fill_cells
global_connect
check_placement -verbose

# The router's checker on the filled rows
detailed_route -check_only -output_drc $build_dir/reports/6_final.drc.rpt

# ----------------------------------------------------------------------------
# Final layout and netlist
# ----------------------------------------------------------------------------

write_db  $final_dir/$design.odb
write_def $final_dir/$design.def

# Logical netlist with scan: fill, decaps and taps carry no logic
write_verilog -remove_cells $physical_cells $final_dir/$design.v

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# Every layer the tile uses is blocked whole, so the top routes only above M5
write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
write_scan_chains $final_dir/$design.scan $scan_chains scan_in scan_out

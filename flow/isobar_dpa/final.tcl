# ============================================================================
# final.tcl : top fill, final layout, netlist, abstract and scan chains
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
read_kit_corners $lef_files $corner_liberty
restore_stage $build_dir 6_1_hold [list $sdc_func]
set_routing_layers -signal $signal_layers -clock $clock_layers

set final_dir $build_dir/final
file mkdir $final_dir

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Every gap in every row gets a decap or filler, largest first
filler_placement $fill_cells
global_connect
check_placement -verbose

# The router's checker on the filled rows
detailed_route -check_only -output_drc $build_dir/reports/7_final.drc.rpt

# ----------------------------------------------------------------------------
# Final layout and netlist
# ----------------------------------------------------------------------------

write_db  $final_dir/$design.odb
write_def $final_dir/$design.def

# Logical netlist with scan: fill, decaps and taps carry no logic
write_verilog -remove_cells $physical_cells $final_dir/$design.v

# ----------------------------------------------------------------------------
# Abstract and scan chains
# ----------------------------------------------------------------------------

# Every layer the top uses is blocked whole; the block's pins stay on the
# die edge and its supply on the M9 straps
write_abstract_lef -bloat_occupied_layers $final_dir/$design.lef

# Chain 4r + s passes chain s of the tiles of row r, then the top's flops
write_block_chains $final_dir/$design.scan $scan_chains scan_in scan_out \
    [block_chain_lengths $::env(TOP_TILE_SCAN)]

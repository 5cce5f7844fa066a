# ============================================================================
# final.tcl : changed top's checks, netlist, abstract and scan chains
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
read_kit_corners $lef_files $corner_liberty
read_def $eco_dir/7_spliced.def
read_sdc $sdc_func
set_routing_layers -signal $signal_layers -clock $clock_layers

set final_dir $eco_dir/final
file mkdir $final_dir

# ----------------------------------------------------------------------------
# Checks of the spliced wiring, as the layout stands
# ----------------------------------------------------------------------------

check_placement -verbose
set faults [check_wiring -verbose]
puts "eco: check_wiring finds $faults faults"
# The route session held every other net, so its own count holds the taps
# and blockages of that session: the route's one call is judged here
detailed_route -check_only -output_drc $eco_dir/reports/8_final.drc.rpt
set violations [route_violations $eco_dir/reports/8_final.drc.rpt]
set record $eco_dir/reports/7_route.drc.rpt
start_router_calls $record
add_router_call $record "call 1 seed default violations $violations"
if {$violations > 0} {
    add_router_call $record "result open calls 1"
    error "eco: $violations router violations on the changed layout"
}
add_router_call $record "result closed calls 1"

# ----------------------------------------------------------------------------
# Final layout, netlist, abstract and scan chains
# ----------------------------------------------------------------------------

write_db  $final_dir/$design.odb
write_def $final_dir/$design.def
write_verilog -remove_cells $physical_cells $final_dir/$design.v
write_abstract_lef -bloat_occupied_layers $final_dir/$design.lef
write_block_chains $final_dir/$design.scan $scan_chains scan_in scan_out \
    [block_chain_lengths $::env(TOP_TILE_SCAN)]

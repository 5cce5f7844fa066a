# ============================================================================
# eco_hold.tcl : top hold repair of the routed database at the fast corner
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] fifo_clocks.tcl]

# The fast corner alone, as sign-off times it: with the slow corner loaded
# too, the routed top read 8.1 ps of hold slack where sign-off read -4.2 ps
# (operand inputs into the FIFOs), since input budgets count from the mean
# clock arrival and the two corners' arrivals mixed
set ::clock_tree_built 1
read_kit_corners $lef_files [dict create fast [dict get $corner_liberty fast]]
restore_stage $build_dir 6_eco [list $sdc_func]
apply_wire_rc $layer_rc $signal_wire_rc $clock_wire_rc
apply_via_resistance $via_resistance
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

extract_parasitics -for_timing -ext_model_file $extraction_rules
report_stage $build_dir 6_1_hold_start

set hold_misses [expr {[worst_slack -min] < $fast_hold_margin}]
set fifo_misses [fifo_clock_misses $fifo_clock_tolerance]
puts "eco_hold: [expr {$hold_misses || $fifo_misses ? {hold round at the fast corner} : {nothing to repair}}], $fifo_misses FIFO register groups early"

if {$hold_misses || $fifo_misses} {
    global_route -start_incremental
    # Each FIFO's entries, read pointer and issue register meet its latest
    # group at this corner on the routed wires, where the tree's own
    # estimates missed by up to 50 ps (specification, section 9.4); the
    # chains behind an issue register that came later keep only the hold
    # cells that they still need
    align_fifo_clocks $fifo_clock_cells $fifo_clock_tolerance $fifo_clock_most \
        $build_dir/reports/6_1_hold.fifo_clocks.rpt
    trim_tile_pins $pin_hold_target $pin_hold_window fast $build_dir/reports/6_1_hold.pin_trim.rpt
    mend_tile_pins $pin_hold_cells $pin_hold_loaded_delays $pin_hold_floor $pin_hold_target fast \
        $build_dir/reports/6_1_hold.pin_hold.rpt
    repair_hold_beside_pins $fast_hold_cells $fast_hold_margin -max_buffer_percent $hold_buffer_share
    # The operand ports' hold cells were counted from the register that the
    # constraints picked before the wires, which the tree clocks early, and
    # sign-off counts from the one nearest the mean: the cells that the
    # difference leaves over the port step's own target go. On R62 the
    # ports read 56 to 62 ps so counted, 19 ps more than in the session.
    trim_port_hold [get_ports {a_data[*] b_data[*]}] clk [lindex $::clk_outside end] $port_hold_target fast \
        $build_dir/reports/6_1_hold.port_trim.rpt
    detailed_placement
    check_placement -verbose
    global_route -end_incremental
    global_connect

    detailed_route_closed $build_dir/reports/6_1_hold.drc.rpt
} else {
    record_no_route $build_dir/reports/6_1_hold.drc.rpt
}

save_stage $build_dir 6_1_hold
extract_parasitics -for_timing -ext_model_file $extraction_rules
report_stage $build_dir 6_1_hold

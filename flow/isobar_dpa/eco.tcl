# ============================================================================
# eco.tcl : top repair of the routed database on extracted wires
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

# The constraints are read after the wires, as sign-off reads them, so that
# the port budgets count from the register nearest the mean clock arrival on
# them: read before, they counted from a register that the tree clocks early
# and read the inputs' setup 26 ps better than sign-off (R63, specification,
# section 11.4)
set ::clock_tree_built 1
read_kit_corners $lef_files $corner_liberty
restore_stage $build_dir 5_route {}
apply_wire_rc $layer_rc $signal_wire_rc $clock_wire_rc
apply_via_resistance $via_resistance
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

extract_parasitics -for_timing -ext_model_file $extraction_rules
read_sdc $sdc_func
report_stage $build_dir 6_eco_start

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# A round runs only where extracted wires leave setup below the slow check's
# floor and its guard, a hold miss or a limit miss
with_output_to_variable limit_misses {
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
set misses [expr {[worst_slack -max] < $eco_setup_floor || [worst_hold_beside_pins] < 0 || [string trim $limit_misses] ne ""}]
puts "eco: [expr {$misses ? {repair round on the routed database} : {nothing to repair}}]"

if {$misses} {
    global_route -start_incremental
    # Limits only where they are missed: on routed lengths repair_design
    # takes long nets for faults. It buffered the c_data wires to the drain
    # in a round that a tile pin had started (R44), and put 927 buffers on
    # long nets, 220 ps more on the drain's result paths, in a round that
    # limit misses on the scan enable's nets had started (R53)
    if {[string trim $limit_misses] ne ""} {
        repair_design
    }
    repair_timing -setup -setup_margin $eco_setup_floor
    repair_hold_beside_pins $hold_cells $eco_hold_margin -max_buffer_percent $hold_buffer_share \
        -setup_margin $slow_setup_floor
    detailed_placement
    check_placement -verbose
    global_route -end_incremental
    global_connect

    detailed_route_closed $build_dir/reports/6_eco.drc.rpt
} else {
    record_no_route $build_dir/reports/6_eco.drc.rpt
}

save_stage $build_dir 6_eco
extract_parasitics -for_timing -ext_model_file $extraction_rules
report_stage $build_dir 6_eco
report_insertion $build_dir 6_eco clk [dict keys $corner_liberty]
report_block_clock $build_dir 6_eco clk [dict keys $corner_liberty]

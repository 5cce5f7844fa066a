# ============================================================================
# slow_check.tcl : top setup at the slow corner after the fast hold round
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

# The hold round at the fast corner alone can't see setup at SS, so the
# slow corner alone times its result before the layout goes on. A miss
# stops the flow.
# The constraints are read after the wires, as sign-off reads them, so that
# the port budgets count from the register nearest the mean clock arrival on
# them; read before, they counted from one that the tree clocks early
# (specification, section 11.4), which the FIFO clocks' alignment moves.
set ::clock_tree_built 1
read_kit_corners $lef_files [dict create slow [dict get $corner_liberty slow]]
restore_stage $build_dir 6_1_hold {}
apply_wire_rc $layer_rc $signal_wire_rc $clock_wire_rc
apply_via_resistance $via_resistance
set_routing_layers -signal $signal_layers -clock $clock_layers

extract_parasitics -for_timing -ext_model_file $extraction_rules
read_sdc $sdc_func
report_stage $build_dir 6_1_hold_slow

set setup_wns [worst_slack -max]
if {$setup_wns < $slow_setup_floor} {
    error "slow_check: setup at SS alone is [format %.1f $setup_wns] ps after the fast hold round, below $slow_setup_floor ps"
}

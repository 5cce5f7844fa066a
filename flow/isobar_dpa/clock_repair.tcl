# ============================================================================
# clock_repair.tcl : top timing repair behind the clock trees
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

# Port budgets count from the mean arrival at the registers once the trees
# stand, so the constraints are read again with the tree marked as built
set ::clock_tree_built 1
read_kit_corners $lef_files $corner_liberty
restore_stage $build_dir 4_1_tree [list $sdc_func]
apply_wire_rc $layer_rc $signal_wire_rc $clock_wire_rc
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

estimate_parasitics -placement
report_stage $build_dir 4_1_tree_timed

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Placement's repair strung buffers for ideal clocks, and some of its
# chains wander across the die; the data buffers go, all but those of the
# ports and the trees, and are planned again behind the clock trees.
# remove_buffers with no names would take the clock trees too.
set data_buffers {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
        continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [$output getSigType] eq "CLOCK" || [llength [$output getBTerms]] > 0} {
        continue
    }
    set input [[$inst findITerm A] getNet]
    if {$input eq "NULL" || [llength [$input getBTerms]] > 0} {
        continue
    }
    lappend data_buffers [$inst getName]
}
if {[llength $data_buffers] > 0} {
    remove_buffers {*}$data_buffers
}
puts "clock_repair: [llength $data_buffers] data buffers removed"

# ----------------------------------------------------------------------------
# Scan chains by clock branch
# ----------------------------------------------------------------------------

# The top's flops of each chain, behind its last tile and behind its lockup
# latch, are taken again one clock net at a time from the latest branch to
# the earliest, so that a link launches no earlier than it captures
set block [ord::get_db_block]
set heads {}
set tiles_per_chain [expr {$scan_chains / $grid_rows}]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set last_tile [$block findInst [format "u_tile_r%d_c%d" [expr {$chain / $tiles_per_chain}] [expr {$grid_columns - 1}]]]
    lappend heads [[$last_tile findITerm "scan_out\[[expr {$chain % $tiles_per_chain}]\]"] getNet]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $lockup_master} {
        lappend heads [[$inst findITerm Q] getNet]
    }
}
set ordered [order_segments_by_branch $heads]
puts "clock_repair: $ordered top flops of [llength $heads] chain segments ordered by clock branch"

estimate_parasitics -placement
report_stage $build_dir 4_1_tree_unbuffered

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The scan enable is held by case analysis, and the wires of a net held
# constant get no estimate, so repair saw its nets unloaded. Sign-off checks
# their slew with the enable free: one net of it, from a BUFx2 to three
# clock gates' enables 130 um apart, read 616 ps here on estimated wires
# and 320.4 ps against 320 at SS after routing (R50). The enable is freed
# and the wires estimated again for the repair of limits.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin
delay_input_ports [get_ports {a_data[*] b_data[*]}] $hold_cells $port_hold_loaded_delays $port_hold_light_delays \
    $port_hold_target fast $build_dir/reports/4_cts.port_hold.rpt
delay_tile_pins $pin_hold_cells $pin_hold_loaded_delays $pin_hold_light_delays $pin_hold_target $pin_hold_window \
    fast $build_dir/reports/4_cts.pin_hold.rpt
# Hold rounds with both corners loaded keep setup at SS above the slow
# check's floor: without it, hold cells behind a_valid left the enables of
# the A FIFOs' entry gates 20 ps under the floor (R48b)
repair_hold_beside_pins $hold_cells $hold_margin -max_buffer_percent $hold_buffer_share \
    -setup_margin $slow_setup_floor

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

detailed_placement

# The later spare clusters on the sites left free, and the plan of all of them
insert_spares $spare_cells $spare_clusters_isobar_dpa_late [list $crowded_corner] $tile_halo \
    $build_dir/reports/spares.late.plan.txt
set handle [open $build_dir/reports/spares.plan.txt w]
foreach part {place late} {
    set source [open $build_dir/reports/spares.$part.plan.txt]
    puts -nonewline $handle [read $source]
    close $source
}
close $handle

check_placement -verbose
global_connect

estimate_parasitics -placement
save_stage $build_dir 4_cts
report_stage $build_dir 4_cts
report_insertion $build_dir 4_cts clk [dict keys $corner_liberty]
report_block_clock $build_dir 4_cts clk [dict keys $corner_liberty]
report_block_pins $build_dir 4_cts $tile_master {a_data* b_data* ctl* stall rst c_data*}
report_checks -to [get_pins */stall] -endpoint_path_count 1 -group_path_count 16 \
    -fields {slew cap fanout} -digits 1 > $build_dir/reports/4_cts.stall.rpt

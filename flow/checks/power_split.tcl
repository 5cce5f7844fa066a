# ============================================================================
# power_split.tcl : power of every placed cell in one workload window
# ============================================================================

source [file join [file dirname [info script]] .. lib design.tcl]

set window     $::env(SPLIT_WINDOW)
set report_dir $::env(SPLIT_REPORTS)
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Window
# ----------------------------------------------------------------------------

set handle [open $::env(SPLIT_WORKLOAD_LOG)]
set log [read $handle]
close $handle
foreach edge {start end} {
    if {![regexp "FIGURE ${window}_${edge}_ns (\[0-9.\]+)" $log -> value]} {
        error "power_split: the workload log gives no ${window}_${edge}_ns"
    }
    set window_ns($edge) $value
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

read_kit {} $::env(SPLIT_TYPICAL_LIBERTY)
read_verilog $::env(SPLIT_TILE_NETLIST)
read_netlist $::env(SPLIT_TOP_NETLIST) isobar_dpa

read_spef $::env(SPLIT_TOP_SPEF)
foreach tile [get_cells u_tile_r*_c*] {
    read_spef -path [get_name $tile] $::env(SPLIT_TILE_SPEF)
}

set ::clock_tree_built 1
read_sdc $::env(SPLIT_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------

# The dump counts in ps
read_vcd -scope $::env(SPLIT_VCD_SCOPE) \
    -begin_time [expr {round($window_ns(start) * 1000)}] \
    -end_time   [expr {round($window_ns(end) * 1000)}] \
    $::env(SPLIT_VCD)
report_power > $report_dir/$window.total.rpt

# ----------------------------------------------------------------------------
# Power of each leaf cell
# ----------------------------------------------------------------------------

# Switching power of a net counts with the cell that drives it
set corner [sta::cmd_corner]
set handle [open $report_dir/$window.cells.part w]
puts $handle "# window $window $window_ns(start) $window_ns(end) ns, W: internal switching leakage total"
set count 0
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical]} {
        continue
    }
    lassign [sta::instance_power $cell $corner] internal switching leakage total
    puts $handle [format "%s %.6e %.6e %.6e %.6e" [get_full_name $cell] $internal $switching $leakage $total]
    incr count
}
close $handle
file rename -force $report_dir/$window.cells.part $report_dir/$window.cells.txt
puts "power_split: $window window, $window_ns(start) to $window_ns(end) ns, $count cells"

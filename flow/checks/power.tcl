# ============================================================================
# power.tcl : standard-cell power of one workload window
# ============================================================================

source [file join [file dirname [info script]] .. lib design.tcl]

set window     $::env(CHECK_WINDOW)
set report_dir $::env(CHECK_REPORTS)
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Window
# ----------------------------------------------------------------------------

# The workload run prints where its full-load and idle windows start and end
set handle [open $::env(CHECK_WORKLOAD_LOG)]
set log [read $handle]
close $handle
foreach edge {start end} {
    if {![regexp "FIGURE ${window}_${edge}_ns (\[0-9.\]+)" $log -> value]} {
        error "power: the workload log gives no ${window}_${edge}_ns"
    }
    set window_ns($edge) $value
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

read_kit {} $::env(CHECK_TYPICAL_LIBERTY)
read_verilog $::env(CHECK_TILE_NETLIST)
read_netlist $::env(CHECK_TOP_NETLIST) isobar_dpa

read_spef $::env(CHECK_TOP_SPEF)
foreach tile [get_cells u_tile_r*_c*] {
    read_spef -path [get_name $tile] $::env(CHECK_TILE_SPEF)
}

set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Activity and power
# ----------------------------------------------------------------------------

# The dump counts in ps
read_vcd -scope $::env(CHECK_VCD_SCOPE) \
    -begin_time [expr {round($window_ns(start) * 1000)}] \
    -end_time   [expr {round($window_ns(end) * 1000)}] \
    $::env(CHECK_VCD)
report_activity_annotation > $report_dir/$window.activity.rpt
report_power > $report_dir/$window.power.rpt
report_power -format json -digits 5 > $report_dir/$window.power.json
report_power -highest_power_instances 20 > $report_dir/$window.instances.rpt

set handle [open $report_dir/$window.window.txt w]
puts $handle "$window $window_ns(start) $window_ns(end)"
close $handle
puts "power: $window window, $window_ns(start) to $window_ns(end) ns"

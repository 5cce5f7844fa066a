# ============================================================================
# handoff_sdc_drive.tcl : driving cell on the clock ports alone
# ============================================================================

# With CHECK_DRIVE=clocks the SDC's set_driving_cell reaches the clock ports
# alone. The top's Liberty model was written without a driving cell, and with
# one its AXI4-Lite inputs differ from the layout by several picoseconds. The
# clock ports keep theirs, because its delay is part of the clock arrival that
# the hand-off SDC folds into its port delays.
if {[info exists ::env(CHECK_DRIVE)] && $::env(CHECK_DRIVE) eq "clocks"} {
    rename set_driving_cell set_driving_cell_on_every_port

    proc set_driving_cell {args} {
        set data_inputs [lmap port [all_inputs -no_clocks] { get_full_name $port }]
        set clock_ports [lmap port [lindex $args end] {
            if {[get_full_name $port] in $data_inputs} continue
            set port
        }]
        if {[llength $clock_ports]} {
            set_driving_cell_on_every_port {*}[lrange $args 0 end-1] $clock_ports
        }
    }
} elseif {[info exists ::env(CHECK_DRIVE)] && $::env(CHECK_DRIVE) ne "all"} {
    error "handoff_sdc_drive: CHECK_DRIVE is $::env(CHECK_DRIVE), not all or clocks"
}

# Label of the port slack files
proc drive_label {} {
    if {[info exists ::env(CHECK_DRIVE)] && $::env(CHECK_DRIVE) eq "clocks"} {
        return "driving cell on the clock ports alone"
    }
    return "driving cell on every input"
}

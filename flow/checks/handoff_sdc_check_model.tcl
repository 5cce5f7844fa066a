# ============================================================================
# handoff_sdc_check_model.tcl : port slack of a model under a hand-off SDC
# ============================================================================

source [file join [file dirname [info script]] port_slack.tcl]
source [file join [file dirname [info script]] handoff_sdc_drive.tcl]

# The abstract needs the kit's layers, and the SDC's set_driving_cell names
# a kit cell, so the technology LEF and the Liberty that holds that cell are
# read beside the level's own views
read_lef $::env(CHECK_TECH_LEF)
read_lef $::env(CHECK_LEF)
foreach liberty $::env(CHECK_DRIVER_LIBERTY) {
    read_liberty $liberty
}
read_liberty $::env(CHECK_MODEL)

# The model alone, under a module that passes every port to it
read_verilog $::env(CHECK_CONTEXT)
link_design $::env(CHECK_CONTEXT_TOP)

# The model's clock arcs hold the level's insertion delay, which only a
# propagated clock reads
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

write_port_slack $::env(CHECK_PORTS) \
    "[current_design] model [file tail $::env(CHECK_MODEL)] with [file tail $::env(CHECK_SDC)], [drive_label]"

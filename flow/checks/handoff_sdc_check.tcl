# ============================================================================
# handoff_sdc_check.tcl : port slack of a final layout under an SDC
# ============================================================================

source $::env(CHECK_SETUP)
source [file join [file dirname [info script]] port_slack.tcl]
source [file join [file dirname [info script]] handoff_sdc_drive.tcl]

# One corner a session, as the hand-off SDC of that corner was measured
set corner $::env(CHECK_CORNER)
read_kit_corners $lef_files [dict create $corner $::env(CHECK_LIBERTY)]
read_db $::env(CHECK_DB)
read_spef $::env(CHECK_SPEF)

# The SDC as sign-off reads it: after the clock tree the committed SDC's
# port delays count from a reference register, and a hand-off SDC does not
# read the flag
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

write_port_slack $::env(CHECK_PORTS) \
    "[current_design] layout at $corner with [file tail $::env(CHECK_SPEF)] and [file tail $::env(CHECK_SDC)],\
     [drive_label]"

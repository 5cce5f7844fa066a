# ============================================================================
# layout_ports.tcl : port slack of a routed level at one corner
# ============================================================================

source $::env(CHECK_SETUP)
source [file join [file dirname [info script]] port_slack.tcl]

# One corner a session: with several loaded, the fast corner took the slow
# corner's delays
set corner $::env(CHECK_CORNER)
read_kit_corners $lef_files [dict create $corner $::env(CHECK_LIBERTY)]
read_db $::env(CHECK_DB)
read_spef $::env(CHECK_SPEF)

# ::clock_tree_built stays unset, so the SDC's port delays count from the
# clock edge at the clock pins, as they do in the model's context, which has
# no register for a mean arrival to refer to
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

write_port_slack $::env(CHECK_PORTS) "[current_design] layout at $corner with [file tail $::env(CHECK_SPEF)]"

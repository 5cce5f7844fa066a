# ============================================================================
# model_ports.tcl : port slack of a Liberty timing model
# ============================================================================

source [file join [file dirname [info script]] port_slack.tcl]

# The model alone, under a module that passes every port to it
read_liberty $::env(CHECK_MODEL)
read_verilog $::env(CHECK_CONTEXT)
link_design $::env(CHECK_CONTEXT_TOP)

# The model's clock tree path arcs hold the level's insertion delay, which
# only a propagated clock reads
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

write_port_slack $::env(CHECK_PORTS) "[current_design] model [file tail $::env(CHECK_MODEL)]"

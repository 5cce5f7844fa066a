# ============================================================================
# dpa_tile.shift.sdc : tile constraints in scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan enable is held on: every scan mux selects its chain and every clock
# gate is open, which is the shift mode.
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# ----------------------------------------------------------------------------
# Scan ports and all other ports
# ----------------------------------------------------------------------------

# 40% of the shift period on every port
set inputs  [get_ports {rst stall ctl[*] a_data[*] b_data[*] scan_en scan_in[*]}]
set outputs [get_ports {c_data[*] scan_out[*]}]
set_input_delay  {*}$outside -max 4000 $inputs
set_input_delay  {*}$outside -min 0    $inputs

# The operand and control pins keep the func mode's minimum: the same issue
# registers and tree drive them in shift, and a scan flop keeps its hold
# check on D while it shifts
set operand_ports [get_ports {a_data[*] b_data[*] ctl[*]}]
set_input_delay  {*}$outside -min 40   $operand_ports
set_output_delay {*}$outside -max 4000 $outputs
set_output_delay {*}$outside -min 0    $outputs

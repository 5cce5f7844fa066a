# ============================================================================
# dpa_tile.func.sdc : tile constraints in functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name clk -period 952 [get_ports clk]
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

# Scan enable is held off in this mode; the shift mode times the scan paths.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# ----------------------------------------------------------------------------
# Operand and control inputs
# ----------------------------------------------------------------------------

# The top's issue register launches them, and the broadcast across the die
# takes most of the cycle. The top's tree holds them at least 40 ps past the
# tile's mean clock arrival at FF, so the tile needs no hold delay of its own
# behind these pins (specification, section 11.2).
set operand_ports [get_ports {a_data[*] b_data[*] ctl[*]}]
set_input_delay {*}$outside -max 700 $operand_ports
set_input_delay {*}$outside -min 40  $operand_ports

# Stall from the top's stall_q through its 16-way tree, to the root clock
# gates' enable
set_input_delay {*}$outside -max 700 [get_ports stall]
set_input_delay {*}$outside -min 0   [get_ports stall]

# Reset from the top's core reset register, through a tree like the stall's
set_input_delay {*}$outside -max 700 [get_ports rst]
set_input_delay {*}$outside -min 0   [get_ports rst]

# ----------------------------------------------------------------------------
# Result output
# ----------------------------------------------------------------------------

# Captured by the drain registers at the top's east edge
set_output_delay {*}$outside -max 700 [get_ports {c_data[*]}]
set_output_delay {*}$outside -min 0   [get_ports {c_data[*]}]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# Half the period, as the top budgets its scan ports in this mode
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay  {*}$outside -max 476 $scan_inputs
set_input_delay  {*}$outside -min 0   $scan_inputs
set_output_delay {*}$outside -max 476 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0   [get_ports {scan_out[*]}]

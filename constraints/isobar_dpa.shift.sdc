# ============================================================================
# isobar_dpa.shift.sdc : control top constraints in scan shift
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set shift_period 10000

create_clock -name clk     -period $shift_period [get_ports clk]
create_clock -name axi_clk -period $shift_period [get_ports axi_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan enable is held on in this mode, so every scan flop takes its scan input
# and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_outside     [at_mean_arrival clk]
set axi_clk_outside [at_mean_arrival axi_clk]

set port_delay [expr {0.4 * $shift_period}]

# ----------------------------------------------------------------------------
# clk ports
# ----------------------------------------------------------------------------

set clk_inputs [get_ports {
    rst_n
    a_valid[*] a_data[*]
    b_valid[*] b_data[*]
    res_ready
    scan_en scan_in[*]
}]
set clk_outputs [get_ports {
    a_ready[*] b_ready[*]
    res_valid res_last res_data[*]
    scan_out[*]
}]

set_input_delay  {*}$clk_outside -max $port_delay $clk_inputs
set_input_delay  {*}$clk_outside -min 0           $clk_inputs
set_output_delay {*}$clk_outside -max $port_delay $clk_outputs
set_output_delay {*}$clk_outside -min 0           $clk_outputs

# ----------------------------------------------------------------------------
# axi_clk ports
# ----------------------------------------------------------------------------

set axi_inputs [get_ports {
    axi_rst_n
    s_axi_awvalid s_axi_awaddr[*]
    s_axi_wvalid  s_axi_wdata[*] s_axi_wstrb[*]
    s_axi_bready
    s_axi_arvalid s_axi_araddr[*]
    s_axi_rready
}]
set axi_outputs [get_ports {
    s_axi_awready
    s_axi_wready
    s_axi_bvalid  s_axi_bresp[*]
    s_axi_arready
    s_axi_rvalid  s_axi_rdata[*] s_axi_rresp[*]
}]

set_input_delay  {*}$axi_clk_outside -max $port_delay $axi_inputs
set_input_delay  {*}$axi_clk_outside -min 0           $axi_inputs
set_output_delay {*}$axi_clk_outside -max $port_delay $axi_outputs
set_output_delay {*}$axi_clk_outside -min 0           $axi_outputs

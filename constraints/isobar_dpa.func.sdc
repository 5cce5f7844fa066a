# ============================================================================
# isobar_dpa.func.sdc : control top constraints in functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set clk_period     952
set axi_clk_period [expr {2 * $clk_period}]

create_clock -name clk -period $clk_period [get_ports clk]

# The register-file clock is divided from the core clock's source outside the
# block, so it is timed as synchronous: its rising edges fall on every second
# rising edge of clk.
create_clock -name axi_clk -period $axi_clk_period -waveform [list 0 $clk_period] [get_ports axi_clk]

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

# Scan enable is held off in this mode; the shift mode times the scan paths.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_outside     [at_mean_arrival clk]
set axi_clk_outside [at_mean_arrival axi_clk]

# ----------------------------------------------------------------------------
# clk: operand streams
# ----------------------------------------------------------------------------

set operand_inputs [get_ports {a_valid[*] a_data[*] b_valid[*] b_data[*]}]
set ready_outputs  [get_ports {a_ready[*] b_ready[*]}]

set_input_delay  {*}$clk_outside -max 430 $operand_inputs
set_input_delay  {*}$clk_outside -min 0   $operand_inputs
set_output_delay {*}$clk_outside -max 500 $ready_outputs
set_output_delay {*}$clk_outside -min 0   $ready_outputs

# ----------------------------------------------------------------------------
# clk: result port
# ----------------------------------------------------------------------------

set result_outputs [get_ports {res_valid res_last res_data[*]}]

set_output_delay {*}$clk_outside -max 400 $result_outputs
set_output_delay {*}$clk_outside -min 0   $result_outputs
set_input_delay  {*}$clk_outside -max 400 [get_ports res_ready]
set_input_delay  {*}$clk_outside -min 0   [get_ports res_ready]

# ----------------------------------------------------------------------------
# clk: reset and scan
# ----------------------------------------------------------------------------

set clk_half    [expr {$clk_period / 2}]
set core_inputs [get_ports {rst_n scan_en scan_in[*]}]

set_input_delay  {*}$clk_outside -max $clk_half $core_inputs
set_input_delay  {*}$clk_outside -min 0         $core_inputs
set_output_delay {*}$clk_outside -max $clk_half [get_ports {scan_out[*]}]
set_output_delay {*}$clk_outside -min 0         [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# axi_clk: AXI4-Lite register file
# ----------------------------------------------------------------------------

set axi_inputs [get_ports {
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

set_input_delay  {*}$axi_clk_outside -max 950 $axi_inputs
set_input_delay  {*}$axi_clk_outside -min 0   $axi_inputs
set_output_delay {*}$axi_clk_outside -max 950 $axi_outputs
set_output_delay {*}$axi_clk_outside -min 0   $axi_outputs

# ----------------------------------------------------------------------------
# axi_clk: reset
# ----------------------------------------------------------------------------

set axi_clk_half [expr {$axi_clk_period / 2}]

set_input_delay {*}$axi_clk_outside -max $axi_clk_half [get_ports axi_rst_n]
set_input_delay {*}$axi_clk_outside -min 0             [get_ports axi_rst_n]

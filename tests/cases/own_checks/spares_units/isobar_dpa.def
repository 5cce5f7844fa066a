# Hand-made case for check-spares-fail-once: two registers of each unit of
# the top and one spare of each unit's own cluster, but none of the register
# file's three. east_row_3 lies within 20 um of the register file and is no
# cluster of its own.
VERSION 5.8 ;
DESIGN isobar_dpa ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 295812 268920 ) ;

COMPONENTS 41 ;
    - u_axi_regs.refused$_SDFFE_PP0P_ SDFHx1_ASAP7_75t_L + PLACED ( 285200 7020 ) N ;
    - u_axi_regs.s_axi_rdata\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 291600 10260 ) N ;
    - u_drain.res_valid$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 285000 98010 ) N ;
    - u_drain.row\[0\]\[0\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L + PLACED ( 286000 110160 ) N ;
    - u_sequencer.shadow_valid\[0\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L + PLACED ( 96000 9450 ) N ;
    - u_sequencer.blocks_left\[0\]$_SDFFE_PP0P_ SDFHx1_ASAP7_75t_L + PLACED ( 247000 12960 ) N ;
    - u_run_control.busy_cycles\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 252500 2430 ) N ;
    - u_run_control.done_count\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 268000 9990 ) N ;
    - u_run_control.start_seen$_SDFF_PP0_ SDFHx1_ASAP7_75t_L + PLACED ( 250700 9990 ) N ;
    - u_run_control.busy$_DFFE_PP_ SDFHx1_ASAP7_75t_L + PLACED ( 252180 12420 ) N ;
    - u_fifo_a0.count\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 5000 236250 ) N ;
    - u_fifo_a0.g_entry\[0\].data\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 7000 238140 ) N ;
    - u_fifo_a1.count\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 5000 171180 ) N ;
    - u_fifo_a1.g_entry\[0\].data\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 7000 173070 ) N ;
    - u_fifo_a2.count\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 5000 106110 ) N ;
    - u_fifo_a2.g_entry\[0\].data\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 7000 108000 ) N ;
    - u_fifo_a3.count\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 5000 44010 ) N ;
    - u_fifo_a3.g_entry\[0\].data\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 7000 45900 ) N ;
    - u_fifo_b0.count\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 43000 5940 ) N ;
    - u_fifo_b0.g_entry\[0\].data\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 45000 8100 ) N ;
    - u_fifo_b1.count\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 107000 5940 ) N ;
    - u_fifo_b1.g_entry\[0\].data\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 109000 8100 ) N ;
    - u_fifo_b2.count\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 169000 5940 ) N ;
    - u_fifo_b2.g_entry\[0\].data\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 171000 8100 ) N ;
    - u_fifo_b3.count\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 222000 5940 ) N ;
    - u_fifo_b3.g_entry\[0\].data\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 224000 8100 ) N ;
    - spare_east_row_3_inverter_0 INVx1_ASAP7_75t_L + FIXED ( 286308 21060 ) N ;
    - spare_drain_inverter_0 INVx1_ASAP7_75t_L + FIXED ( 287010 104220 ) N ;
    - spare_cycle_counters_inverter_0 INVx1_ASAP7_75t_L + FIXED ( 260496 6210 ) N ;
    - spare_run_control_inverter_0 INVx1_ASAP7_75t_L + FIXED ( 252018 13500 ) N ;
    - spare_sequencer_centre_inverter_0 INVx1_ASAP7_75t_L + FIXED ( 172044 8100 ) N ;
    - spare_fifo_b0_inverter_0 INVx1_ASAP7_75t_L + FIXED ( 44010 3240 ) N ;
    - spare_fifo_b1_inverter_0 INVx1_ASAP7_75t_L + FIXED ( 108000 3240 ) N ;
    - spare_fifo_b2_inverter_0 INVx1_ASAP7_75t_L + FIXED ( 170046 3240 ) N ;
    - spare_fifo_b3_inverter_0 INVx1_ASAP7_75t_L + FIXED ( 223020 3240 ) N ;
    - spare_fifo_b_inverter_0 INVx1_ASAP7_75t_L + FIXED ( 136026 3240 ) N ;
    - spare_fifo_a0_inverter_0 INVx1_ASAP7_75t_L + FIXED ( 6048 240300 ) N ;
    - spare_fifo_a1_inverter_0 INVx1_ASAP7_75t_L + FIXED ( 6048 175230 ) N ;
    - spare_fifo_a2_inverter_0 INVx1_ASAP7_75t_L + FIXED ( 6048 110160 ) N ;
    - spare_fifo_a3_inverter_0 INVx1_ASAP7_75t_L + FIXED ( 6048 48060 ) N ;
    - spare_fifo_a_inverter_0 INVx1_ASAP7_75t_L + FIXED ( 6048 140130 ) N ;
END COMPONENTS

NETS 15 ;
    - spare_east_row_3_low ( spare_east_row_3_inverter_0 A ) + USE SIGNAL ;
    - spare_drain_low ( spare_drain_inverter_0 A ) + USE SIGNAL ;
    - spare_cycle_counters_low ( spare_cycle_counters_inverter_0 A ) + USE SIGNAL ;
    - spare_run_control_low ( spare_run_control_inverter_0 A ) + USE SIGNAL ;
    - spare_sequencer_centre_low ( spare_sequencer_centre_inverter_0 A ) + USE SIGNAL ;
    - spare_fifo_b0_low ( spare_fifo_b0_inverter_0 A ) + USE SIGNAL ;
    - spare_fifo_b1_low ( spare_fifo_b1_inverter_0 A ) + USE SIGNAL ;
    - spare_fifo_b2_low ( spare_fifo_b2_inverter_0 A ) + USE SIGNAL ;
    - spare_fifo_b3_low ( spare_fifo_b3_inverter_0 A ) + USE SIGNAL ;
    - spare_fifo_b_low ( spare_fifo_b_inverter_0 A ) + USE SIGNAL ;
    - spare_fifo_a0_low ( spare_fifo_a0_inverter_0 A ) + USE SIGNAL ;
    - spare_fifo_a1_low ( spare_fifo_a1_inverter_0 A ) + USE SIGNAL ;
    - spare_fifo_a2_low ( spare_fifo_a2_inverter_0 A ) + USE SIGNAL ;
    - spare_fifo_a3_low ( spare_fifo_a3_inverter_0 A ) + USE SIGNAL ;
    - spare_fifo_a_low ( spare_fifo_a_inverter_0 A ) + USE SIGNAL ;
END NETS

END DESIGN

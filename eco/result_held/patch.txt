# ============================================================================
# patch.txt : result-held patch netlist, mapped onto spare cells
# ============================================================================

# Existing nets, found by their function over ports and registers: port(),
# reg() (a register's state), d() (a register's next state) and pin() (the
# net on a pin of the cell that drives a register's D). A port net itself is
# never taken. Where several nets match, the ones whose wire below M5 lies
# within 3 um of the nearest to the gate count alike, and of these the one
# furthest behind its source's buffers is taken, for hold.
input  write_high_any    port('s_axi_awaddr[6]') | port('s_axi_awaddr[7]') | port('s_axi_awaddr[8]') | port('s_axi_awaddr[9]')
input  write_low_other   ~(port('s_axi_awaddr[4]') & ~port('s_axi_awaddr[5]') & ~port('s_axi_awaddr[10]') & ~port('s_axi_awaddr[11]'))
input  write_bit_3       port('s_axi_awaddr[3]')
input  write_bit_2       port('s_axi_awaddr[2]')
input  write_data_3      port('s_axi_wdata[3]')
input  axi_reset         ~port('axi_rst_n')
input  write_take_low    reg('u_axi_regs.write_ready') & port('s_axi_awvalid') & port('s_axi_wvalid') & port('s_axi_wstrb[0]')
input  result_valid_n    ~reg('u_drain.res_valid')
input  result_ready      port('res_ready')
input  core_reset        ~port('rst_n')
input  read_status_n     ~(port('s_axi_araddr[2]') & ~port('s_axi_araddr[3]') & port('s_axi_araddr[4]') & ~port('s_axi_araddr[5]') & ~port('s_axi_araddr[6]') & ~port('s_axi_araddr[7]') & ~port('s_axi_araddr[8]') & ~port('s_axi_araddr[9]') & ~port('s_axi_araddr[10]') & ~port('s_axi_araddr[11]'))
input  read_id_n         port('s_axi_araddr[2]') | port('s_axi_araddr[3]') | port('s_axi_araddr[4]') | port('s_axi_araddr[5]') | port('s_axi_araddr[6]') | port('s_axi_araddr[7]') | port('s_axi_araddr[8]') | port('s_axi_araddr[9]') | port('s_axi_araddr[10]') | port('s_axi_araddr[11]')
input  read_bit_3_n      ~d('u_axi_regs.s_axi_rdata[3]')
input  read_bit_16_n     ~d('u_axi_regs.s_axi_rdata[16]')
input  read_bit_17_c_n   ~pin('u_axi_regs.s_axi_rdata[17]', 'C')

# Flops: name, clock, then the RTL register that each one is
flop   held_clear        axi_clk  u_axi_regs.held_clear
flop   held_clear_seen   clk      u_axi_regs.held_clear_seen
flop   result_held       clk      u_axi_regs.result_held

# Gates: output net, cell, then pin and source (input, gate output or flop
# QN). Pins not named keep their tie: A2 and B2 of AOI22 stay high and of
# OAI22 stay low, so that these serve as NOR2 and NAND2.
gate   write_high_low    AOI22   A1=write_high_any B1=write_low_other
gate   write_bits        NOR2    A=write_bit_3 B=axi_reset
gate   write_address_n   NAND2   A=write_high_low B=write_bits
gate   write_data_n      NAND2   A=write_bit_2 B=write_data_3
gate   write_status      NOR2    A=write_address_n B=write_data_n
gate   held_clear_next_n NAND2   A=write_status B=write_take_low
gate   held_clear_next   INV     A=held_clear_next_n
gate   held_clear_true   INV     A=held_clear.QN
gate   held_seen_true    INV     A=held_clear_seen.QN
gate   clear_now         AOI22   A1=held_clear.QN B1=held_seen_true
gate   result_event      OAI22   A1=result_valid_n A2=result_ready B1=result_held.QN B2=clear_now
gate   result_event_n    INV     A=result_event
gate   result_held_next  NOR2    A=core_reset B=result_event_n
gate   read_bit_3        OAI22   A1=read_bit_3_n B1=read_status_n B2=result_held.QN
gate   read_id           INV     A=read_id_n
gate   read_bit_16       AOI22   A1=read_bit_16_n B1=read_id
gate   read_bit_17_c     OAI22   A1=read_bit_17_c_n B1=read_id_n

# Flop inputs
connect held_clear.D         held_clear_next
connect held_clear_seen.D    held_clear_true
connect result_held.D        result_held_next

# Existing pins that move to the patch
rewire d('u_axi_regs.s_axi_rdata[3]')    read_bit_3
rewire d('u_axi_regs.s_axi_rdata[16]')   read_bit_16
rewire pin('u_axi_regs.s_axi_rdata[17]', 'C')  read_bit_17_c

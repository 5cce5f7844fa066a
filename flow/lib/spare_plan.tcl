# ============================================================================
# spare_plan.tcl : spare cluster composition and placement plan
# ============================================================================

# ----------------------------------------------------------------------------
# Composition of one cluster
# ----------------------------------------------------------------------------

# Cells of the netlists' own mix, LVT. Each input is tied to the value in
# the third column, through the cluster's tie cell of that value.
set spare_cells {
    flop_0        SDFHx1_ASAP7_75t_L   low
    flop_1        SDFHx1_ASAP7_75t_L   low
    nand          NAND2x1_ASAP7_75t_L  high
    nor           NOR2x1_ASAP7_75t_L   low
    inverter_0    INVx1_ASAP7_75t_L    low
    inverter_1    INVx1_ASAP7_75t_L    high
    and_or_invert AOI22x1_ASAP7_75t_L  high
    or_and_invert OAI22x1_ASAP7_75t_L  low
    xor           XOR2x1_ASAP7_75t_L   low
    buffer        BUFx2_ASAP7_75t_L    low
    tie_high      TIEHIx1_ASAP7_75t_L  high
    tie_low       TIELOx1_ASAP7_75t_L  low
}

# ----------------------------------------------------------------------------
# Tile clusters
# ----------------------------------------------------------------------------

# Cluster, the instances it serves and a band (none in the tile). Only the
# registers keep their module's name after synthesis, so they stand for
# their module.
set spare_clusters_dpa_tile {
    control     {u_control.token* u_control.last* u_control.first* u_control.end* u_control.nan*
                 u_control.inf* u_control.special* u_control.tile_reset*}                          {}
    accumulate  {u_accumulator.u_accumulate.* u_accumulator.accumulator*}                           {}
    final_sum   {u_accumulator.u_final.* u_accumulator.c_data* u_accumulator.select*
                 u_accumulator.parity* u_accumulator.previous_first*}                               {}
    scale_adder {u_control.scale_s* u_block_round.exponent_base*}                                   {}
}

# ----------------------------------------------------------------------------
# Top clusters
# ----------------------------------------------------------------------------

# A band {east ROW} keeps the east margin's cells beside tile row ROW,
# row 0 to the north; the south row's band reaches down to the core's edge.
set spare_clusters_isobar_dpa {
    east_row_0  {u_drain* u_axi_regs* u_run_control*}                                   {east 0}
    east_row_1  {u_drain* u_axi_regs* u_run_control*}                                   {east 1}
    east_row_2  {u_drain* u_axi_regs* u_run_control*}                                   {east 2}
    east_row_3  {u_drain* u_axi_regs* u_run_control*}                                   {east 3}
    counters    {u_run_control*}                                                        {}
    sequencer   {u_sequencer.blocks_left* u_sequencer.results_left* u_sequencer.run_kblocks*
                 u_sequencer.result_pending* u_sequencer.first_block* u_sequencer.run_active*} {}
    shadow      {u_sequencer.shadow_* u_sequencer.run_format* u_sequencer.second_due*}  {}
    fifo_b0     {u_fifo_b0.*}                                                           {}
    fifo_b1     {u_fifo_b1.*}                                                           {}
    fifo_b2     {u_fifo_b2.*}                                                           {}
    fifo_b3     {u_fifo_b3.*}                                                           {}
    fifo_a0     {u_fifo_a0.*}                                                           {}
    fifo_a1     {u_fifo_a1.*}                                                           {}
    fifo_a2     {u_fifo_a2.*}                                                           {}
    fifo_a3     {u_fifo_a3.*}                                                           {}
    broadcast   {u_sequencer.stall_q* u_sequencer.ctl_issue*}                           {}
}

# Clusters placed after the clock tree and its repair, on the sites that are
# still free, so that placement and the tree stay those of the clusters above.
# A band {west ROW} keeps the west margin's cells beside tile row ROW. A band
# {keep_out SIDE} keeps the cells inside the crowded corner and puts the
# cluster just beyond the corner's SIDE edge, since no spare may stand in it.
set spare_clusters_isobar_dpa_late {
    register_file       {u_axi_regs*}                                                 {}
    register_file_west  {u_axi_regs*}                                                 {keep_out west}
    register_file_north {u_axi_regs*}                                                 {keep_out north}
    drain               {u_drain*}                                                    {}
    cycle_counters      {u_run_control.busy_cycles* u_run_control.stall_cycles*
                         u_run_control.done_count*}                                   {}
    run_control         {u_run_control.start_seen* u_run_control.busy$*}             {}
    sequencer_centre    {u_sequencer*}                                                {}
    fifo_a              {u_fifo_a*}                                                   {}
    fifo_b              {u_fifo_b*}                                                   {}
    west_row_0          {u_fifo_a*}                                                   {west 0}
    west_row_1          {u_fifo_a*}                                                   {west 1}
    west_row_2          {u_fifo_a*}                                                   {west 2}
    west_row_3          {u_fifo_a*}                                                   {west 3}
}

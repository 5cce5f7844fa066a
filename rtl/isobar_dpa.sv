// ============================================================================
// isobar_dpa.sv : MX dot-product array control top
// ============================================================================

module isobar_dpa
  import dpa_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      axi_clk,
  input  logic                      axi_rst_n,

  input  logic [ROWS-1:0]           a_valid,
  output logic [ROWS-1:0]           a_ready,
  input  logic [ROWS*BEAT_BITS-1:0] a_data,
  input  logic [COLS-1:0]           b_valid,
  output logic [COLS-1:0]           b_ready,
  input  logic [COLS*BEAT_BITS-1:0] b_data,

  output logic                      res_valid,
  input  logic                      res_ready,
  output logic                      res_last,
  output logic [COLS*32-1:0]        res_data,

  input  logic                      s_axi_awvalid,
  output logic                      s_axi_awready,
  input  logic [11:0]               s_axi_awaddr,
  input  logic                      s_axi_wvalid,
  output logic                      s_axi_wready,
  input  logic [31:0]               s_axi_wdata,
  input  logic [3:0]                s_axi_wstrb,
  output logic                      s_axi_bvalid,
  input  logic                      s_axi_bready,
  output logic [1:0]                s_axi_bresp,
  input  logic                      s_axi_arvalid,
  output logic                      s_axi_arready,
  input  logic [11:0]               s_axi_araddr,
  output logic                      s_axi_rvalid,
  input  logic                      s_axi_rready,
  output logic [31:0]               s_axi_rdata,
  output logic [1:0]                s_axi_rresp,

  input  logic                      scan_en,
  input  logic [ROWS*4-1:0]         scan_in,
  output logic [ROWS*4-1:0]         scan_out
);

  logic                            rst_q;
  logic [ROWS-1:0][BEAT_BITS-1:0]  a_issue;
  logic [COLS-1:0][BEAT_BITS-1:0]  b_issue;
  logic [7:0]                      stream_has_one;
  logic [7:0]                      stream_has_two;
  logic                            pop;
  logic [CTL_BITS-1:0]             ctl_issue;
  logic                            stall_q;
  logic                            result_pending;
  logic                            copy;
  logic                            run_active;
  logic                            in_flight;
  logic                            last_row_accepted;
  logic [ROWS*COLS*32-1:0]         tile_result;
  logic [3:0]                      scan_link [ROWS][COLS+1];
  logic                            start_pulse;
  logic                            take;
  logic [2:0]                      format;
  logic [15:0]                     kblocks;
  logic [15:0]                     results;
  logic                            core_busy;
  logic [31:0]                     done_count;
  logic [63:0]                     busy_cycles;
  logic [63:0]                     stall_cycles;

  // ==========================================================================
  // Core reset register
  // ==========================================================================
  always_ff @(posedge clk) begin
    rst_q <= !rst_n;
  end

  // ==========================================================================
  // Operand FIFOs and issue registers
  // ==========================================================================
  dpa_operand_fifo u_fifo_a0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .core_reset (rst_q),
    .scan_en    (scan_en),
    .in_valid   (a_valid[0]),
    .in_ready   (a_ready[0]),
    .in_data    (a_data[0*BEAT_BITS +: BEAT_BITS]),
    .pop        (pop),
    .has_one    (stream_has_one[0]),
    .has_two    (stream_has_two[0]),
    .issue_data (a_issue[0])
  );

  dpa_operand_fifo u_fifo_a1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .core_reset (rst_q),
    .scan_en    (scan_en),
    .in_valid   (a_valid[1]),
    .in_ready   (a_ready[1]),
    .in_data    (a_data[1*BEAT_BITS +: BEAT_BITS]),
    .pop        (pop),
    .has_one    (stream_has_one[1]),
    .has_two    (stream_has_two[1]),
    .issue_data (a_issue[1])
  );

  dpa_operand_fifo u_fifo_a2 (
    .clk        (clk),
    .rst_n      (rst_n),
    .core_reset (rst_q),
    .scan_en    (scan_en),
    .in_valid   (a_valid[2]),
    .in_ready   (a_ready[2]),
    .in_data    (a_data[2*BEAT_BITS +: BEAT_BITS]),
    .pop        (pop),
    .has_one    (stream_has_one[2]),
    .has_two    (stream_has_two[2]),
    .issue_data (a_issue[2])
  );

  dpa_operand_fifo u_fifo_a3 (
    .clk        (clk),
    .rst_n      (rst_n),
    .core_reset (rst_q),
    .scan_en    (scan_en),
    .in_valid   (a_valid[3]),
    .in_ready   (a_ready[3]),
    .in_data    (a_data[3*BEAT_BITS +: BEAT_BITS]),
    .pop        (pop),
    .has_one    (stream_has_one[3]),
    .has_two    (stream_has_two[3]),
    .issue_data (a_issue[3])
  );

  dpa_operand_fifo u_fifo_b0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .core_reset (rst_q),
    .scan_en    (scan_en),
    .in_valid   (b_valid[0]),
    .in_ready   (b_ready[0]),
    .in_data    (b_data[0*BEAT_BITS +: BEAT_BITS]),
    .pop        (pop),
    .has_one    (stream_has_one[4]),
    .has_two    (stream_has_two[4]),
    .issue_data (b_issue[0])
  );

  dpa_operand_fifo u_fifo_b1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .core_reset (rst_q),
    .scan_en    (scan_en),
    .in_valid   (b_valid[1]),
    .in_ready   (b_ready[1]),
    .in_data    (b_data[1*BEAT_BITS +: BEAT_BITS]),
    .pop        (pop),
    .has_one    (stream_has_one[5]),
    .has_two    (stream_has_two[5]),
    .issue_data (b_issue[1])
  );

  dpa_operand_fifo u_fifo_b2 (
    .clk        (clk),
    .rst_n      (rst_n),
    .core_reset (rst_q),
    .scan_en    (scan_en),
    .in_valid   (b_valid[2]),
    .in_ready   (b_ready[2]),
    .in_data    (b_data[2*BEAT_BITS +: BEAT_BITS]),
    .pop        (pop),
    .has_one    (stream_has_one[6]),
    .has_two    (stream_has_two[6]),
    .issue_data (b_issue[2])
  );

  dpa_operand_fifo u_fifo_b3 (
    .clk        (clk),
    .rst_n      (rst_n),
    .core_reset (rst_q),
    .scan_en    (scan_en),
    .in_valid   (b_valid[3]),
    .in_ready   (b_ready[3]),
    .in_data    (b_data[3*BEAT_BITS +: BEAT_BITS]),
    .pop        (pop),
    .has_one    (stream_has_one[7]),
    .has_two    (stream_has_two[7]),
    .issue_data (b_issue[3])
  );

  // ==========================================================================
  // Sequencer and stall
  // ==========================================================================
  dpa_sequencer u_sequencer (
    .clk            (clk),
    .core_reset     (rst_q),
    .scan_en        (scan_en),
    .take           (take),
    .take_format    (format),
    .take_kblocks   (kblocks),
    .take_results   (results),
    .stream_has_one (stream_has_one),
    .stream_has_two (stream_has_two),
    .pop            (pop),
    .ctl_issue      (ctl_issue),
    .stall_q        (stall_q),
    .drain_busy     (res_valid),
    .copy           (copy),
    .result_pending (result_pending),
    .run_active     (run_active),
    .in_flight      (in_flight)
  );

  // ==========================================================================
  // Tiles
  // ==========================================================================
  // Top chain 4r+s runs through chain s of tiles (r,0) to (r,3)
  assign scan_link[0][0]      = scan_in[0 +: 4];
  assign scan_out[0 +: 4]    = scan_link[0][COLS];
  assign scan_link[1][0]      = scan_in[4 +: 4];
  assign scan_out[4 +: 4]    = scan_link[1][COLS];
  assign scan_link[2][0]      = scan_in[8 +: 4];
  assign scan_out[8 +: 4]    = scan_link[2][COLS];
  assign scan_link[3][0]      = scan_in[12 +: 4];
  assign scan_out[12 +: 4]    = scan_link[3][COLS];

  dpa_tile u_tile_r0_c0 (
    .clk      (clk),
    .rst      (rst_q),
    .stall    (stall_q),
    .ctl      (ctl_issue),
    .a_data   (a_issue[0]),
    .b_data   (b_issue[0]),
    .c_data   (tile_result[0*32 +: 32]),
    .scan_en  (scan_en),
    .scan_in  (scan_link[0][0]),
    .scan_out (scan_link[0][1])
  );

  dpa_tile u_tile_r0_c1 (
    .clk      (clk),
    .rst      (rst_q),
    .stall    (stall_q),
    .ctl      (ctl_issue),
    .a_data   (a_issue[0]),
    .b_data   (b_issue[1]),
    .c_data   (tile_result[1*32 +: 32]),
    .scan_en  (scan_en),
    .scan_in  (scan_link[0][1]),
    .scan_out (scan_link[0][2])
  );

  dpa_tile u_tile_r0_c2 (
    .clk      (clk),
    .rst      (rst_q),
    .stall    (stall_q),
    .ctl      (ctl_issue),
    .a_data   (a_issue[0]),
    .b_data   (b_issue[2]),
    .c_data   (tile_result[2*32 +: 32]),
    .scan_en  (scan_en),
    .scan_in  (scan_link[0][2]),
    .scan_out (scan_link[0][3])
  );

  dpa_tile u_tile_r0_c3 (
    .clk      (clk),
    .rst      (rst_q),
    .stall    (stall_q),
    .ctl      (ctl_issue),
    .a_data   (a_issue[0]),
    .b_data   (b_issue[3]),
    .c_data   (tile_result[3*32 +: 32]),
    .scan_en  (scan_en),
    .scan_in  (scan_link[0][3]),
    .scan_out (scan_link[0][4])
  );

  dpa_tile u_tile_r1_c0 (
    .clk      (clk),
    .rst      (rst_q),
    .stall    (stall_q),
    .ctl      (ctl_issue),
    .a_data   (a_issue[1]),
    .b_data   (b_issue[0]),
    .c_data   (tile_result[4*32 +: 32]),
    .scan_en  (scan_en),
    .scan_in  (scan_link[1][0]),
    .scan_out (scan_link[1][1])
  );

  dpa_tile u_tile_r1_c1 (
    .clk      (clk),
    .rst      (rst_q),
    .stall    (stall_q),
    .ctl      (ctl_issue),
    .a_data   (a_issue[1]),
    .b_data   (b_issue[1]),
    .c_data   (tile_result[5*32 +: 32]),
    .scan_en  (scan_en),
    .scan_in  (scan_link[1][1]),
    .scan_out (scan_link[1][2])
  );

  dpa_tile u_tile_r1_c2 (
    .clk      (clk),
    .rst      (rst_q),
    .stall    (stall_q),
    .ctl      (ctl_issue),
    .a_data   (a_issue[1]),
    .b_data   (b_issue[2]),
    .c_data   (tile_result[6*32 +: 32]),
    .scan_en  (scan_en),
    .scan_in  (scan_link[1][2]),
    .scan_out (scan_link[1][3])
  );

  dpa_tile u_tile_r1_c3 (
    .clk      (clk),
    .rst      (rst_q),
    .stall    (stall_q),
    .ctl      (ctl_issue),
    .a_data   (a_issue[1]),
    .b_data   (b_issue[3]),
    .c_data   (tile_result[7*32 +: 32]),
    .scan_en  (scan_en),
    .scan_in  (scan_link[1][3]),
    .scan_out (scan_link[1][4])
  );

  dpa_tile u_tile_r2_c0 (
    .clk      (clk),
    .rst      (rst_q),
    .stall    (stall_q),
    .ctl      (ctl_issue),
    .a_data   (a_issue[2]),
    .b_data   (b_issue[0]),
    .c_data   (tile_result[8*32 +: 32]),
    .scan_en  (scan_en),
    .scan_in  (scan_link[2][0]),
    .scan_out (scan_link[2][1])
  );

  dpa_tile u_tile_r2_c1 (
    .clk      (clk),
    .rst      (rst_q),
    .stall    (stall_q),
    .ctl      (ctl_issue),
    .a_data   (a_issue[2]),
    .b_data   (b_issue[1]),
    .c_data   (tile_result[9*32 +: 32]),
    .scan_en  (scan_en),
    .scan_in  (scan_link[2][1]),
    .scan_out (scan_link[2][2])
  );

  dpa_tile u_tile_r2_c2 (
    .clk      (clk),
    .rst      (rst_q),
    .stall    (stall_q),
    .ctl      (ctl_issue),
    .a_data   (a_issue[2]),
    .b_data   (b_issue[2]),
    .c_data   (tile_result[10*32 +: 32]),
    .scan_en  (scan_en),
    .scan_in  (scan_link[2][2]),
    .scan_out (scan_link[2][3])
  );

  dpa_tile u_tile_r2_c3 (
    .clk      (clk),
    .rst      (rst_q),
    .stall    (stall_q),
    .ctl      (ctl_issue),
    .a_data   (a_issue[2]),
    .b_data   (b_issue[3]),
    .c_data   (tile_result[11*32 +: 32]),
    .scan_en  (scan_en),
    .scan_in  (scan_link[2][3]),
    .scan_out (scan_link[2][4])
  );

  dpa_tile u_tile_r3_c0 (
    .clk      (clk),
    .rst      (rst_q),
    .stall    (stall_q),
    .ctl      (ctl_issue),
    .a_data   (a_issue[3]),
    .b_data   (b_issue[0]),
    .c_data   (tile_result[12*32 +: 32]),
    .scan_en  (scan_en),
    .scan_in  (scan_link[3][0]),
    .scan_out (scan_link[3][1])
  );

  dpa_tile u_tile_r3_c1 (
    .clk      (clk),
    .rst      (rst_q),
    .stall    (stall_q),
    .ctl      (ctl_issue),
    .a_data   (a_issue[3]),
    .b_data   (b_issue[1]),
    .c_data   (tile_result[13*32 +: 32]),
    .scan_en  (scan_en),
    .scan_in  (scan_link[3][1]),
    .scan_out (scan_link[3][2])
  );

  dpa_tile u_tile_r3_c2 (
    .clk      (clk),
    .rst      (rst_q),
    .stall    (stall_q),
    .ctl      (ctl_issue),
    .a_data   (a_issue[3]),
    .b_data   (b_issue[2]),
    .c_data   (tile_result[14*32 +: 32]),
    .scan_en  (scan_en),
    .scan_in  (scan_link[3][2]),
    .scan_out (scan_link[3][3])
  );

  dpa_tile u_tile_r3_c3 (
    .clk      (clk),
    .rst      (rst_q),
    .stall    (stall_q),
    .ctl      (ctl_issue),
    .a_data   (a_issue[3]),
    .b_data   (b_issue[3]),
    .c_data   (tile_result[15*32 +: 32]),
    .scan_en  (scan_en),
    .scan_in  (scan_link[3][3]),
    .scan_out (scan_link[3][4])
  );

  // ==========================================================================
  // Result drain
  // ==========================================================================
  dpa_drain u_drain (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .tile_result       (tile_result),
    .result_pending    (result_pending),
    .copy              (copy),
    .res_valid         (res_valid),
    .res_ready         (res_ready),
    .res_last          (res_last),
    .res_data          (res_data),
    .last_row_accepted (last_row_accepted)
  );

  // ==========================================================================
  // Run control and register file
  // ==========================================================================
  dpa_run_control u_run_control (
    .clk               (clk),
    .core_reset        (rst_q),
    .scan_en           (scan_en),
    .start_pulse       (start_pulse),
    .take              (take),
    .run_active        (run_active),
    .in_flight         (in_flight),
    .stall_q           (stall_q),
    .last_row_accepted (last_row_accepted),
    .busy              (core_busy),
    .done_count        (done_count),
    .busy_cycles       (busy_cycles),
    .stall_cycles      (stall_cycles)
  );

  dpa_axi_regs u_axi_regs (
    .axi_clk       (axi_clk),
    .axi_rst_n     (axi_rst_n),
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .start_pulse   (start_pulse),
    .format        (format),
    .kblocks       (kblocks),
    .results       (results),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .core_busy     (core_busy),
    .core_reset    (rst_q),
    .done_count    (done_count),
    .busy_cycles   (busy_cycles),
    .stall_cycles  (stall_cycles)
  );

endmodule

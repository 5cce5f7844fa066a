// ============================================================================
// dpa_drain.sv : four-row result output shift register
// ============================================================================

module dpa_drain
  import dpa_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  input  logic [ROWS*COLS*32-1:0]    tile_result,
  input  logic                       result_pending,
  output logic                       copy,

  output logic                       res_valid,
  input  logic                       res_ready,
  output logic                       res_last,
  output logic [COLS*32-1:0]         res_data,

  output logic                       last_row_accepted
);

  localparam int ROW_BITS = COLS * 32;

  logic [ROWS-1:1]     row_valid;
  logic                accept;
  logic                load_select;
  logic                shift_clk;
  logic                last_row_clk;
  logic [ROW_BITS-1:0] row [1:ROWS-2];
  logic [ROW_BITS-1:0] last_row;

  // ==========================================================================
  // Copy and shift
  // ==========================================================================
  // Row 0 is the port register; rows 1 to 3 are behind it. The copy may
  // happen in the cycle in which the last row leaves.
  assign accept = res_valid && res_ready;
  assign copy   = result_pending && (!res_valid || (accept && !row_valid[1]));

  // Whenever the row clock runs, a copy is told from a shift by registered
  // state alone, which keeps res_ready off the select of the row muxes.
  assign load_select = result_pending && (!res_valid || !row_valid[1]);

  // A handshake at an edge that samples rst_n low is no transfer
  assign last_row_accepted = accept && res_last && rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      row_valid <= '0;
      res_last  <= 1'b0;
    end else if (copy) begin
      res_valid <= 1'b1;
      row_valid <= '1;
      res_last  <= 1'b0;
    end else if (accept) begin
      res_valid <= row_valid[1];
      row_valid <= {1'b0, row_valid[ROWS-1:2]};
      res_last  <= row_valid[1] && !row_valid[2];
    end
  end

  // ==========================================================================
  // Row data, clocked only on a copy or a shift
  // ==========================================================================
  dpa_clock_gate u_shift_gate (
    .clk         (clk),
    .enable      (copy || accept),
    .test_enable (scan_en),
    .gated_clk   (shift_clk)
  );

  dpa_clock_gate u_last_row_gate (
    .clk         (clk),
    .enable      (copy),
    .test_enable (scan_en),
    .gated_clk   (last_row_clk)
  );

  // Row r carries C[r][3:0], C[r][c] at bits 32c
  always_ff @(posedge shift_clk) begin
    res_data <= load_select ? tile_result[0 +: ROW_BITS] : row[1];
    for (int r = 1; r < ROWS - 2; r++) begin
      row[r] <= load_select ? tile_result[r*ROW_BITS +: ROW_BITS] : row[r+1];
    end
    row[ROWS-2] <= load_select ? tile_result[(ROWS-2)*ROW_BITS +: ROW_BITS] : last_row;
  end

  always_ff @(posedge last_row_clk) begin
    last_row <= tile_result[(ROWS-1)*ROW_BITS +: ROW_BITS];
  end

endmodule

// ============================================================================
// dpa_accumulator.sv : block accumulators, final sum and result register
// ============================================================================

module dpa_accumulator (
  input  logic        clk,
  input  logic        tile_reset,
  input  logic [31:0] block_value_s9,
  input  logic        end_s9,
  input  logic        first_s9,
  input  logic        end_s10,
  input  logic        first_s11,
  input  logic        last_s11,
  input  logic        end_s12,
  input  logic        last_s12,
  output logic [31:0] c_data
);

  localparam logic [31:0] POSITIVE_ZERO = 32'h0000_0000;
  localparam logic [31:0] NEGATIVE_ZERO = 32'h8000_0000;

  // --------------------------------------------------------------------------
  // Accumulator select and first take
  // --------------------------------------------------------------------------
  // Blocks alternate between the accumulators. The first two blocks of a
  // result overwrite theirs, which the adder does as a sum with -0, exact for
  // every block value, zeros of either sign included.
  logic        parity;
  logic        previous_first;
  logic        select_s10;
  logic        select_s11;
  logic [31:0] accumulator [2];
  logic        overwrite;
  logic [31:0] accumulator_operand;

  assign overwrite           = first_s9 || previous_first;
  assign accumulator_operand = overwrite ? NEGATIVE_ZERO : accumulator[parity];

  always_ff @(posedge clk) begin
    if (tile_reset) begin
      parity         <= 1'b0;
      previous_first <= 1'b0;
    end else if (end_s9) begin
      parity         <= !parity;
      previous_first <= first_s9;
    end
  end

  always_ff @(posedge clk) begin
    select_s10 <= parity;
    select_s11 <= select_s10;
  end

  // --------------------------------------------------------------------------
  // Accumulate, a two-cycle loop
  // --------------------------------------------------------------------------
  logic [31:0] accumulate_sum;

  dpa_fp32_add u_accumulate (
    .clk       (clk),
    .operand_a (accumulator_operand),
    .operand_b (block_value_s9),
    .sum       (accumulate_sum)
  );

  always_ff @(posedge clk) begin
    if (end_s10) begin
      accumulator[select_s10] <= accumulate_sum;
    end
  end

  // --------------------------------------------------------------------------
  // Final sum
  // --------------------------------------------------------------------------
  // Both accumulators are read in the cycle after the last block of a result
  // is written; in E2M1 the next result's first block writes the other one at
  // the following edge. A result of one block leaves the other accumulator
  // untaken, and it counts as +0.
  logic        single_block;
  logic [31:0] final_operand_0;
  logic [31:0] final_operand_1;
  logic [31:0] final_sum;

  assign single_block    = first_s11 && last_s11;
  assign final_operand_0 = (single_block && select_s11) ? POSITIVE_ZERO : accumulator[0];
  assign final_operand_1 = (single_block && !select_s11) ? POSITIVE_ZERO : accumulator[1];

  dpa_fp32_add u_final (
    .clk       (clk),
    .operand_a (final_operand_0),
    .operand_b (final_operand_1),
    .sum       (final_sum)
  );

  // --------------------------------------------------------------------------
  // Result register
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (end_s12 && last_s12) begin
      c_data <= final_sum;
    end
  end

endmodule

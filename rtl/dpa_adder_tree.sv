// ============================================================================
// dpa_adder_tree.sv : exact sum of the aligned products of a block
// ============================================================================

module dpa_adder_tree
  import dpa_pkg::*;
#(
  parameter int LANE_BITS = 33,
  parameter int SUM_BITS  = 38
) (
  input  logic                       clk,
  input  logic [SLOTS*LANE_BITS-1:0] lane_s5,
  input  logic [SLOTS-1:0]           negate_s5,
  input  logic                       second_s6,
  output logic [SUM_BITS-1:0]        block_sum_s7
);

  // --------------------------------------------------------------------------
  // S6 carry-save tree
  // --------------------------------------------------------------------------
  // Sixteen lanes and one word holding the last negation carry-in reduce to
  // two words by rows of full adders. Every carry word has a free bit 0,
  // which takes one of the other fifteen negation carry-ins. The words are
  // as wide as the block sum, so the half sums of two beats add modulo
  // 2^SUM_BITS without a sign extension in between.
  localparam int WORDS = SLOTS + 1;

  // Words left after a number of rows
  function automatic int words_after(input int rows);
    int count;
    count = WORDS;
    for (int k = 0; k < rows; k++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  // Rows needed to reach two words
  function automatic int row_count();
    int rows;
    rows = 0;
    while (words_after(rows) > 2) begin
      rows++;
    end
    return rows;
  endfunction

  // Negation carry-ins taken by the rows before this one
  function automatic int negate_base(input int row);
    int base;
    base = 0;
    for (int k = 0; k < row; k++) begin
      base += words_after(k) / 3;
    end
    return base;
  endfunction

  localparam int LEVELS = row_count();

  logic [SUM_BITS-1:0] word [LEVELS+1][WORDS];

  always_comb begin
    for (int k = 0; k <= LEVELS; k++) begin
      for (int w = 0; w < WORDS; w++) begin
        word[k][w] = '0;
      end
    end

    for (int s = 0; s < SLOTS; s++) begin
      word[0][s] = {{(SUM_BITS-LANE_BITS){lane_s5[LANE_BITS*s+LANE_BITS-1]}}, lane_s5[LANE_BITS*s +: LANE_BITS]};
    end
    word[0][SLOTS] = {{(SUM_BITS-1){1'b0}}, negate_s5[SLOTS-1]};

    for (int k = 0; k < LEVELS; k++) begin
      for (int g = 0; g < words_after(k) / 3; g++) begin
        logic [SUM_BITS-1:0] x;
        logic [SUM_BITS-1:0] y;
        logic [SUM_BITS-1:0] z;
        logic [SUM_BITS-2:0] majority;

        x                  = word[k][3*g];
        y                  = word[k][3*g+1];
        z                  = word[k][3*g+2];
        majority           = (x[SUM_BITS-2:0] & y[SUM_BITS-2:0]) | (x[SUM_BITS-2:0] & z[SUM_BITS-2:0]) | (y[SUM_BITS-2:0] & z[SUM_BITS-2:0]);
        word[k+1][2*g]     = x ^ y ^ z;
        word[k+1][2*g+1]   = {majority, negate_s5[negate_base(k)+g]};
      end
      for (int r = 0; r < words_after(k) % 3; r++) begin
        word[k+1][2*(words_after(k)/3)+r] = word[k][3*(words_after(k)/3)+r];
      end
    end
  end

  logic [SUM_BITS-1:0] sum_s6;
  logic [SUM_BITS-1:0] carry_s6;

  always_ff @(posedge clk) begin
    sum_s6   <= word[LEVELS][0];
    carry_s6 <= word[LEVELS][1];
  end

  // --------------------------------------------------------------------------
  // S7 carry-propagate add and half sums combined
  // --------------------------------------------------------------------------
  // The second beat of a two-beat block adds the first beat's half sum, which
  // is one stage ahead in this register.
  logic [SUM_BITS-1:0] first_half;

  assign first_half = second_s6 ? block_sum_s7 : '0;

  always_ff @(posedge clk) begin
    block_sum_s7 <= sum_s6 + carry_s6 + first_half;
  end

endmodule

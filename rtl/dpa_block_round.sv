// ============================================================================
// dpa_block_round.sv : scale add, normalization and rounding to FP32
// ============================================================================

module dpa_block_round
  import dpa_pkg::*;
#(
  parameter int SUM_BITS = 38
) (
  input  logic                clk,
  input  logic [2:0]          format_s5,
  input  logic [5:0]          block_max_s5,
  input  logic [8:0]          scale_s5,
  input  logic [SUM_BITS-1:0] block_sum_s7,
  input  logic                nan_s8,
  input  logic                inf_pos_s8,
  input  logic                inf_neg_s8,
  output logic [31:0]         block_value_s9
);

  localparam int MAG_BITS = SUM_BITS - 1;

  // --------------------------------------------------------------------------
  // S6 exponent base
  // --------------------------------------------------------------------------
  // The biased FP32 exponent of the block is the base less the leading-zero
  // count of the magnitude. The offsets fold in the FP32 bias, both element
  // biases, the window position and the two E8M0 biases.
  logic signed [10:0] offset;
  logic signed [10:0] exponent_base_s6;
  logic signed [10:0] exponent_base_s7;

  always_comb begin
    case (format_s5)
      FMT_E4M3: offset = -11'sd135;
      FMT_E5M2: offset = -11'sd151;
      FMT_E2M3: offset = -11'sd123;
      FMT_E3M2: offset = -11'sd127;
      default:  offset = -11'sd99;
    endcase
  end

  always_ff @(posedge clk) begin
    exponent_base_s6 <= $signed({5'd0, block_max_s5}) + $signed({2'd0, scale_s5}) + offset;
    exponent_base_s7 <= exponent_base_s6;
  end

  // --------------------------------------------------------------------------
  // S8 magnitude and leading-zero count
  // --------------------------------------------------------------------------
  logic                negative_next;
  logic [MAG_BITS-1:0] magnitude_next;
  logic [5:0]          leading_zeros_next;

  assign negative_next  = block_sum_s7[SUM_BITS-1];
  assign magnitude_next = negative_next ? MAG_BITS'(-block_sum_s7) : block_sum_s7[MAG_BITS-1:0];

  always_comb begin
    leading_zeros_next = 6'(MAG_BITS);
    for (int i = 0; i < MAG_BITS; i++) begin
      if (magnitude_next[i]) begin
        leading_zeros_next = 6'(MAG_BITS - 1 - i);
      end
    end
  end

  logic                negative_s8;
  logic                zero_s8;
  logic [MAG_BITS-1:0] magnitude_s8;
  logic [5:0]          leading_zeros_s8;
  logic signed [10:0]  exponent_base_s8;

  always_ff @(posedge clk) begin
    negative_s8      <= negative_next;
    zero_s8          <= block_sum_s7 == '0;
    magnitude_s8     <= magnitude_next;
    leading_zeros_s8 <= leading_zeros_next;
    exponent_base_s8 <= exponent_base_s7;
  end

  // --------------------------------------------------------------------------
  // S9 normalize and round to nearest even
  // --------------------------------------------------------------------------
  logic [MAG_BITS-2:0] normalized;
  logic [22:0]         fraction;
  logic                guard;
  logic                sticky;
  logic                round_up;
  logic [23:0]         rounded;
  logic signed [10:0]  exponent;
  logic signed [10:0]  exponent_rounded;

  assign normalized       = (MAG_BITS-1)'(magnitude_s8 << leading_zeros_s8);
  assign fraction         = normalized[MAG_BITS-2 -: 23];
  assign guard            = normalized[MAG_BITS-25];
  assign sticky           = normalized[MAG_BITS-26:0] != '0;
  assign round_up         = guard && (sticky || fraction[0]);
  assign rounded          = {1'b0, fraction} + {23'd0, round_up};
  assign exponent         = exponent_base_s8 - $signed({5'd0, leading_zeros_s8});
  assign exponent_rounded = exponent + $signed({10'd0, rounded[23]});

  // --------------------------------------------------------------------------
  // Overflow, flush to zero and special blocks
  // --------------------------------------------------------------------------
  logic        nan_block;
  logic [31:0] value_next;

  assign nan_block = nan_s8 || (inf_pos_s8 && inf_neg_s8);

  always_comb begin
    if (nan_block) begin
      value_next = 32'h7FC0_0000;
    end else if (inf_pos_s8 || inf_neg_s8) begin
      value_next = {inf_neg_s8, 8'hFF, 23'd0};
    end else if (zero_s8) begin
      value_next = 32'h0000_0000;
    end else if (exponent_rounded >= 11'sd255) begin
      value_next = {negative_s8, 8'hFF, 23'd0};
    end else if (exponent_rounded <= 11'sd0) begin
      value_next = {negative_s8, 31'd0};
    end else begin
      value_next = {negative_s8, exponent_rounded[7:0], rounded[22:0]};
    end
  end

  always_ff @(posedge clk) begin
    block_value_s9 <= value_next;
  end

endmodule

// ============================================================================
// dpa_aligner.sv : shift amounts, block maximum and window alignment
// ============================================================================

module dpa_aligner
  import dpa_pkg::*;
(
  input  logic                  clk_s3,
  input  logic                  clk_s4,
  input  logic [1:0]            clk_s5,
  input  logic [2:0]            format_s3,
  input  logic [2:0]            format_s4,
  input  logic                  second_s4,
  input  logic [SLOTS*8-1:0]    product_s2,
  input  logic [SLOTS*6-1:0]    exponent_s2,
  input  logic [SLOTS*2-1:0]    sign_s2,
  input  logic [5:0]            beat_max_s3,
  output logic [SLOTS*33-1:0]   lane_s5,
  output logic [SLOTS-1:0]      negate_s5,
  output logic [5:0]            block_max_s5
);

  // --------------------------------------------------------------------------
  // S3 register
  // --------------------------------------------------------------------------
  logic [SLOTS*8-1:0] product_s3;
  logic [SLOTS*6-1:0] exponent_s3;
  logic [SLOTS*2-1:0] sign_s3;

  always_ff @(posedge clk_s3) begin
    product_s3  <= product_s2;
    exponent_s3 <= exponent_s2;
    sign_s3     <= sign_s2;
  end

  // --------------------------------------------------------------------------
  // S4 shift amounts against the beat maximum
  // --------------------------------------------------------------------------
  logic [SLOTS*6-1:0] shift_next;
  logic [SLOTS*8-1:0] product_s4;
  logic [SLOTS*6-1:0] shift_s4;
  logic [SLOTS*2-1:0] sign_s4;
  logic [5:0]         beat_max_s4;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      if (format_s3 == FMT_E2M1) begin
        shift_next[6*s +: 3]   = beat_max_s3[2:0] - exponent_s3[6*s +: 3];
        shift_next[6*s+3 +: 3] = beat_max_s3[2:0] - exponent_s3[6*s+3 +: 3];
      end else begin
        shift_next[6*s +: 6]   = beat_max_s3 - exponent_s3[6*s +: 6];
      end
    end
  end

  always_ff @(posedge clk_s4) begin
    product_s4  <= product_s3;
    shift_s4    <= shift_next;
    sign_s4     <= sign_s3;
    beat_max_s4 <= beat_max_s3;
  end

  // --------------------------------------------------------------------------
  // S5 correction to the block maximum
  // --------------------------------------------------------------------------
  // The first beat of a two-beat block takes the second beat's maximum from
  // its S3 register, one stage behind; the second beat takes the block maximum
  // that the first beat left in the S5 register, one stage ahead.
  logic       split_s4;
  logic [5:0] correction;
  logic [5:0] block_max_next;

  assign split_s4 = format_s4 == FMT_E2M1;

  always_comb begin
    if (split_s4) begin
      correction     = 6'd0;
      block_max_next = beat_max_s4;
    end else if (second_s4) begin
      correction     = block_max_s5 - beat_max_s4;
      block_max_next = block_max_s5;
    end else if (beat_max_s3 > beat_max_s4) begin
      correction     = beat_max_s3 - beat_max_s4;
      block_max_next = beat_max_s3;
    end else begin
      correction     = 6'd0;
      block_max_next = beat_max_s4;
    end
  end

  // --------------------------------------------------------------------------
  // S5 shift, truncation and sign
  // --------------------------------------------------------------------------
  // Each product enters a 32-bit field at its top, so every window ends at
  // bit 31. Only E4M3 can shift bits below its 24-bit window into the field.
  logic                narrow_s4;
  logic                wide_product_s4;
  logic [SLOTS*33-1:0] lane_next;
  logic [SLOTS-1:0]    negate_next;

  assign narrow_s4       = format_s4 == FMT_E4M3;
  assign wide_product_s4 = !format_s4[0];

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      logic [6:0]  distance;
      logic [31:0] field;
      logic [31:0] aligned;
      logic [7:0]  low_aligned;
      logic [7:0]  high_aligned;
      logic [8:0]  low_signed;
      logic [8:0]  high_signed;
      logic [9:0]  pair_sum;

      // Whole-slot product
      distance = {1'b0, shift_s4[6*s +: 6]} + {1'b0, correction};
      if (wide_product_s4) begin
        field = {product_s4[8*s +: 8], 24'd0};
      end else begin
        field = {product_s4[8*s +: 6], 26'd0};
      end
      if (distance >= 7'd32) begin
        aligned = 32'd0;
      end else begin
        aligned = field >> distance[4:0];
      end
      if (narrow_s4) begin
        aligned[7:0] = 8'd0;
      end

      // Two E2M1 products, added into one lane
      low_aligned  = {product_s4[8*s +: 4], 4'd0} >> shift_s4[6*s +: 3];
      high_aligned = {product_s4[8*s+4 +: 4], 4'd0} >> shift_s4[6*s+3 +: 3];
      low_signed   = {1'b0, low_aligned} ^ {9{sign_s4[2*s]}};
      high_signed  = {1'b0, high_aligned} ^ {9{sign_s4[2*s+1]}};
      pair_sum     = {low_signed[8], low_signed} + {high_signed[8], high_signed} + {9'd0, sign_s4[2*s]};

      // Sign by inversion, the carry-in of the negation goes to the tree
      if (split_s4) begin
        lane_next[33*s +: 33] = {{23{pair_sum[9]}}, pair_sum};
        negate_next[s]        = sign_s4[2*s+1];
      end else begin
        lane_next[33*s +: 33] = {sign_s4[2*s], aligned ^ {32{sign_s4[2*s]}}};
        negate_next[s]        = sign_s4[2*s];
      end
    end
  end

  // --------------------------------------------------------------------------
  // S5 register
  // --------------------------------------------------------------------------
  localparam int HALF = SLOTS / 2;

  logic [33*HALF-1:0] lane_low_s5;
  logic [33*HALF-1:0] lane_high_s5;
  logic [HALF-1:0]    negate_low_s5;
  logic [HALF-1:0]    negate_high_s5;

  always_ff @(posedge clk_s5[0]) begin
    lane_low_s5   <= lane_next[0 +: 33*HALF];
    negate_low_s5 <= negate_next[0 +: HALF];
  end

  always_ff @(posedge clk_s5[1]) begin
    lane_high_s5   <= lane_next[33*HALF +: 33*HALF];
    negate_high_s5 <= negate_next[HALF +: HALF];
    block_max_s5   <= block_max_next;
  end

  assign lane_s5   = {lane_high_s5, lane_low_s5};
  assign negate_s5 = {negate_high_s5, negate_low_s5};

endmodule

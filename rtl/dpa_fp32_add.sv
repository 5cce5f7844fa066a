// ============================================================================
// dpa_fp32_add.sv : two-stage dual-path FP32 adder, round to nearest even
// ============================================================================

module dpa_fp32_add (
  input  logic        clk,
  input  logic [31:0] operand_a,
  input  logic [31:0] operand_b,
  output logic [31:0] sum
);

  // ==========================================================================
  // Stage 1
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Operand fields and special values
  // --------------------------------------------------------------------------
  // Inputs are never subnormal, so a zero exponent field is a zero.
  logic        sign_a;
  logic        sign_b;
  logic [7:0]  exponent_a;
  logic [7:0]  exponent_b;
  logic [23:0] significand_a;
  logic [23:0] significand_b;
  logic        nan_next;
  logic        inf_next;
  logic        inf_sign_next;
  logic        subtract;

  assign sign_a        = operand_a[31];
  assign sign_b        = operand_b[31];
  assign exponent_a    = operand_a[30:23];
  assign exponent_b    = operand_b[30:23];
  assign significand_a = {exponent_a != 8'd0, operand_a[22:0]};
  assign significand_b = {exponent_b != 8'd0, operand_b[22:0]};
  assign subtract      = sign_a ^ sign_b;

  logic inf_a;
  logic inf_b;
  logic nan_a;
  logic nan_b;

  assign inf_a         = exponent_a == 8'hFF && operand_a[22:0] == 23'd0;
  assign inf_b         = exponent_b == 8'hFF && operand_b[22:0] == 23'd0;
  assign nan_a         = exponent_a == 8'hFF && operand_a[22:0] != 23'd0;
  assign nan_b         = exponent_b == 8'hFF && operand_b[22:0] != 23'd0;
  assign nan_next      = nan_a || nan_b || (inf_a && inf_b && subtract);
  assign inf_next      = inf_a || inf_b;
  assign inf_sign_next = inf_a ? sign_a : sign_b;

  // --------------------------------------------------------------------------
  // Exponent difference and operand order
  // --------------------------------------------------------------------------
  logic [8:0]  difference_ab;
  logic [7:0]  difference_ba;
  logic        swap;
  logic [7:0]  distance;
  logic [7:0]  big_exponent;
  logic        big_sign;
  logic [23:0] big_significand;
  logic [23:0] small_significand;
  logic        near_next;

  assign difference_ab     = {1'b0, exponent_a} - {1'b0, exponent_b};
  assign difference_ba     = exponent_b - exponent_a;
  assign swap              = difference_ab[8];
  assign distance          = swap ? difference_ba : difference_ab[7:0];
  assign big_exponent      = swap ? exponent_b : exponent_a;
  assign big_sign          = swap ? sign_b : sign_a;
  assign big_significand   = swap ? significand_b : significand_a;
  assign small_significand = swap ? significand_a : significand_b;
  assign near_next         = subtract && distance <= 8'd1;

  // --------------------------------------------------------------------------
  // Far path alignment with guard, round and sticky bits
  // --------------------------------------------------------------------------
  logic [50:0] small_shifted;
  logic [26:0] small_aligned;

  assign small_shifted = {small_significand, 27'd0} >> distance[4:0];

  always_comb begin
    if (distance >= 8'd27) begin
      small_aligned = {26'd0, small_significand != 24'd0};
    end else begin
      small_aligned = {small_shifted[50:25], small_shifted[24:0] != 25'd0};
    end
  end

  // --------------------------------------------------------------------------
  // Near path difference, exponents equal or one apart
  // --------------------------------------------------------------------------
  // With equal exponents both differences are formed and the positive one is
  // kept, so no significand compare is needed before the subtraction.
  logic [25:0] equal_ab;
  logic [24:0] equal_ba;
  logic [24:0] apart;
  logic [24:0] near_difference_next;
  logic        near_sign_next;

  assign equal_ab = {1'b0, significand_a, 1'b0} - {1'b0, significand_b, 1'b0};
  assign equal_ba = {significand_b, 1'b0} - {significand_a, 1'b0};
  assign apart    = {big_significand, 1'b0} - {1'b0, small_significand};

  always_comb begin
    if (distance[0]) begin
      near_difference_next = apart;
      near_sign_next       = big_sign;
    end else if (equal_ab[25]) begin
      near_difference_next = equal_ba;
      near_sign_next       = sign_b;
    end else begin
      near_difference_next = equal_ab[24:0];
      near_sign_next       = sign_a;
    end
  end

  // --------------------------------------------------------------------------
  // Stage register
  // --------------------------------------------------------------------------
  logic        nan_q;
  logic        inf_q;
  logic        inf_sign_q;
  logic        near_q;
  logic        subtract_q;
  logic        big_sign_q;
  logic [7:0]  big_exponent_q;
  logic [23:0] big_significand_q;
  logic [26:0] small_aligned_q;
  logic [24:0] near_difference_q;
  logic        near_sign_q;

  always_ff @(posedge clk) begin
    nan_q             <= nan_next;
    inf_q             <= inf_next;
    inf_sign_q        <= inf_sign_next;
    near_q            <= near_next;
    subtract_q        <= subtract;
    big_sign_q        <= big_sign;
    big_exponent_q    <= big_exponent;
    big_significand_q <= big_significand;
    small_aligned_q   <= small_aligned;
    near_difference_q <= near_difference_next;
    near_sign_q       <= near_sign_next;
  end

  // ==========================================================================
  // Stage 2
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Far path add, one-bit normalization and rounding
  // --------------------------------------------------------------------------
  // The hidden bit is set in every nonzero far-path total, so only the
  // fraction is rounded and its carry-out raises the exponent.
  logic [27:0]        far_total;
  logic [22:0]        far_fraction;
  logic               far_least;
  logic               far_guard;
  logic               far_sticky;
  logic signed [9:0]  far_exponent;
  logic               far_round_up;
  logic [23:0]        far_rounded;
  logic signed [9:0]  far_exponent_rounded;

  always_comb begin
    if (subtract_q) begin
      far_total = {1'b0, big_significand_q, 3'd0} - {1'b0, small_aligned_q};
    end else begin
      far_total = {1'b0, big_significand_q, 3'd0} + {1'b0, small_aligned_q};
    end
  end

  always_comb begin
    if (far_total[27]) begin
      far_fraction = far_total[26:4];
      far_guard    = far_total[3];
      far_sticky   = far_total[2:0] != 3'd0;
      far_exponent = $signed({2'b00, big_exponent_q}) + 10'sd1;
    end else if (far_total[26]) begin
      far_fraction = far_total[25:3];
      far_guard    = far_total[2];
      far_sticky   = far_total[1:0] != 2'd0;
      far_exponent = $signed({2'b00, big_exponent_q});
    end else begin
      far_fraction = far_total[24:2];
      far_guard    = far_total[1];
      far_sticky   = far_total[0];
      far_exponent = $signed({2'b00, big_exponent_q}) - 10'sd1;
    end
  end

  assign far_least            = far_fraction[0];
  assign far_round_up         = far_guard && (far_sticky || far_least);
  assign far_rounded          = {1'b0, far_fraction} + {23'd0, far_round_up};
  assign far_exponent_rounded = far_exponent + $signed({9'd0, far_rounded[23]});

  // --------------------------------------------------------------------------
  // Near path normalization
  // --------------------------------------------------------------------------
  // Only a difference without cancellation keeps a guard bit, and its rounded
  // significand cannot overflow, since the smaller operand is at least half of
  // the larger one's unit.
  logic [4:0]         near_shift;
  logic [22:0]        near_normalized;
  logic [22:0]        near_fraction;
  logic signed [9:0]  near_exponent;
  logic               near_zero;
  logic               near_round_up;

  always_comb begin
    near_shift = 5'd25;
    for (int i = 0; i < 25; i++) begin
      if (near_difference_q[i]) begin
        near_shift = 5'(24 - i);
      end
    end
  end

  assign near_zero       = near_difference_q == 25'd0;
  assign near_normalized = 23'(near_difference_q[22:0] << (near_shift - 5'd1));
  assign near_exponent   = $signed({2'b00, big_exponent_q}) - $signed({5'd0, near_shift});
  assign near_round_up   = near_difference_q[0] && near_difference_q[1];

  always_comb begin
    if (near_difference_q[24]) begin
      near_fraction = near_difference_q[23:1] + {22'd0, near_round_up};
    end else begin
      near_fraction = near_normalized;
    end
  end

  // --------------------------------------------------------------------------
  // Path select, overflow, flush to zero and special values
  // --------------------------------------------------------------------------
  logic               result_sign;
  logic signed [9:0]  result_exponent;
  logic [22:0]        result_fraction;

  always_comb begin
    if (near_q) begin
      result_sign     = near_sign_q;
      result_exponent = near_exponent;
      result_fraction = near_fraction;
    end else begin
      result_sign     = big_sign_q;
      result_exponent = far_exponent_rounded;
      result_fraction = far_rounded[22:0];
    end
  end

  always_comb begin
    if (nan_q) begin
      sum = 32'h7FC0_0000;
    end else if (inf_q) begin
      sum = {inf_sign_q, 8'hFF, 23'd0};
    end else if (near_q && near_zero) begin
      sum = 32'h0000_0000;
    end else if (result_exponent >= 10'sd255) begin
      sum = {result_sign, 8'hFF, 23'd0};
    end else if (result_exponent <= 10'sd0) begin
      sum = {result_sign, 31'd0};
    end else begin
      sum = {result_sign, result_exponent[7:0], result_fraction};
    end
  end

endmodule

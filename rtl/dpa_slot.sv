// ============================================================================
// dpa_slot.sv : one slot's decode, exponent add and product
// ============================================================================

module dpa_slot
  import dpa_pkg::*;
(
  input  logic       clk,
  input  logic [2:0] format,
  input  logic [7:0] a_element,
  input  logic [7:0] b_element,
  output logic [7:0] product,
  output logic [5:0] exponent,
  output logic [1:0] sign,
  output logic       nan,
  output logic       inf_pos,
  output logic       inf_neg
);

  // --------------------------------------------------------------------------
  // Element decode
  // --------------------------------------------------------------------------
  // In E2M1 the significands of element 2s and 2s+1 share the 4-bit word as
  // {high[1:0], low[1:0]}, the effective exponents likewise, and the signs are
  // {high, low}. The other formats use the low end of each word.
  logic [3:0] a_significand;
  logic [3:0] b_significand;
  logic [4:0] a_exponent;
  logic [4:0] b_exponent;
  logic [1:0] a_sign;
  logic [1:0] b_sign;
  logic [1:0] a_zero;
  logic [1:0] b_zero;
  logic       a_nan;
  logic       b_nan;
  logic       a_inf;
  logic       b_inf;
  logic       split;

  dpa_element_decode u_decode_a (
    .format      (format),
    .element     (a_element),
    .significand (a_significand),
    .exponent    (a_exponent),
    .sign        (a_sign),
    .zero        (a_zero),
    .nan         (a_nan),
    .inf         (a_inf)
  );

  dpa_element_decode u_decode_b (
    .format      (format),
    .element     (b_element),
    .significand (b_significand),
    .exponent    (b_exponent),
    .sign        (b_sign),
    .zero        (b_zero),
    .nan         (b_nan),
    .inf         (b_inf)
  );

  assign split = format == FMT_E2M1;

  // --------------------------------------------------------------------------
  // Significand array, split into two 2x2 products in E2M1
  // --------------------------------------------------------------------------
  logic [3:0] row_mask [4];
  logic [7:0] partial  [4];
  logic [7:0] product_next;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      if (!split) begin
        row_mask[j] = 4'b1111;
      end else if (j < 2) begin
        row_mask[j] = 4'b0011;
      end else begin
        row_mask[j] = 4'b1100;
      end
      partial[j] = {4'b0000, a_significand & row_mask[j] & {4{b_significand[j]}}} << j;
    end
  end

  assign product_next = partial[0] + partial[1] + partial[2] + partial[3];

  // --------------------------------------------------------------------------
  // Exponent add, zero products at exponent 0
  // --------------------------------------------------------------------------
  logic [5:0] exponent_sum;
  logic [2:0] exponent_low;
  logic [2:0] exponent_high;
  logic [5:0] exponent_next;

  assign exponent_sum  = {1'b0, a_exponent} + {1'b0, b_exponent};
  assign exponent_low  = {1'b0, a_exponent[1:0]} + {1'b0, b_exponent[1:0]};
  assign exponent_high = {1'b0, a_exponent[3:2]} + {1'b0, b_exponent[3:2]};

  always_comb begin
    if (split) begin
      exponent_next[2:0] = (a_zero[0] || b_zero[0]) ? 3'd0 : exponent_low;
      exponent_next[5:3] = (a_zero[1] || b_zero[1]) ? 3'd0 : exponent_high;
    end else begin
      exponent_next = (a_zero[0] || b_zero[0]) ? 6'd0 : exponent_sum;
    end
  end

  // --------------------------------------------------------------------------
  // Special products
  // --------------------------------------------------------------------------
  logic any_inf;

  assign any_inf = a_inf || b_inf;
  assign nan     = a_nan || b_nan || (a_inf && b_zero[0]) || (b_inf && a_zero[0]);
  assign inf_pos = any_inf && !(a_sign[0] ^ b_sign[0]);
  assign inf_neg = any_inf && (a_sign[0] ^ b_sign[0]);

  // --------------------------------------------------------------------------
  // S2 register
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    product  <= product_next;
    exponent <= exponent_next;
    sign     <= a_sign ^ b_sign;
  end

endmodule

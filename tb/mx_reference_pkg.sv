// ============================================================================
// mx_reference_pkg.sv : bit-exact block and FP32 arithmetic for checking
// ============================================================================

package mx_reference_pkg;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam logic [31:0] FP32_POSITIVE_ZERO     = 32'h0000_0000;
  localparam logic [31:0] FP32_NEGATIVE_ZERO     = 32'h8000_0000;
  localparam logic [31:0] FP32_POSITIVE_INFINITY = 32'h7F80_0000;
  localparam logic [31:0] FP32_NEGATIVE_INFINITY = 32'hFF80_0000;
  localparam logic [31:0] FP32_NAN               = 32'h7FC0_0000;

  localparam int FORMAT_E4M3 = 0;
  localparam int FORMAT_E5M2 = 1;
  localparam int FORMAT_E2M3 = 2;
  localparam int FORMAT_E3M2 = 3;
  localparam int FORMAT_E2M1 = 4;

  localparam int BLOCK_ELEMENTS = 32;
  localparam int WIDE_BITS      = 320;

  typedef logic [WIDE_BITS-1:0] wide_t;

  // Loop bounds held in variables and set again at run time: the compiler
  // then keeps these loops rolled instead of copying their bodies out at
  // every call site, which made the bench too large to build
  int block_elements = BLOCK_ELEMENTS;
  int beat_bytes     = 16;
  int operand_sides  = 2;

  // ==========================================================================
  // Format parameters
  // ==========================================================================

  function automatic int exponent_bits(input int format);
    case (format)
      FORMAT_E4M3: return 4;
      FORMAT_E5M2: return 5;
      FORMAT_E2M3: return 2;
      FORMAT_E3M2: return 3;
      default:     return 2;
    endcase
  endfunction

  function automatic int mantissa_bits(input int format);
    case (format)
      FORMAT_E4M3: return 3;
      FORMAT_E5M2: return 2;
      FORMAT_E2M3: return 3;
      FORMAT_E3M2: return 2;
      default:     return 1;
    endcase
  endfunction

  function automatic int exponent_bias(input int format);
    case (format)
      FORMAT_E4M3: return 7;
      FORMAT_E5M2: return 15;
      FORMAT_E2M3: return 1;
      FORMAT_E3M2: return 3;
      default:     return 1;
    endcase
  endfunction

  function automatic int window_bits(input int format);
    case (format)
      FORMAT_E4M3: return 24;
      FORMAT_E5M2: return 32;
      FORMAT_E2M3: return 12;
      FORMAT_E3M2: return 18;
      default:     return 8;
    endcase
  endfunction

  function automatic int element_bits(input int format);
    case (format)
      FORMAT_E4M3: return 8;
      FORMAT_E5M2: return 8;
      FORMAT_E2M3: return 6;
      FORMAT_E3M2: return 6;
      default:     return 4;
    endcase
  endfunction

  function automatic int beats_per_block(input int format);
    return (format == FORMAT_E2M1) ? 1 : 2;
  endfunction

  // ==========================================================================
  // Element codes
  // ==========================================================================

  // Element k of a block from its first and second beats
  function automatic logic [7:0] element_code(input int format, input logic [135:0] first,
                                              input logic [135:0] second, input int k);
    logic [7:0] byte_value;

    if (format == FORMAT_E2M1) begin
      byte_value = first[8*(k/2) +: 8];
      return (k % 2 == 0) ? {4'd0, byte_value[3:0]} : {4'd0, byte_value[7:4]};
    end

    if (k < 16) begin
      byte_value = first[8*k +: 8];
    end else begin
      byte_value = second[8*(k-16) +: 8];
    end

    if (element_bits(format) == 6) begin
      return {2'b00, byte_value[5:0]};
    end
    return byte_value;
  endfunction

  function automatic logic [7:0] compose_code(input int format, input int sign, input int exponent,
                                              input int mantissa);
    int code;

    code = (sign << (exponent_bits(format) + mantissa_bits(format)))
         | (exponent << mantissa_bits(format))
         | mantissa;
    return code[7:0];
  endfunction

  // ==========================================================================
  // FP32 rounding
  // ==========================================================================

  function automatic int leading_one(input wide_t value);
    for (int i = WIDE_BITS - 1; i >= 0; i--) begin
      if (value[i]) begin
        return i;
      end
    end
    return -1;
  endfunction

  // (-1)^negative * magnitude * 2^exponent, magnitude nonzero
  function automatic logic [31:0] round_fp32(input bit negative, input wide_t magnitude,
                                             input int exponent);
    int    top;
    int    drop;
    int    unbiased;
    wide_t kept;
    wide_t rest;
    wide_t half;
    logic  [31:0] sign_word;

    sign_word = negative ? FP32_NEGATIVE_ZERO : FP32_POSITIVE_ZERO;
    top       = leading_one(magnitude);

    if (top > 23) begin
      drop = top - 23;
      kept = magnitude >> drop;
      rest = magnitude - (kept << drop);
      half = wide_t'(1) << (drop - 1);
      if (rest > half || (rest == half && kept[0])) begin
        kept = kept + 1;
      end
      exponent = exponent + drop;
      if (kept[24]) begin
        kept     = kept >> 1;
        exponent = exponent + 1;
      end
    end else begin
      kept     = magnitude << (23 - top);
      exponent = exponent - (23 - top);
    end

    unbiased = exponent + 23;
    if (unbiased > 127) begin
      return sign_word | FP32_POSITIVE_INFINITY;
    end
    if (unbiased < -126) begin
      return sign_word;
    end
    return sign_word | (32'(unbiased + 127) << 23) | {9'd0, kept[22:0]};
  endfunction

  // ==========================================================================
  // FP32 addition of accumulators and the final sum
  // ==========================================================================

  function automatic bit fp32_is_nan(input logic [31:0] value);
    return value[30:23] == 8'hFF && value[22:0] != 0;
  endfunction

  function automatic bit fp32_is_infinity(input logic [31:0] value);
    return value[30:23] == 8'hFF && value[22:0] == 0;
  endfunction

  function automatic logic [31:0] fp32_add(input logic [31:0] x, input logic [31:0] y);
    bit    x_zero;
    bit    y_zero;
    int    x_exponent;
    int    y_exponent;
    int    low;
    wide_t x_magnitude;
    wide_t y_magnitude;
    wide_t total;
    bit    negative;

    // Specials
    if (fp32_is_nan(x) || fp32_is_nan(y)) begin
      return FP32_NAN;
    end
    if (fp32_is_infinity(x) && fp32_is_infinity(y)) begin
      return (x == y) ? x : FP32_NAN;
    end
    if (fp32_is_infinity(x)) begin
      return x;
    end
    if (fp32_is_infinity(y)) begin
      return y;
    end

    // Zeros
    x_zero = (x[30:0] == 0);
    y_zero = (y[30:0] == 0);
    if (x_zero && y_zero) begin
      return (x[31] && y[31]) ? FP32_NEGATIVE_ZERO : FP32_POSITIVE_ZERO;
    end
    if (x_zero) begin
      return y;
    end
    if (y_zero) begin
      return x;
    end

    // Exact sum at the lower exponent
    x_exponent  = (x[30:23] == 0) ? -149 : int'(x[30:23]) - 150;
    y_exponent  = (y[30:23] == 0) ? -149 : int'(y[30:23]) - 150;
    x_magnitude = wide_t'({x[30:23] != 0, x[22:0]});
    y_magnitude = wide_t'({y[30:23] != 0, y[22:0]});
    low         = (x_exponent < y_exponent) ? x_exponent : y_exponent;
    x_magnitude = x_magnitude << (x_exponent - low);
    y_magnitude = y_magnitude << (y_exponent - low);

    if (x[31] == y[31]) begin
      total    = x_magnitude + y_magnitude;
      negative = x[31];
    end else if (x_magnitude > y_magnitude) begin
      total    = x_magnitude - y_magnitude;
      negative = x[31];
    end else if (y_magnitude > x_magnitude) begin
      total    = y_magnitude - x_magnitude;
      negative = y[31];
    end else begin
      return FP32_POSITIVE_ZERO;
    end

    return round_fp32(negative, total, low);
  endfunction

  // ==========================================================================
  // Block value
  // ==========================================================================

  // One block of one tile: A and B beats (second beats unused in FP4)
  function automatic logic [31:0] block_value(input int format,
                                              input logic [135:0] a_first, input logic [135:0] a_second,
                                              input logic [135:0] b_first, input logic [135:0] b_second);
    int       mantissa;
    int       exponent_width;
    int       bias;
    int       window;
    int       product_bits;
    int       scale_a;
    int       scale_b;
    bit       is_nan;
    bit       positive_infinity;
    bit       negative_infinity;
    bit       any_product;
    int       maximum;
    int       shift;
    longint   total;
    longint   magnitude;
    int       product_significand[BLOCK_ELEMENTS];
    int       product_exponent[BLOCK_ELEMENTS];
    bit       product_sign[BLOCK_ELEMENTS];
    bit       element_nan[2];
    bit       element_infinity[2];
    bit       element_sign[2];
    int       element_exponent[2];
    int       element_significand[2];
    logic [7:0] code;
    int       exponent_field;
    int       mantissa_field;

    mantissa       = mantissa_bits(format);
    exponent_width = exponent_bits(format);
    bias           = exponent_bias(format);
    window         = window_bits(format);
    product_bits   = 2 * mantissa + 2;
    scale_a        = int'(a_first[135:128]);
    scale_b        = int'(b_first[135:128]);

    is_nan            = (scale_a == 255) || (scale_b == 255);
    positive_infinity = 0;
    negative_infinity = 0;
    any_product       = 0;
    maximum           = 0;

    // Decode and products
    for (int k = 0; k < block_elements; k++) begin
      for (int side = 0; side < operand_sides; side++) begin
        if (side == 0) begin
          code = element_code(format, a_first, a_second, k);
        end else begin
          code = element_code(format, b_first, b_second, k);
        end
        exponent_field            = int'(code >> mantissa) & ((1 << exponent_width) - 1);
        mantissa_field            = int'(code) & ((1 << mantissa) - 1);
        element_sign[side]        = code[exponent_width + mantissa];
        element_exponent[side]    = (exponent_field == 0) ? 1 : exponent_field;
        element_significand[side] = ((exponent_field != 0) ? (1 << mantissa) : 0) + mantissa_field;
        element_nan[side]         = 0;
        element_infinity[side]    = 0;
        if (format == FORMAT_E4M3 && exponent_field == 15 && mantissa_field == 7) begin
          element_nan[side] = 1;
        end
        if (format == FORMAT_E5M2 && exponent_field == 31) begin
          element_nan[side]      = (mantissa_field != 0);
          element_infinity[side] = (mantissa_field == 0);
        end
      end

      product_sign[k]        = element_sign[0] ^ element_sign[1];
      product_significand[k] = 0;
      product_exponent[k]    = element_exponent[0] + element_exponent[1];

      if (element_nan[0] || element_nan[1]) begin
        is_nan = 1;
      end else if (element_infinity[0] || element_infinity[1]) begin
        if ((!element_infinity[0] && element_significand[0] == 0)
            || (!element_infinity[1] && element_significand[1] == 0)) begin
          is_nan = 1;
        end else if (product_sign[k]) begin
          negative_infinity = 1;
        end else begin
          positive_infinity = 1;
        end
      end else begin
        product_significand[k] = element_significand[0] * element_significand[1];
        if (product_significand[k] != 0) begin
          if (!any_product || product_exponent[k] > maximum) begin
            maximum = product_exponent[k];
          end
          any_product = 1;
        end
      end
    end

    // Specials
    if (is_nan || (positive_infinity && negative_infinity)) begin
      return FP32_NAN;
    end
    if (positive_infinity) begin
      return FP32_POSITIVE_INFINITY;
    end
    if (negative_infinity) begin
      return FP32_NEGATIVE_INFINITY;
    end
    if (!any_product) begin
      return FP32_POSITIVE_ZERO;
    end

    // Alignment to the block maximum, truncation, then sign
    total = 0;
    for (int k = 0; k < block_elements; k++) begin
      shift = maximum - product_exponent[k];
      if (product_significand[k] != 0 && shift < window) begin
        magnitude = (longint'(product_significand[k]) << (window - product_bits)) >>> shift;
        total     = product_sign[k] ? (total - magnitude) : (total + magnitude);
      end
    end

    // Scales and one rounding
    if (total == 0) begin
      return FP32_POSITIVE_ZERO;
    end
    magnitude = (total < 0) ? -total : total;
    return round_fp32(total < 0, wide_t'(magnitude),
                      maximum - 2 * bias + 2 - window + scale_a + scale_b - 254);
  endfunction

endpackage

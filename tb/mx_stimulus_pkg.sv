// ============================================================================
// mx_stimulus_pkg.sv : random operand blocks for the array testbench
// ============================================================================

package mx_stimulus_pkg;

  import mx_reference_pkg::*;

  // ==========================================================================
  // Generator
  // ==========================================================================

  // Own xorshift generator, so that Verilator and the four-state simulator
  // draw the same operands from the same seed
  longint unsigned generator_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic void seed_generator(input int seed);
    block_elements = BLOCK_ELEMENTS;
    beat_bytes     = 16;
    operand_sides  = 2;
    generator_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) * 64'hBF58_476D_1CE4_E5B9);
    if (generator_state == 0) begin
      generator_state = 1;
    end
  endfunction

  function automatic int unsigned random_word();
    longint unsigned product;

    generator_state = generator_state ^ (generator_state >> 12);
    generator_state = generator_state ^ (generator_state << 25);
    generator_state = generator_state ^ (generator_state >> 27);
    product         = generator_state * 64'h2545_F491_4F6C_DD1D;
    return product[63:32];
  endfunction

  function automatic int random_range(input int low, input int high);
    int unsigned span;

    span = int'(high - low + 1);
    return low + int'(random_word() % span);
  endfunction

  function automatic bit random_chance(input int percent);
    return random_range(0, 99) < percent;
  endfunction

  // ==========================================================================
  // Block kinds
  // ==========================================================================

  localparam int KIND_NORMAL         = 0;
  localparam int KIND_NARROW         = 1;
  localparam int KIND_SUBNORMAL      = 2;
  localparam int KIND_SECOND_MAX     = 3;
  localparam int KIND_FIRST_MAX      = 4;
  localparam int KIND_SPREAD         = 5;
  localparam int KIND_ZERO           = 6;
  localparam int KIND_MAX            = 7;
  localparam int KIND_SPARSE         = 8;
  localparam int KIND_NAN            = 9;
  localparam int KIND_INFINITY       = 10;
  localparam int KIND_INFINITY_BOTH  = 11;
  localparam int KIND_SCALE_NAN      = 12;
  localparam int KIND_SCALE_HIGH     = 13;
  localparam int KIND_SCALE_LOW      = 14;
  localparam int KIND_WINDOW_EDGE    = 15;
  localparam int KIND_COUNT          = 16;

  // Operand mixes
  localparam int PROFILE_NORMAL        = 0;
  localparam int PROFILE_SPECIAL       = 1;
  localparam int PROFILE_NEGATIVE_TINY = 2;
  localparam int PROFILE_OVERFLOW      = 3;

  // Directed sweeps, one case a block position
  localparam int PROFILE_SPECIAL_SWEEP = 4;
  localparam int PROFILE_ZERO_SWEEP    = 5;
  localparam int PROFILE_LEADING_ONE   = 6;
  localparam int PROFILE_CANCEL_ACCUMULATE = 7;
  localparam int PROFILE_CANCEL_FINAL      = 8;
  localparam int PROFILE_ROUNDING_TIE      = 9;

  function automatic int top_exponent(input int format);
    return (format == FORMAT_E5M2) ? 30 : (1 << exponent_bits(format)) - 1;
  endfunction

  function automatic bit kind_allowed(input int format, input int kind);
    case (kind)
      KIND_NAN:           return format == FORMAT_E4M3 || format == FORMAT_E5M2;
      KIND_INFINITY:      return format == FORMAT_E5M2;
      KIND_INFINITY_BOTH: return format == FORMAT_E5M2;
      default:            return 1;
    endcase
  endfunction

  function automatic int draw_kind(input int format, input int profile);
    int kind;

    if (profile == PROFILE_NORMAL) begin
      case (random_range(0, 9))
        0, 1, 2, 3: return KIND_NORMAL;
        4, 5:       return KIND_NARROW;
        6:          return KIND_SECOND_MAX;
        7:          return KIND_FIRST_MAX;
        8:          return KIND_SPREAD;
        default:    return KIND_SUBNORMAL;
      endcase
    end

    do begin
      kind = random_range(0, KIND_COUNT - 1);
    end while (!kind_allowed(format, kind));
    return kind;
  endfunction

  // ==========================================================================
  // Element codes
  // ==========================================================================

  function automatic logic [7:0] finite_code(input int format, input int low, input int high);
    int exponent;
    int mantissa;

    if (high > top_exponent(format)) begin
      high = top_exponent(format);
    end
    if (low > high) begin
      low = high;
    end
    exponent = random_range(low, high);
    mantissa = random_range(0, (1 << mantissa_bits(format)) - 1);
    if (format == FORMAT_E4M3 && exponent == 15 && mantissa == 7) begin
      mantissa = 6;
    end
    return compose_code(format, random_range(0, 1), exponent, mantissa);
  endfunction

  function automatic logic [7:0] zero_code(input int format);
    return compose_code(format, random_range(0, 1), 0, 0);
  endfunction

  function automatic logic [7:0] max_code(input int format);
    int mantissa;

    mantissa = (1 << mantissa_bits(format)) - 1;
    if (format == FORMAT_E4M3) begin
      mantissa = 6;
    end
    return compose_code(format, random_range(0, 1), top_exponent(format), mantissa);
  endfunction

  function automatic logic [7:0] nan_code(input int format);
    if (format == FORMAT_E4M3) begin
      return compose_code(format, random_range(0, 1), 15, 7);
    end
    return compose_code(format, random_range(0, 1), 31, random_range(1, 3));
  endfunction

  function automatic logic [7:0] infinity_code(input int format, input int sign);
    return compose_code(format, sign, 31, 0);
  endfunction

  // ==========================================================================
  // Blocks
  // ==========================================================================

  typedef logic [7:0] block_codes_t [BLOCK_ELEMENTS];

  // 32 element codes and a scale for one stream's block
  function automatic void draw_block(input int format, input int kind, output block_codes_t codes,
                                     output int scale);
    int top;
    int center;
    int large_count;
    int edge_index;

    top    = top_exponent(format);
    center = random_range(0, top);
    scale  = random_range(121, 133);

    for (int k = 0; k < block_elements; k++) begin
      case (kind)
        KIND_NARROW:     codes[k] = finite_code(format, (center > 1) ? center - 1 : 0, center + 1);
        KIND_SUBNORMAL:  codes[k] = random_chance(70) ? finite_code(format, 0, 0) : finite_code(format, 1, 2);
        KIND_SECOND_MAX: codes[k] = (k < 16) ? finite_code(format, 0, top / 2) : finite_code(format, top / 2, top);
        KIND_FIRST_MAX:  codes[k] = (k >= 16) ? finite_code(format, 0, top / 2) : finite_code(format, top / 2, top);
        KIND_SPREAD:     codes[k] = finite_code(format, 0, 3);
        KIND_ZERO:       codes[k] = zero_code(format);
        KIND_MAX:        codes[k] = max_code(format);
        KIND_SPARSE:     codes[k] = random_chance(60) ? zero_code(format) : finite_code(format, 0, top);
        default:         codes[k] = random_chance(10) ? zero_code(format) : finite_code(format, 0, top);
      endcase
    end

    case (kind)
      KIND_SPREAD: begin
        large_count = random_range(1, 3);
        for (int n = 0; n < large_count; n++) begin
          codes[random_range(0, BLOCK_ELEMENTS - 1)] = finite_code(format, top - 1, top);
        end
      end
      KIND_NAN: begin
        codes[random_range(0, BLOCK_ELEMENTS - 1)] = nan_code(format);
      end
      KIND_INFINITY: begin
        codes[random_range(0, BLOCK_ELEMENTS - 1)] = infinity_code(format, random_range(0, 1));
      end
      KIND_INFINITY_BOTH: begin
        edge_index        = random_range(0, 15);
        codes[edge_index]      = infinity_code(format, 0);
        codes[edge_index + 16] = infinity_code(format, 1);
      end
      KIND_SCALE_NAN: begin
        scale = 255;
      end
      KIND_SCALE_HIGH: begin
        scale = random_chance(50) ? random_range(180, 254) : random_range(230, 254);
      end
      KIND_SCALE_LOW: begin
        scale = random_chance(50) ? random_range(0, 60) : random_range(20, 80);
      end
      KIND_WINDOW_EDGE: begin
        // Exponents two apart around the top, so that the smallest products
        // fall just inside and just outside the window
        for (int k = 0; k < block_elements; k++) begin
          codes[k] = (k % 4 == 0) ? finite_code(format, top, top) : finite_code(format, 0, top);
        end
      end
      default: begin
      end
    endcase
  endfunction

  // Element codes into beats; bits that the format ignores are random
  function automatic void pack_block(input int format, input block_codes_t codes, input int scale,
                                     output logic [135:0] first, output logic [135:0] second);
    logic [7:0] byte_value;

    first  = '0;
    second = '0;
    first[135:128]  = scale[7:0];
    second[135:128] = random_word() % 256;

    if (format == FORMAT_E2M1) begin
      for (int s = 0; s < beat_bytes; s++) begin
        first[8*s +: 8] = {codes[2*s + 1][3:0], codes[2*s][3:0]};
      end
      second[127:0] = {random_word(), random_word(), random_word(), random_word()};
      return;
    end

    for (int k = 0; k < block_elements; k++) begin
      byte_value = codes[k];
      if (element_bits(format) == 6) begin
        byte_value[7:6] = random_word() % 4;
      end
      if (k < 16) begin
        first[8*k +: 8] = byte_value;
      end else begin
        second[8*(k-16) +: 8] = byte_value;
      end
    end
  endfunction

  // Same block with every element sign inverted
  function automatic void negate_block(input int format, inout logic [135:0] first,
                                       inout logic [135:0] second);
    int sign_bit;

    sign_bit = exponent_bits(format) + mantissa_bits(format);
    for (int s = 0; s < beat_bytes; s++) begin
      if (format == FORMAT_E2M1) begin
        first[8*s + 3] = !first[8*s + 3];
        first[8*s + 7] = !first[8*s + 7];
      end else begin
        first[8*s + sign_bit]  = !first[8*s + sign_bit];
        second[8*s + sign_bit] = !second[8*s + sign_bit];
      end
    end
  endfunction

  // ==========================================================================
  // Directed sweeps
  // ==========================================================================

  // In every sweep streams 0 to 3 are the A rows and 4 to 7 the B columns

  // Block positions of a sweep
  function automatic int sweep_positions(input int format, input int profile);
    case (profile)
      PROFILE_SPECIAL_SWEEP: return (format == FORMAT_E5M2) ? 12 * BLOCK_ELEMENTS : 2 * BLOCK_ELEMENTS;
      PROFILE_ZERO_SWEEP:    return 2 * BLOCK_ELEMENTS;
      PROFILE_CANCEL_ACCUMULATE, PROFILE_CANCEL_FINAL: return 48;
      PROFILE_ROUNDING_TIE: return 50;
      default:               return window_bits(format) + 5;
    endcase
  endfunction

  function automatic logic [7:0] with_sign(input int format, input logic [7:0] code, input int sign);
    int sign_bit;

    sign_bit       = exponent_bits(format) + mantissa_bits(format);
    code[sign_bit] = sign[0];
    return code;
  endfunction

  // One special element in one operand, at element position % 32. Per
  // element the E5M2 cases are NaN, the four sign pairs of Inf times a
  // nonzero value and Inf times zero, first in A, then in B; E4M3 has NaN
  // in A, then in B. The partner element in the other operand sets the case.
  function automatic void draw_special_sweep(input int format, input int stream, input int position,
                                             output block_codes_t codes, output int scale);
    int element;
    int variant;
    int case_index;
    bit special_in_b;

    element      = position % BLOCK_ELEMENTS;
    variant      = position / BLOCK_ELEMENTS;
    special_in_b = (format == FORMAT_E5M2) ? (variant >= 6) : (variant >= 1);
    case_index   = (format == FORMAT_E5M2) ? variant % 6 : 0;
    scale        = random_range(121, 133);

    for (int k = 0; k < block_elements; k++) begin
      codes[k] = finite_code(format, 0, top_exponent(format));
    end

    if ((stream >= 4) == special_in_b) begin
      case (case_index)
        0:       codes[element] = nan_code(format);
        5:       codes[element] = infinity_code(format, random_range(0, 1));
        default: codes[element] = infinity_code(format, (case_index - 1) % 2);
      endcase
    end else begin
      case (case_index)
        0:       codes[element] = finite_code(format, 0, top_exponent(format));
        5:       codes[element] = zero_code(format);
        default: codes[element] = with_sign(format, finite_code(format, 1, top_exponent(format)),
                                            (case_index - 1) / 2);
      endcase
    end
  endfunction

  // A zero element against one of the top exponent, at element position % 32,
  // zero in A first, then in B. Every other product has exponent sum 2 and an
  // odd significand, so in E5M2 a maximum raised by the zero product would
  // truncate bits of the sum. Odd B columns are negated.
  function automatic void draw_zero_sweep(input int format, input int stream, input int position,
                                          output block_codes_t codes, output int scale);
    int element;
    bit zero_in_b;
    int mantissa_top;

    element      = position % BLOCK_ELEMENTS;
    zero_in_b    = position >= BLOCK_ELEMENTS;
    mantissa_top = (1 << mantissa_bits(format)) - 1;
    scale        = random_range(121, 133);

    for (int k = 0; k < block_elements; k++) begin
      codes[k] = compose_code(format, 0, 1, random_range(0, mantissa_top) | 1);
    end
    codes[element] = ((stream >= 4) == zero_in_b) ? zero_code(format)
                                                  : finite_code(format, top_exponent(format), top_exponent(format));

    if (stream >= 4 && stream % 2 == 1) begin
      for (int k = 0; k < block_elements; k++) begin
        codes[k] = with_sign(format, codes[k], 1);
      end
    end
  endfunction

  // E5M2 block sums whose leading one is at bit position, 0 to 36: below
  // bit 27 one product of 16 with exponent sum position + 2 under a
  // cancelling pair at exponent sum 32, above it products at exponent sum 2
  // (3, 7, 15, 30, then 1 to 32 times 49). Unused A elements are zeros
  // beside random B elements. Scales are 127, and odd B columns are negated.
  function automatic void draw_leading_one(input int stream, input int position,
                                           output block_codes_t codes, output int scale);
    int format;
    int base;
    int a_exponent;
    int a_mantissa;
    int b_exponent;
    int b_mantissa;
    int count;
    int level;

    format = FORMAT_E5M2;
    base   = position % BLOCK_ELEMENTS;
    scale  = 127;

    for (int k = 0; k < block_elements; k++) begin
      codes[k] = (stream < 4) ? zero_code(format) : finite_code(format, 0, top_exponent(format));
    end

    if (position <= 26) begin
      a_mantissa = random_range(0, 3);
      b_mantissa = random_range(0, 3);
      if (stream < 4) begin
        codes[base]                        = compose_code(format, 0, 16, a_mantissa);
        codes[(base + 1) % BLOCK_ELEMENTS] = compose_code(format, 1, 16, a_mantissa);
        codes[(base + 2) % BLOCK_ELEMENTS] = compose_code(format, 0, (position + 3) / 2, 0);
      end else begin
        codes[base]                        = compose_code(format, 0, 16, b_mantissa);
        codes[(base + 1) % BLOCK_ELEMENTS] = compose_code(format, 0, 16, b_mantissa);
        codes[(base + 2) % BLOCK_ELEMENTS] = compose_code(format, 0, position + 2 - (position + 3) / 2, 0);
      end
    end else begin
      // Significands 1, 3, 5, 6 and 7 from exponent fields 0 and 1
      level = position - 26;
      count = (level <= 5) ? 1 : (1 << (level - 5));
      case (level)
        1:       {a_exponent, a_mantissa, b_exponent, b_mantissa} = {32'd0, 32'd1, 32'd0, 32'd3};
        2:       {a_exponent, a_mantissa, b_exponent, b_mantissa} = {32'd0, 32'd1, 32'd1, 32'd3};
        3:       {a_exponent, a_mantissa, b_exponent, b_mantissa} = {32'd0, 32'd3, 32'd1, 32'd1};
        4:       {a_exponent, a_mantissa, b_exponent, b_mantissa} = {32'd1, 32'd1, 32'd1, 32'd2};
        default: {a_exponent, a_mantissa, b_exponent, b_mantissa} = {32'd1, 32'd3, 32'd1, 32'd3};
      endcase
      for (int n = 0; n < count; n++) begin
        codes[(base + n) % BLOCK_ELEMENTS] = (stream < 4) ? compose_code(format, 0, a_exponent, a_mantissa)
                                                          : compose_code(format, 0, b_exponent, b_mantissa);
      end
    end

    if (stream >= 4 && stream % 2 == 1) begin
      for (int k = 0; k < block_elements; k++) begin
        codes[k] = with_sign(format, codes[k], 1);
      end
    end
  endfunction

  // E4M3 results whose last block cancels the first one but for a product s
  // exponents below it, s = 0 to 23, so that the FP32 adder's near path
  // normalizes from every bit of its difference. The first product is 225
  // (leading one at the top of the significand) or 64 (a power of two, so
  // the difference crosses to the binade below). With three blocks the
  // accumulate adder cancels, block 1 being zero; with two the final sum
  // does. Unused A elements are zeros, scales are 127, and odd B columns
  // are negated.
  function automatic void draw_cancel(input int stream, input int position, input int blocks,
                                      output block_codes_t codes, output int scale);
    int format;
    int result;
    int block;
    int shift;
    int mantissa;
    int low_exponent;
    int base;

    format   = FORMAT_E4M3;
    result   = position / blocks;
    block    = position % blocks;
    shift    = result % 24;
    mantissa = (result / 24 == 0) ? 7 : 0;
    base     = result % BLOCK_ELEMENTS;
    scale    = 127;

    for (int k = 0; k < block_elements; k++) begin
      codes[k] = (stream < 4) ? zero_code(format) : finite_code(format, 0, top_exponent(format));
    end

    if (block == 0) begin
      codes[base] = compose_code(format, 0, 13, mantissa);
    end else if (block == blocks - 1) begin
      low_exponent = (26 - shift + 1) / 2;
      if (stream < 4) begin
        codes[base]                        = compose_code(format, 1, 13, mantissa);
        codes[(base + 1) % BLOCK_ELEMENTS] = compose_code(format, random_range(0, 1), low_exponent,
                                                          random_range(0, 7));
      end else begin
        codes[base]                        = compose_code(format, 0, 13, mantissa);
        codes[(base + 1) % BLOCK_ELEMENTS] = compose_code(format, 0, 26 - shift - low_exponent, random_range(0, 7));
      end
    end else if (stream >= 4) begin
      codes[base] = compose_code(format, 0, 13, mantissa);
    end

    if (stream >= 4 && stream % 2 == 1) begin
      for (int k = 0; k < block_elements; k++) begin
        codes[k] = with_sign(format, codes[k], 1);
      end
    end
  endfunction

  // Leading one, guard and sticky position of one rounding-tie case: for
  // each leading one L = 30 to 34 the tie with an even and with an odd
  // last bit, then the guard with one sticky bit j = 0 to L - 25
  function automatic void tie_case(input int position, output int leading, output int kind);
    int first;

    first = 0;
    for (int candidate = 30; candidate <= 34; candidate++) begin
      if (position < first + candidate - 22) begin
        leading = candidate;
        kind    = position - first;
        return;
      end
      first = first + candidate - 22;
    end
    leading = 30;
    kind    = 0;
  endfunction

  // E5M2 block sums S = 2^L + 2^(L-24) (a tie that stays), with 2^(L-23)
  // added (a tie that rounds up), or with one sticky bit 2^j (kind j + 2).
  // Every term is a product of 1.0 x 1.0 at exponent sum 40 - d, which the
  // 32-bit window holds exactly as 2^(30-d); 2^L takes 2^(L-30) products
  // at the block maximum. Unused A elements are zeros, scales are 127, and
  // odd B columns are negated.
  function automatic void draw_tie(input int stream, input int position, output block_codes_t codes,
                                   output int scale);
    int format;
    int leading;
    int kind;
    int terms [$];
    int element;
    int a_exponent;

    format = FORMAT_E5M2;
    scale  = 127;
    tie_case(position, leading, kind);

    for (int n = 0; n < (1 << (leading - 30)); n++) begin
      terms.push_back(0);
    end
    terms.push_back(54 - leading);
    if (kind == 1) begin
      terms.push_back(53 - leading);
    end else if (kind >= 2) begin
      terms.push_back(30 - (kind - 2));
    end

    for (int k = 0; k < block_elements; k++) begin
      codes[k] = (stream < 4) ? zero_code(format) : finite_code(format, 0, top_exponent(format));
    end
    element = position % BLOCK_ELEMENTS;
    foreach (terms[n]) begin
      a_exponent = (40 - terms[n] + 1) / 2;
      codes[element] = (stream < 4) ? compose_code(format, 0, a_exponent, 0)
                                    : compose_code(format, 0, 40 - terms[n] - a_exponent, 0);
      element = (element + 1) % BLOCK_ELEMENTS;
    end

    if (stream >= 4 && stream % 2 == 1) begin
      for (int k = 0; k < block_elements; k++) begin
        codes[k] = with_sign(format, codes[k], 1);
      end
    end
  endfunction

  function automatic void draw_directed(input int format, input int profile, input int stream,
                                        input int position, output block_codes_t codes, output int scale);
    case (profile)
      PROFILE_SPECIAL_SWEEP:     draw_special_sweep(format, stream, position, codes, scale);
      PROFILE_ZERO_SWEEP:        draw_zero_sweep(format, stream, position, codes, scale);
      PROFILE_CANCEL_ACCUMULATE: draw_cancel(stream, position, 3, codes, scale);
      PROFILE_CANCEL_FINAL:      draw_cancel(stream, position, 2, codes, scale);
      PROFILE_ROUNDING_TIE:      draw_tie(stream, position, codes, scale);
      default:                   draw_leading_one(stream, position, codes, scale);
    endcase
  endfunction

endpackage

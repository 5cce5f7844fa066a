// ============================================================================
// dpa_element_decode.sv : MX element fields by format
// ============================================================================

module dpa_element_decode
  import dpa_pkg::*;
(
  input  logic [2:0] format,
  input  logic [7:0] element,
  output logic [3:0] significand,
  output logic [4:0] exponent,
  output logic [1:0] sign,
  output logic [1:0] zero,
  output logic       nan,
  output logic       inf
);

  // Effective exponent max(e, 1): a zero field reads as 1
  function automatic logic [4:0] effective(input logic [4:0] field);
    effective = {field[4:1], field[0] | (field == 5'd0)};
  endfunction

  logic [4:0] field_e4m3;
  logic [4:0] field_e5m2;
  logic [4:0] field_e2m3;
  logic [4:0] field_e3m2;
  logic [1:0] effective_low;
  logic [1:0] effective_high;

  assign field_e4m3 = {1'b0, element[6:3]};
  assign field_e5m2 = element[6:2];
  assign field_e2m3 = {3'b000, element[4:3]};
  assign field_e3m2 = {2'b00, element[4:2]};

  assign effective_low  = {element[2], element[1] | (element[2:1] == 2'b00)};
  assign effective_high = {element[6], element[5] | (element[6:5] == 2'b00)};

  // E2M1 is the default item; codes 5 to 7 are never issued
  always_comb begin
    significand = 4'd0;
    exponent    = 5'd0;
    sign        = 2'b00;
    nan         = 1'b0;
    inf         = 1'b0;
    case (format)
      FMT_E4M3: begin
        significand = {field_e4m3 != 5'd0, element[2:0]};
        exponent    = effective(field_e4m3);
        sign        = {1'b0, element[7]};
        nan         = element[6:0] == 7'h7F;
      end
      FMT_E5M2: begin
        significand = {1'b0, field_e5m2 != 5'd0, element[1:0]};
        exponent    = effective(field_e5m2);
        sign        = {1'b0, element[7]};
        nan         = (field_e5m2 == 5'h1F) && (element[1:0] != 2'b00);
        inf         = (field_e5m2 == 5'h1F) && (element[1:0] == 2'b00);
      end
      FMT_E2M3: begin
        significand = {field_e2m3 != 5'd0, element[2:0]};
        exponent    = effective(field_e2m3);
        sign        = {1'b0, element[5]};
      end
      FMT_E3M2: begin
        significand = {1'b0, field_e3m2 != 5'd0, element[1:0]};
        exponent    = effective(field_e3m2);
        sign        = {1'b0, element[5]};
      end
      default: begin
        significand = {element[6:5] != 2'b00, element[4], element[2:1] != 2'b00, element[0]};
        exponent    = {1'b0, effective_high, effective_low};
        sign        = {element[7], element[3]};
      end
    endcase
  end

  assign zero[0] = significand[1:0] == 2'b00 && (format == FMT_E2M1 || significand[3:2] == 2'b00);
  assign zero[1] = significand[3:2] == 2'b00;

endmodule

// ============================================================================
// dpa_tile.sv : one MX dot-product tile with FP32 accumulation
// ============================================================================

module dpa_tile
  import dpa_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 stall,
  input  logic [CTL_BITS-1:0]  ctl,
  input  logic [BEAT_BITS-1:0] a_data,
  input  logic [BEAT_BITS-1:0] b_data,
  output logic [31:0]          c_data,
  input  logic                 scan_en,
  input  logic [3:0]           scan_in,
  output logic [3:0]           scan_out
);

  localparam int LANE_BITS = 33;
  localparam int SUM_BITS  = 38;

  // --------------------------------------------------------------------------
  // Control, reset and clock gates
  // --------------------------------------------------------------------------
  logic [7:0]           gated_clk;
  logic                 tile_reset;
  logic [2:0]           format_s1;
  logic [2:0]           format_s2;
  logic [2:0]           format_s3;
  logic [2:0]           format_s4;
  logic [2:0]           format_s5;
  logic                 second_s4;
  logic                 second_s6;
  logic [8:0]           scale_s5;
  logic                 nan_s8;
  logic                 inf_pos_s8;
  logic                 inf_neg_s8;
  logic                 end_s9;
  logic                 first_s9;
  logic                 end_s10;
  logic                 first_s11;
  logic                 last_s11;
  logic                 end_s12;
  logic                 last_s12;
  logic [BEAT_BITS-1:0] a_s1;
  logic [BEAT_BITS-1:0] b_s1;
  logic [SLOTS-1:0]     slot_nan;
  logic [SLOTS-1:0]     slot_inf_pos;
  logic [SLOTS-1:0]     slot_inf_neg;

  dpa_tile_control u_control (
    .clk          (clk),
    .rst          (rst),
    .stall        (stall),
    .scan_en      (scan_en),
    .ctl          (ctl),
    .a_scale      (a_s1[BEAT_BITS-1 -: 8]),
    .b_scale      (b_s1[BEAT_BITS-1 -: 8]),
    .slot_nan     (slot_nan),
    .slot_inf_pos (slot_inf_pos),
    .slot_inf_neg (slot_inf_neg),
    .gated_clk    (gated_clk),
    .tile_reset   (tile_reset),
    .format_s1    (format_s1),
    .format_s2    (format_s2),
    .format_s3    (format_s3),
    .format_s4    (format_s4),
    .format_s5    (format_s5),
    .second_s4    (second_s4),
    .second_s6    (second_s6),
    .scale_s5     (scale_s5),
    .nan_s8       (nan_s8),
    .inf_pos_s8   (inf_pos_s8),
    .inf_neg_s8   (inf_neg_s8),
    .end_s9       (end_s9),
    .first_s9     (first_s9),
    .end_s10      (end_s10),
    .first_s11    (first_s11),
    .last_s11     (last_s11),
    .end_s12      (end_s12),
    .last_s12     (last_s12)
  );

  // --------------------------------------------------------------------------
  // S1 input registers
  // --------------------------------------------------------------------------
  always_ff @(posedge gated_clk[0]) begin
    a_s1 <= a_data;
    b_s1 <= b_data;
  end

  // --------------------------------------------------------------------------
  // S2 slots
  // --------------------------------------------------------------------------
  logic [SLOTS*8-1:0] product_s2;
  logic [SLOTS*6-1:0] exponent_s2;
  logic [SLOTS*2-1:0] sign_s2;

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    dpa_slot u_slot (
      .clk       (gated_clk[1]),
      .format    (format_s1),
      .a_element (a_s1[8*s +: 8]),
      .b_element (b_s1[8*s +: 8]),
      .product   (product_s2[8*s +: 8]),
      .exponent  (exponent_s2[6*s +: 6]),
      .sign      (sign_s2[2*s +: 2]),
      .nan       (slot_nan[s]),
      .inf_pos   (slot_inf_pos[s]),
      .inf_neg   (slot_inf_neg[s])
    );
  end

  // --------------------------------------------------------------------------
  // S3 beat maximum, S4 and S5 alignment
  // --------------------------------------------------------------------------
  logic [5:0]                 beat_max_s3;
  logic [SLOTS*LANE_BITS-1:0] lane_s5;
  logic [SLOTS-1:0]           negate_s5;
  logic [5:0]                 block_max_s5;

  dpa_beat_max u_beat_max (
    .clk      (gated_clk[2]),
    .format   (format_s2),
    .exponent (exponent_s2),
    .beat_max (beat_max_s3)
  );

  dpa_aligner u_aligner (
    .clk_s3       (gated_clk[2]),
    .clk_s4       (gated_clk[3]),
    .clk_s5       (gated_clk[5:4]),
    .format_s3    (format_s3),
    .format_s4    (format_s4),
    .second_s4    (second_s4),
    .product_s2   (product_s2),
    .exponent_s2  (exponent_s2),
    .sign_s2      (sign_s2),
    .beat_max_s3  (beat_max_s3),
    .lane_s5      (lane_s5),
    .negate_s5    (negate_s5),
    .block_max_s5 (block_max_s5)
  );

  // --------------------------------------------------------------------------
  // S6 and S7 adder tree, S8 and S9 rounding
  // --------------------------------------------------------------------------
  logic [SUM_BITS-1:0] block_sum_s7;
  logic [31:0]         block_value_s9;

  dpa_adder_tree #(
    .LANE_BITS (LANE_BITS),
    .SUM_BITS  (SUM_BITS)
  ) u_adder_tree (
    .clk          (gated_clk[6]),
    .lane_s5      (lane_s5),
    .negate_s5    (negate_s5),
    .second_s6    (second_s6),
    .block_sum_s7 (block_sum_s7)
  );

  dpa_block_round #(
    .SUM_BITS (SUM_BITS)
  ) u_block_round (
    .clk            (gated_clk[6]),
    .format_s5      (format_s5),
    .block_max_s5   (block_max_s5),
    .scale_s5       (scale_s5),
    .block_sum_s7   (block_sum_s7),
    .nan_s8         (nan_s8),
    .inf_pos_s8     (inf_pos_s8),
    .inf_neg_s8     (inf_neg_s8),
    .block_value_s9 (block_value_s9)
  );

  // --------------------------------------------------------------------------
  // S10 to S13 accumulate, final sum and result register
  // --------------------------------------------------------------------------
  dpa_accumulator u_accumulator (
    .clk            (gated_clk[7]),
    .tile_reset     (tile_reset),
    .block_value_s9 (block_value_s9),
    .end_s9         (end_s9),
    .first_s9       (first_s9),
    .end_s10        (end_s10),
    .first_s11      (first_s11),
    .last_s11       (last_s11),
    .end_s12        (end_s12),
    .last_s12       (last_s12),
    .c_data         (c_data)
  );

  // Scan chains are stitched by the layout flow
  assign scan_out = 4'b0000;

endmodule

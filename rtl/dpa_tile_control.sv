// ============================================================================
// dpa_tile_control.sv : tile reset, stage tokens and root clock gates
// ============================================================================

module dpa_tile_control
  import dpa_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                stall,
  input  logic                scan_en,
  input  logic [CTL_BITS-1:0] ctl,
  input  logic [7:0]          a_scale,
  input  logic [7:0]          b_scale,
  input  logic [SLOTS-1:0]    slot_nan,
  input  logic [SLOTS-1:0]    slot_inf_pos,
  input  logic [SLOTS-1:0]    slot_inf_neg,
  output logic [7:0]          gated_clk,
  output logic                tile_reset,
  output logic [2:0]          format_s1,
  output logic [2:0]          format_s2,
  output logic [2:0]          format_s3,
  output logic [2:0]          format_s4,
  output logic [2:0]          format_s5,
  output logic                second_s4,
  output logic                second_s6,
  output logic [8:0]          scale_s5,
  output logic                nan_s8,
  output logic                inf_pos_s8,
  output logic                inf_neg_s8,
  output logic                end_s9,
  output logic                first_s9,
  output logic                end_s10,
  output logic                first_s11,
  output logic                last_s11,
  output logic                end_s12,
  output logic                last_s12
);

  // --------------------------------------------------------------------------
  // Tile reset register
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    tile_reset <= rst;
  end

  // --------------------------------------------------------------------------
  // Root clock gates
  // --------------------------------------------------------------------------
  // The reset term opens the gates while the tile is in reset, so the
  // synchronous reset reaches every flop whatever the stall.
  logic clock_enable;

  assign clock_enable = !stall || tile_reset;

  for (genvar g = 0; g < 8; g++) begin : g_root_gate
    dpa_clock_gate u_gate (
      .clk         (clk),
      .enable      (clock_enable),
      .test_enable (scan_en),
      .gated_clk   (gated_clk[g])
    );
  end

  // --------------------------------------------------------------------------
  // Stage tokens S1 to S8
  // --------------------------------------------------------------------------
  // A token is the control word of the beat in that stage. Each stage is
  // clocked by the gate of its own datapath registers. Reset clears the
  // valid, second, first and last bits.
  logic [CTL_BITS-1:0] token_s1;
  logic [CTL_BITS-1:0] token_s2;
  logic [CTL_BITS-1:0] token_s3;
  logic [CTL_BITS-1:0] token_s4;
  logic [CTL_BITS-1:0] token_s5;
  logic [CTL_BITS-1:0] token_s6;
  logic [CTL_BITS-1:0] token_s7;
  logic [CTL_BITS-1:0] token_s8;
  logic [CTL_BITS-1:0] reset_mask;

  localparam logic [CTL_BITS-1:0] FORMAT_FIELD = CTL_BITS'(3'b111) << CTL_FMT;

  assign reset_mask = tile_reset ? FORMAT_FIELD : '1;

  always_ff @(posedge gated_clk[0]) begin
    token_s1 <= ctl & reset_mask;
  end

  always_ff @(posedge gated_clk[1]) begin
    token_s2 <= token_s1 & reset_mask;
  end

  always_ff @(posedge gated_clk[2]) begin
    token_s3 <= token_s2 & reset_mask;
  end

  always_ff @(posedge gated_clk[3]) begin
    token_s4 <= token_s3 & reset_mask;
  end

  always_ff @(posedge gated_clk[5]) begin
    token_s5 <= token_s4 & reset_mask;
  end

  always_ff @(posedge gated_clk[6]) begin
    token_s6 <= token_s5 & reset_mask;
    token_s7 <= token_s6 & reset_mask;
    token_s8 <= token_s7 & reset_mask;
  end

  assign format_s1 = token_s1[CTL_FMT +: 3];
  assign format_s2 = token_s2[CTL_FMT +: 3];
  assign format_s3 = token_s3[CTL_FMT +: 3];
  assign format_s4 = token_s4[CTL_FMT +: 3];
  assign format_s5 = token_s5[CTL_FMT +: 3];
  assign second_s4 = token_s4[CTL_SECOND];
  assign second_s6 = token_s6[CTL_SECOND];

  // --------------------------------------------------------------------------
  // Block tokens S9 to S12
  // --------------------------------------------------------------------------
  // A block ends with its second beat, or with its only beat in E2M1.
  logic block_end_s8;
  logic end_s11;
  logic first_s10;
  logic last_s9;
  logic last_s10;

  assign block_end_s8 = token_s8[CTL_VALID] && (token_s8[CTL_SECOND] || token_s8[CTL_FMT +: 3] == FMT_E2M1);

  always_ff @(posedge gated_clk[6]) begin
    if (tile_reset) begin
      end_s9   <= 1'b0;
      first_s9 <= 1'b0;
      last_s9  <= 1'b0;
    end else begin
      end_s9   <= block_end_s8;
      first_s9 <= token_s8[CTL_FIRST];
      last_s9  <= token_s8[CTL_LAST];
    end
  end

  always_ff @(posedge gated_clk[7]) begin
    if (tile_reset) begin
      end_s10   <= 1'b0;
      first_s10 <= 1'b0;
      last_s10  <= 1'b0;
      end_s11   <= 1'b0;
      first_s11 <= 1'b0;
      last_s11  <= 1'b0;
      end_s12   <= 1'b0;
      last_s12  <= 1'b0;
    end else begin
      end_s10   <= end_s9;
      first_s10 <= first_s9;
      last_s10  <= last_s9;
      end_s11   <= end_s10;
      first_s11 <= first_s10;
      last_s11  <= last_s10;
      end_s12   <= end_s11;
      last_s12  <= last_s11;
    end
  end

  // --------------------------------------------------------------------------
  // Special flags and block scale
  // --------------------------------------------------------------------------
  // The scale of a block comes from its first beat. The second beat of a
  // two-beat block joins the first beat's flags and takes its scale in S5,
  // where the first beat is one stage ahead.
  logic       nan_s2;
  logic       inf_pos_s2;
  logic       inf_neg_s2;
  logic [8:0] scale_s2;
  logic       nan_s3;
  logic       inf_pos_s3;
  logic       inf_neg_s3;
  logic [8:0] scale_s3;
  logic       nan_s4;
  logic       inf_pos_s4;
  logic       inf_neg_s4;
  logic [8:0] scale_s4;
  logic       nan_s5;
  logic       inf_pos_s5;
  logic       inf_neg_s5;
  logic [2:0] special_s6;
  logic [2:0] special_s7;
  logic       scale_nan;

  assign scale_nan = (a_scale == 8'hFF || b_scale == 8'hFF) && !token_s1[CTL_SECOND];

  always_ff @(posedge gated_clk[1]) begin
    nan_s2     <= (|slot_nan) || scale_nan;
    inf_pos_s2 <= |slot_inf_pos;
    inf_neg_s2 <= |slot_inf_neg;
    scale_s2   <= {1'b0, a_scale} + {1'b0, b_scale};
  end

  always_ff @(posedge gated_clk[2]) begin
    nan_s3     <= nan_s2;
    inf_pos_s3 <= inf_pos_s2;
    inf_neg_s3 <= inf_neg_s2;
    scale_s3   <= scale_s2;
  end

  always_ff @(posedge gated_clk[3]) begin
    nan_s4     <= nan_s3;
    inf_pos_s4 <= inf_pos_s3;
    inf_neg_s4 <= inf_neg_s3;
    scale_s4   <= scale_s3;
  end

  always_ff @(posedge gated_clk[5]) begin
    if (second_s4) begin
      nan_s5     <= nan_s4 || nan_s5;
      inf_pos_s5 <= inf_pos_s4 || inf_pos_s5;
      inf_neg_s5 <= inf_neg_s4 || inf_neg_s5;
    end else begin
      nan_s5     <= nan_s4;
      inf_pos_s5 <= inf_pos_s4;
      inf_neg_s5 <= inf_neg_s4;
      scale_s5   <= scale_s4;
    end
  end

  always_ff @(posedge gated_clk[6]) begin
    special_s6 <= {nan_s5, inf_pos_s5, inf_neg_s5};
    special_s7 <= special_s6;
    {nan_s8, inf_pos_s8, inf_neg_s8} <= special_s7;
  end

endmodule

// ============================================================================
// dpa_beat_max.sv : largest product exponent of one beat
// ============================================================================

module dpa_beat_max
  import dpa_pkg::*;
(
  input  logic             clk,
  input  logic [2:0]       format,
  input  logic [SLOTS*6-1:0] exponent,
  output logic [5:0]       beat_max
);

  // Slot maxima, both halves in E2M1
  logic [5:0] slot_max [SLOTS];

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      if (format == FMT_E2M1) begin
        if (exponent[6*s+3 +: 3] > exponent[6*s +: 3]) begin
          slot_max[s] = {3'b000, exponent[6*s+3 +: 3]};
        end else begin
          slot_max[s] = {3'b000, exponent[6*s +: 3]};
        end
      end else begin
        slot_max[s] = exponent[6*s +: 6];
      end
    end
  end

  // Maximum tree
  logic [5:0] level [2*SLOTS-1];

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      level[SLOTS-1+s] = slot_max[s];
    end
    for (int n = SLOTS-2; n >= 0; n--) begin
      if (level[2*n+1] > level[2*n+2]) begin
        level[n] = level[2*n+1];
      end else begin
        level[n] = level[2*n+2];
      end
    end
  end

  always_ff @(posedge clk) begin
    beat_max <= level[0];
  end

endmodule

// ============================================================================
// dpa_run_control.sv : core side of START, busy and run counters
// ============================================================================

module dpa_run_control (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        scan_en,

  input  logic        start_pulse,
  output logic        take,

  input  logic        run_active,
  input  logic        in_flight,
  input  logic        stall_q,
  input  logic        last_row_accepted,

  output logic        busy,
  output logic [31:0] done_count,
  output logic [63:0] busy_cycles,
  output logic [63:0] stall_cycles
);

  logic start_seen;
  logic done_clk;
  logic busy_count_clk;
  logic stall_count_clk;

  // ==========================================================================
  // START edge detection
  // ==========================================================================
  // The pulse lasts one axi_clk cycle, two clk cycles, so only its first
  // clk edge takes the run. START is refused while the core is in reset.
  assign take = start_pulse && !start_seen;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      start_seen <= 1'b0;
    end else begin
      start_seen <= start_pulse;
    end
  end

  // ==========================================================================
  // Busy, from START to the last row of the last result
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (core_reset) begin
      busy <= 1'b0;
    end else if (take) begin
      busy <= 1'b1;
    end else if (last_row_accepted && !run_active && !in_flight) begin
      busy <= 1'b0;
    end
  end

  // ==========================================================================
  // Results drained and cycle counters
  // ==========================================================================
  dpa_clock_gate u_done_gate (
    .clk         (clk),
    .enable      (last_row_accepted || core_reset),
    .test_enable (scan_en),
    .gated_clk   (done_clk)
  );

  always_ff @(posedge done_clk) begin
    if (core_reset) begin
      done_count <= '0;
    end else begin
      done_count <= done_count + 32'd1;
    end
  end

  dpa_clock_gate u_busy_count_gate (
    .clk         (clk),
    .enable      (busy || core_reset),
    .test_enable (scan_en),
    .gated_clk   (busy_count_clk)
  );

  always_ff @(posedge busy_count_clk) begin
    if (core_reset) begin
      busy_cycles <= '0;
    end else begin
      busy_cycles <= busy_cycles + 64'd1;
    end
  end

  dpa_clock_gate u_stall_count_gate (
    .clk         (clk),
    .enable      ((busy && stall_q) || core_reset),
    .test_enable (scan_en),
    .gated_clk   (stall_count_clk)
  );

  always_ff @(posedge stall_count_clk) begin
    if (core_reset) begin
      stall_cycles <= '0;
    end else begin
      stall_cycles <= stall_cycles + 64'd1;
    end
  end

endmodule

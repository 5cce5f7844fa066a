// ============================================================================
// dpa_operand_fifo.sv : operand stream FIFO with its issue register
// ============================================================================

module dpa_operand_fifo
  import dpa_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 core_reset,
  input  logic                 scan_en,

  input  logic                 in_valid,
  output logic                 in_ready,
  input  logic [BEAT_BITS-1:0] in_data,

  input  logic                 pop,
  output logic                 has_one,
  output logic                 has_two,
  output logic [BEAT_BITS-1:0] issue_data
);

  localparam int POINTER_BITS = $clog2(FIFO_DEPTH);
  localparam int COUNT_BITS   = $clog2(FIFO_DEPTH + 1);

  logic [COUNT_BITS-1:0]   count;
  logic [COUNT_BITS-1:0]   count_next;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic                    push;
  logic [BEAT_BITS-1:0]    entry_data [FIFO_DEPTH];
  logic [FIFO_DEPTH-1:0]   entry_clk;
  logic                    issue_clk;

  // ==========================================================================
  // Occupancy and ready
  // ==========================================================================
  assign push       = in_valid & in_ready;
  assign count_next = count + COUNT_BITS'(push) - COUNT_BITS'(pop);
  assign has_one    = count != '0;
  assign has_two    = count > COUNT_BITS'(1);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      count         <= '0;
      write_pointer <= '0;
      read_pointer  <= '0;
    end else begin
      count <= count_next;
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

  // Ready promises room for one push at the next edge even without a pop.
  // It is reset from the port's rst_n so that it falls at the first edge
  // that samples the reset, ahead of the core reset register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= !core_reset && (count_next < COUNT_BITS'(FIFO_DEPTH));
    end
  end

  // ==========================================================================
  // Entries, each clocked only when written
  // ==========================================================================
  for (genvar i = 0; i < FIFO_DEPTH; i++) begin : g_entry
    logic [BEAT_BITS-1:0] data;

    dpa_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push && (write_pointer == POINTER_BITS'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      data <= in_data;
    end

    assign entry_data[i] = data;
  end

  // ==========================================================================
  // Issue register, clocked only on a pop
  // ==========================================================================
  dpa_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    issue_data <= entry_data[read_pointer];
  end

endmodule

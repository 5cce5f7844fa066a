// ============================================================================
// dpa_sequencer.sv : K-loop issue, stall and tile pipeline shadow
// ============================================================================

module dpa_sequencer
  import dpa_pkg::*;
(
  input  logic                clk,
  input  logic                core_reset,
  input  logic                scan_en,

  input  logic                take,
  input  logic [2:0]          take_format,
  input  logic [15:0]         take_kblocks,
  input  logic [15:0]         take_results,

  input  logic [7:0]          stream_has_one,
  input  logic [7:0]          stream_has_two,
  output logic                pop,

  output logic [CTL_BITS-1:0] ctl_issue,
  output logic                stall_q,

  input  logic                drain_busy,
  input  logic                copy,
  output logic                result_pending,

  output logic                run_active,
  output logic                in_flight
);

  localparam int FINAL_STAGE = TILE_STAGES;

  logic                    command_clk;
  logic                    count_clk;
  logic [2:0]              run_format;
  logic [15:0]             run_kblocks;
  logic [15:0]             blocks_left;
  logic [15:0]             results_left;
  logic                    first_block;
  logic                    second_due;
  logic                    two_beats;
  logic                    last_block;
  logic                    operands_ready;
  logic                    beat_available;
  logic                    pop_first;
  logic                    block_done;
  logic                    load_now;
  logic                    load_next;
  logic                    blocked;
  logic                    pipeline_empty;
  logic                    stall_next;
  logic                    issue_final;
  logic [FINAL_STAGE:1]    shadow_valid;
  logic [FINAL_STAGE-1:1]  shadow_final;

  // ==========================================================================
  // Block issue rule
  // ==========================================================================
  assign two_beats      = run_format != FMT_E2M1;
  assign last_block     = blocks_left == 16'd1;
  assign operands_ready = two_beats ? (&stream_has_two) : (&stream_has_one);
  assign beat_available = second_due || (run_active && operands_ready);

  // ==========================================================================
  // Stall decision, from registered state only
  // ==========================================================================
  // Result register loads at this edge and at the next advancing edge
  assign load_now  = !stall_q && shadow_final[FINAL_STAGE-1];
  assign load_next = stall_q ? shadow_final[FINAL_STAGE-1] : shadow_final[FINAL_STAGE-2];

  // The drain copy is only certain when the drain is empty, because a copy
  // into a draining output register waits on res_ready, an input port.
  assign blocked = load_next && (load_now ? (result_pending || drain_busy)
                                          : (result_pending && drain_busy));

  assign pipeline_empty = !ctl_issue[CTL_VALID] && !(|shadow_valid);
  assign stall_next     = blocked || (!beat_available && pipeline_empty);

  assign pop        = beat_available && !blocked;
  assign pop_first  = pop && !second_due;
  assign block_done = pop && (second_due || !two_beats);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      stall_q <= 1'b0;
    end else begin
      stall_q <= stall_next;
    end
  end

  // ==========================================================================
  // Issue control word
  // ==========================================================================
  // A bubble keeps the format of the last beat.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      ctl_issue <= '0;
    end else begin
      ctl_issue[CTL_VALID]  <= pop;
      ctl_issue[CTL_SECOND] <= pop && second_due;
      ctl_issue[CTL_FIRST]  <= pop && first_block;
      ctl_issue[CTL_LAST]   <= pop && last_block;
      if (pop) begin
        ctl_issue[CTL_FMT +: 3] <= run_format;
      end
    end
  end

  // ==========================================================================
  // Run command and K loop
  // ==========================================================================
  dpa_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    run_format  <= take_format;
    run_kblocks <= take_kblocks;
  end

  dpa_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (take || block_done),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (take) begin
      blocks_left  <= take_kblocks;
      results_left <= take_results;
      first_block  <= 1'b1;
    end else if (last_block) begin
      blocks_left  <= run_kblocks;
      results_left <= results_left - 16'd1;
      first_block  <= 1'b1;
    end else begin
      blocks_left  <= blocks_left - 16'd1;
      first_block  <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      run_active <= 1'b0;
      second_due <= 1'b0;
    end else begin
      if (take) begin
        run_active <= 1'b1;
      end else if (block_done && last_block && (results_left == 16'd1)) begin
        run_active <= 1'b0;
      end

      if (pop_first && two_beats) begin
        second_due <= 1'b1;
      end else if (pop) begin
        second_due <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Shadow of the tile pipeline, S1 to S13
  // ==========================================================================
  // A final beat is the one whose S13 edge loads the tile result registers
  assign issue_final = ctl_issue[CTL_VALID] && ctl_issue[CTL_LAST]
                       && (ctl_issue[CTL_SECOND] || (ctl_issue[CTL_FMT +: 3] == FMT_E2M1));

  always_ff @(posedge clk) begin
    if (core_reset) begin
      shadow_valid <= '0;
      shadow_final <= '0;
    end else if (!stall_q) begin
      shadow_valid <= {shadow_valid[FINAL_STAGE-1:1], ctl_issue[CTL_VALID]};
      shadow_final <= {shadow_final[FINAL_STAGE-2:1], issue_final};
    end
  end

  // ==========================================================================
  // Result register holding an uncopied result
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (core_reset) begin
      result_pending <= 1'b0;
    end else if (load_now) begin
      result_pending <= 1'b1;
    end else if (copy) begin
      result_pending <= 1'b0;
    end
  end

  assign in_flight = !pipeline_empty || result_pending;

endmodule

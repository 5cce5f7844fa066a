// ============================================================================
// reset_state_check.sv : control registers against their reset values
// ============================================================================

// Bound into the top-level testbench, so that every reset of every bench run
// is checked inside the design

`timescale 1ns/1ps

module reset_state_check;

  localparam real SETTLE_NS = 0.1;

  int  core_resets   = 0;
  int  axi_resets    = 0;
  int  mismatches    = 0;
  bit  stall_in_reset = 1'b0;
  bit  core_low      = 1'b0;
  bit  core_low_before;
  bit  axi_low       = 1'b0;
  bit  axi_low_before;
  bit  stall_forced  = 1'b0;
  bit  write_request;
  bit  read_request;

  initial begin
    stall_in_reset = $test$plusargs("stall_in_reset");
  end

  task automatic expect_value(input string name, input logic [63:0] value, input logic [63:0] expected);
    if (value !== expected) begin
      mismatches++;
      $display("RESET-STATE MISMATCH at %0t: %s is 0x%0h, its reset value is 0x%0h", $realtime, name, value, expected);
    end
  endtask

  // ==========================================================================
  // Core reset
  // ==========================================================================

  `define FIFO_CHECK(NAME) \
    expect_value(`"NAME.count`", isobar_dpa_tb.dut.NAME.count, 0); \
    expect_value(`"NAME.write_pointer`", isobar_dpa_tb.dut.NAME.write_pointer, 0); \
    expect_value(`"NAME.read_pointer`", isobar_dpa_tb.dut.NAME.read_pointer, 0); \
    expect_value(`"NAME.in_ready`", isobar_dpa_tb.dut.NAME.in_ready, 0);

  // The tile reset register is still set in the cycle after edge r, and the
  // stage tokens keep only their format field
  `define TILE_CHECK(NAME) \
    expect_value(`"NAME tile_reset`", isobar_dpa_tb.dut.NAME.u_control.tile_reset, 1); \
    expect_value(`"NAME tokens S1 to S8`", { \
      isobar_dpa_tb.dut.NAME.u_control.token_s1[3:0], isobar_dpa_tb.dut.NAME.u_control.token_s2[3:0], \
      isobar_dpa_tb.dut.NAME.u_control.token_s3[3:0], isobar_dpa_tb.dut.NAME.u_control.token_s4[3:0], \
      isobar_dpa_tb.dut.NAME.u_control.token_s5[3:0], isobar_dpa_tb.dut.NAME.u_control.token_s6[3:0], \
      isobar_dpa_tb.dut.NAME.u_control.token_s7[3:0], isobar_dpa_tb.dut.NAME.u_control.token_s8[3:0]}, 0); \
    expect_value(`"NAME.u_control.end_s9`", isobar_dpa_tb.dut.NAME.u_control.end_s9, 0); \
    expect_value(`"NAME.u_control.first_s9`", isobar_dpa_tb.dut.NAME.u_control.first_s9, 0); \
    expect_value(`"NAME.u_control.last_s9`", isobar_dpa_tb.dut.NAME.u_control.last_s9, 0); \
    expect_value(`"NAME.u_control.end_s10`", isobar_dpa_tb.dut.NAME.u_control.end_s10, 0); \
    expect_value(`"NAME.u_control.first_s10`", isobar_dpa_tb.dut.NAME.u_control.first_s10, 0); \
    expect_value(`"NAME.u_control.last_s10`", isobar_dpa_tb.dut.NAME.u_control.last_s10, 0); \
    expect_value(`"NAME.u_control.end_s11`", isobar_dpa_tb.dut.NAME.u_control.end_s11, 0); \
    expect_value(`"NAME.u_control.first_s11`", isobar_dpa_tb.dut.NAME.u_control.first_s11, 0); \
    expect_value(`"NAME.u_control.last_s11`", isobar_dpa_tb.dut.NAME.u_control.last_s11, 0); \
    expect_value(`"NAME.u_control.end_s12`", isobar_dpa_tb.dut.NAME.u_control.end_s12, 0); \
    expect_value(`"NAME.u_control.last_s12`", isobar_dpa_tb.dut.NAME.u_control.last_s12, 0); \
    expect_value(`"NAME.u_accumulator.parity`", isobar_dpa_tb.dut.NAME.u_accumulator.parity, 0); \
    expect_value(`"NAME.u_accumulator.previous_first`", isobar_dpa_tb.dut.NAME.u_accumulator.previous_first, 0);

  task automatic check_core();
    expect_value("rst_q", isobar_dpa_tb.dut.rst_q, 0);

    `FIFO_CHECK(u_fifo_a0)
    `FIFO_CHECK(u_fifo_a1)
    `FIFO_CHECK(u_fifo_a2)
    `FIFO_CHECK(u_fifo_a3)
    `FIFO_CHECK(u_fifo_b0)
    `FIFO_CHECK(u_fifo_b1)
    `FIFO_CHECK(u_fifo_b2)
    `FIFO_CHECK(u_fifo_b3)

    expect_value("u_sequencer.stall_q", isobar_dpa_tb.dut.u_sequencer.stall_q, 0);
    expect_value("u_sequencer.ctl_issue", isobar_dpa_tb.dut.u_sequencer.ctl_issue, 0);
    expect_value("u_sequencer.run_active", isobar_dpa_tb.dut.u_sequencer.run_active, 0);
    expect_value("u_sequencer.second_due", isobar_dpa_tb.dut.u_sequencer.second_due, 0);
    expect_value("u_sequencer.shadow_valid", isobar_dpa_tb.dut.u_sequencer.shadow_valid, 0);
    expect_value("u_sequencer.shadow_final", isobar_dpa_tb.dut.u_sequencer.shadow_final, 0);
    expect_value("u_sequencer.result_pending", isobar_dpa_tb.dut.u_sequencer.result_pending, 0);

    expect_value("u_drain.res_valid", isobar_dpa_tb.dut.u_drain.res_valid, 0);
    expect_value("u_drain.row_valid", isobar_dpa_tb.dut.u_drain.row_valid, 0);
    expect_value("u_drain.res_last", isobar_dpa_tb.dut.u_drain.res_last, 0);

    expect_value("u_run_control.start_seen", isobar_dpa_tb.dut.u_run_control.start_seen, 0);
    expect_value("u_run_control.busy", isobar_dpa_tb.dut.u_run_control.busy, 0);
    expect_value("u_run_control.done_count", isobar_dpa_tb.dut.u_run_control.done_count, 0);
    expect_value("u_run_control.busy_cycles", isobar_dpa_tb.dut.u_run_control.busy_cycles, 0);
    expect_value("u_run_control.stall_cycles", isobar_dpa_tb.dut.u_run_control.stall_cycles, 0);

    `TILE_CHECK(u_tile_r0_c0)
    `TILE_CHECK(u_tile_r0_c1)
    `TILE_CHECK(u_tile_r0_c2)
    `TILE_CHECK(u_tile_r0_c3)
    `TILE_CHECK(u_tile_r1_c0)
    `TILE_CHECK(u_tile_r1_c1)
    `TILE_CHECK(u_tile_r1_c2)
    `TILE_CHECK(u_tile_r1_c3)
    `TILE_CHECK(u_tile_r2_c0)
    `TILE_CHECK(u_tile_r2_c1)
    `TILE_CHECK(u_tile_r2_c2)
    `TILE_CHECK(u_tile_r2_c3)
    `TILE_CHECK(u_tile_r3_c0)
    `TILE_CHECK(u_tile_r3_c1)
    `TILE_CHECK(u_tile_r3_c2)
    `TILE_CHECK(u_tile_r3_c3)
  endtask

  // Edge r is the first clk edge that samples rst_n high again; the core
  // registers reset by rst_q are still cleared at it
  always @(posedge isobar_dpa_tb.clk) begin
    core_low_before = core_low;
    core_low        = !isobar_dpa_tb.rst_n;
    #(SETTLE_NS);

    // With +stall_in_reset the stall is held high from the edge that sets
    // rst_q to edge r, so the tile reset must clear its flops through the
    // reset term of the root gates
    if (stall_in_reset && core_low && !core_low_before && !stall_forced) begin
      force isobar_dpa_tb.dut.stall_q = 1'b1;
      stall_forced = 1'b1;
    end

    if (core_low_before && !core_low) begin
      core_resets++;
      check_core();
      if (stall_forced) begin
        release isobar_dpa_tb.dut.stall_q;
        isobar_dpa_tb.dut.u_sequencer.stall_q = 1'b0;
        stall_forced = 1'b0;
      end
    end
  end

  // ==========================================================================
  // AXI reset
  // ==========================================================================

  // At edge r the ready registers answer a request that the edge sees, and
  // nothing else can have left its reset value
  always @(posedge isobar_dpa_tb.axi_clk) begin
    axi_low_before = axi_low;
    axi_low        = !isobar_dpa_tb.axi_rst_n;
    write_request  = isobar_dpa_tb.s_axi_awvalid && isobar_dpa_tb.s_axi_wvalid;
    read_request   = isobar_dpa_tb.s_axi_arvalid;
    #(SETTLE_NS);
    if (axi_low_before && !axi_low) begin
      axi_resets++;
      expect_value("u_axi_regs.write_ready", isobar_dpa_tb.dut.u_axi_regs.write_ready, write_request);
      expect_value("u_axi_regs.read_ready", isobar_dpa_tb.dut.u_axi_regs.read_ready, read_request);
      expect_value("u_axi_regs.s_axi_bvalid", isobar_dpa_tb.dut.u_axi_regs.s_axi_bvalid, 0);
      expect_value("u_axi_regs.s_axi_rvalid", isobar_dpa_tb.dut.u_axi_regs.s_axi_rvalid, 0);
      expect_value("u_axi_regs.write_refused", isobar_dpa_tb.dut.u_axi_regs.write_refused, 0);
      expect_value("u_axi_regs.start_pulse", isobar_dpa_tb.dut.u_axi_regs.start_pulse, 0);
      expect_value("u_axi_regs.pending", isobar_dpa_tb.dut.u_axi_regs.pending, 0);
      expect_value("u_axi_regs.refused", isobar_dpa_tb.dut.u_axi_regs.refused, 0);
      expect_value("u_axi_regs.format", isobar_dpa_tb.dut.u_axi_regs.format, 0);
      expect_value("u_axi_regs.kblocks", isobar_dpa_tb.dut.u_axi_regs.kblocks, 0);
      expect_value("u_axi_regs.results", isobar_dpa_tb.dut.u_axi_regs.results, 0);
      expect_value("u_axi_regs.busy_high", isobar_dpa_tb.dut.u_axi_regs.busy_high, 0);
      expect_value("u_axi_regs.stall_high", isobar_dpa_tb.dut.u_axi_regs.stall_high, 0);
    end
  end

  // ==========================================================================
  // Verdict
  // ==========================================================================

  final begin
    if (mismatches == 0 && core_resets > 0 && axi_resets > 0) begin
      $display("RESET-STATE PASS: %0d core resets and %0d AXI resets%s, every control register at its reset value",
               core_resets, axi_resets, stall_in_reset ? " with the stall held high" : "");
    end else begin
      $display("RESET-STATE FAIL: %0d mismatches over %0d core resets and %0d AXI resets", mismatches,
               core_resets, axi_resets);
      $error("reset state");
    end
  end

endmodule

bind isobar_dpa_tb reset_state_check u_reset_state_check ();

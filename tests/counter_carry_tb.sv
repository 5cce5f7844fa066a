// ============================================================================
// counter_carry_tb.sv : cycle counters across the low-word wrap
// ============================================================================

`timescale 1ns/1ps

module counter_carry_tb;

  import dpa_pkg::*;

  localparam real         CLK_PERIOD   = 0.952;
  localparam logic [11:0] ADDRESS_FORMAT     = 12'h008;
  localparam logic [11:0] ADDRESS_KBLOCKS    = 12'h00C;
  localparam logic [11:0] ADDRESS_RESULTS    = 12'h010;
  localparam logic [11:0] ADDRESS_CTRL       = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS     = 12'h014;
  localparam logic [11:0] ADDRESS_BUSY_LOW   = 12'h020;
  localparam logic [11:0] ADDRESS_BUSY_HIGH  = 12'h024;
  localparam logic [11:0] ADDRESS_STALL_LOW  = 12'h028;
  localparam logic [11:0] ADDRESS_STALL_HIGH = 12'h02C;

  // Counts deposited a few below the wrap of the low word. Bit 26 and the
  // nonzero high word of the stall count also check the adder's upper bits.
  localparam logic [63:0] BUSY_DEPOSIT  = 64'h0000_0000_FFFF_FFC0;
  localparam logic [63:0] STALL_DEPOSIT = 64'h0000_0007_FFFF_FFD0;

  logic                      clk = 1'b0;
  logic                      axi_clk = 1'b0;
  logic                      rst_n = 1'b0;
  logic                      axi_rst_n = 1'b0;
  logic [ROWS-1:0]           a_valid = '0;
  logic [ROWS-1:0]           a_ready;
  logic [ROWS*BEAT_BITS-1:0] a_data = '0;
  logic [COLS-1:0]           b_valid = '0;
  logic [COLS-1:0]           b_ready;
  logic [COLS*BEAT_BITS-1:0] b_data = '0;
  logic                      res_valid;
  logic                      res_ready = 1'b1;
  logic                      res_last;
  logic [COLS*32-1:0]        res_data;
  logic                      s_axi_awvalid = 1'b0;
  logic                      s_axi_awready;
  logic [11:0]               s_axi_awaddr = '0;
  logic                      s_axi_wvalid = 1'b0;
  logic                      s_axi_wready;
  logic [31:0]               s_axi_wdata = '0;
  logic [3:0]                s_axi_wstrb = 4'hF;
  logic                      s_axi_bvalid;
  logic                      s_axi_bready = 1'b1;
  logic [1:0]                s_axi_bresp;
  logic                      s_axi_arvalid = 1'b0;
  logic                      s_axi_arready;
  logic [11:0]               s_axi_araddr = '0;
  logic                      s_axi_rvalid;
  logic                      s_axi_rready = 1'b1;
  logic [31:0]               s_axi_rdata;
  logic [1:0]                s_axi_rresp;
  logic                      scan_en = 1'b0;
  logic [ROWS*4-1:0]         scan_in = '0;
  logic [ROWS*4-1:0]         scan_out;

  int     edges         = 0;
  int     deposit_edge  = 0;
  int     failures      = 0;
  int     checks        = 0;
  longint high_offset   = 0;

  isobar_dpa dut (.*);

  // axi_clk rises on every second clk rising edge, in the same time step
  initial begin
    forever begin
      #(CLK_PERIOD / 2.0);
      clk     = 1'b1;
      axi_clk = !axi_clk;
      #(CLK_PERIOD / 2.0);
      clk = 1'b0;
    end
  end

  always @(posedge clk) begin
    edges++;
  end

  initial begin
    #(CLK_PERIOD * 20000);
    $display("COUNTER-CARRY FAIL: watchdog");
    $error("watchdog");
    $finish;
  end

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================

  // Returns in the cycle before the next axi_clk rising edge, inputs settled
  task automatic before_axi_edge();
    do begin
      @(negedge clk);
    end while (axi_clk != 1'b0);
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    before_axi_edge();
    s_axi_awaddr  = address;
    s_axi_wdata   = data;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid  = 1'b1;
    do begin
      before_axi_edge();
    end while (!s_axi_awready);
    @(posedge axi_clk);
    #0.1;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    do begin
      before_axi_edge();
    end while (!s_axi_bvalid);
    @(posedge axi_clk);
  endtask

  // The read is taken at the clk edge after the last before_axi_edge
  task automatic axi_read(input logic [11:0] address, output logic [31:0] value, output int take_edge);
    before_axi_edge();
    s_axi_araddr  = address;
    s_axi_arvalid = 1'b1;
    do begin
      before_axi_edge();
    end while (!s_axi_arready);
    take_edge = edges + 1;
    @(posedge axi_clk);
    #0.1;
    s_axi_arvalid = 1'b0;
    do begin
      before_axi_edge();
    end while (!s_axi_rvalid);
    value = s_axi_rdata;
    @(posedge axi_clk);
  endtask

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Both counters advance at every clk edge of the waiting run, so the
  // value sampled at edge T is the deposit plus the edges after the deposit
  function automatic logic [63:0] count_at(input logic [63:0] deposit, input int take_edge);
    return deposit + 64'(take_edge - 1 - deposit_edge);
  endfunction

  task automatic expect_word(input string what, input logic [31:0] value, input logic [31:0] expected);
    checks++;
    if (value !== expected) begin
      failures++;
      $display("COUNTER-CARRY MISMATCH: %s read 0x%08h, expected 0x%08h", what, value, expected);
    end else begin
      $display("%s: 0x%08h", what, value);
    end
  endtask

  task automatic read_expect(input string what, input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] value;
    int          take_edge;

    axi_read(address, value, take_edge);
    expect_word(what, value, expected);
  endtask

  // Low word read, checked against the count at its edge; returns that count
  task automatic read_low(input string what, input logic [11:0] address, input logic [63:0] deposit,
                          output logic [63:0] sampled);
    logic [31:0] value;
    int          take_edge;

    axi_read(address, value, take_edge);
    sampled = count_at(deposit, take_edge);
    expect_word(what, value, sampled[31:0]);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    logic [63:0] busy_sample;
    logic [63:0] stall_sample;
    logic [31:0] expected_high;

    if ($value$plusargs("high_offset=%d", high_offset)) begin
      $display("expected high words offset by %0d, for the check's own test", high_offset);
    end

    // Both resets at their minimum length
    repeat (16) @(negedge clk);
    rst_n     = 1'b1;
    axi_rst_n = 1'b1;
    repeat (4) @(negedge clk);

    // A run that waits for operands keeps busy and the idle stall high
    axi_write(ADDRESS_FORMAT, 32'd4);
    axi_write(ADDRESS_KBLOCKS, 32'd1);
    axi_write(ADDRESS_RESULTS, 32'd1);
    axi_write(ADDRESS_CTRL, 32'd1);
    read_expect("STATUS in the run", ADDRESS_STATUS, 32'h1);

    // Deposit both counts between two edges
    @(negedge clk);
    dut.u_run_control.busy_cycles  = BUSY_DEPOSIT;
    dut.u_run_control.stall_cycles = STALL_DEPOSIT;
    deposit_edge = edges;

    // Before the wrap: the high words latch the old value
    read_low("BUSY_CYCLES_LO before the wrap", ADDRESS_BUSY_LOW, BUSY_DEPOSIT, busy_sample);
    read_low("STALL_CYCLES_LO before the wrap", ADDRESS_STALL_LOW, STALL_DEPOSIT, stall_sample);
    if (busy_sample[63:32] != BUSY_DEPOSIT[63:32] || stall_sample[63:32] != STALL_DEPOSIT[63:32]) begin
      failures++;
      $display("COUNTER-CARRY FAIL: the reads before the wrap came after it");
    end
    expected_high = busy_sample[63:32] + 32'(high_offset);
    read_expect("BUSY_CYCLES_HI before the wrap", ADDRESS_BUSY_HIGH, expected_high);

    // Across the wrap without a low-word read: the latches hold
    repeat (80) @(negedge clk);
    expected_high = busy_sample[63:32] + 32'(high_offset);
    read_expect("BUSY_CYCLES_HI after the wrap, latched before it", ADDRESS_BUSY_HIGH, expected_high);
    expected_high = stall_sample[63:32] + 32'(high_offset);
    read_expect("STALL_CYCLES_HI after the wrap, latched before it", ADDRESS_STALL_HIGH, expected_high);

    // After the wrap: the carry reaches the high word, each counter its own
    read_low("BUSY_CYCLES_LO after the wrap", ADDRESS_BUSY_LOW, BUSY_DEPOSIT, busy_sample);
    expected_high = busy_sample[63:32] + 32'(high_offset);
    read_expect("BUSY_CYCLES_HI after the wrap", ADDRESS_BUSY_HIGH, expected_high);
    read_expect("STALL_CYCLES_HI, still its own latch", ADDRESS_STALL_HIGH, stall_sample[63:32] + 32'(high_offset));
    read_low("STALL_CYCLES_LO after the wrap", ADDRESS_STALL_LOW, STALL_DEPOSIT, stall_sample);
    expected_high = stall_sample[63:32] + 32'(high_offset);
    read_expect("STALL_CYCLES_HI after the wrap", ADDRESS_STALL_HIGH, expected_high);
    if (busy_sample[63:32] != BUSY_DEPOSIT[63:32] + 1 || stall_sample[63:32] != STALL_DEPOSIT[63:32] + 1) begin
      failures++;
      $display("COUNTER-CARRY FAIL: the reads after the wrap came before it");
    end

    // A core reset clears the counts and keeps the latches
    @(negedge clk);
    rst_n = 1'b0;
    repeat (16) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    read_expect("BUSY_CYCLES_HI after the core reset", ADDRESS_BUSY_HIGH, busy_sample[63:32] + 32'(high_offset));
    read_expect("STALL_CYCLES_HI after the core reset", ADDRESS_STALL_HIGH, stall_sample[63:32] + 32'(high_offset));

    // An AXI reset clears the latches and keeps the counts
    before_axi_edge();
    axi_rst_n = 1'b0;
    repeat (16) @(negedge clk);
    axi_rst_n = 1'b1;
    repeat (4) @(negedge clk);
    read_expect("BUSY_CYCLES_HI after the AXI reset", ADDRESS_BUSY_HIGH, 32'd0);
    read_expect("STALL_CYCLES_HI after the AXI reset", ADDRESS_STALL_HIGH, 32'd0);
    read_expect("BUSY_CYCLES_LO after both resets", ADDRESS_BUSY_LOW, 32'd0);
    read_expect("BUSY_CYCLES_HI after both resets", ADDRESS_BUSY_HIGH, 32'd0);

    if (failures == 0) begin
      $display("COUNTER-CARRY PASS: %0d reads across the wrap of both cycle counters", checks);
    end else begin
      $display("COUNTER-CARRY FAIL: %0d of %0d reads wrong", failures, checks);
      $error("counter carry");
    end
    $finish;
  end

endmodule

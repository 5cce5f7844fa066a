// ============================================================================
// reset_x_tb.sv : four-state check of control outputs after reset
// ============================================================================

`timescale 1ns/1ps

module reset_x_tb;

  import dpa_pkg::*;

  localparam real CLK_PERIOD = 0.952;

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
  logic                      res_ready = 1'b0;
  logic                      res_last;
  logic [COLS*32-1:0]        res_data;
  logic                      s_axi_awvalid = 1'b0;
  logic                      s_axi_awready;
  logic [11:0]               s_axi_awaddr = '0;
  logic                      s_axi_wvalid = 1'b0;
  logic                      s_axi_wready;
  logic [31:0]               s_axi_wdata = '0;
  logic [3:0]                s_axi_wstrb = '0;
  logic                      s_axi_bvalid;
  logic                      s_axi_bready = 1'b0;
  logic [1:0]                s_axi_bresp;
  logic                      s_axi_arvalid = 1'b0;
  logic                      s_axi_arready;
  logic [11:0]               s_axi_araddr = '0;
  logic                      s_axi_rvalid;
  logic                      s_axi_rready = 1'b0;
  logic [31:0]               s_axi_rdata;
  logic [1:0]                s_axi_rresp;
  logic                      scan_en = 1'b0;
  logic [ROWS*4-1:0]         scan_in = '0;
  logic [ROWS*4-1:0]         scan_out;
  int                        unknown_cycles = 0;
  int                        checked_cycles = 0;

  isobar_dpa dut (.*);

  // Clocks: axi_clk rises on every second clk rising edge
  always #(CLK_PERIOD / 2.0) clk = !clk;
  always #(CLK_PERIOD) axi_clk = !axi_clk;

  // Control outputs
  function automatic logic control_unknown();
    return $isunknown({a_ready, b_ready, res_valid, res_last,
                       s_axi_awready, s_axi_wready, s_axi_bvalid,
                       s_axi_arready, s_axi_rvalid});
  endfunction

  // Both resets at their minimum length, then idle
  initial begin
    repeat (16) @(posedge clk);
    #0.1;
    rst_n     = 1'b1;
    axi_rst_n = 1'b1;
  end

  // From the fourth edge of the reset, which has then acted on every register
  initial begin
    repeat (4) @(posedge clk);
    repeat (76) begin
      @(posedge clk);
      #0.1;
      checked_cycles++;
      if (control_unknown()) begin
        unknown_cycles++;
        $display("unknown control output at %0t: a_ready=%b b_ready=%b res_valid=%b res_last=%b aw=%b w=%b b=%b ar=%b r=%b",
                 $time, a_ready, b_ready, res_valid, res_last,
                 s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid);
      end
    end
    if (unknown_cycles != 0) begin
      $error("X-CHECK FAIL: %0d of %0d cycles had an unknown control output", unknown_cycles, checked_cycles);
    end else begin
      $display("X-CHECK PASS: %0d cycles from the fourth reset edge, every control output known", checked_cycles);
    end
    $finish;
  end

endmodule

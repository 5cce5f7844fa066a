// ============================================================================
// dpa_axi_regs.sv : AXI4-Lite register file and START command
// ============================================================================

module dpa_axi_regs
  import dpa_pkg::*;
(
  input  logic        axi_clk,
  input  logic        axi_rst_n,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  output logic        start_pulse,
  output logic [2:0]  format,
  output logic [15:0] kblocks,
  output logic [15:0] results,

  input  logic        res_valid,
  input  logic        res_ready,

  input  logic        core_busy,
  input  logic        core_reset,
  input  logic [31:0] done_count,
  input  logic [63:0] busy_cycles,
  input  logic [63:0] stall_cycles
);

  // Word addresses
  localparam logic [9:0] ADDR_ID        = 10'h000;
  localparam logic [9:0] ADDR_CTRL      = 10'h001;
  localparam logic [9:0] ADDR_FORMAT    = 10'h002;
  localparam logic [9:0] ADDR_KBLOCKS   = 10'h003;
  localparam logic [9:0] ADDR_RESULTS   = 10'h004;
  localparam logic [9:0] ADDR_STATUS    = 10'h005;
  localparam logic [9:0] ADDR_DONE      = 10'h006;
  localparam logic [9:0] ADDR_BUSY_LO   = 10'h008;
  localparam logic [9:0] ADDR_BUSY_HI   = 10'h009;
  localparam logic [9:0] ADDR_STALL_LO  = 10'h00A;
  localparam logic [9:0] ADDR_STALL_HI  = 10'h00B;

  localparam logic [1:0]  RESP_OKAY   = 2'b00;
  localparam logic [1:0]  RESP_SLVERR = 2'b10;
  // Version of the register interface. VERSION in dpa_pkg is left at 1,
  // because the tiles read that package and must stay as they are.
  localparam logic [15:0] ID_VERSION  = 16'h0002;
  localparam logic [31:0] ID_VALUE    = {ID_VERSION, 4'(COLS), 4'(ROWS), 8'(SLOTS)};

  logic        write_ready;
  logic        write_refused;
  logic        read_ready;
  logic        write_take;
  logic        read_take;
  logic [9:0]  write_address;
  logic [9:0]  read_address;
  logic        start_write;
  logic        refuse;
  logic        pending;
  logic        axi_busy;
  logic        refused;
  logic        held_clear;
  logic        held_clear_seen;
  logic        result_held;
  logic [31:0] read_value;
  logic        read_clk;
  logic        busy_high_clk;
  logic        stall_high_clk;
  logic [31:0] busy_high;
  logic [31:0] stall_high;

  // ==========================================================================
  // Handshakes
  // ==========================================================================
  // AWREADY and WREADY are one register, so they pulse together
  assign s_axi_awready = write_ready;
  assign s_axi_wready  = write_ready;
  assign s_axi_arready = read_ready;
  assign s_axi_bresp   = write_refused ? RESP_SLVERR : RESP_OKAY;
  assign s_axi_rresp   = RESP_OKAY;

  assign write_take    = write_ready && s_axi_awvalid && s_axi_wvalid;
  assign read_take     = read_ready && s_axi_arvalid;
  assign write_address = s_axi_awaddr[11:2];
  assign read_address  = s_axi_araddr[11:2];

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      write_ready   <= 1'b0;
      s_axi_bvalid  <= 1'b0;
      write_refused <= 1'b0;
    end else begin
      write_ready <= s_axi_awvalid && s_axi_wvalid && !write_ready && !s_axi_bvalid;
      if (write_take) begin
        s_axi_bvalid  <= 1'b1;
        write_refused <= start_write && refuse;
      end else if (s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      read_ready   <= 1'b0;
      s_axi_rvalid <= 1'b0;
    end else begin
      read_ready <= s_axi_arvalid && !read_ready && !s_axi_rvalid;
      if (read_take) begin
        s_axi_rvalid <= 1'b1;
      end else if (s_axi_rready) begin
        s_axi_rvalid <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // START and its refusals
  // ==========================================================================
  // Busy covers the round trip from acceptance until the core's busy
  // level is seen, so a second START or a STATUS read never sees idle.
  assign axi_busy    = pending || core_busy;
  assign start_write = write_take && (write_address == ADDR_CTRL) && s_axi_wstrb[0] && s_axi_wdata[0];
  assign refuse      = axi_busy || core_reset || (kblocks == '0) || (results == '0) || (format > FMT_E2M1);

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      start_pulse <= 1'b0;
      pending     <= 1'b0;
      refused     <= 1'b0;
    end else begin
      start_pulse <= start_write && !refuse;

      if (start_write && !refuse) begin
        pending <= 1'b1;
      end else if (core_busy || core_reset) begin
        pending <= 1'b0;
      end

      if (start_write && refuse) begin
        refused <= 1'b1;
      end else if (write_take && (write_address == ADDR_STATUS) && s_axi_wstrb[0] && s_axi_wdata[2]) begin
        refused <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Result held
  // ==========================================================================
  // The clear is registered on axi_clk first, so that no AXI input path ends
  // on a clk flop. It covers every event up to the edge that takes the write.
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      held_clear <= 1'b0;
    end else begin
      held_clear <= write_take && (write_address == ADDR_STATUS) && s_axi_wstrb[0] && s_axi_wdata[3];
    end
  end

  // held_clear is high for two clk cycles. Its copy on clk limits the clear
  // to the first of them, so that an event in the second is kept.
  always_ff @(posedge clk) begin
    held_clear_seen <= held_clear;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_held <= 1'b0;
    end else begin
      result_held <= (res_valid && !res_ready) || (result_held && !(held_clear && !held_clear_seen));
    end
  end

  // ==========================================================================
  // Read-write registers
  // ==========================================================================
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      format  <= '0;
      kblocks <= '0;
      results <= '0;
    end else if (write_take) begin
      if ((write_address == ADDR_FORMAT) && s_axi_wstrb[0]) begin
        format <= s_axi_wdata[2:0];
      end

      if ((write_address == ADDR_KBLOCKS) && s_axi_wstrb[0]) begin
        kblocks[7:0] <= s_axi_wdata[7:0];
      end
      if ((write_address == ADDR_KBLOCKS) && s_axi_wstrb[1]) begin
        kblocks[15:8] <= s_axi_wdata[15:8];
      end

      if ((write_address == ADDR_RESULTS) && s_axi_wstrb[0]) begin
        results[7:0] <= s_axi_wdata[7:0];
      end
      if ((write_address == ADDR_RESULTS) && s_axi_wstrb[1]) begin
        results[15:8] <= s_axi_wdata[15:8];
      end
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================
  always_comb begin
    case (read_address)
      ADDR_ID:       read_value = ID_VALUE;
      ADDR_FORMAT:   read_value = {29'd0, format};
      ADDR_KBLOCKS:  read_value = {16'd0, kblocks};
      ADDR_RESULTS:  read_value = {16'd0, results};
      ADDR_STATUS:   read_value = {28'd0, result_held, refused, core_reset, axi_busy};
      ADDR_DONE:     read_value = done_count;
      ADDR_BUSY_LO:  read_value = busy_cycles[31:0];
      ADDR_BUSY_HI:  read_value = busy_high;
      ADDR_STALL_LO: read_value = stall_cycles[31:0];
      ADDR_STALL_HI: read_value = stall_high;
      default:       read_value = '0;
    endcase
  end

  dpa_clock_gate u_read_gate (
    .clk         (axi_clk),
    .enable      (read_take),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    s_axi_rdata <= read_value;
  end

  // Reading a low word latches its high word from the same count
  dpa_clock_gate u_busy_high_gate (
    .clk         (axi_clk),
    .enable      ((read_take && (read_address == ADDR_BUSY_LO)) || !axi_rst_n),
    .test_enable (scan_en),
    .gated_clk   (busy_high_clk)
  );

  always_ff @(posedge busy_high_clk) begin
    if (!axi_rst_n) begin
      busy_high <= '0;
    end else begin
      busy_high <= busy_cycles[63:32];
    end
  end

  dpa_clock_gate u_stall_high_gate (
    .clk         (axi_clk),
    .enable      ((read_take && (read_address == ADDR_STALL_LO)) || !axi_rst_n),
    .test_enable (scan_en),
    .gated_clk   (stall_high_clk)
  );

  always_ff @(posedge stall_high_clk) begin
    if (!axi_rst_n) begin
      stall_high <= '0;
    end else begin
      stall_high <= stall_cycles[63:32];
    end
  end

endmodule

// ============================================================================
// isobar_dpa_tb.sv : self-checking top-level testbench of the array
// ============================================================================

`timescale 1ns/1ps

module isobar_dpa_tb;

  import mx_reference_pkg::*;
  import mx_stimulus_pkg::*;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int STREAMS           = 8;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int AXI_RESET_CYCLES  = 8;

  // Cycles after an issue edge in which the stall stays low: issue register
  // and S1 to S13 hold the beat, and the idle term is judged one cycle later
  localparam int ISSUE_SPAN = 14;

  localparam logic [11:0] ADDRESS_ID         = 12'h000;
  localparam logic [11:0] ADDRESS_CTRL       = 12'h004;
  localparam logic [11:0] ADDRESS_FORMAT     = 12'h008;
  localparam logic [11:0] ADDRESS_KBLOCKS    = 12'h00C;
  localparam logic [11:0] ADDRESS_RESULTS    = 12'h010;
  localparam logic [11:0] ADDRESS_STATUS     = 12'h014;
  localparam logic [11:0] ADDRESS_DONE       = 12'h018;
  localparam logic [11:0] ADDRESS_BUSY_LOW   = 12'h020;
  localparam logic [11:0] ADDRESS_BUSY_HIGH  = 12'h024;
  localparam logic [11:0] ADDRESS_STALL_LOW  = 12'h028;
  localparam logic [11:0] ADDRESS_STALL_HIGH = 12'h02C;

  localparam logic [31:0] ID_VALUE = 32'h0002_4410;

  localparam int STATUS_BUSY     = 0;
  localparam int STATUS_IN_RESET = 1;
  localparam int STATUS_REFUSED  = 2;
  localparam int STATUS_HELD     = 3;

  localparam int RESPONSE_OKAY   = 0;
  localparam int RESPONSE_SLVERR = 2;
  localparam int RESPONSE_LOST   = -1;

  localparam int TRIGGER_NONE             = 0;
  localparam int TRIGGER_CYCLE            = 1;
  localparam int TRIGGER_STREAM_HANDSHAKE = 2;
  localparam int TRIGGER_STREAM_WAITING   = 3;
  localparam int TRIGGER_STREAM_IDLE      = 4;
  localparam int TRIGGER_RESULT_HANDSHAKE = 5;
  localparam int TRIGGER_RESULT_WAITING   = 6;
  localparam int TRIGGER_RESULT_ACCEPTED  = 7;
  localparam int TRIGGER_AW_WAITING       = 8;
  localparam int TRIGGER_AW_HANDSHAKE     = 9;
  localparam int TRIGGER_B_WAITING        = 10;
  localparam int TRIGGER_AR_HANDSHAKE     = 11;
  localparam int TRIGGER_R_WAITING        = 12;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real  period_ns = 0.952;
  logic clk       = 1'b0;
  logic axi_clk   = 1'b0;

  // axi_clk toggles on every clk rising edge in the same time step, so both
  // domains see one edge and no delta-cycle race
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.952;
    end
    forever begin
      #(period_ns / 2.0);
      clk     = 1'b1;
      axi_clk = !axi_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic         rst_n     = 1'b0;
  logic         axi_rst_n = 1'b0;
  logic [3:0]   a_valid   = '0;
  logic [3:0]   a_ready;
  logic [543:0] a_data    = '0;
  logic [3:0]   b_valid   = '0;
  logic [3:0]   b_ready;
  logic [543:0] b_data    = '0;
  logic         res_valid;
  logic         res_ready = 1'b0;
  logic         res_last;
  logic [127:0] res_data;
  logic         s_axi_awvalid = 1'b0;
  logic         s_axi_awready;
  logic [11:0]  s_axi_awaddr  = '0;
  logic         s_axi_wvalid  = 1'b0;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata   = '0;
  logic [3:0]   s_axi_wstrb   = '0;
  logic         s_axi_bvalid;
  logic         s_axi_bready  = 1'b0;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_arready;
  logic [11:0]  s_axi_araddr  = '0;
  logic         s_axi_rvalid;
  logic         s_axi_rready  = 1'b0;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         scan_en       = 1'b0;
  logic [15:0]  scan_in       = '0;
  logic [15:0]  scan_out;

  isobar_dpa dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .axi_clk       (axi_clk),
    .axi_rst_n     (axi_rst_n),
    .a_valid       (a_valid),
    .a_ready       (a_ready),
    .a_data        (a_data),
    .b_valid       (b_valid),
    .b_ready       (b_ready),
    .b_data        (b_data),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_last      (res_last),
    .res_data      (res_data),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  string test_name = "workload";
  int    seed      = 1;
  int    cycle     = 0;
  int    failures  = 0;
  int    stream_count = STREAMS;
  int    tile_count   = 16;
  int    watchdog_cycles = 200000;
  event  tick_done;

  // Timing choices have their own generator, so that the operands of a seed
  // do not depend on the design's timing
  localparam longint unsigned TIMING_START = 64'hD1B5_4A32_D192_ED03;

  longint unsigned timing_state = TIMING_START;

  // Tests of one run, in order
  string test_list [$];
  int    test_number = 0;

  // Resets
  int core_reset_left         = CORE_RESET_CYCLES - 1;
  int axi_reset_left          = AXI_RESET_CYCLES - 1;
  bit core_reset_sampled      = 1'b0;
  bit axi_reset_sampled       = 1'b0;
  bit core_checks_on          = 1'b0;
  bit axi_checks_on           = 1'b0;

  // Reset triggers
  int trigger_kind            = TRIGGER_NONE;
  int trigger_cycle           = 0;
  int trigger_stream          = 0;
  int trigger_beat            = 0;
  int trigger_row             = 0;
  int trigger_core_cycles     = 0;
  int trigger_axi_cycles      = 0;
  bit trigger_fired           = 1'b0;

  // Operand streams (0 to 3 A rows, 4 to 7 B columns)
  logic [135:0] stream_queue      [STREAMS][$];
  bit           stream_presenting [STREAMS];
  logic [135:0] stream_word       [STREAMS];
  int           stream_accepted   [STREAMS];
  int           stream_gap        [STREAMS];
  int           stream_hold_until [STREAMS];
  bit           stream_stopped    [STREAMS];
  int           stream_pause_beat [STREAMS];
  int           stream_pause_len  [STREAMS];

  // Run data of the current context
  logic [135:0] run_beats [STREAMS][$];
  int           context_format       = 0;
  int           context_kblocks      = 1;
  int           context_results      = 0;
  int           context_beats        = 0;
  int           context_block_beats  = 2;
  int           context_result_base  = 0;
  int           context_released     = 0;
  bit           context_valid        = 1'b0;
  bit           context_exact        = 1'b0;
  int           context_floor        = 0;
  int           context_blocks_done  = 0;
  int           context_last_issue   = 0;
  int           context_first_issue  = 0;
  longint       advancing_cycles     = 0;
  int           advancing_last       = 0;
  int           beat_streams [];
  int           beat_edge    [];

  // Expected and observed results, by serial number
  logic [511:0] expected_queue  [$];
  int           expected_serial [$];
  int           next_serial          = 0;
  int           predicted_row0       [int];
  bit           prediction_exact     [int];
  int           result_complete      [int];
  int           result_block_beats   [int];
  int           observed_row0        [int];
  int           observed_done        [int];
  int           result_row           = 0;
  bit           row_presented        = 1'b0;
  logic [127:0] row_held_data;
  logic         row_held_last;
  int           results_received     = 0;
  int           done_expected        = 0;
  int           row_accepted_cycle   = -1;
  int           row_accepted_index   = -1;

  // Result port policy
  int           res_ready_percent    = 100;

  // AXI master
  logic [11:0] write_address_queue [$];
  logic [31:0] write_data_queue    [$];
  logic [3:0]  write_strobe_queue  [$];
  int          write_tag_queue     [$];
  int          write_after_queue   [$];
  int          write_lag_queue     [$];
  int          write_outstanding   [$];
  bit          write_head_active   = 1'b0;
  int          write_aw_start      = 0;
  int          write_w_start       = 0;
  bit          write_aw_done       = 1'b0;
  bit          write_w_done        = 1'b0;
  int          write_next_tag      = 0;
  int          write_response      [int];
  int          write_handshake     [int];
  int          write_response_edge [int];
  bit          b_waiting           = 1'b0;
  logic [1:0]  b_held              = '0;
  int          bready_percent      = 100;

  logic [11:0] read_address_queue  [$];
  int          read_tag_queue      [$];
  int          read_after_queue    [$];
  int          read_outstanding    [$];
  bit          read_head_active    = 1'b0;
  int          read_next_tag       = 0;
  int          read_response       [int];
  logic [31:0] read_value          [int];
  int          read_handshake      [int];
  bit          r_waiting           = 1'b0;
  logic [31:0] r_held_data         = '0;
  logic [1:0]  r_held_response     = '0;
  int          rready_percent      = 100;

  // Requests stay presented at e0 of axi_rst_n, as from a master whose own
  // synchronous reset clears its valid registers at that edge
  bit          valid_at_reset      = 1'b0;

  // Register model
  logic [31:0] model_format  = '0;
  logic [31:0] model_kblocks = '0;
  logic [31:0] model_results = '0;
  bit          model_refused = 1'b0;

  // Result-held bit: its value after the last clk edge, the clk edge at
  // which a taken clear acts, and the held beats since the core reset
  bit          model_held         = 1'b0;
  int          held_clear_edge    = -1;
  int          held_first_event   = -1;
  bit          held_event_at      [int];
  bit          held_expected      [int];
  int          held_first_at_read [int];
  bit          status_held        = 1'b0;
  int          held_events        = 0;
  int          held_clears        = 0;
  int          held_reads_checked = 0;

  // res_ready driven low at these clk edges, whatever res_ready_percent says
  bit          ready_low_at [int];
  int          valid_streak = 0;

  // Work done in the per-cycle task
  localparam int SERVICE_NONE    = 0;
  localparam int SERVICE_PREPARE = 1;
  localparam int SERVICE_OPEN    = 2;
  localparam int SERVICE_CLOSE   = 3;
  localparam int SERVICE_RELEASE = 4;
  localparam int SERVICE_COMPARE = 5;

  int           service_request = SERVICE_NONE;
  int           service_format  = 0;
  int           service_kblocks = 1;
  int           service_results = 1;
  int           service_profile = 0;
  int           service_count   = 0;
  logic [511:0] vector_results [$];
  logic [511:0] computed_results [$];
  string        vector_file     = "";

  // Expected tile values by class
  localparam int CLASS_NAN               = 0;
  localparam int CLASS_POSITIVE_INFINITY = 1;
  localparam int CLASS_NEGATIVE_INFINITY = 2;
  localparam int CLASS_POSITIVE_ZERO     = 3;
  localparam int CLASS_NEGATIVE_ZERO     = 4;
  localparam int CLASS_FINITE            = 5;

  int value_class [6] = '{default: 0};

  // Special operand cases of each tile, counted from the beats accepted at
  // the ports for every result that was checked there
  localparam int SPECIAL_CASES = 10;

  bit           special_coverage_on = 1'b0;
  int           special_seen [16][SPECIAL_CASES];
  logic [135:0] accepted_word [STREAMS][];
  int           drop_tile = -1;
  int           drop_case = -1;

  // Reset values read back through the register file: each probe is a read
  // submitted in the cycle after a reset ends, judged once it completes
  localparam int PROBE_CORE = 0;
  localparam int PROBE_AXI  = 1;

  bit          probes_on            = 1'b1;
  bit          core_reset_previous  = 1'b0;
  bit          axi_reset_previous   = 1'b0;
  bit          ready_after_reset    = 1'b0;
  int          core_reset_start     = 0;
  int          probe_tag     [$];
  int          probe_kind    [$];
  int          probe_end     [$];
  logic [11:0] probe_address [$];
  int          probes_judged        = 0;
  int          probes_skipped       = 0;
  int          taken_write_edge     [$];
  logic [11:0] taken_write_address  [$];
  int          taken_read_edge      [$];
  logic [11:0] taken_read_address   [$];

  // Last START
  int start_handshake_edge = 0;
  int start_response_edge  = 0;

  // ==========================================================================
  // Reporting
  // ==========================================================================

  task automatic fail(input string reason);
    failures++;
    $display("BENCH FAIL: %s (test %s, cycle %0d, %0t)", reason, test_name, cycle, $realtime);
    $error("%s", reason);
    $finish;
  endtask

  task automatic note(input string text);
    $display("[%0d] %s", cycle, text);
  endtask

  function automatic real edge_ns(input int edge_number);
    return (real'(edge_number) - 0.5) * period_ns;
  endfunction

  function automatic int unsigned timing_word();
    longint unsigned product;

    timing_state = timing_state ^ (timing_state >> 12);
    timing_state = timing_state ^ (timing_state << 25);
    timing_state = timing_state ^ (timing_state >> 27);
    product      = timing_state * 64'h2545_F491_4F6C_DD1D;
    return product[63:32];
  endfunction

  function automatic bit timing_chance(input int percent);
    if (percent >= 100) begin
      return 1'b1;
    end
    if (percent <= 0) begin
      return 1'b0;
    end
    return (timing_word() % 100) < percent;
  endfunction

  function automatic int timing_range(input int low, input int high);
    return low + int'(timing_word() % (high - low + 1));
  endfunction

  function automatic int result_latency(input int block_beats);
    return (block_beats == 2) ? 16 : 15;
  endfunction

  // ==========================================================================
  // Timing model of the sequencer
  // ==========================================================================

  // Issue edges follow from the acceptance edges at the ports: a block whose
  // last beat is in every FIFO at edge E issues at E + 1 at the earliest, and
  // blocks issue back to back. Exact while no result-blocked stall acts.
  function automatic void add_advancing(input int first, input int last);
    if (first <= advancing_last) begin
      first = advancing_last + 1;
    end
    if (last >= first) begin
      advancing_cycles = advancing_cycles + (last - first + 1);
    end
    if (last > advancing_last) begin
      advancing_last = last;
    end
  endfunction

  function automatic void block_complete(input int block, input int complete_edge);
    int issue;
    int serial;

    issue = complete_edge + 1;
    if (context_blocks_done > 0 && issue < context_last_issue + context_block_beats) begin
      issue = context_last_issue + context_block_beats;
    end
    if (context_blocks_done == 0) begin
      context_first_issue = issue;
      if (issue <= context_floor) begin
        context_exact = 1'b0;
      end
    end
    context_last_issue  = issue;
    context_blocks_done = context_blocks_done + 1;

    add_advancing(issue, issue + ISSUE_SPAN);
    if (context_block_beats == 2) begin
      add_advancing(issue + 1, issue + 1 + ISSUE_SPAN);
    end

    if (block % context_kblocks == context_kblocks - 1) begin
      serial                     = context_result_base + block / context_kblocks;
      predicted_row0[serial]     = issue + ISSUE_SPAN + context_block_beats - 1;
      // Where the port limits (fewer than four issue cycles a result), only
      // the first result's time follows from the acceptances
      prediction_exact[serial]   = context_exact
                                   && (block < context_kblocks || context_kblocks * context_block_beats >= 4);
      result_complete[serial]    = complete_edge;
      result_block_beats[serial] = context_block_beats;
    end
  endfunction

  function automatic void beat_accepted(input int stream, input int beat, input int accept_edge);
    if (!context_valid || beat >= context_beats) begin
      return;
    end
    beat_streams[beat] = beat_streams[beat] + 1;
    if (accept_edge > beat_edge[beat]) begin
      beat_edge[beat] = accept_edge;
    end
    if (beat_streams[beat] == STREAMS && beat % context_block_beats == context_block_beats - 1) begin
      block_complete(beat / context_block_beats, beat_edge[beat]);
    end
  endfunction

  // ==========================================================================
  // Core reset in the bench's own state
  // ==========================================================================

  function automatic void core_reset_begins();
    for (int s = 0; s < STREAMS; s++) begin
      stream_queue[s].delete();
      stream_presenting[s] = 1'b0;
    end
    expected_queue.delete();
    expected_serial.delete();
    context_valid = 1'b0;
    done_expected = 0;
  endfunction

  function automatic void axi_reset_begins();
    model_format     = '0;
    model_kblocks    = '0;
    model_results    = '0;
    model_refused    = 1'b0;
  endfunction

  function automatic void pop_write_head();
    void'(write_address_queue.pop_front());
    void'(write_data_queue.pop_front());
    void'(write_strobe_queue.pop_front());
    void'(write_tag_queue.pop_front());
    void'(write_after_queue.pop_front());
    void'(write_lag_queue.pop_front());
    write_head_active = 1'b0;
    write_aw_done     = 1'b0;
    write_w_done      = 1'b0;
  endfunction

  function automatic void pop_read_head();
    void'(read_address_queue.pop_front());
    void'(read_tag_queue.pop_front());
    void'(read_after_queue.pop_front());
    read_head_active = 1'b0;
  endfunction

  // ==========================================================================
  // Reset values through the register file
  // ==========================================================================

  // The reads of a probe queue behind any access already waiting, so each is
  // judged only for what no access or run since the reset could have changed.
  function automatic void start_probe(input int kind);
    logic [11:0] addresses [$];

    if (!probes_on) begin
      return;
    end
    if (kind == PROBE_CORE) begin
      addresses = '{ADDRESS_STATUS, ADDRESS_DONE, ADDRESS_BUSY_LOW, ADDRESS_BUSY_HIGH,
                    ADDRESS_STALL_LOW, ADDRESS_STALL_HIGH, ADDRESS_ID};
    end else begin
      addresses = '{ADDRESS_BUSY_HIGH, ADDRESS_STALL_HIGH, ADDRESS_FORMAT, ADDRESS_KBLOCKS,
                    ADDRESS_RESULTS, ADDRESS_STATUS, ADDRESS_CTRL, ADDRESS_ID};
    end
    foreach (addresses[n]) begin
      probe_tag.push_back(submit_read(addresses[n], 0));
      probe_kind.push_back(kind);
      probe_end.push_back(cycle);
      probe_address.push_back(addresses[n]);
    end
  endfunction

  function automatic bit written_between(input int first, input int last, input logic [11:0] address);
    foreach (taken_write_edge[n]) begin
      if (taken_write_edge[n] >= first && taken_write_edge[n] < last
          && taken_write_address[n][11:2] == address[11:2]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic judge_probe(input int n);
    int          tag;
    int          kind;
    int          reset_end;
    int          take_edge;
    logic [11:0] address;
    logic [31:0] value;
    logic [31:0] mask;
    logic [31:0] reset_value;
    bit          started;

    tag       = probe_tag[n];
    kind      = probe_kind[n];
    reset_end = probe_end[n];
    address   = probe_address[n];
    if (read_response[tag] == RESPONSE_LOST) begin
      probes_skipped++;
      return;
    end
    if (read_response[tag] != RESPONSE_OKAY) begin
      fail($sformatf("reset value: read of 0x%03h answered %0d", address, read_response[tag]));
    end
    value     = read_value[tag];
    take_edge = read_handshake[tag];
    started   = written_between(reset_end, take_edge, ADDRESS_CTRL);

    // Bits that still hold their reset value at the edge that takes the read.
    // The counts never reach 2^32 in a bench run, so both high words read 0.
    // The result-held bit keeps its value through an AXI reset.
    mask        = '1;
    reset_value = (address == ADDRESS_ID) ? ID_VALUE : 32'd0;
    case (address)
      ADDRESS_STATUS: begin
        if (kind == PROBE_CORE) begin
          mask = 32'hB;
          if (started) begin
            mask[STATUS_BUSY] = 1'b0;
          end
          if (core_reset_start > reset_end && core_reset_start < take_edge) begin
            mask[STATUS_IN_RESET] = 1'b0;
          end
          if (held_first_at_read[tag] >= 0) begin
            mask[STATUS_HELD] = 1'b0;
          end
        end else begin
          mask = 32'h4;
          if (started || written_between(reset_end, take_edge, ADDRESS_STATUS)) begin
            mask = '0;
          end
        end
      end
      ADDRESS_DONE, ADDRESS_BUSY_LOW, ADDRESS_STALL_LOW: begin
        if (started) begin
          mask = '0;
        end
      end
      ADDRESS_FORMAT, ADDRESS_KBLOCKS, ADDRESS_RESULTS: begin
        if (written_between(reset_end, take_edge, address)) begin
          mask = '0;
        end
      end
      default: begin
      end
    endcase

    if (mask == '0) begin
      probes_skipped++;
      return;
    end
    probes_judged++;
    if ((value & mask) !== (reset_value & mask)) begin
      fail($sformatf("reset value: 0x%03h reads 0x%08h (bits 0x%08h judged) in the first read after %s ends, expected 0x%08h",
                     address, value, mask, (kind == PROBE_CORE) ? "rst_n" : "axi_rst_n", reset_value & mask));
    end
  endtask

  task automatic judge_probes();
    int n;

    n = 0;
    while (n < probe_tag.size()) begin
      if (!read_response.exists(probe_tag[n])) begin
        n++;
        continue;
      end
      judge_probe(n);
      probe_tag.delete(n);
      probe_kind.delete(n);
      probe_end.delete(n);
      probe_address.delete(n);
    end
  endtask

  // ==========================================================================
  // Special operand cases of each tile
  // ==========================================================================

  function automatic string special_case_name(input int index);
    string side;
    string signs;

    case (index)
      0: return "NaN on A";
      1: return "NaN on B";
      default: begin
        side  = (index < 6) ? "A" : "B";
        signs = ((index - 2) % 2 == 0) ? "+Inf" : "-Inf";
        return $sformatf("%s on %s times %s", signs, side, ((index - 2) % 4 < 2) ? "+" : "-");
      end
    endcase
  endfunction

  // Case of one product: NaN on a side, or Inf on a side times a nonzero
  // finite value with the sign pair (Inf, partner); -1 for none of these
  function automatic int special_case(input int format, input logic [7:0] a_code, input logic [7:0] b_code);
    bit a_nan;
    bit b_nan;
    bit a_inf;
    bit b_inf;
    bit a_zero;
    bit b_zero;

    if (format == FORMAT_E4M3) begin
      a_nan = a_code[6:0] == 7'h7F;
      b_nan = b_code[6:0] == 7'h7F;
      a_inf = 1'b0;
      b_inf = 1'b0;
    end else begin
      a_nan = a_code[6:2] == 5'h1F && a_code[1:0] != 2'b00;
      b_nan = b_code[6:2] == 5'h1F && b_code[1:0] != 2'b00;
      a_inf = a_code[6:0] == 7'h7C;
      b_inf = b_code[6:0] == 7'h7C;
    end
    a_zero = a_code[6:0] == 7'h00;
    b_zero = b_code[6:0] == 7'h00;
    if (a_nan) begin
      return 0;
    end
    if (b_nan) begin
      return 1;
    end
    if (a_inf && !b_inf && !b_zero) begin
      return 2 + int'(a_code[7]) + 2 * int'(b_code[7]);
    end
    if (b_inf && !a_inf && !a_zero) begin
      return 6 + int'(b_code[7]) + 2 * int'(a_code[7]);
    end
    return -1;
  endfunction

  // Every product of a checked result, tile by tile, from the accepted beats
  function automatic void count_special_cases(input int serial);
    int           result;
    int           beat;
    int           row;
    int           column;
    int           index;
    logic [135:0] a_first;
    logic [135:0] a_second;
    logic [135:0] b_first;
    logic [135:0] b_second;

    result = serial - context_result_base;
    if (!context_valid || result < 0 || result >= context_results
        || (context_format != FORMAT_E4M3 && context_format != FORMAT_E5M2)) begin
      return;
    end
    for (int block = 0; block < context_kblocks; block++) begin
      beat = (result * context_kblocks + block) * 2;
      for (int tile = 0; tile < 16; tile++) begin
        row      = tile / 4;
        column   = tile % 4;
        a_first  = accepted_word[row][beat];
        a_second = accepted_word[row][beat + 1];
        b_first  = accepted_word[4 + column][beat];
        b_second = accepted_word[4 + column][beat + 1];
        for (int k = 0; k < BLOCK_ELEMENTS; k++) begin
          index = special_case(context_format, element_code(context_format, a_first, a_second, k),
                               element_code(context_format, b_first, b_second, k));
          if (index >= 0) begin
            special_seen[tile][index]++;
          end
        end
      end
    end
  endfunction

  task automatic check_special_coverage();
    int missing;
    int fewest;

    missing = 0;
    fewest  = -1;
    for (int tile = 0; tile < 16; tile++) begin
      for (int index = 0; index < SPECIAL_CASES; index++) begin
        if (special_seen[tile][index] == 0) begin
          missing++;
          $display("BENCH FAIL: tile (%0d, %0d) never saw the case %s", tile / 4, tile % 4,
                   special_case_name(index));
        end
        if (fewest < 0 || special_seen[tile][index] < fewest) begin
          fewest = special_seen[tile][index];
        end
      end
    end
    if (missing != 0) begin
      fail($sformatf("special coverage: %0d cases missing over the 16 tiles", missing));
    end
    note($sformatf("special coverage: every tile saw all %0d cases, at least %0d times each", SPECIAL_CASES, fewest));
  endtask

  // For the coverage check's own test only: remove one case from one tile's
  // products. Even elements lose it in the A row, odd ones in the B column,
  // so the other tiles of that row and column keep half of theirs. A NaN on
  // A or B can only be removed in its own row or column.
  function automatic void drop_special(input int format, input int position);
    int           block_beats;
    int           row;
    int           column;
    int           index;
    logic [7:0]   a_code;
    logic [7:0]   b_code;
    logic [135:0] a_beats [2];
    logic [135:0] b_beats [2];
    bit           on_a;

    if (drop_tile < 0 || (format != FORMAT_E4M3 && format != FORMAT_E5M2)) begin
      return;
    end
    block_beats = 2;
    row         = drop_tile / 4;
    column      = drop_tile % 4;
    for (int n = 0; n < 2; n++) begin
      a_beats[n] = run_beats[row][position * block_beats + n];
      b_beats[n] = run_beats[4 + column][position * block_beats + n];
    end
    for (int k = 0; k < BLOCK_ELEMENTS; k++) begin
      a_code = element_code(format, a_beats[0], a_beats[1], k);
      b_code = element_code(format, b_beats[0], b_beats[1], k);
      index  = special_case(format, a_code, b_code);
      if (index != drop_case) begin
        continue;
      end
      on_a = (index == 0) || (index != 1 && k % 2 == 0);
      // The special element becomes finite, or the element's sign flips
      if (on_a) begin
        if (index < 6) begin
          a_code[6:0] = 7'h38;
        end else begin
          a_code[7] = !a_code[7];
        end
        a_beats[k / 16][8*(k % 16) +: 8] = a_code;
      end else begin
        if (index == 1) begin
          b_code[6:0] = 7'h38;
        end else begin
          b_code[7] = !b_code[7];
        end
        b_beats[k / 16][8*(k % 16) +: 8] = b_code;
      end
    end
    for (int n = 0; n < 2; n++) begin
      run_beats[row][position * block_beats + n]        = a_beats[n];
      run_beats[4 + column][position * block_beats + n] = b_beats[n];
    end
  endfunction

  // ==========================================================================
  // Per-cycle drivers and monitors
  // ==========================================================================

  // Runs on every falling clk edge: outputs are settled, inputs are driven
  // half a period away from the next rising edge, and a transfer at the next
  // edge is known here
  task automatic tick();
    logic         ready_now [STREAMS];
    logic         stream_pin_valid [STREAMS];
    logic [135:0] stream_pin_data [STREAMS];
    bit           stream_transfer [STREAMS];
    logic         result_valid_now;
    logic [127:0] result_data_now;
    logic         result_last_now;
    bit           ready_pin;
    bit           result_transfer;
    bit           next_rst_n;
    bit           next_axi_rst_n;
    bit           axi_phase;
    bit           fire;
    logic         awready_now;
    logic         wready_now;
    logic         bvalid_now;
    logic [1:0]   bresp_now;
    logic         arready_now;
    logic         rvalid_now;
    logic [31:0]  rdata_now;
    logic [1:0]   rresp_now;
    bit           awvalid_pin;
    bit           wvalid_pin;
    bit           arvalid_pin;
    bit           bready_pin;
    bit           rready_pin;
    int           serial;
    int           beat;
    int           tag;

    cycle     = cycle + 1;
    axi_phase = (axi_clk == 1'b1);
    if (service_request != SERVICE_NONE) begin
      run_service();
    end
    if (cycle > watchdog_cycles) begin
      fail("watchdog: the run did not finish");
    end

    // Sample
    core_reset_sampled = !rst_n;
    if (core_reset_sampled) begin
      core_checks_on = 1'b1;
    end
    for (int s = 0; s < STREAMS; s++) begin
      ready_now[s] = (s < 4) ? a_ready[s] : b_ready[s - 4];
    end
    result_valid_now = res_valid;
    result_data_now  = res_data;
    result_last_now  = res_last;

    // Core outputs in and after reset
    if (core_checks_on) begin
      for (int s = 0; s < STREAMS; s++) begin
        if ($isunknown(ready_now[s])) begin
          fail($sformatf("ready of stream %0d is unknown", s));
        end
        if (core_reset_sampled && ready_now[s] !== 1'b0) begin
          fail($sformatf("ready of stream %0d high after an edge that samples rst_n low", s));
        end
      end
      if ($isunknown(result_valid_now)) begin
        fail("res_valid is unknown");
      end
      if (core_reset_sampled && result_valid_now !== 1'b0) begin
        fail("res_valid high after an edge that samples rst_n low");
      end
    end

    // Reset values at the ports: everything low after edge r, and every
    // ready high after edge r + 1, since the FIFOs are empty
    if (core_checks_on && !core_reset_sampled && core_reset_previous) begin
      for (int s = 0; s < STREAMS; s++) begin
        if (ready_now[s] !== 1'b0) begin
          fail($sformatf("reset value: ready of stream %0d is %b in the cycle after rst_n ends", s, ready_now[s]));
        end
      end
      if (result_valid_now !== 1'b0 || result_last_now !== 1'b0) begin
        fail($sformatf("reset value: res_valid %b and res_last %b in the cycle after rst_n ends",
                       result_valid_now, result_last_now));
      end
      ready_after_reset = 1'b1;
      start_probe(PROBE_CORE);
    end else if (!core_reset_sampled && ready_after_reset) begin
      for (int s = 0; s < STREAMS; s++) begin
        if (ready_now[s] !== 1'b1) begin
          fail($sformatf("reset value: ready of stream %0d is %b one cycle after rst_n ends, with its FIFO empty",
                         s, ready_now[s]));
        end
      end
      ready_after_reset = 1'b0;
    end
    if (core_reset_sampled) begin
      ready_after_reset = 1'b0;
      if (!core_reset_previous) begin
        core_reset_start = cycle;
      end
    end
    core_reset_previous = core_reset_sampled;

    // Operand beats to present
    for (int s = 0; s < STREAMS; s++) begin
      if (!stream_presenting[s] && stream_queue[s].size() > 0 && !stream_stopped[s]
          && cycle >= stream_hold_until[s]) begin
        if (stream_pause_beat[s] == stream_accepted[s] && stream_pause_len[s] > 0) begin
          stream_hold_until[s] = cycle + stream_pause_len[s];
          stream_pause_len[s]  = 0;
        end else if (!timing_chance(stream_gap[s])) begin
          stream_presenting[s] = 1'b1;
          stream_word[s]       = stream_queue[s][0];
        end
      end
    end

    // Result port readiness
    ready_pin = timing_chance(res_ready_percent);
    if (ready_low_at.exists(cycle + 1)) begin
      ready_pin = 1'b0;
    end
    valid_streak = (result_valid_now === 1'b1) ? valid_streak + 1 : 0;

    // Result port, checked before any reset of this cycle acts on the bench's state
    if (core_checks_on && core_reset_sampled) begin
      result_row    = 0;
      row_presented = 1'b0;
    end else if (core_checks_on) begin
      if (result_valid_now === 1'b1) begin
        if (!row_presented) begin
          row_presented = 1'b1;
          row_held_data = result_data_now;
          row_held_last = result_last_now;
          if (expected_queue.size() == 0) begin
            fail("res_valid high with no result expected");
          end else begin
            serial = expected_serial[0];
            if (result_row == 0) begin
              observed_row0[serial] = cycle;
              if (result_complete.exists(serial)
                  && cycle < result_complete[serial] + result_latency(result_block_beats[serial])) begin
                fail($sformatf("result %0d row 0 in cycle %0d, before its last beat (edge %0d) plus the latency",
                               serial, cycle, result_complete[serial]));
              end
              if (!result_complete.exists(serial) && context_valid && serial >= context_result_base) begin
                fail($sformatf("result %0d on the port before all its operands were accepted", serial));
              end
              if (context_exact && prediction_exact.exists(serial) && prediction_exact[serial]
                  && cycle != predicted_row0[serial]) begin
                fail($sformatf("result %0d row 0 first valid in cycle %0d, expected cycle %0d",
                               serial, cycle, predicted_row0[serial]));
              end
            end
            if (result_data_now !== expected_queue[0][128*result_row +: 128]) begin
              fail($sformatf("result %0d row %0d: got %h expected %h", serial, result_row,
                             result_data_now, expected_queue[0][128*result_row +: 128]));
            end
            if (result_last_now !== (result_row == 3)) begin
              fail($sformatf("result %0d row %0d: res_last is %b", serial, result_row, result_last_now));
            end
          end
        end else if (result_data_now !== row_held_data || result_last_now !== row_held_last) begin
          fail("res_data or res_last changed while res_valid waited for res_ready");
        end
      end else begin
        if (row_presented) begin
          fail("res_valid fell before its beat was accepted");
        end else if (result_row != 0) begin
          fail($sformatf("res_valid fell inside a result, after row %0d", result_row - 1));
        end
      end
    end


    // Reset triggers
    fire = 1'b0;
    case (trigger_kind)
      TRIGGER_CYCLE: begin
        fire = (cycle >= trigger_cycle);
      end
      TRIGGER_STREAM_HANDSHAKE: begin
        fire = stream_presenting[trigger_stream] && ready_now[trigger_stream] === 1'b1
               && stream_accepted[trigger_stream] >= trigger_beat;
      end
      TRIGGER_STREAM_WAITING: begin
        fire = stream_presenting[trigger_stream] && ready_now[trigger_stream] === 1'b0
               && stream_accepted[trigger_stream] >= trigger_beat;
      end
      TRIGGER_STREAM_IDLE: begin
        fire = !stream_presenting[trigger_stream] && ready_now[trigger_stream] === 1'b1
               && stream_accepted[trigger_stream] >= trigger_beat;
      end
      TRIGGER_RESULT_HANDSHAKE: begin
        fire = result_valid_now === 1'b1 && ready_pin && result_row == trigger_row;
      end
      TRIGGER_RESULT_WAITING: begin
        fire = result_valid_now === 1'b1 && !ready_pin && result_row == trigger_row;
      end
      TRIGGER_RESULT_ACCEPTED: begin
        fire = (row_accepted_cycle == cycle && row_accepted_index == trigger_row);
      end
      default: begin
      end
    endcase
    if (fire && trigger_axi_cycles > 0 && !axi_phase) begin
      fire = 1'b0;
    end
    if (fire) begin
      trigger_kind        = TRIGGER_NONE;
      trigger_fired       = 1'b1;
      if (trigger_core_cycles > 0) begin
        core_reset_left = trigger_core_cycles;
      end
      if (trigger_axi_cycles > 0) begin
        axi_reset_left = trigger_axi_cycles;
      end
    end

    // Core reset drive
    if (core_reset_left > 0) begin
      next_rst_n      = 1'b0;
      core_reset_left = core_reset_left - 1;
      if (rst_n) begin
        core_reset_begins();
      end
    end else begin
      next_rst_n = 1'b1;
    end

    // Operand streams
    for (int s = 0; s < STREAMS; s++) begin
      stream_pin_valid[s] = stream_presenting[s];
      stream_pin_data[s]  = stream_presenting[s] ? stream_word[s]
                          : {timing_word(), timing_word(), timing_word(), timing_word(), timing_word()};
      if (!next_rst_n && !stream_presenting[s]) begin
        stream_pin_valid[s] = timing_chance(50);
      end
      stream_transfer[s] = stream_presenting[s] && ready_now[s] === 1'b1 && next_rst_n;
      if (stream_transfer[s]) begin
        beat = stream_accepted[s];
        if (context_valid && beat < context_beats) begin
          accepted_word[s][beat] = stream_pin_data[s];
        end
        beat_accepted(s, beat, cycle + 1);
        stream_accepted[s]   = beat + 1;
        stream_presenting[s] = 1'b0;
        void'(stream_queue[s].pop_front());
      end
    end

    // A row kept waiting moves every later result: no exact times after it
    if (result_valid_now === 1'b1 && !ready_pin) begin
      context_exact = 1'b0;
    end

    result_transfer = core_checks_on && result_valid_now === 1'b1 && ready_pin && next_rst_n && row_presented;
    if (result_transfer) begin
      row_accepted_cycle = cycle + 1;
      row_accepted_index = result_row;
      result_row         = result_row + 1;
      row_presented      = 1'b0;
      if (result_row == 4) begin
        if (special_coverage_on) begin
          count_special_cases(expected_serial[0]);
        end
        result_row                          = 0;
        observed_done[expected_serial[0]]   = cycle + 1;
        void'(expected_queue.pop_front());
        void'(expected_serial.pop_front());
        results_received                    = results_received + 1;
        done_expected                       = done_expected + 1;
      end
    end

    // Result-held bit at the next edge: rst_n clears it, a taken clear acts
    // one clk cycle after its axi_clk edge, and a held beat sets it
    if (!next_rst_n) begin
      model_held       = 1'b0;
      held_first_event = -1;
    end else begin
      if (held_clear_edge == cycle + 1) begin
        model_held = 1'b0;
      end
      if (result_valid_now === 1'b1 && !ready_pin) begin
        model_held               = 1'b1;
        held_event_at[cycle + 1] = 1'b1;
        held_events++;
        if (held_first_event < 0) begin
          held_first_event = cycle + 1;
        end
      end
    end

    // AXI4-Lite master, once an axi_clk cycle, in its first half
    if (axi_phase) begin
      axi_reset_sampled = !axi_rst_n;
      if (axi_reset_sampled) begin
        axi_checks_on = 1'b1;
      end
      awready_now = s_axi_awready;
      wready_now  = s_axi_wready;
      bvalid_now  = s_axi_bvalid;
      bresp_now   = s_axi_bresp;
      arready_now = s_axi_arready;
      rvalid_now  = s_axi_rvalid;
      rdata_now   = s_axi_rdata;
      rresp_now   = s_axi_rresp;

      if (axi_checks_on) begin
        if ($isunknown({awready_now, wready_now, bvalid_now, arready_now, rvalid_now})) begin
          fail("an AXI ready or valid output is unknown");
        end
        if (axi_reset_sampled && {awready_now, wready_now, bvalid_now, arready_now, rvalid_now} !== 5'b0) begin
          fail("an AXI ready or valid output is high after an edge that samples axi_rst_n low");
        end
      end

      // Reset values after edge r: no response, and readies only for a
      // request that edge r saw
      if (axi_checks_on && !axi_reset_sampled && axi_reset_previous) begin
        if (bvalid_now !== 1'b0 || rvalid_now !== 1'b0) begin
          fail($sformatf("reset value: BVALID %b and RVALID %b in the cycle after axi_rst_n ends",
                         bvalid_now, rvalid_now));
        end
        if (awready_now !== (s_axi_awvalid && s_axi_wvalid) || wready_now !== (s_axi_awvalid && s_axi_wvalid)
            || arready_now !== s_axi_arvalid) begin
          fail($sformatf("reset value: AWREADY %b, WREADY %b and ARREADY %b after axi_rst_n ends, with AWVALID %b, WVALID %b and ARVALID %b",
                         awready_now, wready_now, arready_now, s_axi_awvalid, s_axi_wvalid, s_axi_arvalid));
        end
        start_probe(PROBE_AXI);
      end
      axi_reset_previous = axi_reset_sampled;

      // Requests to present; none is started in a cycle already driven in reset
      if (axi_reset_left == 0) begin
        if (!write_head_active && write_tag_queue.size() > 0 && cycle >= write_after_queue[0]) begin
          write_head_active = 1'b1;
          write_aw_start    = cycle + ((write_lag_queue[0] < 0) ? -write_lag_queue[0] : 0);
          write_w_start     = cycle + ((write_lag_queue[0] > 0) ? write_lag_queue[0] : 0);
        end
        if (!read_head_active && read_tag_queue.size() > 0 && cycle >= read_after_queue[0]) begin
          read_head_active = 1'b1;
        end
      end
      awvalid_pin = write_head_active && !write_aw_done && cycle >= write_aw_start;
      wvalid_pin  = write_head_active && !write_w_done && cycle >= write_w_start;
      arvalid_pin = read_head_active;
      bready_pin  = timing_chance(bready_percent);
      rready_pin  = timing_chance(rready_percent);
      if (write_head_active) begin
        s_axi_awaddr = write_address_queue[0];
        s_axi_wdata  = write_data_queue[0];
        s_axi_wstrb  = write_strobe_queue[0];
      end
      if (read_head_active) begin
        s_axi_araddr = read_address_queue[0];
      end

      // Reset triggers on AXI phases
      fire = 1'b0;
      case (trigger_kind)
        TRIGGER_AW_WAITING:   fire = awvalid_pin && awready_now !== 1'b1;
        TRIGGER_AW_HANDSHAKE: fire = write_head_active
                                     && (write_aw_done || (awvalid_pin && awready_now === 1'b1))
                                     && (write_w_done || (wvalid_pin && wready_now === 1'b1));
        TRIGGER_B_WAITING:    fire = bvalid_now === 1'b1;
        TRIGGER_AR_HANDSHAKE: fire = arvalid_pin && arready_now === 1'b1;
        TRIGGER_R_WAITING:    fire = rvalid_now === 1'b1;
        default:              fire = 1'b0;
      endcase
      if (fire) begin
        trigger_kind        = TRIGGER_NONE;
        trigger_fired       = 1'b1;
          axi_reset_left      = trigger_axi_cycles;
      end

      if (axi_reset_left > 0) begin
        next_axi_rst_n = 1'b0;
        axi_reset_left = axi_reset_left - 1;
        if (axi_rst_n) begin
          axi_reset_begins();
        end
      end else begin
        next_axi_rst_n = 1'b1;
      end

      if (!next_axi_rst_n) begin
        // The master shares axi_rst_n: what was presented or taken is lost
        while (write_outstanding.size() > 0) begin
          write_response[write_outstanding.pop_front()] = RESPONSE_LOST;
        end
        if (write_head_active) begin
          write_response[write_tag_queue[0]] = RESPONSE_LOST;
          pop_write_head();
        end
        while (read_outstanding.size() > 0) begin
          read_response[read_outstanding.pop_front()] = RESPONSE_LOST;
        end
        if (read_head_active) begin
          read_response[read_tag_queue[0]] = RESPONSE_LOST;
          pop_read_head();
        end
        if (!valid_at_reset || !axi_rst_n) begin
          awvalid_pin = 1'b0;
          wvalid_pin  = 1'b0;
          arvalid_pin = 1'b0;
        end
        b_waiting   = 1'b0;
        r_waiting   = 1'b0;
      end else begin
        // Write address and data
        if (awvalid_pin && awready_now === 1'b1) begin
          write_aw_done = 1'b1;
        end
        if (wvalid_pin && wready_now === 1'b1) begin
          write_w_done = 1'b1;
        end
        if (write_head_active && write_aw_done && write_w_done) begin
          tag = write_tag_queue[0];
          write_handshake[tag] = cycle + 2;
          if (write_address_queue[0][11:2] == ADDRESS_STATUS[11:2] && write_strobe_queue[0][0]
              && write_data_queue[0][STATUS_HELD]) begin
            held_clear_edge = cycle + 3;
            held_clears++;
          end
          taken_write_edge.push_back(cycle + 2);
          taken_write_address.push_back(write_address_queue[0]);
          write_outstanding.push_back(tag);
          pop_write_head();
        end

        // Write response
        if (b_waiting && (bvalid_now !== 1'b1 || bresp_now !== b_held)) begin
          fail("BVALID fell or BRESP changed before BREADY");
        end
        if (bvalid_now === 1'b1) begin
          if (write_outstanding.size() == 0 || write_handshake[write_outstanding[0]] > cycle) begin
            fail("BVALID with no write outstanding");
          end else if (bready_pin) begin
            tag = write_outstanding.pop_front();
            if ($isunknown(bresp_now)) begin
              fail("BRESP is unknown");
            end
            write_response[tag]      = int'(bresp_now);
            write_response_edge[tag] = cycle + 2;
            b_waiting                = 1'b0;
          end else begin
            b_waiting = 1'b1;
            b_held    = bresp_now;
          end
        end else begin
          b_waiting = 1'b0;
        end

        // Read address
        if (arvalid_pin && arready_now === 1'b1) begin
          tag = read_tag_queue[0];
          read_handshake[tag] = cycle + 2;
          if (read_address_queue[0][11:2] == ADDRESS_STATUS[11:2]) begin
            held_expected[tag]      = model_held;
            held_first_at_read[tag] = held_first_event;
          end
          taken_read_edge.push_back(cycle + 2);
          taken_read_address.push_back(read_address_queue[0]);
          read_outstanding.push_back(tag);
          pop_read_head();
        end

        // Read data
        if (r_waiting && (rvalid_now !== 1'b1 || rdata_now !== r_held_data || rresp_now !== r_held_response)) begin
          fail("RVALID fell or RDATA changed before RREADY");
        end
        if (rvalid_now === 1'b1) begin
          if (read_outstanding.size() == 0 || read_handshake[read_outstanding[0]] > cycle) begin
            fail("RVALID with no read outstanding");
          end else if (rready_pin) begin
            tag = read_outstanding.pop_front();
            if ($isunknown({rresp_now, rdata_now})) begin
              fail("RDATA or RRESP is unknown");
            end
            read_response[tag] = int'(rresp_now);
            read_value[tag]    = rdata_now;
            r_waiting          = 1'b0;

            // Every STATUS read of every test, against the held beats and clears before it
            if (held_expected.exists(tag)) begin
              if (rdata_now[STATUS_HELD] !== held_expected[tag]) begin
                fail($sformatf("result held: STATUS read taken at edge %0d gave 0x%08h, bit 3 expected %b",
                               read_handshake[tag], rdata_now, held_expected[tag]));
              end
              held_reads_checked++;
            end
          end else begin
            r_waiting       = 1'b1;
            r_held_data     = rdata_now;
            r_held_response = rresp_now;
          end
        end else begin
          r_waiting = 1'b0;
        end
      end

      // AXI pins, held for the whole axi_clk cycle
      axi_rst_n     = next_axi_rst_n;
      s_axi_awvalid = awvalid_pin;
      s_axi_wvalid  = wvalid_pin;
      s_axi_arvalid = arvalid_pin;
      s_axi_bready  = bready_pin;
      s_axi_rready  = rready_pin;
    end

    // Core-side pins
    rst_n     = next_rst_n;
    res_ready = ready_pin;
    for (int s = 0; s < STREAMS; s++) begin
      if (s < 4) begin
        a_valid[s]           = stream_pin_valid[s];
        a_data[136*s +: 136] = stream_pin_data[s];
      end else begin
        b_valid[s - 4]             = stream_pin_valid[s];
        b_data[136*(s - 4) +: 136] = stream_pin_data[s];
      end
    end

    if (probe_tag.size() > 0) begin
      judge_probes();
    end

    -> tick_done;
  endtask

  always @(negedge clk) begin
    tick();
  end

  // ==========================================================================
  // Waiting
  // ==========================================================================

  task automatic step(input int count = 1);
    repeat (count) @(tick_done);
  endtask

  task automatic wait_resets_released();
    int waited;

    waited = 0;
    while (core_reset_left > 0 || axi_reset_left > 0 || !rst_n || !axi_rst_n) begin
      step();
      waited++;
      if (waited > 1000) begin
        fail("resets never released");
      end
    end
  endtask

  // ==========================================================================
  // AXI4-Lite accesses
  // ==========================================================================

  function automatic int submit_write(input logic [11:0] address, input logic [31:0] data,
                                      input logic [3:0] strobe, input int after, input int lag);
    int tag;

    tag = write_next_tag;
    write_next_tag = write_next_tag + 1;
    write_address_queue.push_back(address);
    write_data_queue.push_back(data);
    write_strobe_queue.push_back(strobe);
    write_tag_queue.push_back(tag);
    write_after_queue.push_back(after);
    write_lag_queue.push_back(lag);
    return tag;
  endfunction

  function automatic int submit_read(input logic [11:0] address, input int after);
    int tag;

    tag = read_next_tag;
    read_next_tag = read_next_tag + 1;
    read_address_queue.push_back(address);
    read_tag_queue.push_back(tag);
    read_after_queue.push_back(after);
    return tag;
  endfunction

  task automatic wait_write(input int tag, output int response);
    int waited;

    waited = 0;
    while (!write_response.exists(tag)) begin
      step();
      waited++;
      if (waited > 4000) begin
        fail("AXI write timed out");
      end
    end
    response = write_response[tag];
  endtask

  task automatic wait_read(input int tag, output logic [31:0] value, output int response);
    int waited;

    waited = 0;
    while (!read_response.exists(tag)) begin
      step();
      waited++;
      if (waited > 4000) begin
        fail("AXI read timed out");
      end
    end
    response = read_response[tag];
    value    = (response == RESPONSE_LOST) ? 32'd0 : read_value[tag];
  endtask

  // Register model update for an accepted write
  function automatic void model_write(input logic [11:0] address, input logic [31:0] data,
                                      input logic [3:0] strobe);
    logic [31:0] mask;

    mask = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
    case ({address[11:2], 2'b00})
      ADDRESS_FORMAT:  model_format  = ((model_format & ~mask) | (data & mask)) & 32'h7;
      ADDRESS_KBLOCKS: model_kblocks = ((model_kblocks & ~mask) | (data & mask)) & 32'hFFFF;
      ADDRESS_RESULTS: model_results = ((model_results & ~mask) | (data & mask)) & 32'hFFFF;
      ADDRESS_STATUS: begin
        if (strobe[0] && data[STATUS_REFUSED]) begin
          model_refused = 1'b0;
        end
      end
      default: begin
      end
    endcase
  endfunction

  task automatic write_register(input logic [11:0] address, input logic [31:0] data,
                                input logic [3:0] strobe, output int response);
    int tag;

    tag = submit_write(address, data, strobe, 0, 0);
    wait_write(tag, response);
    if (response == RESPONSE_OKAY) begin
      model_write(address, data, strobe);
    end
  endtask

  task automatic expect_write(input logic [11:0] address, input logic [31:0] data,
                              input logic [3:0] strobe, input int expected, input string what);
    int response;

    write_register(address, data, strobe, response);
    if (response != expected) begin
      fail($sformatf("%s: write to 0x%03h answered %0d, expected %0d", what, address, response, expected));
    end
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] value, output int response);
    int tag;

    tag = submit_read(address, 0);
    wait_read(tag, value, response);
    if (held_expected.exists(tag)) begin
      status_held = held_expected[tag];
    end
  endtask

  // STATUS value with the result-held bit that the model gives for the last STATUS read
  function automatic logic [31:0] with_held(input logic [31:0] value);
    value[STATUS_HELD] = status_held;
    return value;
  endfunction

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    int          response;

    read_register(address, value, response);
    if (address[11:2] == ADDRESS_STATUS[11:2]) begin
      expected = with_held(expected);
    end
    if (response != RESPONSE_OKAY) begin
      fail($sformatf("%s: read of 0x%03h answered %0d", what, address, response));
    end
    if (value !== expected) begin
      fail($sformatf("%s: read of 0x%03h gave 0x%08h, expected 0x%08h", what, address, value, expected));
    end
  endtask

  task automatic read_status(output logic [31:0] value);
    int response;

    read_register(ADDRESS_STATUS, value, response);
    if (response != RESPONSE_OKAY) begin
      fail($sformatf("STATUS read answered %0d", response));
    end
  endtask

  task automatic read_counter(input logic [11:0] low_address, output longint value);
    logic [31:0] low;
    logic [31:0] high;
    int          response;

    read_register(low_address, low, response);
    if (response != RESPONSE_OKAY) begin
      fail("counter low word read failed");
    end
    read_register(low_address + 12'h4, high, response);
    if (response != RESPONSE_OKAY) begin
      fail("counter high word read failed");
    end
    value = {high, low};
  endtask

  task automatic read_counters(output longint busy, output longint stall);
    read_counter(ADDRESS_BUSY_LOW, busy);
    read_counter(ADDRESS_STALL_LOW, stall);
  endtask

  task automatic check_registers(input string what);
    expect_read(ADDRESS_FORMAT, model_format, what);
    expect_read(ADDRESS_KBLOCKS, model_kblocks, what);
    expect_read(ADDRESS_RESULTS, model_results, what);
  endtask

  task automatic check_done(input string what);
    expect_read(ADDRESS_DONE, done_expected, what);
  endtask

  // ==========================================================================
  // Run control
  // ==========================================================================

  task automatic program_run(input int format, input int kblocks, input int results);
    expect_write(ADDRESS_FORMAT, format, 4'hF, RESPONSE_OKAY, "FORMAT");
    expect_write(ADDRESS_KBLOCKS, kblocks, 4'hF, RESPONSE_OKAY, "KBLOCKS");
    expect_write(ADDRESS_RESULTS, results, 4'hF, RESPONSE_OKAY, "RESULTS");
  endtask

  task automatic issue_start(output int response);
    int tag;

    tag = submit_write(ADDRESS_CTRL, 32'h1, 4'hF, 0, 0);
    wait_write(tag, response);
    if (response != RESPONSE_LOST) begin
      start_handshake_edge = write_handshake[tag];
      start_response_edge  = write_response_edge[tag];
    end
    if (response == RESPONSE_SLVERR) begin
      model_refused = 1'b1;
    end
  endtask

  task automatic start_run(input int format, input int kblocks, input int results);
    int response;

    program_run(format, kblocks, results);
    issue_start(response);
    if (response != RESPONSE_OKAY) begin
      fail($sformatf("START of format %0d, %0d blocks, %0d results answered %0d",
                     format, kblocks, results, response));
    end
    context_floor = start_response_edge + 1;
  endtask

  task automatic wait_not_busy(input int limit, input string what);
    logic [31:0] status;
    int          tries;

    tries = 0;
    read_status(status);
    while (status[STATUS_BUSY] !== 1'b0) begin
      tries++;
      if (tries > limit) begin
        fail($sformatf("%s: STATUS stays busy", what));
      end
      step(8);
      read_status(status);
    end
  endtask

  task automatic wait_results(input int limit, input string what);
    int waited;

    waited = 0;
    while (expected_queue.size() > 0 || result_row != 0 || row_presented) begin
      step();
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: %0d results still missing after %0d cycles", what, expected_queue.size(), limit));
      end
    end
  endtask

  task automatic finish_run(input string what);
    wait_results(20000, what);
    wait_not_busy(40, what);
  endtask

  // ==========================================================================
  // Operands and expected results
  // ==========================================================================

  task automatic stream_defaults();
    for (int s = 0; s < STREAMS; s++) begin
      stream_gap[s]        = 0;
      stream_hold_until[s] = 0;
      stream_stopped[s]    = 1'b0;
      stream_pause_beat[s] = -1;
      stream_pause_len[s]  = 0;
    end
  endtask

  task automatic set_gaps(input int low, input int high);
    for (int s = 0; s < STREAMS; s++) begin
      stream_gap[s] = timing_range(low, high);
    end
  endtask

  function automatic logic [511:0] expected_result(input int format, input int kblocks, input int result);
    logic [511:0] word;
    logic [31:0]  accumulator [2];
    bit           taken [2];
    logic [31:0]  value;
    logic [135:0] a_first;
    logic [135:0] a_second;
    logic [135:0] b_first;
    logic [135:0] b_second;
    int           block_beats;
    int           beat;
    int           row;
    int           column;

    block_beats = beats_per_block(format);
    word        = '0;
    for (int tile = 0; tile < tile_count; tile++) begin
      row    = tile / 4;
      column = tile % 4;
      begin
        taken[0] = 1'b0;
        taken[1] = 1'b0;
        for (int block = 0; block < kblocks; block++) begin
          beat     = (result * kblocks + block) * block_beats;
          a_first  = run_beats[row][beat];
          b_first  = run_beats[4 + column][beat];
          a_second = (block_beats == 2) ? run_beats[row][beat + 1] : '0;
          b_second = (block_beats == 2) ? run_beats[4 + column][beat + 1] : '0;
          value    = block_value(format, a_first, a_second, b_first, b_second);
          if (taken[block % 2]) begin
            accumulator[block % 2] = fp32_add(accumulator[block % 2], value);
          end else begin
            accumulator[block % 2] = value;
            taken[block % 2]       = 1'b1;
          end
        end
        value = fp32_add(taken[0] ? accumulator[0] : FP32_POSITIVE_ZERO,
                         taken[1] ? accumulator[1] : FP32_POSITIVE_ZERO);
        word[128*row + 32*column +: 32] = value;
      end
    end
    return word;
  endfunction

  // Operand beats of one block position in every stream
  task automatic draw_position(input int format, input int profile, input int position);
    block_codes_t codes;
    int           scale;
    int           kind;
    int           coordinated;
    int           block_beats;
    int           source;
    int           index;
    logic [135:0] first;
    logic [135:0] second;

    block_beats = beats_per_block(format);
    if (profile >= PROFILE_SPECIAL_SWEEP) begin
      for (int s = 0; s < stream_count; s++) begin
        draw_directed(format, profile, s, position, codes, scale);
        pack_block(format, codes, scale, first, second);
        run_beats[s].push_back(first);
        if (block_beats == 2) begin
          run_beats[s].push_back(second);
        end
      end
      drop_special(format, position);
      return;
    end

    coordinated = 0;
    if (profile == PROFILE_SPECIAL) begin
      case (random_range(0, 19))
        0, 1:    coordinated = 1;
        2:       coordinated = (position >= 1) ? 2 : 0;
        3:       coordinated = (position >= 2) ? 3 : 0;
        4, 5:    coordinated = (format == FORMAT_E5M2) ? 4 : 0;
        default: coordinated = 0;
      endcase
    end
    index = random_range(0, BLOCK_ELEMENTS - 1);
    source = random_range(0, 3);

    for (int s = 0; s < stream_count; s++) begin
      if (coordinated == 2 || coordinated == 3) begin
        // Repeat an earlier block with the A signs inverted
        first  = run_beats[s][(position - coordinated + 1) * block_beats];
        second = (block_beats == 2) ? run_beats[s][(position - coordinated + 1) * block_beats + 1] : '0;
        if (s < 4) begin
          negate_block(format, first, second);
        end
      end else if (profile == PROFILE_OVERFLOW) begin
        // Scales near the top: every block overflows to Inf
        draw_block(format, KIND_NARROW, codes, scale);
        scale = random_range(250, 254);
        pack_block(format, codes, scale, first, second);
      end else if (profile == PROFILE_NEGATIVE_TINY) begin
        // Positive A against negative B at small scales: every block flushes to -0
        draw_block(format, KIND_NARROW, codes, scale);
        for (int k = 0; k < block_elements; k++) begin
          codes[k][exponent_bits(format) + mantissa_bits(format)] = (s >= 4);
        end
        scale = random_range(0, 40);
        pack_block(format, codes, scale, first, second);
      end else begin
        kind = (coordinated != 0) ? KIND_NORMAL : draw_kind(format, profile);
        draw_block(format, kind, codes, scale);
        if (coordinated == 1) begin
          // Products i and i + 16 cancel exactly, unless one A element is redrawn
          for (int k = 0; k < beat_bytes; k++) begin
            codes[k + 16] = (s < 4) ? codes[k] ^ (8'd1 << (exponent_bits(format) + mantissa_bits(format)))
                                    : codes[k];
          end
          if (s < 4 && random_chance(40)) begin
            codes[random_range(0, BLOCK_ELEMENTS - 1)] = finite_code(format, 0, top_exponent(format));
          end
        end
        if (coordinated == 4) begin
          // Inf in one A row against zeros in every B column: Inf times zero
          if (s == source) begin
            codes[index] = infinity_code(format, random_range(0, 1));
          end
          if (s >= 4) begin
            codes[index] = zero_code(format);
          end
        end
        pack_block(format, codes, scale, first, second);
      end
      run_beats[s].push_back(first);
      if (block_beats == 2) begin
        run_beats[s].push_back(second);
      end
    end
    drop_special(format, position);
  endtask

  task automatic open_context_now(input int format, input int kblocks, input int results);
    for (int s = 0; s < STREAMS; s++) begin
      if (stream_queue[s].size() > 0 || stream_presenting[s]) begin
        fail("bench: a new run's operands were loaded before the last run's were taken");
      end
      run_beats[s].delete();
      stream_accepted[s] = 0;
      accepted_word[s]   = new[kblocks * results * beats_per_block(format)];
    end
    context_format      = format;
    context_kblocks     = kblocks;
    context_results     = results;
    context_block_beats = beats_per_block(format);
    context_beats       = kblocks * results * context_block_beats;
    context_result_base = next_serial;
    context_released    = 0;
    context_blocks_done = 0;
    context_last_issue  = 0;
    context_first_issue = 0;
    advancing_cycles    = 0;
    advancing_last      = 0;
    beat_streams        = new[context_beats];
    beat_edge           = new[context_beats];
    for (int n = 0; n < context_beats; n++) begin
      beat_streams[n] = 0;
      beat_edge[n]    = 0;
    end
  endtask

  function automatic void count_value_classes(input logic [511:0] word);
    logic [31:0] value;

    for (int k = 0; k < 16; k++) begin
      value = word[32*k +: 32];
      if (fp32_is_nan(value)) begin
        value_class[CLASS_NAN]++;
      end else if (value == FP32_POSITIVE_INFINITY) begin
        value_class[CLASS_POSITIVE_INFINITY]++;
      end else if (value == FP32_NEGATIVE_INFINITY) begin
        value_class[CLASS_NEGATIVE_INFINITY]++;
      end else if (value == FP32_POSITIVE_ZERO) begin
        value_class[CLASS_POSITIVE_ZERO]++;
      end else if (value == FP32_NEGATIVE_ZERO) begin
        value_class[CLASS_NEGATIVE_ZERO]++;
      end else begin
        value_class[CLASS_FINITE]++;
      end
    end
  endfunction

  task automatic compute_results_now();
    computed_results.delete();
    for (int n = 0; n < context_results; n++) begin
      computed_results.push_back(expected_result(context_format, context_kblocks, n));
    end
  endtask

  task automatic close_context_now();
    logic [511:0] word;

    for (int n = 0; n < context_results; n++) begin
      word = computed_results[n];
      count_value_classes(word);
      expected_queue.push_back(word);
      expected_serial.push_back(next_serial);
      next_serial = next_serial + 1;
    end
    context_valid = 1'b1;
  endtask


  task automatic release_now(input int count);
    for (int s = 0; s < STREAMS; s++) begin
      for (int n = context_released; n < context_released + count && n < context_beats; n++) begin
        stream_queue[s].push_back(run_beats[s][n]);
      end
    end
    context_released = context_released + count;
  endtask

  // Operand generation and expected results run in the per-cycle task, so
  // that their large bodies are compiled once and not at every caller
  task automatic run_service();
    if (service_request == SERVICE_PREPARE || service_request == SERVICE_OPEN) begin
      open_context_now(service_format, service_kblocks, service_results);
    end
    if (service_request == SERVICE_PREPARE) begin
      for (int position = 0; position < service_kblocks * service_results; position++) begin
        draw_position(service_format, service_profile, position);
      end
    end
    if (service_request == SERVICE_PREPARE || service_request == SERVICE_CLOSE
        || service_request == SERVICE_COMPARE) begin
      compute_results_now();
    end
    if (service_request == SERVICE_PREPARE || service_request == SERVICE_CLOSE) begin
      close_context_now();
    end
    if (service_request == SERVICE_COMPARE) begin
      compare_vectors_now();
    end
    if (service_request == SERVICE_RELEASE) begin
      release_now(service_count);
    end
    service_request = SERVICE_NONE;
  endtask

  task automatic request_service(input int kind);
    service_request = kind;
    while (service_request != SERVICE_NONE) begin
      step();
    end
  endtask

  task automatic prepare_run(input int format, input int kblocks, input int results, input int profile);
    service_format  = format;
    service_kblocks = kblocks;
    service_results = results;
    service_profile = profile;
    request_service(SERVICE_PREPARE);
  endtask

  task automatic open_context(input int format, input int kblocks, input int results);
    service_format  = format;
    service_kblocks = kblocks;
    service_results = results;
    request_service(SERVICE_OPEN);
  endtask

  task automatic close_context();
    request_service(SERVICE_CLOSE);
  endtask

  task automatic release_beats(input int count);
    service_count = count;
    request_service(SERVICE_RELEASE);
  endtask

  // The bench's arithmetic against the reference model's, result by result
  task automatic compare_vectors_now();
    for (int n = 0; n < vector_results.size(); n++) begin
      if (computed_results[n] !== vector_results[n]) begin
        fail($sformatf("%s: bench arithmetic disagrees with the reference model on result %0d: %h against %h",
                       vector_file, n, computed_results[n], vector_results[n]));
      end
    end
  endtask

  task automatic load_run(input int format, input int kblocks, input int results, input int profile);
    prepare_run(format, kblocks, results, profile);
    release_beats(context_beats);
  endtask

  // One complete run from idle, checked at the port
  task automatic simple_run(input int format, input int kblocks, input int results, input int profile,
                            input string what);
    note($sformatf("run: %s (format %0d, %0d blocks, %0d results, first result %0d)", what, format, kblocks,
                   results, next_serial));
    start_run(format, kblocks, results);
    load_run(format, kblocks, results, profile);
    finish_run(what);
  endtask

  // ==========================================================================
  // Counter checks
  // ==========================================================================

  // BUSY_CYCLES lies between the cycles from the earliest and the latest
  // edge at which the clk side can have taken START; STALL_CYCLES is then
  // BUSY_CYCLES less the cycles in which the array advanced
  task automatic check_busy_window(input longint busy, input int last_serial, input string what);
    longint low;
    longint high;

    low  = observed_done[last_serial] - (start_response_edge + 1);
    high = observed_done[last_serial] - (start_handshake_edge - 1);
    if (busy < low || busy > high) begin
      fail($sformatf("%s: BUSY_CYCLES grew by %0d, expected %0d to %0d", what, busy, low, high));
    end
  endtask

  task automatic check_stall_count(input longint busy_before, input longint stall_before,
                                   input longint advancing, input string what);
    longint busy;
    longint stall;

    read_counters(busy, stall);
    busy  = busy - busy_before;
    stall = stall - stall_before;
    check_busy_window(busy, next_serial - 1, what);
    if (stall != busy - advancing) begin
      fail($sformatf("%s: STALL_CYCLES grew by %0d over %0d busy cycles, expected %0d (%0d cycles advancing)",
                     what, stall, busy, busy - advancing, advancing));
    end
    note($sformatf("%s: BUSY_CYCLES +%0d, STALL_CYCLES +%0d", what, busy, stall));
  endtask

  task automatic check_cadence(input int first_serial, input int last_serial, input int spacing,
                               input string what);
    for (int n = first_serial + 1; n <= last_serial; n++) begin
      if (observed_row0[n] - observed_row0[n - 1] != spacing) begin
        fail($sformatf("%s: result %0d came %0d cycles after the one before, expected %0d",
                       what, n, observed_row0[n] - observed_row0[n - 1], spacing));
      end
    end
  endtask

  // No run may start: STATUS idle and BUSY_CYCLES frozen over the cycles
  task automatic check_no_run(input int cycles, input string what);
    longint      busy_before;
    longint      stall_before;
    longint      busy_after;
    longint      stall_after;
    logic [31:0] status;

    read_counters(busy_before, stall_before);
    for (int n = 0; n < cycles / 10; n++) begin
      step(10);
      if (row_presented || res_valid === 1'b1) begin
        fail($sformatf("%s: res_valid with no run", what));
      end
    end
    read_status(status);
    if (status[STATUS_BUSY] !== 1'b0) begin
      fail($sformatf("%s: STATUS busy with no run started", what));
    end
    read_counters(busy_after, stall_after);
    if (busy_after != busy_before) begin
      fail($sformatf("%s: BUSY_CYCLES counted %0d cycles with no run", what, busy_after - busy_before));
    end
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic core_reset(input int cycles);
    core_reset_left = cycles;
    step();
    while (core_reset_left > 0 || !rst_n) begin
      step();
    end
  endtask

  task automatic axi_reset(input int cycles);
    while (axi_clk != 1'b0) begin
      step();
    end
    axi_reset_left = cycles;
    step();
    while (axi_reset_left > 0 || !axi_rst_n) begin
      step();
    end
  endtask

  task automatic arm_trigger(input int kind, input int core_cycles, input int axi_cycles);
    trigger_core_cycles = core_cycles;
    trigger_axi_cycles  = axi_cycles;
    trigger_fired       = 1'b0;
    trigger_kind        = kind;
  endtask

  task automatic wait_fired(input int limit, input string what);
    int waited;

    waited = 0;
    while (!trigger_fired) begin
      step();
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: reset trigger never fired", what));
      end
    end
  endtask

  task automatic wait_trigger(input int limit, input string what);
    wait_fired(limit, what);
    wait_resets_released();
  endtask

  // ==========================================================================
  // Test: sustained FP8 workload
  // ==========================================================================

  task automatic test_workload();
    localparam int KBLOCKS = 16;
    localparam int RESULTS = 10;
    longint busy_before;
    longint stall_before;
    int     first_beat;
    int     last_beat;
    int     window;
    real    macs;
    real    port_macs;
    int     idle_start;

    read_counters(busy_before, stall_before);
    res_ready_percent = 100;
    context_exact     = 1'b1;
    start_run(FORMAT_E4M3, KBLOCKS, RESULTS);
    load_run(FORMAT_E4M3, KBLOCKS, RESULTS, PROFILE_NORMAL);
    wait_results(20000, "workload");

    // Steady window: results 1 to 8, from their first to their last beat
    first_beat = 1 * KBLOCKS * 2;
    last_beat  = (RESULTS - 1) * KBLOCKS * 2 - 1;
    window     = beat_edge[last_beat] - beat_edge[first_beat] + 1;
    macs       = real'(last_beat - first_beat + 1) * 256.0 / real'(window);
    port_macs  = real'((RESULTS - 2) * KBLOCKS * 32 * 16)
               / real'(observed_row0[context_result_base + RESULTS - 1] - observed_row0[context_result_base + 1]);
    note($sformatf("steady window: %0d beats over %0d cycles; at the result port %0.3f", last_beat - first_beat + 1,
                   window, port_macs));
    $display("FIGURE fp8_macs_per_cycle %0.3f", macs);
    $display("FIGURE load_start_ns %0.3f", edge_ns(beat_edge[first_beat]));
    $display("FIGURE load_end_ns %0.3f", edge_ns(beat_edge[last_beat]));
    if (macs < 253.0 || port_macs < 253.0) begin
      fail($sformatf("FP8 throughput %0.3f MACs a cycle (port %0.3f), below 253", macs, port_macs));
    end
    check_cadence(context_result_base + 1, context_result_base + RESULTS - 1, 2 * KBLOCKS, "workload");

    // Idle with every stream idle and no register access
    step(20);
    idle_start = cycle;
    $display("FIGURE idle_start_ns %0.3f", edge_ns(idle_start + 1));
    step(600);
    $display("FIGURE idle_end_ns %0.3f", edge_ns(cycle + 1));

    wait_not_busy(4, "workload");
    check_stall_count(busy_before, stall_before, advancing_cycles, "workload");
    check_done("workload DONE");
  endtask

  // ==========================================================================
  // Test: FP4, FP6 and E5M2 under random gaps and back-pressure
  // ==========================================================================

  task automatic test_formats();
    int     formats [5];
    int     kblocks;
    int     results;
    longint busy_before;
    longint stall_before;

    formats = '{FORMAT_E2M1, FORMAT_E2M3, FORMAT_E3M2, FORMAT_E5M2, FORMAT_E4M3};
    foreach (formats[f]) begin
      // Gaps on every stream and random res_ready
      stream_defaults();
      set_gaps(10, 60);
      res_ready_percent = timing_range(30, 80);
      context_exact     = 1'b0;
      kblocks           = random_range(1, 6);
      results           = random_range(3, 5);
      simple_run(formats[f], kblocks, results, PROFILE_NORMAL, $sformatf("format %0d with gaps", formats[f]));
      check_done("formats DONE");

      // Gaps with res_ready high: every result time follows from the acceptances
      set_gaps(5, 40);
      res_ready_percent = 100;
      context_exact     = 1'b1;
      kblocks           = (formats[f] == FORMAT_E2M1) ? random_range(4, 7) : random_range(2, 5);
      read_counters(busy_before, stall_before);
      simple_run(formats[f], kblocks, 4, PROFILE_NORMAL, $sformatf("format %0d timed", formats[f]));
      check_stall_count(busy_before, stall_before, advancing_cycles, $sformatf("format %0d", formats[f]));
    end
    stream_defaults();
  endtask

  // ==========================================================================
  // Test: special values in every format
  // ==========================================================================

  task automatic test_specials();
    int formats [5];

    special_coverage_on = 1'b1;
    formats = '{FORMAT_E4M3, FORMAT_E5M2, FORMAT_E2M3, FORMAT_E3M2, FORMAT_E2M1};
    foreach (formats[f]) begin
      for (int c = 0; c < 6; c++) begin
        value_class[c] = 0;
      end
      stream_defaults();
      set_gaps(0, 20);
      res_ready_percent = 70;
      context_exact     = 1'b0;
      simple_run(formats[f], 4, 4, PROFILE_SPECIAL, $sformatf("specials format %0d", formats[f]));
      simple_run(formats[f], 1, 6, PROFILE_SPECIAL, $sformatf("specials format %0d, one block", formats[f]));
      simple_run(formats[f], 2, 4, PROFILE_SPECIAL, $sformatf("specials format %0d, two blocks", formats[f]));
      simple_run(formats[f], 3, 3, PROFILE_SPECIAL, $sformatf("specials format %0d, three blocks", formats[f]));

      // Flush to zero: -0 blocks give -0 over two blocks, +0 over one
      value_class[CLASS_NEGATIVE_ZERO] = 0;
      simple_run(formats[f], 2, 1, PROFILE_NEGATIVE_TINY, $sformatf("negative flush format %0d", formats[f]));
      if (value_class[CLASS_NEGATIVE_ZERO] != 16) begin
        fail("bench: the negative flush run does not expect -0 in every tile");
      end
      simple_run(formats[f], 1, 1, PROFILE_NEGATIVE_TINY, $sformatf("negative flush format %0d, one block", formats[f]));

      // Overflow of every block
      value_class[CLASS_POSITIVE_INFINITY] = 0;
      value_class[CLASS_NEGATIVE_INFINITY] = 0;
      simple_run(formats[f], 1, 1, PROFILE_OVERFLOW, $sformatf("overflow format %0d", formats[f]));
      if (value_class[CLASS_POSITIVE_INFINITY] + value_class[CLASS_NEGATIVE_INFINITY] < 12) begin
        fail("bench: the overflow run does not expect Inf in most tiles");
      end

      note($sformatf("format %0d expected %0d NaN, %0d +Inf, %0d -Inf, %0d +0, %0d -0, %0d finite", formats[f],
                     value_class[CLASS_NAN], value_class[CLASS_POSITIVE_INFINITY],
                     value_class[CLASS_NEGATIVE_INFINITY], value_class[CLASS_POSITIVE_ZERO],
                     value_class[CLASS_NEGATIVE_ZERO], value_class[CLASS_FINITE]));
      if (value_class[CLASS_NAN] == 0 || value_class[CLASS_POSITIVE_INFINITY] + value_class[CLASS_NEGATIVE_INFINITY] == 0
          || value_class[CLASS_POSITIVE_ZERO] < 16 || value_class[CLASS_FINITE] == 0) begin
        fail($sformatf("bench: format %0d specials did not reach NaN, Inf, zero and finite results", formats[f]));
      end
    end

    // Every special element in every slot and beat of every tile, one case a block
    special_sweep(FORMAT_E4M3);
    special_sweep(FORMAT_E5M2);
    special_coverage_on = 1'b0;
    check_special_coverage();
    check_done("specials DONE");
    stream_defaults();
  endtask

  // One block a result, so that each tile's result is its block's value
  task automatic special_sweep(input int format);
    int tiles;
    int nan_expected;
    int infinity_expected;

    for (int c = 0; c < 6; c++) begin
      value_class[c] = 0;
    end
    stream_defaults();
    set_gaps(0, 10);
    res_ready_percent = 80;
    context_exact     = 1'b0;
    tiles             = 16 * sweep_positions(format, PROFILE_SPECIAL_SWEEP);
    simple_run(format, 1, tiles / 16, PROFILE_SPECIAL_SWEEP, $sformatf("special sweep format %0d", format));

    // E4M3 gives NaN only, E5M2 a third each of NaN, +Inf and -Inf, unless
    // a case was dropped for the coverage check's own test
    nan_expected      = (format == FORMAT_E5M2) ? tiles / 3 : tiles;
    infinity_expected = (format == FORMAT_E5M2) ? tiles / 3 : 0;
    if (drop_tile < 0 && (value_class[CLASS_NAN] != nan_expected
                          || value_class[CLASS_POSITIVE_INFINITY] != infinity_expected
                          || value_class[CLASS_NEGATIVE_INFINITY] != infinity_expected)) begin
      fail($sformatf("bench: special sweep format %0d expects %0d NaN, %0d +Inf and %0d -Inf, not %0d, %0d and %0d",
                     format, nan_expected, infinity_expected, infinity_expected, value_class[CLASS_NAN],
                     value_class[CLASS_POSITIVE_INFINITY], value_class[CLASS_NEGATIVE_INFINITY]));
    end
  endtask

  // ==========================================================================
  // Test: model-generated vectors
  // ==========================================================================

  task automatic test_vectors();
    string        files [$];
    string        line;
    int           handle;
    int           tag;
    int           index;
    logic [135:0] word;
    int           format;
    int           kblocks;
    int           results;
    int           items;
    logic [511:0] model_result;
    int           row;
    int           runs;

    files = '{"tb/vectors/e4m3.vec", "tb/vectors/e5m2.vec", "tb/vectors/e2m3.vec",
              "tb/vectors/e3m2.vec", "tb/vectors/e2m1.vec", "tb/vectors/e4m3_special.vec",
              "tb/vectors/e5m2_special.vec", "tb/vectors/e2m1_special.vec"};
    runs = 0;
    foreach (files[f]) begin
      handle = $fopen(files[f], "r");
      if (handle == 0) begin
        fail($sformatf("vector file %s cannot be opened", files[f]));
      end
      format      = -1;
      row         = 0;
      vector_file = files[f];
      vector_results.delete();
      while (!$feof(handle)) begin
        line = "";
        void'($fgets(line, handle));
        if (line.len() < 5 || line[0] == "#") begin
          continue;
        end
        items = $sscanf(line, "%h %h %h", tag, index, word);
        if (items != 3) begin
          fail($sformatf("%s: unreadable line '%s'", files[f], line));
        end
        case (tag)
          0: begin
            format  = index;
            kblocks = int'(word[31:16]);
            results = int'(word[15:0]);
            open_context(format, kblocks, results);
          end
          1: run_beats[index].push_back(word);
          2: run_beats[4 + index].push_back(word);
          3: begin
            model_result[128*row +: 128] = word[127:0];
            if (word[135:128] != 0 || (index != 0) != (row == 3)) begin
              fail($sformatf("%s: bad result record '%s'", files[f], line));
            end
            row = (row + 1) % 4;
            if (row == 0) begin
              vector_results.push_back(model_result);
            end
          end
          default: fail($sformatf("%s: unknown record '%s'", files[f], line));
        endcase
      end
      $fclose(handle);
      if (format < 0 || vector_results.size() != results || run_beats[0].size() != context_beats) begin
        fail($sformatf("%s: incomplete vector file", files[f]));
      end
      request_service(SERVICE_COMPARE);

      stream_defaults();
      set_gaps(0, 30);
      res_ready_percent = 80;
      context_exact     = 1'b0;
      start_run(format, kblocks, results);
      close_context();
      release_beats(context_beats);
      finish_run(files[f]);
      runs++;
    end
    note($sformatf("%0d vector files matched the reference model", runs));

    // Directed sweeps of the block maximum and of the block rounder
    zero_sweep(FORMAT_E5M2);
    zero_sweep(FORMAT_E2M1);
    leading_one_sweep();
    cancel_sweep(PROFILE_CANCEL_ACCUMULATE, 3);
    cancel_sweep(PROFILE_CANCEL_FINAL, 2);
    tie_sweep();
    check_done("vectors DONE");
    stream_defaults();
  endtask

  // Zero products beside large exponents in every slot and element position
  task automatic zero_sweep(input int format);
    int results;

    stream_defaults();
    set_gaps(0, 10);
    res_ready_percent         = 80;
    context_exact             = 1'b0;
    value_class[CLASS_FINITE] = 0;
    results                   = sweep_positions(format, PROFILE_ZERO_SWEEP);
    simple_run(format, 1, results, PROFILE_ZERO_SWEEP, $sformatf("zero sweep format %0d", format));
    if (value_class[CLASS_FINITE] != 16 * results) begin
      fail($sformatf("bench: zero sweep format %0d expects %0d finite values, not %0d", format,
                     16 * results, value_class[CLASS_FINITE]));
    end
  endtask

  // Leading one of the block sum at every bit of the rounder's magnitude
  task automatic leading_one_sweep();
    int          results;
    logic [31:0] value;
    int          exponent;

    stream_defaults();
    set_gaps(0, 10);
    res_ready_percent = 80;
    context_exact     = 1'b0;
    results           = sweep_positions(FORMAT_E5M2, PROFILE_LEADING_ONE);
    simple_run(FORMAT_E5M2, 1, results, PROFILE_LEADING_ONE, "leading one sweep");

    // Block value 2^(p - 28) below bit 27 and S * 2^-58 from it on
    for (int p = 0; p < results; p++) begin
      exponent = 127 + p - ((p <= 26) ? 28 : 58);
      for (int tile = 0; tile < 16; tile++) begin
        value = computed_results[p][32*tile +: 32];
        if (value[30:23] != exponent[7:0] || value[31] != tile[0]) begin
          fail($sformatf("bench: leading one sweep result %0d tile %0d is %h, expected exponent %0d, sign %0d",
                         p, tile, value, exponent, tile[0]));
        end
      end
    end
  endtask

  // Rounding ties of the block rounder: a tie with an even last bit stays,
  // one with an odd last bit or any sticky bit rounds up
  task automatic tie_sweep();
    int          results;
    int          leading;
    int          kind;
    logic [31:0] value;

    stream_defaults();
    set_gaps(0, 10);
    res_ready_percent = 80;
    context_exact     = 1'b0;
    results           = sweep_positions(FORMAT_E5M2, PROFILE_ROUNDING_TIE);
    simple_run(FORMAT_E5M2, 1, results, PROFILE_ROUNDING_TIE, "rounding tie sweep");

    // Block value S * 2^-20, so 2^(L-20) with fraction 0, 2 or 1
    for (int n = 0; n < results; n++) begin
      tie_case(n, leading, kind);
      for (int tile = 0; tile < 16; tile++) begin
        value = computed_results[n][32*tile +: 32];
        if (value[30:23] != 8'(127 + leading - 20) || value[22:0] != ((kind == 0) ? 0 : (kind == 1) ? 2 : 1)
            || value[31] != tile[0]) begin
          fail($sformatf("bench: rounding tie sweep result %0d tile %0d is %h (leading one %0d, case %0d)",
                         n, tile, value, leading, kind));
        end
      end
    end
  endtask

  // Near cancellation in the accumulate adder (three blocks) and in the
  // final sum (two blocks), from every leading-one position of the difference
  task automatic cancel_sweep(input int profile, input int kblocks);
    int results;
    int deep;
    int exponent;

    stream_defaults();
    set_gaps(0, 10);
    res_ready_percent = 80;
    context_exact     = 1'b0;
    results           = sweep_positions(FORMAT_E4M3, profile);
    simple_run(FORMAT_E4M3, kblocks, results, profile, $sformatf("cancellation sweep, %0d blocks", kblocks));

    // From shift 13 on each result is the small product alone, at most
    // 2^-13 of the first product's 2^12 or more
    deep = 0;
    for (int n = 0; n < results; n++) begin
      for (int tile = 0; tile < 16; tile++) begin
        exponent = int'(computed_results[n][32*tile + 23 +: 8]);
        if (n % 24 >= 13 && n % 24 <= 22 && exponent != 0 && exponent <= 127) begin
          deep++;
        end
      end
    end
    if (deep < 16 * 16) begin
      fail($sformatf("bench: cancellation sweep of %0d blocks expects deep cancellations, found %0d", kblocks, deep));
    end
  endtask

  // ==========================================================================
  // Test: design-review control cases
  // ==========================================================================

  task automatic timed_run(input int format, input int kblocks, input int results, input string what);
    longint busy_before;
    longint stall_before;

    read_counters(busy_before, stall_before);
    context_exact = 1'b1;
    simple_run(format, kblocks, results, PROFILE_NORMAL, what);
    check_stall_count(busy_before, stall_before, advancing_cycles, what);
  endtask

  task automatic test_control();
    int formats [5];
    int base;
    int kblocks_list [3];

    res_ready_percent = 100;
    stream_defaults();

    // Last result of a run with nothing after it, then idle
    formats = '{FORMAT_E4M3, FORMAT_E4M3, FORMAT_E2M1, FORMAT_E2M1, FORMAT_E4M3};
    for (int n = 0; n < 4; n++) begin
      core_reset(CORE_RESET_CYCLES);
      timed_run(formats[n], (n % 2) + 1, 1, $sformatf("single result, format %0d, %0d blocks", formats[n], (n % 2) + 1));
      step(60);
      expect_read(ADDRESS_DONE, 32'd1, "single result DONE");
      wait_not_busy(1, "single result");
    end

    // Exact latency in each format: the last beat is held until the pipeline is empty
    formats = '{FORMAT_E4M3, FORMAT_E5M2, FORMAT_E2M3, FORMAT_E3M2, FORMAT_E2M1};
    foreach (formats[f]) begin
      stream_defaults();
      stream_pause_beat[f % STREAMS] = 2 * beats_per_block(formats[f]) - 1;
      stream_pause_len[f % STREAMS]  = 40;
      base = next_serial;
      timed_run(formats[f], 2, 1, $sformatf("latency, format %0d", formats[f]));
      if (observed_row0[base] - result_complete[base] != result_latency(beats_per_block(formats[f]))) begin
        fail($sformatf("format %0d: res_valid %0d cycles after the last beat, expected %0d", formats[f],
                       observed_row0[base] - result_complete[base], result_latency(beats_per_block(formats[f]))));
      end
    end
    stream_defaults();

    // Four cycles a result where the port limits
    base = next_serial;
    timed_run(FORMAT_E4M3, 2, 8, "FP8, two blocks");
    check_cadence(base + 1, base + 7, 4, "FP8, two blocks");
    base = next_serial;
    timed_run(FORMAT_E2M1, 4, 8, "FP4, four blocks");
    check_cadence(base + 1, base + 7, 4, "FP4, four blocks");
    base = next_serial;
    context_exact = 1'b0;
    simple_run(FORMAT_E4M3, 1, 8, PROFILE_NORMAL, "FP8, one block");
    check_cadence(base, base + 7, 4, "FP8, one block");
    base = next_serial;
    simple_run(FORMAT_E2M3, 1, 6, PROFILE_NORMAL, "FP6, one block");
    check_cadence(base, base + 5, 4, "FP6, one block");

    // Back-to-back FP4 results with odd KBLOCKS
    kblocks_list = '{1, 3, 5};
    foreach (kblocks_list[k]) begin
      base = next_serial;
      context_exact = 1'b0;
      simple_run(FORMAT_E2M1, kblocks_list[k], 8, PROFILE_NORMAL, $sformatf("FP4, %0d blocks", kblocks_list[k]));
      check_cadence(base + 1, base + 7, (kblocks_list[k] > 4) ? kblocks_list[k] : 4,
                    $sformatf("FP4, %0d blocks", kblocks_list[k]));
    end
    simple_run(FORMAT_E2M1, 1, 6, PROFILE_SPECIAL, "FP4 specials, one block");
    simple_run(FORMAT_E2M1, 3, 4, PROFILE_SPECIAL, "FP4 specials, three blocks");

    // Second result's operands only after the first result has left the port
    base = next_serial;
    context_exact = 1'b1;
    start_run(FORMAT_E4M3, 16, 2);
    prepare_run(FORMAT_E4M3, 16, 2, PROFILE_NORMAL);
    release_beats(32);
    wait_results_for(base, 4000, "result 0 before result 1's operands");
    step(5);
    release_beats(32);
    finish_run("operands after the first result");

    // Format changes between runs from idle
    formats = '{FORMAT_E2M1, FORMAT_E4M3, FORMAT_E3M2, FORMAT_E2M1, FORMAT_E5M2};
    foreach (formats[f]) begin
      timed_run(formats[f], (formats[f] == FORMAT_E2M1) ? 4 + f : 2 + f, 2,
                $sformatf("format change to %0d", formats[f]));
    end
    check_done("control DONE");
  endtask

  task automatic wait_results_for(input int serial, input int limit, input string what);
    int waited;

    waited = 0;
    while (!observed_done.exists(serial)) begin
      step();
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: result %0d never completed", what, serial));
      end
    end
  endtask

  // ==========================================================================
  // Test: the stall
  // ==========================================================================

  // res_ready low until the drain, the result registers and the final sum
  // are all full and the array has frozen; afterwards the results must
  // leave back to back, and the stall count follows from the freeze
  task automatic held_result_port(input int format, input int kblocks, input int results, input string what);
    longint busy_before;
    longint stall_before;
    longint advancing;
    int     base;
    int     release_cycle;
    int     waited;

    read_counters(busy_before, stall_before);
    base              = next_serial;
    context_exact     = 1'b1;
    res_ready_percent = 0;
    start_run(format, kblocks, results);
    load_run(format, kblocks, results, PROFILE_NORMAL);

    waited = 0;
    while (!observed_row0.exists(base)) begin
      step();
      waited++;
      if (waited > 2000) begin
        fail($sformatf("%s: first result never came", what));
      end
    end
    step(30);
    release_cycle     = cycle + 1;
    res_ready_percent = 100;
    context_exact     = 1'b0;
    finish_run(what);

    for (int n = 1; n < results; n++) begin
      if (observed_row0[base + n] != release_cycle + 4 * n) begin
        fail($sformatf("%s: result %0d first valid in cycle %0d, expected %0d after the release in cycle %0d",
                       what, n, observed_row0[base + n], release_cycle + 4 * n, release_cycle));
      end
    end

    // Advancing cycles: first issue to the cycle before the last copy (after
    // the release each result register loads two cycles before its copy),
    // less the freeze from the cycle before the third final sum to four
    // cycles after the release
    advancing = (observed_row0[base + results - 1] - context_first_issue)
              - (release_cycle - observed_row0[base] - 1);
    check_stall_count(busy_before, stall_before, advancing, what);
  endtask

  task automatic test_stall();
    res_ready_percent = 100;

    // A stream withheld at block boundaries, long enough to empty the pipeline and not
    stream_defaults();
    stream_pause_beat[1] = 7;
    stream_pause_len[1]  = 40;
    stream_pause_beat[6] = 10;
    stream_pause_len[6]  = 6;
    stream_pause_beat[3] = 16;
    stream_pause_len[3]  = 25;
    timed_run(FORMAT_E4M3, 4, 3, "FP8 with withheld streams");

    stream_defaults();
    stream_pause_beat[0] = 4;
    stream_pause_len[0]  = 9;
    stream_pause_beat[5] = 12;
    stream_pause_len[5]  = 30;
    stream_pause_beat[7] = 13;
    stream_pause_len[7]  = 3;
    timed_run(FORMAT_E2M1, 4, 4, "FP4 with withheld streams");

    stream_defaults();
    set_gaps(20, 70);
    timed_run(FORMAT_E3M2, 3, 4, "FP6 with random gaps");

    // The result-blocked stall
    stream_defaults();
    held_result_port(FORMAT_E4M3, 2, 8, "FP8 with res_ready held low");
    held_result_port(FORMAT_E2M1, 4, 8, "FP4 with res_ready held low");

    // Heavy result-blocked stall: every final sum waits for the port
    res_ready_percent = 35;
    context_exact     = 1'b0;
    simple_run(FORMAT_E2M1, 1, 12, PROFILE_NORMAL, "FP4 one block, random res_ready");
    simple_run(FORMAT_E4M3, 1, 8, PROFILE_NORMAL, "FP8 one block, random res_ready");
    res_ready_percent = 100;
    check_done("stall DONE");
  endtask

  // ==========================================================================
  // Test: registers and commands
  // ==========================================================================

  task automatic refused_start(input string what);
    int          response;
    int          done_before;
    logic [31:0] status;

    done_before = done_expected;
    issue_start(response);
    if (response != RESPONSE_SLVERR) begin
      fail($sformatf("%s: START answered %0d, expected SLVERR", what, response));
    end
    read_status(status);
    if (status[STATUS_REFUSED] !== 1'b1) begin
      fail($sformatf("%s: refused bit not set", what));
    end
    check_registers(what);
    expect_read(ADDRESS_DONE, done_before, what);
  endtask

  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] status;
    int          response;
    int          start_tag;
    int          read_tag;
    int          second_tag;
    int          write_tag;
    longint      busy;
    longint      stall;
    longint      busy_again;
    int          base;

    // Identification and reset values
    expect_read(ADDRESS_ID, ID_VALUE, "ID");
    expect_read(ADDRESS_CTRL, 32'd0, "CTRL");
    expect_read(ADDRESS_STATUS, 32'd0, "STATUS after reset");
    check_registers("reset values");
    expect_read(ADDRESS_DONE, 32'd0, "DONE after reset");
    expect_read(ADDRESS_BUSY_LOW, 32'd0, "BUSY_CYCLES after reset");
    expect_read(ADDRESS_BUSY_HIGH, 32'd0, "BUSY_CYCLES high word");

    // Read-only registers ignore writes with OKAY
    expect_write(ADDRESS_ID, 32'hFFFF_FFFF, 4'hF, RESPONSE_OKAY, "write to ID");
    expect_read(ADDRESS_ID, ID_VALUE, "ID after a write");
    expect_write(ADDRESS_STATUS, 32'hFFFF_FFFB, 4'hF, RESPONSE_OKAY, "write to STATUS");
    expect_read(ADDRESS_STATUS, 32'd0, "STATUS after a write");
    expect_write(ADDRESS_DONE, 32'h1234, 4'hF, RESPONSE_OKAY, "write to DONE");
    expect_write(ADDRESS_BUSY_LOW, 32'h1234, 4'hF, RESPONSE_OKAY, "write to BUSY_CYCLES");
    expect_write(ADDRESS_STALL_HIGH, 32'h1234, 4'hF, RESPONSE_OKAY, "write to STALL_CYCLES");
    expect_read(ADDRESS_DONE, 32'd0, "DONE after a write");
    expect_read(ADDRESS_BUSY_LOW, 32'd0, "BUSY_CYCLES after a write");
    expect_read(ADDRESS_STALL_HIGH, 32'd0, "STALL_CYCLES after a write");

    // Widths, strobes and address bits [1:0]
    expect_write(ADDRESS_FORMAT, 32'hFFFF_FFFF, 4'hF, RESPONSE_OKAY, "FORMAT");
    expect_read(ADDRESS_FORMAT, 32'd7, "FORMAT width");
    expect_write(ADDRESS_KBLOCKS, 32'h1234_5678, 4'hF, RESPONSE_OKAY, "KBLOCKS");
    expect_read(ADDRESS_KBLOCKS, 32'h5678, "KBLOCKS width");
    expect_write(ADDRESS_KBLOCKS, 32'hAAAA_AAAA, 4'h1, RESPONSE_OKAY, "KBLOCKS byte 0");
    expect_read(ADDRESS_KBLOCKS, 32'h56AA, "KBLOCKS byte 0");
    expect_write(ADDRESS_KBLOCKS, 32'hBBBB_BBBB, 4'h2, RESPONSE_OKAY, "KBLOCKS byte 1");
    expect_read(ADDRESS_KBLOCKS, 32'hBBAA, "KBLOCKS byte 1");
    expect_write(ADDRESS_KBLOCKS, 32'hCCCC_CCCC, 4'hC, RESPONSE_OKAY, "KBLOCKS bytes 2 and 3");
    expect_read(ADDRESS_KBLOCKS, 32'hBBAA, "KBLOCKS upper bytes");
    expect_write(ADDRESS_KBLOCKS, 32'h0000_0000, 4'h0, RESPONSE_OKAY, "KBLOCKS no strobe");
    expect_read(ADDRESS_KBLOCKS, 32'hBBAA, "KBLOCKS no strobe");
    expect_write(ADDRESS_RESULTS + 12'h2, 32'h0000_0321, 4'hF, RESPONSE_OKAY, "RESULTS at offset 2");
    expect_read(ADDRESS_RESULTS + 12'h1, 32'h0321, "RESULTS at offset 1");
    expect_write(ADDRESS_RESULTS, 32'h00FF_FFFF, 4'h6, RESPONSE_OKAY, "RESULTS bytes 1 and 2");
    expect_read(ADDRESS_RESULTS, 32'hFF21, "RESULTS bytes 1 and 2");
    expect_write(ADDRESS_FORMAT, 32'h0000_0002, 4'h2, RESPONSE_OKAY, "FORMAT byte 1 only");
    expect_read(ADDRESS_FORMAT, 32'd7, "FORMAT byte 1 only");
    check_registers("after strobes");

    // Unmapped offsets read zero and ignore writes
    expect_read(12'h01C, 32'd0, "offset 0x01C");
    expect_read(12'h030, 32'd0, "offset 0x030");
    expect_read(12'h400, 32'd0, "offset 0x400");
    expect_read(12'hFFC, 32'd0, "offset 0xFFC");
    expect_write(12'h030, 32'hFFFF_FFFF, 4'hF, RESPONSE_OKAY, "offset 0x030");
    expect_write(12'hFFC, 32'hFFFF_FFFF, 4'hF, RESPONSE_OKAY, "offset 0xFFC");
    expect_write(12'h80C, 32'hFFFF_FFFF, 4'hF, RESPONSE_OKAY, "offset 0x80C");
    check_registers("after unmapped writes");

    // W before AW and AW before W, with slow BREADY and RREADY
    write_tag = submit_write(ADDRESS_KBLOCKS, 32'd3, 4'hF, 0, 6);
    wait_write(write_tag, response);
    model_write(ADDRESS_KBLOCKS, 32'd3, 4'hF);
    write_tag = submit_write(ADDRESS_RESULTS, 32'd2, 4'hF, 0, -4);
    wait_write(write_tag, response);
    model_write(ADDRESS_RESULTS, 32'd2, 4'hF);
    bready_percent = 20;
    rready_percent = 20;
    expect_write(ADDRESS_FORMAT, 32'd4, 4'hF, RESPONSE_OKAY, "FORMAT, slow BREADY");
    check_registers("slow BREADY and RREADY");
    expect_read(ADDRESS_ID, ID_VALUE, "ID, slow RREADY");
    bready_percent = 100;
    rready_percent = 100;

    // A read and a write of one register taken at one edge
    write_tag = submit_write(ADDRESS_KBLOCKS, 32'd9, 4'hF, 0, 0);
    read_tag  = submit_read(ADDRESS_KBLOCKS, 0);
    wait_write(write_tag, response);
    wait_read(read_tag, value, response);
    if (read_handshake[read_tag] == write_handshake[write_tag] && value !== 32'd3) begin
      fail($sformatf("read taken with a write of KBLOCKS gave %0d, expected the old value 3", value));
    end
    if (read_handshake[read_tag] > write_handshake[write_tag] + 2 && value !== 32'd9) begin
      fail($sformatf("read of KBLOCKS after its write gave %0d", value));
    end
    model_write(ADDRESS_KBLOCKS, 32'd9, 4'hF);
    check_registers("after a read and a write together");

    // CTRL writes that are no START
    expect_write(ADDRESS_CTRL, 32'h1, 4'hE, RESPONSE_OKAY, "CTRL without byte 0");
    expect_write(ADDRESS_CTRL, 32'hFFFF_FFFE, 4'hF, RESPONSE_OKAY, "CTRL with bit 0 clear");
    check_no_run(60, "CTRL writes without START");

    // Refused commands change nothing but the sticky bit
    program_run(FORMAT_E4M3, 0, 2);
    refused_start("KBLOCKS zero");
    expect_write(ADDRESS_STATUS, 32'h0, 4'hF, RESPONSE_OKAY, "STATUS write of zero");
    read_status(status);
    if (status[STATUS_REFUSED] !== 1'b1) begin
      fail("refused bit cleared by a write of zero");
    end
    expect_write(ADDRESS_STATUS, 32'h4, 4'hE, RESPONSE_OKAY, "STATUS write without byte 0");
    read_status(status);
    if (status[STATUS_REFUSED] !== 1'b1) begin
      fail("refused bit cleared by a write without strobe");
    end
    expect_write(ADDRESS_STATUS, 32'h4, 4'h1, RESPONSE_OKAY, "STATUS write one to clear");
    expect_read(ADDRESS_STATUS, 32'd0, "STATUS after clear");
    program_run(FORMAT_E4M3, 2, 0);
    refused_start("RESULTS zero");
    expect_write(ADDRESS_STATUS, 32'h4, 4'hF, RESPONSE_OKAY, "clear");
    for (int format = 5; format < 8; format++) begin
      program_run(format, 2, 2);
      refused_start($sformatf("format %0d", format));
      expect_write(ADDRESS_STATUS, 32'h4, 4'hF, RESPONSE_OKAY, "clear");
    end
    check_no_run(100, "after refused commands");

    // START while busy: refused, and the run goes on with its own command
    base = next_serial;
    start_run(FORMAT_E4M3, 2, 3);
    prepare_run(FORMAT_E4M3, 2, 3, PROFILE_NORMAL);
    program_run(FORMAT_E2M1, 5, 1);
    refused_start("START while busy");
    read_status(status);
    if (status[STATUS_BUSY] !== 1'b1) begin
      fail("STATUS not busy during a run");
    end
    release_beats(context_beats);
    finish_run("run after a refused START");
    expect_write(ADDRESS_STATUS, 32'h4, 4'hF, RESPONSE_OKAY, "clear");

    // START, then a STATUS read and a second START one, two and three axi_clk cycles later
    for (int delay = 1; delay <= 3; delay++) begin
      program_run(FORMAT_E2M1, 1, 1);
      prepare_run(FORMAT_E2M1, 1, 1, PROFILE_NORMAL);
      start_tag = submit_write(ADDRESS_CTRL, 32'h1, 4'hF, 0, 0);
      while (!write_handshake.exists(start_tag)) begin
        step();
      end
      read_tag   = submit_read(ADDRESS_STATUS, write_handshake[start_tag] + 2 * (delay - 1));
      second_tag = submit_write(ADDRESS_CTRL, 32'h1, 4'hF, write_handshake[start_tag] + 2 * (delay - 1), 0);
      wait_write(start_tag, response);
      if (response != RESPONSE_OKAY) begin
        fail($sformatf("START before a close second START answered %0d", response));
      end
      wait_read(read_tag, value, response);
      if (value[STATUS_BUSY] !== 1'b1) begin
        fail($sformatf("STATUS read %0d axi_clk cycles after START shows idle", delay));
      end
      wait_write(second_tag, response);
      if (response != RESPONSE_SLVERR) begin
        fail($sformatf("second START %0d axi_clk cycles after the first answered %0d", delay, response));
      end
      model_refused = 1'b1;
      read_status(status);
      if (status !== with_held(32'h5)) begin
        fail($sformatf("STATUS 0x%h after a refused second START, expected busy and refused", status));
      end
      release_beats(context_beats);
      finish_run("run with a close second START");
      expect_write(ADDRESS_STATUS, 32'h4, 4'hF, RESPONSE_OKAY, "clear");
      check_no_run(60, "after a close second START");
    end

    // 64-bit counters: low word first; the high word is the latched one
    base = next_serial;
    start_run(FORMAT_E4M3, 8, 2);
    load_run(FORMAT_E4M3, 8, 2, PROFILE_NORMAL);
    step(20);
    read_counter(ADDRESS_BUSY_LOW, busy);
    read_counter(ADDRESS_BUSY_LOW, busy_again);
    if (busy_again <= busy) begin
      fail("BUSY_CYCLES does not count during a run");
    end
    finish_run("counter run");
    read_counters(busy, stall);
    if (busy[63:32] != 0 || stall[63:32] != 0 || stall > busy || busy == 0) begin
      fail($sformatf("counters read %0d busy and %0d stalled", busy, stall));
    end
    expect_read(ADDRESS_BUSY_HIGH, busy[63:32], "BUSY_CYCLES high word read again");
    expect_read(ADDRESS_STALL_HIGH, stall[63:32], "STALL_CYCLES high word read again");
    check_done("registers DONE");
  endtask

  // ==========================================================================
  // Test: core reset
  // ==========================================================================

  // After a reset: nothing starts, then a short run checks the array
  task automatic recover_after_core_reset(input string what);
    if (done_expected != 0) begin
      fail("bench: DONE model not cleared");
    end
    check_done($sformatf("%s: DONE", what));
    check_no_run(100, what);
    res_ready_percent = 100;
    context_exact     = 1'b1;
    stream_defaults();
    simple_run(FORMAT_E2M1, 2, 2, PROFILE_NORMAL, $sformatf("%s: run after", what));
  endtask

  task automatic test_core_reset();
    logic [31:0] status;
    int          response;
    int          tag;
    int          kinds [6];
    int          streams_list [6];

    stream_defaults();
    res_ready_percent = 100;

    // After odd and even numbers of STARTs
    for (int starts = 1; starts <= 2; starts++) begin
      for (int n = 0; n < starts; n++) begin
        simple_run(FORMAT_E2M1, 1, 1, PROFILE_NORMAL, "run before a reset");
      end
      core_reset(CORE_RESET_CYCLES);
      expect_read(ADDRESS_BUSY_LOW, 32'd0, "BUSY_CYCLES after rst_n");
      recover_after_core_reset($sformatf("rst_n after %0d STARTs", starts));
    end

    // With a run waiting for operands
    start_run(FORMAT_E4M3, 2, 2);
    prepare_run(FORMAT_E4M3, 2, 2, PROFILE_NORMAL);
    release_beats(1);
    step(30);
    core_reset(CORE_RESET_CYCLES);
    recover_after_core_reset("rst_n with a run waiting");

    // START during the core reset is refused
    core_reset_left = 40;
    step(6);
    read_status(status);
    if (status[STATUS_IN_RESET] !== 1'b1) begin
      fail("STATUS does not show the core in reset");
    end
    program_run(FORMAT_E2M1, 1, 1);
    issue_start(response);
    if (response != RESPONSE_SLVERR) begin
      fail($sformatf("START during core reset answered %0d", response));
    end
    if (core_reset_left == 0) begin
      fail("bench: core reset ended before the START");
    end
    wait_resets_released();
    step(8);
    read_status(status);
    if (status !== with_held(32'h4)) begin
      fail($sformatf("STATUS 0x%h after a START refused in reset", status));
    end
    expect_write(ADDRESS_STATUS, 32'h4, 4'hF, RESPONSE_OKAY, "clear");
    recover_after_core_reset("START during rst_n");

    // In mid-traffic at each phase of an operand transfer
    kinds        = '{TRIGGER_STREAM_HANDSHAKE, TRIGGER_STREAM_HANDSHAKE, TRIGGER_STREAM_WAITING,
                     TRIGGER_STREAM_IDLE, TRIGGER_STREAM_HANDSHAKE, TRIGGER_STREAM_HANDSHAKE};
    streams_list = '{0, 5, 2, 7, 3, 6};
    foreach (kinds[n]) begin
      stream_defaults();
      set_gaps(10, 40);
      start_run(FORMAT_E4M3, 3, 3);
      load_run(FORMAT_E4M3, 3, 3, PROFILE_NORMAL);
      trigger_stream = streams_list[n];
      trigger_beat   = 3 + n;
      if (kinds[n] == TRIGGER_STREAM_WAITING) begin
        // Another stream withheld, so that this one fills its FIFO
        stream_stopped[(streams_list[n] + 1) % STREAMS] = 1'b1;
        trigger_beat = 0;
      end
      arm_trigger(kinds[n], CORE_RESET_CYCLES, 0);
      wait_trigger(4000, $sformatf("operand phase %0d", n));
      recover_after_core_reset($sformatf("rst_n at operand phase %0d", n));
    end

    // At each phase of a result transfer, and after row 1 of a drain
    for (int n = 0; n < 6; n++) begin
      stream_defaults();
      res_ready_percent = (n < 3) ? 100 : ((n == 3) ? 10 : 50);
      start_run(FORMAT_E4M3, 2, 4);
      load_run(FORMAT_E4M3, 2, 4, PROFILE_NORMAL);
      case (n)
        0, 1, 2: begin
          trigger_row = n;
          arm_trigger(TRIGGER_RESULT_HANDSHAKE, CORE_RESET_CYCLES, 0);
        end
        3: begin
          trigger_row = 3;
          arm_trigger(TRIGGER_RESULT_WAITING, CORE_RESET_CYCLES, 0);
        end
        4: begin
          trigger_row = 1;
          arm_trigger(TRIGGER_RESULT_ACCEPTED, CORE_RESET_CYCLES, 0);
        end
        default: begin
          trigger_row = 3;
          arm_trigger(TRIGGER_RESULT_HANDSHAKE, CORE_RESET_CYCLES, 0);
        end
      endcase
      wait_trigger(4000, $sformatf("result phase %0d", n));
      recover_after_core_reset($sformatf("rst_n at result phase %0d", n));
    end

    // Unequal FIFO occupancies, no run
    stream_defaults();
    prepare_run(FORMAT_E4M3, 2, 2, PROFILE_NORMAL);
    for (int s = 0; s < STREAMS; s++) begin
      for (int n = 0; n < (s * 3) % 5; n++) begin
        stream_queue[s].push_back(run_beats[s][n]);
      end
    end
    step(20);
    core_reset(CORE_RESET_CYCLES);
    recover_after_core_reset("rst_n with unequal FIFOs");

    // Unequal FIFO occupancies in a run, one stream withheld
    stream_defaults();
    stream_stopped[2] = 1'b1;
    stream_gap[5]     = 50;
    start_run(FORMAT_E4M3, 4, 2);
    load_run(FORMAT_E4M3, 4, 2, PROFILE_NORMAL);
    step(25);
    core_reset(CORE_RESET_CYCLES);
    recover_after_core_reset("rst_n in a run with unequal FIFOs");

    // Every port in the first cycle after the reset ends
    stream_defaults();
    core_reset_left = CORE_RESET_CYCLES;
    step(2);
    prepare_run(FORMAT_E4M3, 2, 2, PROFILE_NORMAL);
    release_beats(context_beats);
    while (core_reset_left > 0) begin
      step();
    end
    tag = submit_read(ADDRESS_STATUS, cycle + 1);
    void'(submit_write(ADDRESS_KBLOCKS, 32'd2, 4'hF, cycle + 1, 0));
    step();
    if (rst_n !== 1'b1 || stream_presenting[0] !== 1'b1 || res_ready !== 1'b1) begin
      fail("bench: ports not driven in the first cycle after rst_n");
    end
    program_run(FORMAT_E4M3, 2, 2);
    issue_start(response);
    while (response == RESPONSE_SLVERR) begin
      expect_write(ADDRESS_STATUS, 32'h4, 4'hF, RESPONSE_OKAY, "clear");
      issue_start(response);
    end
    if (response != RESPONSE_OKAY) begin
      fail("START after rst_n failed");
    end
    context_exact = 1'b0;
    finish_run("operands from the first cycle after rst_n");
    check_done("core reset DONE");
  endtask

  // ==========================================================================
  // Test: AXI reset
  // ==========================================================================

  task automatic test_axi_reset();
    logic [31:0] status;
    logic [31:0] value;
    int          response;
    int          tag;
    int          read_tag;
    int          done_before;
    longint      busy_before;
    longint      stall_before;
    longint      busy_after;
    longint      stall_after;

    stream_defaults();
    res_ready_percent = 100;

    // After odd and even numbers of STARTs
    for (int starts = 1; starts <= 2; starts++) begin
      for (int n = 0; n < starts; n++) begin
        simple_run(FORMAT_E2M1, 1, 1, PROFILE_NORMAL, "run before an AXI reset");
      end
      read_counters(busy_before, stall_before);
      axi_reset(AXI_RESET_CYCLES);
      check_registers("after axi_rst_n");
      read_counters(busy_after, stall_after);
      if (busy_after != busy_before || stall_after != stall_before) begin
        fail("axi_rst_n changed the cycle counters");
      end
      check_done("DONE after axi_rst_n");
      check_no_run(100, $sformatf("axi_rst_n after %0d STARTs", starts));
    end

    // In mid-run: the run finishes, DONE counts on, registers and sticky clear
    program_run(FORMAT_E4M3, 0, 1);
    refused_start("sticky before the AXI reset");
    done_before = done_expected;
    set_gaps(0, 30);
    start_run(FORMAT_E4M3, 4, 6);
    load_run(FORMAT_E4M3, 4, 6, PROFILE_NORMAL);
    step(30);
    axi_reset(AXI_RESET_CYCLES);
    read_status(status);
    if (status[STATUS_BUSY] !== 1'b1 || status[STATUS_REFUSED] !== 1'b0) begin
      fail($sformatf("STATUS 0x%h after axi_rst_n in a run, expected busy only", status));
    end
    check_registers("after axi_rst_n in a run");
    finish_run("run across axi_rst_n");
    expect_read(ADDRESS_DONE, done_before + 6, "DONE across axi_rst_n");
    stream_defaults();

    // A run waiting for operands goes on across the AXI reset
    start_run(FORMAT_E2M1, 3, 2);
    prepare_run(FORMAT_E2M1, 3, 2, PROFILE_NORMAL);
    step(20);
    axi_reset(AXI_RESET_CYCLES);
    release_beats(context_beats);
    finish_run("waiting run across axi_rst_n");

    // At each phase of an AXI transfer
    for (int n = 0; n < 5; n++) begin
      program_run(FORMAT_E2M1, 1, 1);
      bready_percent = (n == 2) ? 0 : 100;
      rready_percent = (n == 4) ? 0 : 100;
      case (n)
        0: arm_trigger(TRIGGER_AW_WAITING, 0, AXI_RESET_CYCLES);
        1: arm_trigger(TRIGGER_AW_HANDSHAKE, 0, AXI_RESET_CYCLES);
        2: arm_trigger(TRIGGER_B_WAITING, 0, AXI_RESET_CYCLES);
        3: arm_trigger(TRIGGER_AR_HANDSHAKE, 0, AXI_RESET_CYCLES);
        default: arm_trigger(TRIGGER_R_WAITING, 0, AXI_RESET_CYCLES);
      endcase
      if (n < 3) begin
        tag = submit_write(ADDRESS_CTRL, 32'h1, 4'hF, 0, 0);
      end else begin
        read_tag = submit_read(ADDRESS_ID, 0);
      end
      wait_fired(2000, $sformatf("AXI phase %0d", n));
      bready_percent = 100;
      rready_percent = 100;

      // An access in the first axi_clk cycle after the reset, queued during it
      tag      = submit_write(ADDRESS_KBLOCKS, 32'd3, 4'hF, 0, 0);
      read_tag = submit_read(ADDRESS_STATUS, 0);
      wait_resets_released();
      wait_write(tag, response);
      if (response != RESPONSE_OKAY) begin
        fail("write in the first cycle after axi_rst_n failed");
      end
      model_write(ADDRESS_KBLOCKS, 32'd3, 4'hF);
      wait_read(read_tag, value, response);
      if (response != RESPONSE_OKAY) begin
        fail("read in the first cycle after axi_rst_n failed");
      end
      check_registers($sformatf("after axi_rst_n at phase %0d", n));
      if (n == 1) begin
        // START handshaken at an edge that samples axi_rst_n low is no transfer
        check_no_run(100, "START at the axi_rst_n edge");
      end else if (n == 2) begin
        // START taken before the reset: its run goes on
        read_status(status);
        if (status[STATUS_BUSY] !== 1'b1) begin
          fail("run started before axi_rst_n did not go on");
        end
        load_run(FORMAT_E2M1, 1, 1, PROFILE_NORMAL);
        finish_run("run started before axi_rst_n");
      end else begin
        check_no_run(60, $sformatf("axi_rst_n at phase %0d", n));
      end
    end

    // AXI reset with operand traffic and back-pressure
    set_gaps(0, 40);
    res_ready_percent = 60;
    start_run(FORMAT_E5M2, 3, 5);
    load_run(FORMAT_E5M2, 3, 5, PROFILE_NORMAL);
    step(12);
    axi_reset(AXI_RESET_CYCLES);
    step(7);
    axi_reset(AXI_RESET_CYCLES);
    finish_run("run across two AXI resets");
    res_ready_percent = 100;
    stream_defaults();
    check_done("AXI reset DONE");
  endtask

  // ==========================================================================
  // Test: resets across the START crossing
  // ==========================================================================

  task automatic test_reset_crossing();
    logic [31:0] status;
    int          tag;
    int          response;
    int          start_cycle;
    bit          taken;

    stream_defaults();
    res_ready_percent = 100;

    for (int mode = 0; mode < 3; mode++) begin
      for (int offset = 0; offset < 14; offset++) begin
        program_run(FORMAT_E2M1, 2, 1);
        prepare_run(FORMAT_E2M1, 2, 1, PROFILE_NORMAL);
        while (axi_clk != 1'b0) begin
          step();
        end
        start_cycle = cycle + 1;
        tag = submit_write(ADDRESS_CTRL, 32'h1, 4'hF, start_cycle, 0);
        trigger_cycle = start_cycle + offset;
        case (mode)
          0:       arm_trigger(TRIGGER_CYCLE, CORE_RESET_CYCLES, 0);
          1:       arm_trigger(TRIGGER_CYCLE, 0, AXI_RESET_CYCLES);
          default: arm_trigger(TRIGGER_CYCLE, CORE_RESET_CYCLES, AXI_RESET_CYCLES);
        endcase
        wait_trigger(2000, $sformatf("START crossing %0d offset %0d", mode, offset));
        while (!write_response.exists(tag)) begin
          step();
        end
        if (write_response[tag] == RESPONSE_SLVERR) begin
          expect_write(ADDRESS_STATUS, 32'h4, 4'hF, RESPONSE_OKAY, "clear");
        end
        step(4);
        read_status(status);
        if (mode == 1) begin
          // AXI reset alone: the run either went to the core before the reset or never started
          taken = (status[STATUS_BUSY] === 1'b1);
          if (write_response[tag] == RESPONSE_OKAY && !taken) begin
            fail($sformatf("START answered OKAY before axi_rst_n but no run (offset %0d)", offset));
          end
          if (taken) begin
            release_beats(context_beats);
            finish_run($sformatf("run across axi_rst_n at offset %0d", offset));
          end else begin
            check_no_run(60, $sformatf("axi_rst_n at START offset %0d", offset));
            for (int s = 0; s < STREAMS; s++) begin
              run_beats[s].delete();
            end
            expected_queue.delete();
            expected_serial.delete();
            context_valid = 1'b0;
          end
        end else begin
          if (status[STATUS_BUSY] !== 1'b0) begin
            fail($sformatf("STATUS busy after rst_n at START offset %0d (mode %0d)", offset, mode));
          end
          check_no_run(60, $sformatf("rst_n at START offset %0d (mode %0d)", offset, mode));
        end

        // Startable afterwards
        simple_run(FORMAT_E2M1, 1, 1, PROFILE_NORMAL, $sformatf("run after START crossing %0d/%0d", mode, offset));
      end
    end

    // START at the last axi_clk edge up to the end of rst_n and at the first
    // one after it, with the end falling on either clk edge of an axi_clk cycle
    for (int phase = 0; phase < 2; phase++) begin
      start_at_reset_end(phase, 1'b0);
      start_at_reset_end(phase, 1'b1);
    end
    check_done("crossing DONE");
  endtask

  // r is the first clk edge that samples rst_n high. A START taken at an
  // axi_clk edge up to r is refused, and one at the first axi_clk edge
  // after r starts its run.
  task automatic start_at_reset_end(input int phase, input bit after_end);
    int          reset_end;
    int          take_edge;
    int          tag;
    int          response;
    logic [31:0] status;

    program_run(FORMAT_E4M3, 2, 2);
    while ((axi_clk == 1'b1) != (phase == 1)) begin
      step();
    end

    // rst_n is driven low from the next tick for the minimum length
    core_reset_left = CORE_RESET_CYCLES;
    reset_end       = cycle + CORE_RESET_CYCLES + 2;
    take_edge       = (after_end ? reset_end + 1 : reset_end - 1) + phase;
    if (((take_edge - cycle) % 2 == 0) != (axi_clk == 1'b1)) begin
      fail("bench: START edge is not an axi_clk edge");
    end
    step(2);
    if (after_end) begin
      prepare_run(FORMAT_E4M3, 2, 2, PROFILE_NORMAL);
      release_beats(context_beats);
    end
    // Offered two axi_clk edges ahead: the slave raises its readies at the
    // first edge that sees the request, and the next edge takes it
    tag = submit_write(ADDRESS_CTRL, 32'h1, 4'hF, take_edge - 4, 0);
    wait_write(tag, response);
    if (write_handshake[tag] != take_edge) begin
      fail($sformatf("bench: START taken at edge %0d, intended %0d (rst_n high from edge %0d)",
                     write_handshake[tag], take_edge, reset_end));
    end
    note($sformatf("START at edge %0d, rst_n sampled high from edge %0d: response %0d", take_edge, reset_end,
                   response));

    if (!after_end) begin
      if (response != RESPONSE_SLVERR) begin
        fail($sformatf("START at edge %0d, before the core reset ended at edge %0d, answered %0d",
                       take_edge, reset_end, response));
      end
      model_refused = 1'b1;
      read_status(status);
      if (status !== with_held(32'h4)) begin
        fail($sformatf("STATUS 0x%h after a START refused at the end of rst_n", status));
      end
      expect_write(ADDRESS_STATUS, 32'h4, 4'hF, RESPONSE_OKAY, "clear");
      check_no_run(60, "START refused at the end of rst_n");
      return;
    end

    if (response != RESPONSE_OKAY) begin
      fail($sformatf("START at edge %0d, the first axi_clk edge after rst_n ended at edge %0d, answered %0d",
                     take_edge, reset_end, response));
    end
    context_exact = 1'b0;
    finish_run($sformatf("START %0d clk cycles after rst_n", take_edge - reset_end));
  endtask

  // ==========================================================================
  // Test: random start state, resets together at their minimum length
  // ==========================================================================

  task automatic test_random_start();
    int response;

    stream_defaults();
    res_ready_percent = 100;
    check_registers("random start");
    expect_read(ADDRESS_STATUS, 32'd0, "STATUS from a random start");
    expect_read(ADDRESS_DONE, 32'd0, "DONE from a random start");
    timed_run(FORMAT_E4M3, 4, 3, "FP8 from a random start");
    timed_run(FORMAT_E2M1, 5, 3, "FP4 from a random start");

    // Both resets together in mid-traffic
    set_gaps(0, 30);
    start_run(FORMAT_E4M3, 3, 4);
    load_run(FORMAT_E4M3, 3, 4, PROFILE_NORMAL);
    step(23);
    while (axi_clk != 1'b0) begin
      step();
    end
    trigger_cycle = cycle + 1;
    arm_trigger(TRIGGER_CYCLE, CORE_RESET_CYCLES, AXI_RESET_CYCLES);
    wait_fired(100, "both resets");
    step(2);

    // Every port in the first cycle after both resets end
    stream_defaults();
    prepare_run(FORMAT_E2M1, 4, 2, PROFILE_NORMAL);
    release_beats(context_beats);
    void'(submit_read(ADDRESS_STATUS, 0));
    void'(submit_write(ADDRESS_KBLOCKS, 32'd4, 4'hF, 0, 0));
    wait_resets_released();
    model_write(ADDRESS_KBLOCKS, 32'd4, 4'hF);
    step(2);
    expect_write(ADDRESS_FORMAT, FORMAT_E2M1, 4'hF, RESPONSE_OKAY, "FORMAT after both resets");
    expect_write(ADDRESS_RESULTS, 32'd2, 4'hF, RESPONSE_OKAY, "RESULTS after both resets");
    check_registers("after both resets");
    issue_start(response);
    while (response == RESPONSE_SLVERR) begin
      expect_write(ADDRESS_STATUS, 32'h4, 4'hF, RESPONSE_OKAY, "clear");
      issue_start(response);
    end
    context_exact = 1'b0;
    finish_run("operands from the first cycle after both resets");
    check_done("after both resets");

    core_reset(CORE_RESET_CYCLES);
    recover_after_core_reset("core reset after both resets");

    stream_defaults();
    timed_run(FORMAT_E5M2, 3, 3, "E5M2 after both resets");
    set_gaps(0, 50);
    res_ready_percent = 50;
    context_exact     = 1'b0;
    simple_run(FORMAT_E2M3, 2, 4, PROFILE_SPECIAL, "E2M3 after both resets");
    res_ready_percent = 100;
    check_done("random start DONE");
  endtask

  // ==========================================================================
  // Test: random mix of runs
  // ==========================================================================

  task automatic test_mixed();
    int     format;
    int     kblocks;
    int     results;
    bit     timed;
    longint busy_before;
    longint stall_before;

    for (int n = 0; n < 10; n++) begin
      format  = random_range(0, 4);
      kblocks = random_range(1, 9);
      results = random_range(1, 4);
      timed   = random_chance(40) && kblocks * beats_per_block(format) >= 4;
      stream_defaults();
      set_gaps(0, random_chance(50) ? 10 : 50);
      res_ready_percent = timed ? 100 : timing_range(40, 100);
      context_exact     = timed;
      read_counters(busy_before, stall_before);
      simple_run(format, kblocks, results, random_chance(50) ? PROFILE_SPECIAL : PROFILE_NORMAL,
                 $sformatf("mixed run %0d", n));
      if (timed) begin
        check_stall_count(busy_before, stall_before, advancing_cycles, $sformatf("mixed run %0d", n));
      end
    end
    check_done("mixed DONE");
  endtask

  // ==========================================================================
  // Test: result-held bit of STATUS
  // ==========================================================================

  localparam logic [31:0] HELD_CLEAR = 32'h0000_0008;

  task automatic expect_held(input bit expected, input string what);
    logic [31:0] status;

    read_status(status);
    if (status[STATUS_HELD] !== expected) begin
      fail($sformatf("%s: STATUS 0x%08h, result held expected %0d", what, status, expected));
    end
  endtask

  task automatic expect_status(input logic [31:0] expected, input string what);
    logic [31:0] status;

    read_status(status);
    if (status !== expected) begin
      fail($sformatf("%s: STATUS 0x%08h, expected 0x%08h", what, status, expected));
    end
  endtask

  task automatic expect_taken(input int actual, input int planned, input string what);
    if (actual != planned) begin
      fail($sformatf("bench: %s taken at edge %0d, planned for edge %0d", what, actual, planned));
    end
  endtask

  // A read submitted earlier for a planned edge, judged once it completes
  task automatic expect_read_at(input int tag, input int planned, input logic [31:0] expected, input string what);
    logic [31:0] value;
    int          response;

    wait_read(tag, value, response);
    if (response != RESPONSE_OKAY) begin
      fail($sformatf("%s: read answered %0d", what, response));
    end
    expect_taken(read_handshake[tag], planned, what);
    if (value !== expected) begin
      fail($sformatf("%s: read taken at edge %0d gave 0x%08h, expected 0x%08h", what, planned, value, expected));
    end
  endtask

  // First axi_clk edge that can take a request submitted now: the master
  // presents it at its next axi_clk tick, and the slave's ready follows one
  // axi_clk cycle later
  function automatic int first_take_edge();
    return cycle + ((axi_clk == 1'b1) ? 2 : 1) + 4;
  endfunction

  // FP4 results of one block leave back to back, so res_valid stays high
  // while the run drains
  task automatic start_result_flow(input int results, input int ready_percent, input string what);
    int waited;

    stream_defaults();
    res_ready_percent = ready_percent;
    context_exact     = 1'b0;
    start_run(FORMAT_E2M1, 1, results);
    load_run(FORMAT_E2M1, 1, results, PROFILE_NORMAL);
    waited = 0;
    while (valid_streak < 8) begin
      step();
      waited++;
      if (waited > 2000) begin
        fail($sformatf("%s: results never flowed", what));
      end
    end
  endtask

  // A short run whose first result waits at the port for a few cycles
  task automatic held_run(input string what);
    int base;
    int waited;

    base = next_serial;
    stream_defaults();
    context_exact     = 1'b0;
    res_ready_percent = 0;
    start_run(FORMAT_E2M1, 1, 2);
    load_run(FORMAT_E2M1, 1, 2, PROFILE_NORMAL);
    waited = 0;
    while (!observed_row0.exists(base)) begin
      step();
      waited++;
      if (waited > 2000) begin
        fail($sformatf("%s: first result never came", what));
      end
    end
    step(3);
    res_ready_percent = 100;
    finish_run(what);
  endtask

  // One held beat at T + offset clk cycles around the axi_clk edge T that
  // takes a clear, and a STATUS read taken at T + read_offset
  task automatic clear_timing_case(input int offset, input int read_offset);
    int          period_ps;
    int          take_edge;
    int          hold_edge;
    int          write_tag;
    int          read_tag;
    int          response;
    logic [31:0] value;
    bit          first_expected;
    bit          later_expected;
    string       what;

    period_ps = int'(period_ns * 1000.0);
    what      = $sformatf("held beat at T %s %0d ps, read at T + %0d ps", (offset < 0) ? "-" : "+",
                          ((offset < 0) ? -offset : offset) * period_ps, read_offset * period_ps);
    expect_write(ADDRESS_STATUS, HELD_CLEAR, 4'h1, RESPONSE_OKAY, {what, ", clear before"});
    start_result_flow(24, 100, what);
    expect_held(1'b0, {what, ", before the case"});

    take_edge               = first_take_edge() + 2;
    hold_edge               = take_edge + offset;
    ready_low_at[hold_edge] = 1'b1;
    write_tag = submit_write(ADDRESS_STATUS, HELD_CLEAR, 4'h1, take_edge - 4, 0);
    read_tag  = submit_read(ADDRESS_STATUS, take_edge + read_offset - 4);
    wait_write(write_tag, response);
    if (response != RESPONSE_OKAY) begin
      fail($sformatf("%s: clear answered %0d", what, response));
    end
    wait_read(read_tag, value, response);
    if (response != RESPONSE_OKAY) begin
      fail($sformatf("%s: read answered %0d", what, response));
    end
    expect_taken(write_handshake[write_tag], take_edge, {what, ", clear"});
    expect_taken(read_handshake[read_tag], take_edge + read_offset, {what, ", STATUS read"});
    while (cycle < take_edge + 4) begin
      step();
    end
    for (int edge_number = take_edge - 3; edge_number <= take_edge + 4; edge_number++) begin
      if (held_event_at.exists(edge_number) != (edge_number == hold_edge)) begin
        fail($sformatf("bench: %s, held beat at edge %0d is %0d, planned at edge %0d only", what, edge_number,
                       held_event_at.exists(edge_number), hold_edge));
      end
    end

    // A read taken at T sees the bit from before T, and one at T + 2 clk
    // cycles the bit after the clear, which keeps a beat held from T + 1 on
    first_expected = (read_offset == 0) ? (offset == -1) : (offset == 1);
    later_expected = (offset >= 1);
    if (value[STATUS_HELD] !== first_expected) begin
      fail($sformatf("%s: STATUS 0x%08h, result held expected %0d", what, value, first_expected));
    end
    expect_held(later_expected, {what, ", next read"});
    step(20);
    expect_held(later_expected, {what, ", kept until a later clear"});
    ready_low_at.delete();
    finish_run(what);
  endtask

  task automatic test_result_held();
    logic [11:0] addresses [7];
    logic [31:0] values    [7];
    logic [3:0]  strobes   [7];
    int          take_edge;
    int          edge_zero;
    int          reset_end;
    int          inside_edge;
    int          after_edge;
    int          inside_tag;
    int          status_tag;
    int          id_tag;
    int          tag;
    int          response;

    stream_defaults();
    res_ready_percent = 100;

    // From a random start, after both resets at their minimum length
    expect_read(ADDRESS_ID, ID_VALUE, "ID from a random start");
    expect_status(32'd0, "STATUS from a random start");

    // No held beat, no bit
    simple_run(FORMAT_E4M3, 2, 3, PROFILE_NORMAL, "res_ready high");
    expect_held(1'b0, "after a run with res_ready high");

    // Held beats set the bit, which stays set after the results drain
    stream_defaults();
    context_exact     = 1'b0;
    res_ready_percent = 0;
    start_run(FORMAT_E4M3, 2, 3);
    load_run(FORMAT_E4M3, 2, 3, PROFILE_NORMAL);
    while (!row_presented) begin
      step();
    end
    step(4);
    expect_held(1'b1, "while res_ready is held low");
    res_ready_percent = 100;
    finish_run("held results");
    expect_held(1'b1, "after the held results drained");

    // Writes that must leave it set
    addresses = '{ADDRESS_STATUS, ADDRESS_STATUS, ADDRESS_STATUS, ADDRESS_STATUS, ADDRESS_CTRL, ADDRESS_DONE, 12'h01C};
    values    = '{32'h0000_0000, 32'hFFFF_FFF7, HELD_CLEAR, 32'hFFFF_FFFF, HELD_CLEAR, HELD_CLEAR, HELD_CLEAR};
    strobes   = '{4'hF, 4'hF, 4'hE, 4'h0, 4'h1, 4'h1, 4'h1};
    foreach (addresses[n]) begin
      expect_write(addresses[n], values[n], strobes[n], RESPONSE_OKAY, "write that is no clear");
      expect_held(1'b1, $sformatf("after 0x%08h to 0x%03h with strobes %b", values[n], addresses[n], strobes[n]));
    end

    // The clear, at a byte address inside STATUS; a second one finds nothing
    expect_write(ADDRESS_STATUS + 12'h3, HELD_CLEAR, 4'h1, RESPONSE_OKAY, "clear");
    expect_status(32'd0, "after the clear");
    expect_write(ADDRESS_STATUS, HELD_CLEAR, 4'h1, RESPONSE_OKAY, "clear");
    expect_status(32'd0, "after a second clear");

    // Bits 2 and 3 clear apart
    held_run("held run beside a refused START");
    program_run(FORMAT_E4M3, 0, 1);
    refused_start("refused beside result held");
    expect_status(32'hC, "refused and result held");
    expect_write(ADDRESS_STATUS, HELD_CLEAR, 4'h1, RESPONSE_OKAY, "clear of bit 3");
    expect_status(32'h4, "after the clear of bit 3");
    held_run("held run after the clear of bit 3");
    expect_status(32'hC, "result held again");
    expect_write(ADDRESS_STATUS, 32'h4, 4'h1, RESPONSE_OKAY, "clear of bit 2");
    expect_status(32'h8, "after the clear of bit 2");
    program_run(FORMAT_E4M3, 0, 1);
    refused_start("second refused START");
    expect_write(ADDRESS_STATUS, 32'hC, 4'h1, RESPONSE_OKAY, "clear of both");
    expect_status(32'h0, "after the clear of both");

    // A held beat at each clk edge around the edge that takes the clear,
    // read with the clear and one axi_clk cycle after it
    for (int read_offset = 0; read_offset <= 2; read_offset += 2) begin
      for (int offset = -1; offset <= 2; offset++) begin
        clear_timing_case(offset, read_offset);
      end
    end

    // rst_n alone in mid-traffic at its minimum length, with a beat held at
    // e0; reads inside the reset and from the first axi_clk edge after it
    start_result_flow(40, 50, "rst_n in mid-traffic");
    ready_low_at[cycle + 2] = 1'b1;
    expect_held(1'b1, "held beats before rst_n");
    edge_zero               = cycle + 2;
    core_reset_left         = CORE_RESET_CYCLES;
    ready_low_at[edge_zero] = 1'b1;
    reset_end               = edge_zero + CORE_RESET_CYCLES;
    inside_edge             = first_take_edge();
    after_edge              = reset_end + ((reset_end % 2 == 1) ? 2 : 1);
    inside_tag = submit_read(ADDRESS_STATUS, inside_edge - 4);
    status_tag = submit_read(ADDRESS_STATUS, after_edge - 4);
    id_tag     = submit_read(ADDRESS_ID, after_edge - 4);
    step();
    if (res_valid !== 1'b1 || res_ready !== 1'b0) begin
      fail("bench: no result beat held at e0 of rst_n");
    end
    wait_resets_released();
    ready_low_at.delete();
    expect_read_at(inside_tag, inside_edge, 32'h2, "STATUS inside rst_n");
    expect_read_at(status_tag, after_edge, 32'h0, "STATUS in the first axi_clk cycle after rst_n");
    expect_read_at(id_tag, after_edge + 6, ID_VALUE, "ID after rst_n");
    held_run("held run after rst_n");
    expect_held(1'b1, "held beats after rst_n");

    // A clear taken during rst_n has nothing left to clear, and beats held
    // after the reset set the bit again
    core_reset_left = CORE_RESET_CYCLES;
    step();
    edge_zero   = cycle + 1;
    reset_end   = edge_zero + CORE_RESET_CYCLES;
    inside_edge = first_take_edge();
    after_edge  = reset_end + ((reset_end % 2 == 1) ? 2 : 1);
    tag        = submit_write(ADDRESS_STATUS, HELD_CLEAR, 4'h1, inside_edge - 4, 0);
    id_tag     = submit_read(ADDRESS_ID, after_edge - 4);
    status_tag = submit_read(ADDRESS_STATUS, after_edge - 4);
    wait_write(tag, response);
    expect_taken(write_handshake[tag], inside_edge, "clear inside rst_n");
    wait_resets_released();
    expect_read_at(id_tag, after_edge, ID_VALUE, "ID in the first axi_clk cycle after rst_n");
    expect_read_at(status_tag, after_edge + 6, 32'h0, "STATUS after rst_n");
    held_run("held run after a clear inside rst_n");
    expect_held(1'b1, "held beats after a clear inside rst_n");

    // axi_rst_n alone in mid-traffic leaves the bit set
    start_result_flow(40, 50, "axi_rst_n in mid-traffic");
    ready_low_at[cycle + 2] = 1'b1;
    while (axi_clk != 1'b0) begin
      step();
    end
    axi_reset_left = AXI_RESET_CYCLES;
    edge_zero      = cycle + 3;
    after_edge     = edge_zero + 2 * AXI_RESET_CYCLES + 2;
    status_tag     = submit_read(ADDRESS_STATUS, 0);
    id_tag         = submit_read(ADDRESS_ID, 0);
    wait_resets_released();
    ready_low_at.delete();
    expect_read_at(status_tag, after_edge, 32'h9, "STATUS in the first axi_clk cycle after axi_rst_n");
    expect_read_at(id_tag, after_edge + 6, ID_VALUE, "ID after axi_rst_n");
    res_ready_percent = 100;
    finish_run("run across axi_rst_n");
    expect_held(1'b1, "after the run across axi_rst_n");

    // A clear taken one axi_clk cycle before axi_rst_n still acts
    take_edge     = first_take_edge();
    tag           = submit_write(ADDRESS_STATUS, HELD_CLEAR, 4'h1, take_edge - 4, 0);
    trigger_cycle = take_edge;
    arm_trigger(TRIGGER_CYCLE, 0, AXI_RESET_CYCLES);
    wait_fired(100, "clear before axi_rst_n");
    id_tag     = submit_read(ADDRESS_ID, 0);
    status_tag = submit_read(ADDRESS_STATUS, 0);
    wait_write(tag, response);
    if (!write_handshake.exists(tag)) begin
      fail("bench: clear before axi_rst_n not taken");
    end
    expect_taken(write_handshake[tag], take_edge, "clear before axi_rst_n");
    after_edge = take_edge + 2 + 2 * AXI_RESET_CYCLES + 2;
    wait_resets_released();
    expect_read_at(id_tag, after_edge, ID_VALUE, "ID in the first axi_clk cycle after axi_rst_n");
    expect_read_at(status_tag, after_edge + 6, 32'h0, "STATUS after a clear and axi_rst_n");

    // axi_rst_n at the edge that would take a clear: no transfer, the bit stays
    held_run("held run before a lost clear");
    arm_trigger(TRIGGER_AW_HANDSHAKE, 0, AXI_RESET_CYCLES);
    tag = submit_write(ADDRESS_STATUS, HELD_CLEAR, 4'h1, 0, 0);
    wait_fired(100, "clear at axi_rst_n");
    wait_resets_released();
    wait_write(tag, response);
    if (response != RESPONSE_LOST || write_handshake.exists(tag)) begin
      fail("bench: clear at the axi_rst_n edge was taken");
    end
    expect_status(32'h8, "after a clear lost to axi_rst_n");

    // The same with the master's valid still high at e0, and then a START
    // and a read offered there: none is a transfer
    valid_at_reset = 1'b1;
    arm_trigger(TRIGGER_AW_HANDSHAKE, 0, AXI_RESET_CYCLES);
    tag = submit_write(ADDRESS_STATUS, HELD_CLEAR, 4'h1, 0, 0);
    wait_fired(100, "clear at axi_rst_n, valid high");
    wait_resets_released();
    wait_write(tag, response);
    expect_status(32'h8, "after a clear offered at e0 of axi_rst_n");
    program_run(FORMAT_E2M1, 1, 1);
    arm_trigger(TRIGGER_AW_HANDSHAKE, 0, AXI_RESET_CYCLES);
    tag = submit_write(ADDRESS_CTRL, 32'h1, 4'hF, 0, 0);
    wait_fired(100, "START at axi_rst_n, valid high");
    wait_resets_released();
    wait_write(tag, response);
    check_no_run(60, "START offered at e0 of axi_rst_n");
    arm_trigger(TRIGGER_AR_HANDSHAKE, 0, AXI_RESET_CYCLES);
    tag = submit_read(ADDRESS_STATUS, 0);
    wait_fired(100, "read at axi_rst_n, valid high");
    wait_resets_released();
    valid_at_reset = 1'b0;
    expect_status(32'h8, "after a read offered at e0 of axi_rst_n");
    expect_read(ADDRESS_ID, ID_VALUE, "ID after a read offered at e0 of axi_rst_n");

    // Both resets together at their minimum length in mid-traffic
    start_result_flow(40, 50, "both resets in mid-traffic");
    ready_low_at[cycle + 2] = 1'b1;
    expect_held(1'b1, "held beats before both resets");
    ready_low_at.delete();
    while (axi_clk != 1'b0) begin
      step();
    end
    trigger_cycle = cycle + 1;
    arm_trigger(TRIGGER_CYCLE, CORE_RESET_CYCLES, AXI_RESET_CYCLES);
    wait_fired(100, "both resets");
    after_edge = trigger_cycle + 2 + 2 * AXI_RESET_CYCLES + 2;
    status_tag = submit_read(ADDRESS_STATUS, 0);
    id_tag     = submit_read(ADDRESS_ID, 0);
    wait_resets_released();
    expect_read_at(status_tag, after_edge, 32'h0, "STATUS in the first axi_clk cycle after both resets");
    expect_read_at(id_tag, after_edge + 6, ID_VALUE, "ID after both resets");
    held_run("held run after both resets");
    expect_held(1'b1, "held beats after both resets");

    expect_write(ADDRESS_STATUS, HELD_CLEAR, 4'h1, RESPONSE_OKAY, "last clear");
    expect_status(32'h0, "after the last clear");
    stream_defaults();
    res_ready_percent = 100;
    check_done("result held DONE");
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  event tests_start;

  function automatic bit test_known(input string name);
    return name == "workload" || name == "formats" || name == "specials" || name == "vectors"
           || name == "control" || name == "stall" || name == "registers" || name == "core_reset"
           || name == "axi_reset" || name == "reset_crossing" || name == "random_start" || name == "mixed"
           || name == "result_held";
  endfunction

  // A run may name several tests, separated by commas, which run one after
  // the other, each from the state that the one before left
  function automatic void split_tests(input string names);
    int first;

    first = 0;
    for (int n = 0; n <= names.len(); n++) begin
      if (n == names.len() || names[n] == ",") begin
        test_list.push_back(names.substr(first, n - 1));
        first = n + 1;
      end
    end
  endfunction

  function automatic bit test_listed(input string name);
    foreach (test_list[n]) begin
      if (test_list[n] == name) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // A test later in the list waits until the one before it concludes
  task automatic wait_turn(input string name);
    while (test_name != name) begin
      step();
    end
  endtask

  task automatic conclude();
    step(10);
    note($sformatf("reset values: %0d probe reads judged, %0d left out because an access or a run could have changed them",
                   probes_judged, probes_skipped));
    if (probes_on && probes_judged == 0) begin
      fail("reset values: no probe read was judged");
    end
    note($sformatf("result held: %0d STATUS reads matched the model, over %0d held beats and %0d clears taken",
                   held_reads_checked, held_events, held_clears));
    $display("test %s done in %0d cycles, %0d results checked", test_name, cycle, results_received);

    // Next test of the run: both generators restart from the seed, so that
    // it draws as it would alone
    test_number++;
    if (test_number < test_list.size()) begin
      test_name = test_list[test_number];
      probes_on = (test_name != "workload");
      seed_generator(seed);
      timing_state = TIMING_START ^ (longint'(seed) << 17);
      $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
      return;
    end

    if (failures == 0) begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    split_tests(test_name);
    test_name = test_list[0];
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if ($value$plusargs("drop_special=%d", drop_tile)) begin
      drop_case = drop_tile % 100;
      drop_tile = drop_tile / 100;
      $display("special case %s dropped from tile (%0d, %0d), for the coverage check's own test",
               special_case_name(drop_case), drop_tile / 4, drop_tile % 4);
    end
    seed_generator(seed);
    stream_count = STREAMS;
    tile_count   = 16;

    // The workload run's access timing sets the power windows, so its reset
    // values are checked at the ports alone
    probes_on = (test_name != "workload");
    timing_state = TIMING_START ^ (longint'(seed) << 17);
    for (int s = 0; s < STREAMS; s++) begin
      stream_presenting[s] = 1'b0;
      stream_accepted[s]   = 0;
      stream_word[s]       = '0;
    end
    stream_defaults();
    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);

    wait_resets_released();
    step(4);

    foreach (test_list[n]) begin
      if (!test_known(test_list[n])) begin
        fail($sformatf("unknown test %s", test_list[n]));
      end
    end
    -> tests_start;
  end

  // One process a test: the compiler builds each as its own coroutine, which
  // keeps every one of them small enough to compile quickly
  initial begin
    @(tests_start);
    if (test_listed("workload")) begin
      wait_turn("workload");
      test_workload();
      conclude();
    end
  end

  initial begin
    @(tests_start);
    if (test_listed("formats")) begin
      wait_turn("formats");
      test_formats();
      conclude();
    end
  end

  initial begin
    @(tests_start);
    if (test_listed("specials")) begin
      wait_turn("specials");
      test_specials();
      conclude();
    end
  end

  initial begin
    @(tests_start);
    if (test_listed("vectors")) begin
      wait_turn("vectors");
      test_vectors();
      conclude();
    end
  end

  initial begin
    @(tests_start);
    if (test_listed("control")) begin
      wait_turn("control");
      test_control();
      conclude();
    end
  end

  initial begin
    @(tests_start);
    if (test_listed("stall")) begin
      wait_turn("stall");
      test_stall();
      conclude();
    end
  end

  initial begin
    @(tests_start);
    if (test_listed("registers")) begin
      wait_turn("registers");
      test_registers();
      conclude();
    end
  end

  initial begin
    @(tests_start);
    if (test_listed("core_reset")) begin
      wait_turn("core_reset");
      test_core_reset();
      conclude();
    end
  end

  initial begin
    @(tests_start);
    if (test_listed("axi_reset")) begin
      wait_turn("axi_reset");
      test_axi_reset();
      conclude();
    end
  end

  initial begin
    @(tests_start);
    if (test_listed("reset_crossing")) begin
      wait_turn("reset_crossing");
      test_reset_crossing();
      conclude();
    end
  end

  initial begin
    @(tests_start);
    if (test_listed("random_start")) begin
      wait_turn("random_start");
      test_random_start();
      conclude();
    end
  end

  initial begin
    @(tests_start);
    if (test_listed("mixed")) begin
      wait_turn("mixed");
      test_mixed();
      conclude();
    end
  end

  initial begin
    @(tests_start);
    if (test_listed("result_held")) begin
      wait_turn("result_held");
      test_result_held();
      conclude();
    end
  end

endmodule

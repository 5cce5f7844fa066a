--- a/tb/isobar_dpa_tb.sv
+++ b/tb/isobar_dpa_tb.sv
@@ -33,11 +33,12 @@
   localparam logic [11:0] ADDRESS_STALL_LOW  = 12'h028;
   localparam logic [11:0] ADDRESS_STALL_HIGH = 12'h02C;
 
-  localparam logic [31:0] ID_VALUE = 32'h0001_4410;
+  localparam logic [31:0] ID_VALUE = 32'h0002_4410;
 
   localparam int STATUS_BUSY     = 0;
   localparam int STATUS_IN_RESET = 1;
   localparam int STATUS_REFUSED  = 2;
+  localparam int STATUS_HELD     = 3;
 
   localparam int RESPONSE_OKAY   = 0;
   localparam int RESPONSE_SLVERR = 2;
@@ -169,7 +170,13 @@
 
   // Timing choices have their own generator, so that the operands of a seed
   // do not depend on the design's timing
-  longint unsigned timing_state = 64'hD1B5_4A32_D192_ED03;
+  localparam longint unsigned TIMING_START = 64'hD1B5_4A32_D192_ED03;
+
+  longint unsigned timing_state = TIMING_START;
+
+  // Tests of one run, in order
+  string test_list [$];
+  int    test_number = 0;
 
   // Resets
   int core_reset_left         = CORE_RESET_CYCLES - 1;
@@ -277,12 +284,33 @@
   logic [1:0]  r_held_response     = '0;
   int          rready_percent      = 100;
 
+  // Requests stay presented at e0 of axi_rst_n, as from a master whose own
+  // synchronous reset clears its valid registers at that edge
+  bit          valid_at_reset      = 1'b0;
+
   // Register model
   logic [31:0] model_format  = '0;
   logic [31:0] model_kblocks = '0;
   logic [31:0] model_results = '0;
   bit          model_refused = 1'b0;
 
+  // Result-held bit: its value after the last clk edge, the clk edge at
+  // which a taken clear acts, and the held beats since the core reset
+  bit          model_held         = 1'b0;
+  int          held_clear_edge    = -1;
+  int          held_first_event   = -1;
+  bit          held_event_at      [int];
+  bit          held_expected      [int];
+  int          held_first_at_read [int];
+  bit          status_held        = 1'b0;
+  int          held_events        = 0;
+  int          held_clears        = 0;
+  int          held_reads_checked = 0;
+
+  // res_ready driven low at these clk edges, whatever res_ready_percent says
+  bit          ready_low_at [int];
+  int          valid_streak = 0;
+
   // Work done in the per-cycle task
   localparam int SERVICE_NONE    = 0;
   localparam int SERVICE_PREPARE = 1;
@@ -514,10 +542,10 @@
     end
     if (kind == PROBE_CORE) begin
       addresses = '{ADDRESS_STATUS, ADDRESS_DONE, ADDRESS_BUSY_LOW, ADDRESS_BUSY_HIGH,
-                    ADDRESS_STALL_LOW, ADDRESS_STALL_HIGH};
+                    ADDRESS_STALL_LOW, ADDRESS_STALL_HIGH, ADDRESS_ID};
     end else begin
       addresses = '{ADDRESS_BUSY_HIGH, ADDRESS_STALL_HIGH, ADDRESS_FORMAT, ADDRESS_KBLOCKS,
-                    ADDRESS_RESULTS, ADDRESS_STATUS, ADDRESS_CTRL};
+                    ADDRESS_RESULTS, ADDRESS_STATUS, ADDRESS_CTRL, ADDRESS_ID};
     end
     foreach (addresses[n]) begin
       probe_tag.push_back(submit_read(addresses[n], 0));
@@ -545,6 +573,7 @@
     logic [11:0] address;
     logic [31:0] value;
     logic [31:0] mask;
+    logic [31:0] reset_value;
     bit          started;
 
     tag       = probe_tag[n];
@@ -564,17 +593,22 @@
 
     // Bits that still hold their reset value at the edge that takes the read.
     // The counts never reach 2^32 in a bench run, so both high words read 0.
-    mask = '1;
+    // The result-held bit keeps its value through an AXI reset.
+    mask        = '1;
+    reset_value = (address == ADDRESS_ID) ? ID_VALUE : 32'd0;
     case (address)
       ADDRESS_STATUS: begin
         if (kind == PROBE_CORE) begin
-          mask = 32'h3;
+          mask = 32'hB;
           if (started) begin
             mask[STATUS_BUSY] = 1'b0;
           end
           if (core_reset_start > reset_end && core_reset_start < take_edge) begin
             mask[STATUS_IN_RESET] = 1'b0;
           end
+          if (held_first_at_read[tag] >= 0) begin
+            mask[STATUS_HELD] = 1'b0;
+          end
         end else begin
           mask = 32'h4;
           if (started || written_between(reset_end, take_edge, ADDRESS_STATUS)) begin
@@ -601,9 +635,9 @@
       return;
     end
     probes_judged++;
-    if ((value & mask) !== 32'd0) begin
-      fail($sformatf("reset value: 0x%03h reads 0x%08h (bits 0x%08h judged) in the first read after %s ends, expected 0",
-                     address, value, mask, (kind == PROBE_CORE) ? "rst_n" : "axi_rst_n"));
+    if ((value & mask) !== (reset_value & mask)) begin
+      fail($sformatf("reset value: 0x%03h reads 0x%08h (bits 0x%08h judged) in the first read after %s ends, expected 0x%08h",
+                     address, value, mask, (kind == PROBE_CORE) ? "rst_n" : "axi_rst_n", reset_value & mask));
     end
   endtask
 
@@ -922,6 +956,10 @@
 
     // Result port readiness
     ready_pin = timing_chance(res_ready_percent);
+    if (ready_low_at.exists(cycle + 1)) begin
+      ready_pin = 1'b0;
+    end
+    valid_streak = (result_valid_now === 1'b1) ? valid_streak + 1 : 0;
 
     // Result port, checked before any reset of this cycle acts on the bench's state
     if (core_checks_on && core_reset_sampled) begin
@@ -1074,6 +1112,25 @@
       end
     end
 
+    // Result-held bit at the next edge: rst_n clears it, a taken clear acts
+    // one clk cycle after its axi_clk edge, and a held beat sets it
+    if (!next_rst_n) begin
+      model_held       = 1'b0;
+      held_first_event = -1;
+    end else begin
+      if (held_clear_edge == cycle + 1) begin
+        model_held = 1'b0;
+      end
+      if (result_valid_now === 1'b1 && !ready_pin) begin
+        model_held               = 1'b1;
+        held_event_at[cycle + 1] = 1'b1;
+        held_events++;
+        if (held_first_event < 0) begin
+          held_first_event = cycle + 1;
+        end
+      end
+    end
+
     // AXI4-Lite master, once an axi_clk cycle, in its first half
     if (axi_phase) begin
       axi_reset_sampled = !axi_rst_n;
@@ -1183,9 +1240,11 @@
           read_response[read_tag_queue[0]] = RESPONSE_LOST;
           pop_read_head();
         end
-        awvalid_pin = 1'b0;
-        wvalid_pin  = 1'b0;
-        arvalid_pin = 1'b0;
+        if (!valid_at_reset || !axi_rst_n) begin
+          awvalid_pin = 1'b0;
+          wvalid_pin  = 1'b0;
+          arvalid_pin = 1'b0;
+        end
         b_waiting   = 1'b0;
         r_waiting   = 1'b0;
       end else begin
@@ -1199,6 +1258,11 @@
         if (write_head_active && write_aw_done && write_w_done) begin
           tag = write_tag_queue[0];
           write_handshake[tag] = cycle + 2;
+          if (write_address_queue[0][11:2] == ADDRESS_STATUS[11:2] && write_strobe_queue[0][0]
+              && write_data_queue[0][STATUS_HELD]) begin
+            held_clear_edge = cycle + 3;
+            held_clears++;
+          end
           taken_write_edge.push_back(cycle + 2);
           taken_write_address.push_back(write_address_queue[0]);
           write_outstanding.push_back(tag);
@@ -1232,6 +1296,10 @@
         if (arvalid_pin && arready_now === 1'b1) begin
           tag = read_tag_queue[0];
           read_handshake[tag] = cycle + 2;
+          if (read_address_queue[0][11:2] == ADDRESS_STATUS[11:2]) begin
+            held_expected[tag]      = model_held;
+            held_first_at_read[tag] = held_first_event;
+          end
           taken_read_edge.push_back(cycle + 2);
           taken_read_address.push_back(read_address_queue[0]);
           read_outstanding.push_back(tag);
@@ -1253,6 +1321,15 @@
             read_response[tag] = int'(rresp_now);
             read_value[tag]    = rdata_now;
             r_waiting          = 1'b0;
+
+            // Every STATUS read of every test, against the held beats and clears before it
+            if (held_expected.exists(tag)) begin
+              if (rdata_now[STATUS_HELD] !== held_expected[tag]) begin
+                fail($sformatf("result held: STATUS read taken at edge %0d gave 0x%08h, bit 3 expected %b",
+                               read_handshake[tag], rdata_now, held_expected[tag]));
+              end
+              held_reads_checked++;
+            end
           end else begin
             r_waiting       = 1'b1;
             r_held_data     = rdata_now;
@@ -1422,13 +1499,25 @@
 
     tag = submit_read(address, 0);
     wait_read(tag, value, response);
+    if (held_expected.exists(tag)) begin
+      status_held = held_expected[tag];
+    end
   endtask
 
+  // STATUS value with the result-held bit that the model gives for the last STATUS read
+  function automatic logic [31:0] with_held(input logic [31:0] value);
+    value[STATUS_HELD] = status_held;
+    return value;
+  endfunction
+
   task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input string what);
     logic [31:0] value;
     int          response;
 
     read_register(address, value, response);
+    if (address[11:2] == ADDRESS_STATUS[11:2]) begin
+      expected = with_held(expected);
+    end
     if (response != RESPONSE_OKAY) begin
       fail($sformatf("%s: read of 0x%03h answered %0d", what, address, response));
     end
@@ -2734,7 +2823,7 @@
       end
       model_refused = 1'b1;
       read_status(status);
-      if (status !== 32'h5) begin
+      if (status !== with_held(32'h5)) begin
         fail($sformatf("STATUS 0x%h after a refused second START, expected busy and refused", status));
       end
       release_beats(context_beats);
@@ -2826,7 +2915,7 @@
     wait_resets_released();
     step(8);
     read_status(status);
-    if (status !== 32'h4) begin
+    if (status !== with_held(32'h4)) begin
       fail($sformatf("STATUS 0x%h after a START refused in reset", status));
     end
     expect_write(ADDRESS_STATUS, 32'h4, 4'hF, RESPONSE_OKAY, "clear");
@@ -3181,7 +3270,7 @@
       end
       model_refused = 1'b1;
       read_status(status);
-      if (status !== 32'h4) begin
+      if (status !== with_held(32'h4)) begin
         fail($sformatf("STATUS 0x%h after a START refused at the end of rst_n", status));
       end
       expect_write(ADDRESS_STATUS, 32'h4, 4'hF, RESPONSE_OKAY, "clear");
@@ -3291,6 +3380,387 @@
   endtask
 
   // ==========================================================================
+  // Test: result-held bit of STATUS
+  // ==========================================================================
+
+  localparam logic [31:0] HELD_CLEAR = 32'h0000_0008;
+
+  task automatic expect_held(input bit expected, input string what);
+    logic [31:0] status;
+
+    read_status(status);
+    if (status[STATUS_HELD] !== expected) begin
+      fail($sformatf("%s: STATUS 0x%08h, result held expected %0d", what, status, expected));
+    end
+  endtask
+
+  task automatic expect_status(input logic [31:0] expected, input string what);
+    logic [31:0] status;
+
+    read_status(status);
+    if (status !== expected) begin
+      fail($sformatf("%s: STATUS 0x%08h, expected 0x%08h", what, status, expected));
+    end
+  endtask
+
+  task automatic expect_taken(input int actual, input int planned, input string what);
+    if (actual != planned) begin
+      fail($sformatf("bench: %s taken at edge %0d, planned for edge %0d", what, actual, planned));
+    end
+  endtask
+
+  // A read submitted earlier for a planned edge, judged once it completes
+  task automatic expect_read_at(input int tag, input int planned, input logic [31:0] expected, input string what);
+    logic [31:0] value;
+    int          response;
+
+    wait_read(tag, value, response);
+    if (response != RESPONSE_OKAY) begin
+      fail($sformatf("%s: read answered %0d", what, response));
+    end
+    expect_taken(read_handshake[tag], planned, what);
+    if (value !== expected) begin
+      fail($sformatf("%s: read taken at edge %0d gave 0x%08h, expected 0x%08h", what, planned, value, expected));
+    end
+  endtask
+
+  // First axi_clk edge that can take a request submitted now: the master
+  // presents it at its next axi_clk tick, and the slave's ready follows one
+  // axi_clk cycle later
+  function automatic int first_take_edge();
+    return cycle + ((axi_clk == 1'b1) ? 2 : 1) + 4;
+  endfunction
+
+  // FP4 results of one block leave back to back, so res_valid stays high
+  // while the run drains
+  task automatic start_result_flow(input int results, input int ready_percent, input string what);
+    int waited;
+
+    stream_defaults();
+    res_ready_percent = ready_percent;
+    context_exact     = 1'b0;
+    start_run(FORMAT_E2M1, 1, results);
+    load_run(FORMAT_E2M1, 1, results, PROFILE_NORMAL);
+    waited = 0;
+    while (valid_streak < 8) begin
+      step();
+      waited++;
+      if (waited > 2000) begin
+        fail($sformatf("%s: results never flowed", what));
+      end
+    end
+  endtask
+
+  // A short run whose first result waits at the port for a few cycles
+  task automatic held_run(input string what);
+    int base;
+    int waited;
+
+    base = next_serial;
+    stream_defaults();
+    context_exact     = 1'b0;
+    res_ready_percent = 0;
+    start_run(FORMAT_E2M1, 1, 2);
+    load_run(FORMAT_E2M1, 1, 2, PROFILE_NORMAL);
+    waited = 0;
+    while (!observed_row0.exists(base)) begin
+      step();
+      waited++;
+      if (waited > 2000) begin
+        fail($sformatf("%s: first result never came", what));
+      end
+    end
+    step(3);
+    res_ready_percent = 100;
+    finish_run(what);
+  endtask
+
+  // One held beat at T + offset clk cycles around the axi_clk edge T that
+  // takes a clear, and a STATUS read taken at T + read_offset
+  task automatic clear_timing_case(input int offset, input int read_offset);
+    int          period_ps;
+    int          take_edge;
+    int          hold_edge;
+    int          write_tag;
+    int          read_tag;
+    int          response;
+    logic [31:0] value;
+    bit          first_expected;
+    bit          later_expected;
+    string       what;
+
+    period_ps = int'(period_ns * 1000.0);
+    what      = $sformatf("held beat at T %s %0d ps, read at T + %0d ps", (offset < 0) ? "-" : "+",
+                          ((offset < 0) ? -offset : offset) * period_ps, read_offset * period_ps);
+    expect_write(ADDRESS_STATUS, HELD_CLEAR, 4'h1, RESPONSE_OKAY, {what, ", clear before"});
+    start_result_flow(24, 100, what);
+    expect_held(1'b0, {what, ", before the case"});
+
+    take_edge               = first_take_edge() + 2;
+    hold_edge               = take_edge + offset;
+    ready_low_at[hold_edge] = 1'b1;
+    write_tag = submit_write(ADDRESS_STATUS, HELD_CLEAR, 4'h1, take_edge - 4, 0);
+    read_tag  = submit_read(ADDRESS_STATUS, take_edge + read_offset - 4);
+    wait_write(write_tag, response);
+    if (response != RESPONSE_OKAY) begin
+      fail($sformatf("%s: clear answered %0d", what, response));
+    end
+    wait_read(read_tag, value, response);
+    if (response != RESPONSE_OKAY) begin
+      fail($sformatf("%s: read answered %0d", what, response));
+    end
+    expect_taken(write_handshake[write_tag], take_edge, {what, ", clear"});
+    expect_taken(read_handshake[read_tag], take_edge + read_offset, {what, ", STATUS read"});
+    while (cycle < take_edge + 4) begin
+      step();
+    end
+    for (int edge_number = take_edge - 3; edge_number <= take_edge + 4; edge_number++) begin
+      if (held_event_at.exists(edge_number) != (edge_number == hold_edge)) begin
+        fail($sformatf("bench: %s, held beat at edge %0d is %0d, planned at edge %0d only", what, edge_number,
+                       held_event_at.exists(edge_number), hold_edge));
+      end
+    end
+
+    // A read taken at T sees the bit from before T, and one at T + 2 clk
+    // cycles the bit after the clear, which keeps a beat held from T + 1 on
+    first_expected = (read_offset == 0) ? (offset == -1) : (offset == 1);
+    later_expected = (offset >= 1);
+    if (value[STATUS_HELD] !== first_expected) begin
+      fail($sformatf("%s: STATUS 0x%08h, result held expected %0d", what, value, first_expected));
+    end
+    expect_held(later_expected, {what, ", next read"});
+    step(20);
+    expect_held(later_expected, {what, ", kept until a later clear"});
+    ready_low_at.delete();
+    finish_run(what);
+  endtask
+
+  task automatic test_result_held();
+    logic [11:0] addresses [7];
+    logic [31:0] values    [7];
+    logic [3:0]  strobes   [7];
+    int          take_edge;
+    int          edge_zero;
+    int          reset_end;
+    int          inside_edge;
+    int          after_edge;
+    int          inside_tag;
+    int          status_tag;
+    int          id_tag;
+    int          tag;
+    int          response;
+
+    stream_defaults();
+    res_ready_percent = 100;
+
+    // From a random start, after both resets at their minimum length
+    expect_read(ADDRESS_ID, ID_VALUE, "ID from a random start");
+    expect_status(32'd0, "STATUS from a random start");
+
+    // No held beat, no bit
+    simple_run(FORMAT_E4M3, 2, 3, PROFILE_NORMAL, "res_ready high");
+    expect_held(1'b0, "after a run with res_ready high");
+
+    // Held beats set the bit, which stays set after the results drain
+    stream_defaults();
+    context_exact     = 1'b0;
+    res_ready_percent = 0;
+    start_run(FORMAT_E4M3, 2, 3);
+    load_run(FORMAT_E4M3, 2, 3, PROFILE_NORMAL);
+    while (!row_presented) begin
+      step();
+    end
+    step(4);
+    expect_held(1'b1, "while res_ready is held low");
+    res_ready_percent = 100;
+    finish_run("held results");
+    expect_held(1'b1, "after the held results drained");
+
+    // Writes that must leave it set
+    addresses = '{ADDRESS_STATUS, ADDRESS_STATUS, ADDRESS_STATUS, ADDRESS_STATUS, ADDRESS_CTRL, ADDRESS_DONE, 12'h01C};
+    values    = '{32'h0000_0000, 32'hFFFF_FFF7, HELD_CLEAR, 32'hFFFF_FFFF, HELD_CLEAR, HELD_CLEAR, HELD_CLEAR};
+    strobes   = '{4'hF, 4'hF, 4'hE, 4'h0, 4'h1, 4'h1, 4'h1};
+    foreach (addresses[n]) begin
+      expect_write(addresses[n], values[n], strobes[n], RESPONSE_OKAY, "write that is no clear");
+      expect_held(1'b1, $sformatf("after 0x%08h to 0x%03h with strobes %b", values[n], addresses[n], strobes[n]));
+    end
+
+    // The clear, at a byte address inside STATUS; a second one finds nothing
+    expect_write(ADDRESS_STATUS + 12'h3, HELD_CLEAR, 4'h1, RESPONSE_OKAY, "clear");
+    expect_status(32'd0, "after the clear");
+    expect_write(ADDRESS_STATUS, HELD_CLEAR, 4'h1, RESPONSE_OKAY, "clear");
+    expect_status(32'd0, "after a second clear");
+
+    // Bits 2 and 3 clear apart
+    held_run("held run beside a refused START");
+    program_run(FORMAT_E4M3, 0, 1);
+    refused_start("refused beside result held");
+    expect_status(32'hC, "refused and result held");
+    expect_write(ADDRESS_STATUS, HELD_CLEAR, 4'h1, RESPONSE_OKAY, "clear of bit 3");
+    expect_status(32'h4, "after the clear of bit 3");
+    held_run("held run after the clear of bit 3");
+    expect_status(32'hC, "result held again");
+    expect_write(ADDRESS_STATUS, 32'h4, 4'h1, RESPONSE_OKAY, "clear of bit 2");
+    expect_status(32'h8, "after the clear of bit 2");
+    program_run(FORMAT_E4M3, 0, 1);
+    refused_start("second refused START");
+    expect_write(ADDRESS_STATUS, 32'hC, 4'h1, RESPONSE_OKAY, "clear of both");
+    expect_status(32'h0, "after the clear of both");
+
+    // A held beat at each clk edge around the edge that takes the clear,
+    // read with the clear and one axi_clk cycle after it
+    for (int read_offset = 0; read_offset <= 2; read_offset += 2) begin
+      for (int offset = -1; offset <= 2; offset++) begin
+        clear_timing_case(offset, read_offset);
+      end
+    end
+
+    // rst_n alone in mid-traffic at its minimum length, with a beat held at
+    // e0; reads inside the reset and from the first axi_clk edge after it
+    start_result_flow(40, 50, "rst_n in mid-traffic");
+    ready_low_at[cycle + 2] = 1'b1;
+    expect_held(1'b1, "held beats before rst_n");
+    edge_zero               = cycle + 2;
+    core_reset_left         = CORE_RESET_CYCLES;
+    ready_low_at[edge_zero] = 1'b1;
+    reset_end               = edge_zero + CORE_RESET_CYCLES;
+    inside_edge             = first_take_edge();
+    after_edge              = reset_end + ((reset_end % 2 == 1) ? 2 : 1);
+    inside_tag = submit_read(ADDRESS_STATUS, inside_edge - 4);
+    status_tag = submit_read(ADDRESS_STATUS, after_edge - 4);
+    id_tag     = submit_read(ADDRESS_ID, after_edge - 4);
+    step();
+    if (res_valid !== 1'b1 || res_ready !== 1'b0) begin
+      fail("bench: no result beat held at e0 of rst_n");
+    end
+    wait_resets_released();
+    ready_low_at.delete();
+    expect_read_at(inside_tag, inside_edge, 32'h2, "STATUS inside rst_n");
+    expect_read_at(status_tag, after_edge, 32'h0, "STATUS in the first axi_clk cycle after rst_n");
+    expect_read_at(id_tag, after_edge + 6, ID_VALUE, "ID after rst_n");
+    held_run("held run after rst_n");
+    expect_held(1'b1, "held beats after rst_n");
+
+    // A clear taken during rst_n has nothing left to clear, and beats held
+    // after the reset set the bit again
+    core_reset_left = CORE_RESET_CYCLES;
+    step();
+    edge_zero   = cycle + 1;
+    reset_end   = edge_zero + CORE_RESET_CYCLES;
+    inside_edge = first_take_edge();
+    after_edge  = reset_end + ((reset_end % 2 == 1) ? 2 : 1);
+    tag        = submit_write(ADDRESS_STATUS, HELD_CLEAR, 4'h1, inside_edge - 4, 0);
+    id_tag     = submit_read(ADDRESS_ID, after_edge - 4);
+    status_tag = submit_read(ADDRESS_STATUS, after_edge - 4);
+    wait_write(tag, response);
+    expect_taken(write_handshake[tag], inside_edge, "clear inside rst_n");
+    wait_resets_released();
+    expect_read_at(id_tag, after_edge, ID_VALUE, "ID in the first axi_clk cycle after rst_n");
+    expect_read_at(status_tag, after_edge + 6, 32'h0, "STATUS after rst_n");
+    held_run("held run after a clear inside rst_n");
+    expect_held(1'b1, "held beats after a clear inside rst_n");
+
+    // axi_rst_n alone in mid-traffic leaves the bit set
+    start_result_flow(40, 50, "axi_rst_n in mid-traffic");
+    ready_low_at[cycle + 2] = 1'b1;
+    while (axi_clk != 1'b0) begin
+      step();
+    end
+    axi_reset_left = AXI_RESET_CYCLES;
+    edge_zero      = cycle + 3;
+    after_edge     = edge_zero + 2 * AXI_RESET_CYCLES + 2;
+    status_tag     = submit_read(ADDRESS_STATUS, 0);
+    id_tag         = submit_read(ADDRESS_ID, 0);
+    wait_resets_released();
+    ready_low_at.delete();
+    expect_read_at(status_tag, after_edge, 32'h9, "STATUS in the first axi_clk cycle after axi_rst_n");
+    expect_read_at(id_tag, after_edge + 6, ID_VALUE, "ID after axi_rst_n");
+    res_ready_percent = 100;
+    finish_run("run across axi_rst_n");
+    expect_held(1'b1, "after the run across axi_rst_n");
+
+    // A clear taken one axi_clk cycle before axi_rst_n still acts
+    take_edge     = first_take_edge();
+    tag           = submit_write(ADDRESS_STATUS, HELD_CLEAR, 4'h1, take_edge - 4, 0);
+    trigger_cycle = take_edge;
+    arm_trigger(TRIGGER_CYCLE, 0, AXI_RESET_CYCLES);
+    wait_fired(100, "clear before axi_rst_n");
+    id_tag     = submit_read(ADDRESS_ID, 0);
+    status_tag = submit_read(ADDRESS_STATUS, 0);
+    wait_write(tag, response);
+    if (!write_handshake.exists(tag)) begin
+      fail("bench: clear before axi_rst_n not taken");
+    end
+    expect_taken(write_handshake[tag], take_edge, "clear before axi_rst_n");
+    after_edge = take_edge + 2 + 2 * AXI_RESET_CYCLES + 2;
+    wait_resets_released();
+    expect_read_at(id_tag, after_edge, ID_VALUE, "ID in the first axi_clk cycle after axi_rst_n");
+    expect_read_at(status_tag, after_edge + 6, 32'h0, "STATUS after a clear and axi_rst_n");
+
+    // axi_rst_n at the edge that would take a clear: no transfer, the bit stays
+    held_run("held run before a lost clear");
+    arm_trigger(TRIGGER_AW_HANDSHAKE, 0, AXI_RESET_CYCLES);
+    tag = submit_write(ADDRESS_STATUS, HELD_CLEAR, 4'h1, 0, 0);
+    wait_fired(100, "clear at axi_rst_n");
+    wait_resets_released();
+    wait_write(tag, response);
+    if (response != RESPONSE_LOST || write_handshake.exists(tag)) begin
+      fail("bench: clear at the axi_rst_n edge was taken");
+    end
+    expect_status(32'h8, "after a clear lost to axi_rst_n");
+
+    // The same with the master's valid still high at e0, and then a START
+    // and a read offered there: none is a transfer
+    valid_at_reset = 1'b1;
+    arm_trigger(TRIGGER_AW_HANDSHAKE, 0, AXI_RESET_CYCLES);
+    tag = submit_write(ADDRESS_STATUS, HELD_CLEAR, 4'h1, 0, 0);
+    wait_fired(100, "clear at axi_rst_n, valid high");
+    wait_resets_released();
+    wait_write(tag, response);
+    expect_status(32'h8, "after a clear offered at e0 of axi_rst_n");
+    program_run(FORMAT_E2M1, 1, 1);
+    arm_trigger(TRIGGER_AW_HANDSHAKE, 0, AXI_RESET_CYCLES);
+    tag = submit_write(ADDRESS_CTRL, 32'h1, 4'hF, 0, 0);
+    wait_fired(100, "START at axi_rst_n, valid high");
+    wait_resets_released();
+    wait_write(tag, response);
+    check_no_run(60, "START offered at e0 of axi_rst_n");
+    arm_trigger(TRIGGER_AR_HANDSHAKE, 0, AXI_RESET_CYCLES);
+    tag = submit_read(ADDRESS_STATUS, 0);
+    wait_fired(100, "read at axi_rst_n, valid high");
+    wait_resets_released();
+    valid_at_reset = 1'b0;
+    expect_status(32'h8, "after a read offered at e0 of axi_rst_n");
+    expect_read(ADDRESS_ID, ID_VALUE, "ID after a read offered at e0 of axi_rst_n");
+
+    // Both resets together at their minimum length in mid-traffic
+    start_result_flow(40, 50, "both resets in mid-traffic");
+    ready_low_at[cycle + 2] = 1'b1;
+    expect_held(1'b1, "held beats before both resets");
+    ready_low_at.delete();
+    while (axi_clk != 1'b0) begin
+      step();
+    end
+    trigger_cycle = cycle + 1;
+    arm_trigger(TRIGGER_CYCLE, CORE_RESET_CYCLES, AXI_RESET_CYCLES);
+    wait_fired(100, "both resets");
+    after_edge = trigger_cycle + 2 + 2 * AXI_RESET_CYCLES + 2;
+    status_tag = submit_read(ADDRESS_STATUS, 0);
+    id_tag     = submit_read(ADDRESS_ID, 0);
+    wait_resets_released();
+    expect_read_at(status_tag, after_edge, 32'h0, "STATUS in the first axi_clk cycle after both resets");
+    expect_read_at(id_tag, after_edge + 6, ID_VALUE, "ID after both resets");
+    held_run("held run after both resets");
+    expect_held(1'b1, "held beats after both resets");
+
+    expect_write(ADDRESS_STATUS, HELD_CLEAR, 4'h1, RESPONSE_OKAY, "last clear");
+    expect_status(32'h0, "after the last clear");
+    stream_defaults();
+    res_ready_percent = 100;
+    check_done("result held DONE");
+  endtask
+
+  // ==========================================================================
   // Main
   // ==========================================================================
 
@@ -3299,9 +3769,40 @@
   function automatic bit test_known(input string name);
     return name == "workload" || name == "formats" || name == "specials" || name == "vectors"
            || name == "control" || name == "stall" || name == "registers" || name == "core_reset"
-           || name == "axi_reset" || name == "reset_crossing" || name == "random_start" || name == "mixed";
+           || name == "axi_reset" || name == "reset_crossing" || name == "random_start" || name == "mixed"
+           || name == "result_held";
   endfunction
 
+  // A run may name several tests, separated by commas, which run one after
+  // the other, each from the state that the one before left
+  function automatic void split_tests(input string names);
+    int first;
+
+    first = 0;
+    for (int n = 0; n <= names.len(); n++) begin
+      if (n == names.len() || names[n] == ",") begin
+        test_list.push_back(names.substr(first, n - 1));
+        first = n + 1;
+      end
+    end
+  endfunction
+
+  function automatic bit test_listed(input string name);
+    foreach (test_list[n]) begin
+      if (test_list[n] == name) begin
+        return 1'b1;
+      end
+    end
+    return 1'b0;
+  endfunction
+
+  // A test later in the list waits until the one before it concludes
+  task automatic wait_turn(input string name);
+    while (test_name != name) begin
+      step();
+    end
+  endtask
+
   task automatic conclude();
     step(10);
     note($sformatf("reset values: %0d probe reads judged, %0d left out because an access or a run could have changed them",
@@ -3309,8 +3810,23 @@
     if (probes_on && probes_judged == 0) begin
       fail("reset values: no probe read was judged");
     end
+    note($sformatf("result held: %0d STATUS reads matched the model, over %0d held beats and %0d clears taken",
+                   held_reads_checked, held_events, held_clears));
+    $display("test %s done in %0d cycles, %0d results checked", test_name, cycle, results_received);
+
+    // Next test of the run: both generators restart from the seed, so that
+    // it draws as it would alone
+    test_number++;
+    if (test_number < test_list.size()) begin
+      test_name = test_list[test_number];
+      probes_on = (test_name != "workload");
+      seed_generator(seed);
+      timing_state = TIMING_START ^ (longint'(seed) << 17);
+      $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
+      return;
+    end
+
     if (failures == 0) begin
-      $display("test %s done in %0d cycles, %0d results checked", test_name, cycle, results_received);
       $display("BENCH PASS");
     end
     $finish;
@@ -3320,6 +3836,8 @@
     if (!$value$plusargs("test=%s", test_name)) begin
       test_name = "workload";
     end
+    split_tests(test_name);
+    test_name = test_list[0];
     if (!$value$plusargs("seed=%d", seed)) begin
       seed = 1;
     end
@@ -3336,7 +3854,7 @@
     // The workload run's access timing sets the power windows, so its reset
     // values are checked at the ports alone
     probes_on = (test_name != "workload");
-    timing_state = timing_state ^ (longint'(seed) << 17);
+    timing_state = TIMING_START ^ (longint'(seed) << 17);
     for (int s = 0; s < STREAMS; s++) begin
       stream_presenting[s] = 1'b0;
       stream_accepted[s]   = 0;
@@ -3348,8 +3866,10 @@
     wait_resets_released();
     step(4);
 
-    if (!test_known(test_name)) begin
-      fail($sformatf("unknown test %s", test_name));
+    foreach (test_list[n]) begin
+      if (!test_known(test_list[n])) begin
+        fail($sformatf("unknown test %s", test_list[n]));
+      end
     end
     -> tests_start;
   end
@@ -3358,7 +3878,8 @@
   // keeps every one of them small enough to compile quickly
   initial begin
     @(tests_start);
-    if (test_name == "workload") begin
+    if (test_listed("workload")) begin
+      wait_turn("workload");
       test_workload();
       conclude();
     end
@@ -3366,7 +3887,8 @@
 
   initial begin
     @(tests_start);
-    if (test_name == "formats") begin
+    if (test_listed("formats")) begin
+      wait_turn("formats");
       test_formats();
       conclude();
     end
@@ -3374,7 +3896,8 @@
 
   initial begin
     @(tests_start);
-    if (test_name == "specials") begin
+    if (test_listed("specials")) begin
+      wait_turn("specials");
       test_specials();
       conclude();
     end
@@ -3382,7 +3905,8 @@
 
   initial begin
     @(tests_start);
-    if (test_name == "vectors") begin
+    if (test_listed("vectors")) begin
+      wait_turn("vectors");
       test_vectors();
       conclude();
     end
@@ -3390,7 +3914,8 @@
 
   initial begin
     @(tests_start);
-    if (test_name == "control") begin
+    if (test_listed("control")) begin
+      wait_turn("control");
       test_control();
       conclude();
     end
@@ -3398,7 +3923,8 @@
 
   initial begin
     @(tests_start);
-    if (test_name == "stall") begin
+    if (test_listed("stall")) begin
+      wait_turn("stall");
       test_stall();
       conclude();
     end
@@ -3406,7 +3932,8 @@
 
   initial begin
     @(tests_start);
-    if (test_name == "registers") begin
+    if (test_listed("registers")) begin
+      wait_turn("registers");
       test_registers();
       conclude();
     end
@@ -3414,7 +3941,8 @@
 
   initial begin
     @(tests_start);
-    if (test_name == "core_reset") begin
+    if (test_listed("core_reset")) begin
+      wait_turn("core_reset");
       test_core_reset();
       conclude();
     end
@@ -3422,7 +3950,8 @@
 
   initial begin
     @(tests_start);
-    if (test_name == "axi_reset") begin
+    if (test_listed("axi_reset")) begin
+      wait_turn("axi_reset");
       test_axi_reset();
       conclude();
     end
@@ -3430,7 +3959,8 @@
 
   initial begin
     @(tests_start);
-    if (test_name == "reset_crossing") begin
+    if (test_listed("reset_crossing")) begin
+      wait_turn("reset_crossing");
       test_reset_crossing();
       conclude();
     end
@@ -3438,7 +3968,8 @@
 
   initial begin
     @(tests_start);
-    if (test_name == "random_start") begin
+    if (test_listed("random_start")) begin
+      wait_turn("random_start");
       test_random_start();
       conclude();
     end
@@ -3446,10 +3977,20 @@
 
   initial begin
     @(tests_start);
-    if (test_name == "mixed") begin
+    if (test_listed("mixed")) begin
+      wait_turn("mixed");
       test_mixed();
       conclude();
     end
   end
+
+  initial begin
+    @(tests_start);
+    if (test_listed("result_held")) begin
+      wait_turn("result_held");
+      test_result_held();
+      conclude();
+    end
+  end
 
 endmodule

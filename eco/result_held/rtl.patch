diff -ru a/rtl/dpa_axi_regs.sv b/rtl/dpa_axi_regs.sv
--- a/rtl/dpa_axi_regs.sv
+++ b/rtl/dpa_axi_regs.sv
@@ -7,6 +7,8 @@
 (
   input  logic        axi_clk,
   input  logic        axi_rst_n,
+  input  logic        clk,
+  input  logic        rst_n,
   input  logic        scan_en,
 
   input  logic        s_axi_awvalid,
@@ -32,6 +34,9 @@
   output logic [15:0] kblocks,
   output logic [15:0] results,
 
+  input  logic        res_valid,
+  input  logic        res_ready,
+
   input  logic        core_busy,
   input  logic        core_reset,
   input  logic [31:0] done_count,
@@ -54,7 +59,10 @@
 
   localparam logic [1:0]  RESP_OKAY   = 2'b00;
   localparam logic [1:0]  RESP_SLVERR = 2'b10;
-  localparam logic [31:0] ID_VALUE    = {VERSION, 4'(COLS), 4'(ROWS), 8'(SLOTS)};
+  // Version of the metal revision. VERSION in dpa_pkg stays that of the base
+  // layers, because the tiles read that package.
+  localparam logic [15:0] ID_VERSION  = 16'h0002;
+  localparam logic [31:0] ID_VALUE    = {ID_VERSION, 4'(COLS), 4'(ROWS), 8'(SLOTS)};
 
   logic        write_ready;
   logic        write_refused;
@@ -68,6 +76,9 @@
   logic        pending;
   logic        axi_busy;
   logic        refused;
+  logic        held_clear;
+  logic        held_clear_seen;
+  logic        result_held;
   logic [31:0] read_value;
   logic        read_clk;
   logic        busy_high_clk;
@@ -152,6 +163,33 @@
   end
 
   // ==========================================================================
+  // Result held
+  // ==========================================================================
+  // The clear is registered on axi_clk first, so that no AXI input path ends
+  // on a clk flop. It covers every event up to the edge that takes the write.
+  always_ff @(posedge axi_clk) begin
+    if (!axi_rst_n) begin
+      held_clear <= 1'b0;
+    end else begin
+      held_clear <= write_take && (write_address == ADDR_STATUS) && s_axi_wstrb[0] && s_axi_wdata[3];
+    end
+  end
+
+  // held_clear is high for two clk cycles. Its copy on clk limits the clear
+  // to the first of them, so that an event in the second is kept.
+  always_ff @(posedge clk) begin
+    held_clear_seen <= held_clear;
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      result_held <= 1'b0;
+    end else begin
+      result_held <= (res_valid && !res_ready) || (result_held && !(held_clear && !held_clear_seen));
+    end
+  end
+
+  // ==========================================================================
   // Read-write registers
   // ==========================================================================
   always_ff @(posedge axi_clk) begin
@@ -189,7 +227,7 @@
       ADDR_FORMAT:   read_value = {29'd0, format};
       ADDR_KBLOCKS:  read_value = {16'd0, kblocks};
       ADDR_RESULTS:  read_value = {16'd0, results};
-      ADDR_STATUS:   read_value = {29'd0, refused, core_reset, axi_busy};
+      ADDR_STATUS:   read_value = {28'd0, result_held, refused, core_reset, axi_busy};
       ADDR_DONE:     read_value = done_count;
       ADDR_BUSY_LO:  read_value = busy_cycles[31:0];
       ADDR_BUSY_HI:  read_value = busy_high;
diff -ru a/rtl/isobar_dpa.sv b/rtl/isobar_dpa.sv
--- a/rtl/isobar_dpa.sv
+++ b/rtl/isobar_dpa.sv
@@ -475,6 +475,8 @@
   dpa_axi_regs u_axi_regs (
     .axi_clk       (axi_clk),
     .axi_rst_n     (axi_rst_n),
+    .clk           (clk),
+    .rst_n         (rst_n),
     .scan_en       (scan_en),
     .s_axi_awvalid (s_axi_awvalid),
     .s_axi_awready (s_axi_awready),
@@ -497,6 +499,8 @@
     .format        (format),
     .kblocks       (kblocks),
     .results       (results),
+    .res_valid     (res_valid),
+    .res_ready     (res_ready),
     .core_busy     (core_busy),
     .core_reset    (rst_q),
     .done_count    (done_count),

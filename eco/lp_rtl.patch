diff -ru a/rtl/melrose_pxe.sv b/rtl/melrose_pxe.sv
--- a/rtl/melrose_pxe.sv	2026-12-22 15:25:40.276121799 +0000
+++ b/rtl/melrose_pxe.sv	2026-12-22 15:28:45.429055460 +0000
@@ -197,6 +197,7 @@
   pxe_report u_report (
     .clk          (clk),
     .rst          (rst),
+    .scan_en      (scan_en),
     .rpt_wr_valid (rpt_wr_valid),
     .rpt_wr_data  (rpt_wr_data),
     .rpt_wr_ready (rpt_wr_ready),
diff -ru a/rtl/pxe_membank.sv b/rtl/pxe_membank.sv
--- a/rtl/pxe_membank.sv	2026-12-22 15:25:40.274707355 +0000
+++ b/rtl/pxe_membank.sv	2026-12-22 15:28:45.133274569 +0000
@@ -148,57 +148,63 @@
   logic [63:0] rdata_high [3];
 
   pxe_sram_256x64 u_h0_0 (
-    .clk   (clk),
-    .ce    (ce[PAIR_H0][0]),
-    .we    (we[PAIR_H0]),
-    .addr  (addr[PAIR_H0]),
-    .wdata (wdata[PAIR_H0]),
-    .rdata (rdata_low[PAIR_H0])
+    .clk     (clk),
+    .scan_en (scan_en),
+    .ce      (ce[PAIR_H0][0]),
+    .we      (we[PAIR_H0]),
+    .addr    (addr[PAIR_H0]),
+    .wdata   (wdata[PAIR_H0]),
+    .rdata   (rdata_low[PAIR_H0])
   );
 
   pxe_sram_256x64 u_h0_1 (
-    .clk   (clk),
-    .ce    (ce[PAIR_H0][1]),
-    .we    (we[PAIR_H0]),
-    .addr  (addr[PAIR_H0]),
-    .wdata (wdata[PAIR_H0]),
-    .rdata (rdata_high[PAIR_H0])
+    .clk     (clk),
+    .scan_en (scan_en),
+    .ce      (ce[PAIR_H0][1]),
+    .we      (we[PAIR_H0]),
+    .addr    (addr[PAIR_H0]),
+    .wdata   (wdata[PAIR_H0]),
+    .rdata   (rdata_high[PAIR_H0])
   );
 
   pxe_sram_256x64 u_res_0 (
-    .clk   (clk),
-    .ce    (ce[PAIR_RESIDUAL][0]),
-    .we    (we[PAIR_RESIDUAL]),
-    .addr  (addr[PAIR_RESIDUAL]),
-    .wdata (wdata[PAIR_RESIDUAL]),
-    .rdata (rdata_low[PAIR_RESIDUAL])
+    .clk     (clk),
+    .scan_en (scan_en),
+    .ce      (ce[PAIR_RESIDUAL][0]),
+    .we      (we[PAIR_RESIDUAL]),
+    .addr    (addr[PAIR_RESIDUAL]),
+    .wdata   (wdata[PAIR_RESIDUAL]),
+    .rdata   (rdata_low[PAIR_RESIDUAL])
   );
 
   pxe_sram_256x64 u_res_1 (
-    .clk   (clk),
-    .ce    (ce[PAIR_RESIDUAL][1]),
-    .we    (we[PAIR_RESIDUAL]),
-    .addr  (addr[PAIR_RESIDUAL]),
-    .wdata (wdata[PAIR_RESIDUAL]),
-    .rdata (rdata_high[PAIR_RESIDUAL])
+    .clk     (clk),
+    .scan_en (scan_en),
+    .ce      (ce[PAIR_RESIDUAL][1]),
+    .we      (we[PAIR_RESIDUAL]),
+    .addr    (addr[PAIR_RESIDUAL]),
+    .wdata   (wdata[PAIR_RESIDUAL]),
+    .rdata   (rdata_high[PAIR_RESIDUAL])
   );
 
   pxe_sram_256x64 u_h1_0 (
-    .clk   (clk),
-    .ce    (ce[PAIR_H1][0]),
-    .we    (we[PAIR_H1]),
-    .addr  (addr[PAIR_H1]),
-    .wdata (wdata[PAIR_H1]),
-    .rdata (rdata_low[PAIR_H1])
+    .clk     (clk),
+    .scan_en (scan_en),
+    .ce      (ce[PAIR_H1][0]),
+    .we      (we[PAIR_H1]),
+    .addr    (addr[PAIR_H1]),
+    .wdata   (wdata[PAIR_H1]),
+    .rdata   (rdata_low[PAIR_H1])
   );
 
   pxe_sram_256x64 u_h1_1 (
-    .clk   (clk),
-    .ce    (ce[PAIR_H1][1]),
-    .we    (we[PAIR_H1]),
-    .addr  (addr[PAIR_H1]),
-    .wdata (wdata[PAIR_H1]),
-    .rdata (rdata_high[PAIR_H1])
+    .clk     (clk),
+    .scan_en (scan_en),
+    .ce      (ce[PAIR_H1][1]),
+    .we      (we[PAIR_H1]),
+    .addr    (addr[PAIR_H1]),
+    .wdata   (wdata[PAIR_H1]),
+    .rdata   (rdata_high[PAIR_H1])
   );
 
   // --------------------------------------------------------------------
diff -ru a/rtl/pxe_report.sv b/rtl/pxe_report.sv
--- a/rtl/pxe_report.sv	2026-12-22 15:25:40.275177046 +0000
+++ b/rtl/pxe_report.sv	2026-12-22 16:21:32.834641678 +0000
@@ -5,6 +5,7 @@
 module pxe_report (
   input  logic        clk,
   input  logic        rst,
+  input  logic        scan_en,
 
   // Report words from the engine
   input  logic        rpt_wr_valid,
@@ -46,7 +47,22 @@
 
   assign stored_next = stored + {7'd0, write} - {7'd0, read};
 
-  always_ff @(posedge clk) begin
+  // The pointers change only on a write, a read, or the cycle after a
+  // read (fetch_valid). The reset is part of the gate's enable, so that
+  // a reset of rst_n alone empties the buffer while the port is stalled.
+  logic pointers_enable;
+  logic pointers_clk;
+
+  assign pointers_enable = rst || write || read || fetch_valid;
+
+  pxe_clock_gate u_pointers_gate (
+    .clk         (clk),
+    .enable      (pointers_enable),
+    .test_enable (scan_en),
+    .gated_clk   (pointers_clk)
+  );
+
+  always_ff @(posedge pointers_clk) begin
     if (rst) begin
       write_pointer <= 7'd0;
       read_pointer  <= 7'd0;
@@ -67,13 +83,14 @@
   // A read never meets the write of the same word: the buffer reads only
   // when it holds a word and writes only when it is not full.
   pxe_rf_128x64 u_buffer (
-    .clk   (clk),
-    .wen   (write),
-    .waddr (write_pointer),
-    .wdata (rpt_wr_data),
-    .ren   (read),
-    .raddr (read_pointer),
-    .rdata (fetched)
+    .clk     (clk),
+    .scan_en (scan_en),
+    .wen     (write),
+    .waddr   (write_pointer),
+    .wdata   (rpt_wr_data),
+    .ren     (read),
+    .raddr   (read_pointer),
+    .rdata   (fetched)
   );
 
   // --------------------------------------------------------------------
@@ -82,9 +99,23 @@
 
   logic [63:0] skid [2];
   logic        move;
+  logic        words_enable;
+  logic        words_clk;
 
   assign move = !out_valid || rpt_ready;
 
+  // The skid and output words change only when a fetched word arrives or
+  // a skid word moves on, a few cycles an estimate. They have no reset,
+  // so the gate's enable needs none.
+  assign words_enable = fetch_valid || (move && skid_count != 2'd0);
+
+  pxe_clock_gate u_words_gate (
+    .clk         (clk),
+    .enable      (words_enable),
+    .test_enable (scan_en),
+    .gated_clk   (words_clk)
+  );
+
   always_ff @(posedge clk) begin
     if (rst) begin
       out_valid  <= 1'b0;
@@ -99,7 +130,7 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge words_clk) begin
     if (move) begin
       if (skid_count != 2'd0) begin
         rpt_data <= skid[0];
diff -ru a/rtl/pxe_rf_128x64.sv b/rtl/pxe_rf_128x64.sv
--- a/rtl/pxe_rf_128x64.sv	2026-12-22 15:25:40.275394505 +0000
+++ b/rtl/pxe_rf_128x64.sv	2026-12-22 15:28:24.048937906 +0000
@@ -4,6 +4,7 @@
 
 module pxe_rf_128x64 (
   input  logic        clk,
+  input  logic        scan_en,
   input  logic        wen,
   input  logic [6:0]  waddr,
   input  logic [63:0] wdata,
@@ -12,14 +13,34 @@
   output logic [63:0] rdata
 );
 
-  // Both ports on one clock, every bit written
+  // Both ports on one clock, every bit written. Each port's clock runs
+  // only in the cycles in which that port is enabled; the gates are open
+  // while scan_en is high. wen and ren may be combinational, so their
+  // paths are timed to the gates' early clock.
+  logic write_clk;
+  logic read_clk;
+
+  pxe_clock_gate u_write_gate (
+    .clk         (clk),
+    .enable      (wen),
+    .test_enable (scan_en),
+    .gated_clk   (write_clk)
+  );
+
+  pxe_clock_gate u_read_gate (
+    .clk         (clk),
+    .enable      (ren),
+    .test_enable (scan_en),
+    .gated_clk   (read_clk)
+  );
+
   fakeregfile_128x64 u_macro (
-    .wclk      (clk),
+    .wclk      (write_clk),
     .wen_in    (wen),
     .waddr_in  (waddr),
     .wdata_in  (wdata),
     .wmask_in  ({64{1'b1}}),
-    .rclk      (clk),
+    .rclk      (read_clk),
     .ren_in    (ren),
     .raddr_in  (raddr),
     .rdata_out (rdata)
diff -ru a/rtl/pxe_seq.sv b/rtl/pxe_seq.sv
--- a/rtl/pxe_seq.sv	2026-12-22 15:25:40.274965554 +0000
+++ b/rtl/pxe_seq.sv	2026-12-22 16:39:33.469609244 +0000
@@ -734,7 +734,18 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  // The memory write word and data load only when a rebuilt word is
+  // ready, a few cycles in each pass, and have no reset
+  logic mem_write_clk;
+
+  pxe_clock_gate u_mem_write_gate (
+    .clk         (clk),
+    .enable      (rebuild_tag[3]),
+    .test_enable (scan_en),
+    .gated_clk   (mem_write_clk)
+  );
+
+  always_ff @(posedge mem_write_clk) begin
     if (rebuild_tag[3]) begin
       mem_wr_word <= write_word;
       if (odd_tag[3]) begin
@@ -764,7 +775,18 @@
   // Report
   // --------------------------------------------------------------------
 
-  always_ff @(posedge clk) begin
+  // The report word loads only in the report fetch state, and has no
+  // reset
+  logic report_clk;
+
+  pxe_clock_gate u_report_gate (
+    .clk         (clk),
+    .enable      (state == REPORT_FETCH),
+    .test_enable (scan_en),
+    .gated_clk   (report_clk)
+  );
+
+  always_ff @(posedge report_clk) begin
     if (state == REPORT_FETCH) begin
       if (found == 4'd0) begin
         rpt_wr_data <= {1'b1, 1'b0, est_tag, 4'd0, sequence_number, 52'd0};
diff -ru a/rtl/pxe_sram_256x64.sv b/rtl/pxe_sram_256x64.sv
--- a/rtl/pxe_sram_256x64.sv	2026-12-22 15:25:40.275704471 +0000
+++ b/rtl/pxe_sram_256x64.sv	2026-12-22 15:28:24.048392117 +0000
@@ -4,6 +4,7 @@
 
 module pxe_sram_256x64 (
   input  logic        clk,
+  input  logic        scan_en,
   input  logic        ce,
   input  logic        we,
   input  logic [7:0]  addr,
@@ -11,8 +12,22 @@
   output logic [63:0] rdata
 );
 
+  // The macro's clock runs only in the cycles in which it is enabled.
+  // ce is registered in the unit, so it is stable from the edge that
+  // launches it to the edge at which the macro samples it, and the macro
+  // sees exactly the edges at which it is enabled. The gate is open
+  // while scan_en is high.
+  logic macro_clk;
+
+  pxe_clock_gate u_clock_gate (
+    .clk         (clk),
+    .enable      (ce),
+    .test_enable (scan_en),
+    .gated_clk   (macro_clk)
+  );
+
   fakeram_256x64 u_macro (
-    .clk     (clk),
+    .clk     (macro_clk),
     .ce_in   (ce),
     .we_in   (we),
     .addr_in (addr),

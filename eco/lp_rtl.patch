diff -ru a/rtl/melrose_pxe.sv b/rtl/melrose_pxe.sv
--- a/rtl/melrose_pxe.sv	2026-12-22 17:43:14.232556647 +0000
+++ b/rtl/melrose_pxe.sv	2026-12-22 17:43:14.253787551 +0000
@@ -197,6 +197,7 @@
   pxe_report u_report (
     .clk          (clk),
     .rst          (rst),
+    .scan_en      (scan_en),
     .rpt_wr_valid (rpt_wr_valid),
     .rpt_wr_data  (rpt_wr_data),
     .rpt_wr_ready (rpt_wr_ready),
diff -ru a/rtl/pxe_input.sv b/rtl/pxe_input.sv
--- a/rtl/pxe_input.sv	2026-12-22 17:43:14.233551552 +0000
+++ b/rtl/pxe_input.sv	2026-12-22 17:51:06.034392249 +0000
@@ -196,7 +196,20 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  // Each stage's words are read only where its valid bit is set, so each
+  // stage is clocked only when it takes a transfer
+  logic stage0_clk;
+  logic stage1_clk;
+  logic stage2_clk;
+
+  pxe_clock_gate u_stage0_gate (
+    .clk         (clk),
+    .enable      (take),
+    .test_enable (scan_en),
+    .gated_clk   (stage0_clk)
+  );
+
+  always_ff @(posedge stage0_clk) begin
     stage0_last  <= srs_last;
     stage0_index <= position[9:0];
     stage0_pair  <= load_pair;
@@ -233,10 +246,17 @@
     end
 
     // Subcarrier count, known at the last transfer
-    always_ff @(posedge clk) begin
-      if (stage0_valid && stage0_last && stage0_pair == pair) begin
-        count_value <= {1'b0, stage0_index} + 11'd1;
-      end
+    logic count_clk;
+
+    pxe_clock_gate u_count_gate (
+      .clk         (clk),
+      .enable      (stage0_valid && stage0_last && stage0_pair == pair),
+      .test_enable (scan_en),
+      .gated_clk   (count_clk)
+    );
+
+    always_ff @(posedge count_clk) begin
+      count_value <= {1'b0, stage0_index} + 11'd1;
     end
 
     assign copy[pair]  = copy_value;
@@ -308,7 +328,14 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  pxe_clock_gate u_stage1_gate (
+    .clk         (clk),
+    .enable      (stage0_valid),
+    .test_enable (scan_en),
+    .gated_clk   (stage1_clk)
+  );
+
+  always_ff @(posedge stage1_clk) begin
     stage1_last  <= stage0_last;
     stage1_index <= stage0_index;
     stage1_pair  <= stage0_pair;
@@ -339,7 +366,14 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  pxe_clock_gate u_stage2_gate (
+    .clk         (clk),
+    .enable      (stage1_valid),
+    .test_enable (scan_en),
+    .gated_clk   (stage2_clk)
+  );
+
+  always_ff @(posedge stage2_clk) begin
     stage2_last  <= stage1_last;
     stage2_index <= stage1_index;
     stage2_pair  <= stage1_pair;
diff -ru a/rtl/pxe_membank.sv b/rtl/pxe_membank.sv
--- a/rtl/pxe_membank.sv	2026-12-22 17:43:14.224548522 +0000
+++ b/rtl/pxe_membank.sv	2026-12-22 17:43:14.254110427 +0000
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
diff -ru a/rtl/pxe_peak.sv b/rtl/pxe_peak.sv
--- a/rtl/pxe_peak.sv	2026-12-22 17:43:14.233793671 +0000
+++ b/rtl/pxe_peak.sv	2026-12-22 17:50:29.572322045 +0000
@@ -171,11 +171,22 @@
     square       <= square_sum + square_carry;
   end
 
-  always_ff @(posedge clk) begin
-    if (square_valid2 && !is_q2) begin
+  // The power registers load only in the cycles after a square, so
+  // their clock is gated to those
+  logic power_clk;
+
+  pxe_clock_gate u_power_gate (
+    .clk         (clk),
+    .enable      (square_valid2),
+    .test_enable (scan_en),
+    .gated_clk   (power_clk)
+  );
+
+  always_ff @(posedge power_clk) begin
+    if (!is_q2) begin
       power_i <= square;
     end
-    if (square_valid2 && is_q2) begin
+    if (is_q2) begin
       power     <= power_i + square;
       power_bin <= bin2;
     end
@@ -363,8 +374,24 @@
     end
   end
 
-  // Divider and multiplier
-  always_ff @(posedge clk) begin
+  // Divider and multiplier. In IDLE they only take their start values,
+  // which are taken again in the cycle that leaves IDLE for MULTIPLY and
+  // set again by DECIDE, PREPARE and OFFSET before any other use, so
+  // their clock is gated to the busy states and that cycle.
+  logic divide_enable;
+  logic divide_clk;
+  logic write_clk;
+
+  assign divide_enable = state != IDLE || origin_start;
+
+  pxe_clock_gate u_divide_gate (
+    .clk         (clk),
+    .enable      (divide_enable),
+    .test_enable (scan_en),
+    .gated_clk   (divide_clk)
+  );
+
+  always_ff @(posedge divide_clk) begin
     case (state)
       IDLE: begin
         multiply_count <= '0;
@@ -419,15 +446,20 @@
     endcase
   end
 
-  // Search origin and position word
-  always_ff @(posedge clk) begin
-    if (state == WRITE) begin
-      if (origin_mode) begin
-        origin <= product - {step[19:0], 4'd0};
-      end else begin
-        pf_wr_path <= path;
-        pf_wr_data <= {delay, product};
-      end
+  // Search origin and position word, clocked only in WRITE
+  pxe_clock_gate u_write_gate (
+    .clk         (clk),
+    .enable      (state == WRITE),
+    .test_enable (scan_en),
+    .gated_clk   (write_clk)
+  );
+
+  always_ff @(posedge write_clk) begin
+    if (origin_mode) begin
+      origin <= product - {step[19:0], 4'd0};
+    end else begin
+      pf_wr_path <= path;
+      pf_wr_data <= {delay, product};
     end
   end
 
diff -ru a/rtl/pxe_report.sv b/rtl/pxe_report.sv
--- a/rtl/pxe_report.sv	2026-12-22 17:43:14.224839075 +0000
+++ b/rtl/pxe_report.sv	2026-12-22 17:43:14.254380937 +0000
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
--- a/rtl/pxe_rf_128x64.sv	2026-12-22 17:43:14.224970339 +0000
+++ b/rtl/pxe_rf_128x64.sv	2026-12-22 17:43:14.254640467 +0000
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
--- a/rtl/pxe_seq.sv	2026-12-22 17:43:14.234076368 +0000
+++ b/rtl/pxe_seq.sv	2026-12-22 17:51:35.321149612 +0000
@@ -316,10 +316,17 @@
   // Path 0's power is kept already shifted by the guard, which holds for
   // the whole estimate, so the shift and the compare fall in different
   // cycles
-  always_ff @(posedge clk) begin
-    if (path_found && found == 4'd0) begin
-      guard_floor <= peak_power >> est_guard;
-    end
+  logic guard_clk;
+
+  pxe_clock_gate u_guard_gate (
+    .clk         (clk),
+    .enable      (path_found && found == 4'd0),
+    .test_enable (scan_en),
+    .gated_clk   (guard_clk)
+  );
+
+  always_ff @(posedge guard_clk) begin
+    guard_floor <= peak_power >> est_guard;
   end
 
   // The 36-bit compare is registered in two halves, whose results join in
@@ -346,12 +353,19 @@
   // update is made a cycle after peak_done from the registered compare,
   // which is safe because the peak unit holds its delay until the next
   // search and the path count moves only at the end of the solve.
-  always_ff @(posedge clk) begin
-    if (update_pending && qualifies) begin
-      if (found == 4'd0 || peak_delay < earliest_delay) begin
-        earliest_delay <= peak_delay;
-        earliest_path  <= newest;
-      end
+  logic earliest_clk;
+
+  pxe_clock_gate u_earliest_gate (
+    .clk         (clk),
+    .enable      (update_pending && qualifies),
+    .test_enable (scan_en),
+    .gated_clk   (earliest_clk)
+  );
+
+  always_ff @(posedge earliest_clk) begin
+    if (found == 4'd0 || peak_delay < earliest_delay) begin
+      earliest_delay <= peak_delay;
+      earliest_path  <= newest;
     end
   end
 
@@ -383,14 +397,21 @@
   logic [9:0]        words;
   logic signed [8:0] last_pass_bin;
 
-  always_ff @(posedge clk) begin
-    if (state == IDLE && est_start) begin
-      bin_stride    <= 24'(est_step * 24'(16 * LANES));
-      unit_step16   <= {est_step[19:0], 4'd0};
-      last_sub      <= est_count - 11'd1;
-      words         <= 10'((12'(est_count) + 12'd1) >> 1);
-      last_pass_bin <= $signed({1'b0, est_bins}) + 9'sd1 - 9'(LANES);
-    end
+  logic size_clk;
+
+  pxe_clock_gate u_size_gate (
+    .clk         (clk),
+    .enable      (state == IDLE && est_start),
+    .test_enable (scan_en),
+    .gated_clk   (size_clk)
+  );
+
+  always_ff @(posedge size_clk) begin
+    bin_stride    <= 24'(est_step * 24'(16 * LANES));
+    unit_step16   <= {est_step[19:0], 4'd0};
+    last_sub      <= est_count - 11'd1;
+    words         <= 10'((12'(est_count) + 12'd1) >> 1);
+    last_pass_bin <= $signed({1'b0, est_bins}) + 9'sd1 - 9'(LANES);
   end
 
   assign peak_path         = newest;
@@ -401,10 +422,17 @@
   // Lane jobs and operand reads
   // --------------------------------------------------------------------
 
-  always_ff @(posedge clk) begin
-    if (state == SEARCH_SETUP) begin
-      search_phase <= setup_step == 4'd0 ? peak_origin : search_phase + unit_step16;
-    end
+  logic phase_clk;
+
+  pxe_clock_gate u_phase_gate (
+    .clk         (clk),
+    .enable      (state == SEARCH_SETUP),
+    .test_enable (scan_en),
+    .gated_clk   (phase_clk)
+  );
+
+  always_ff @(posedge phase_clk) begin
+    search_phase <= setup_step == 4'd0 ? peak_origin : search_phase + unit_step16;
   end
 
   for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
@@ -693,11 +721,18 @@
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (rebuild_tag[2]) begin
-      total_i <= lanes_i;
-      total_q <= lanes_q;
-    end
+  logic total_clk;
+
+  pxe_clock_gate u_total_gate (
+    .clk         (clk),
+    .enable      (rebuild_tag[2]),
+    .test_enable (scan_en),
+    .gated_clk   (total_clk)
+  );
+
+  always_ff @(posedge total_clk) begin
+    total_i <= lanes_i;
+    total_q <= lanes_q;
   end
 
   assign response   = odd_tag[3] ? high_half : sample;
@@ -734,7 +769,18 @@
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
@@ -764,7 +810,18 @@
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
--- a/rtl/pxe_sram_256x64.sv	2026-12-22 17:43:14.225301153 +0000
+++ b/rtl/pxe_sram_256x64.sv	2026-12-22 17:43:14.255162502 +0000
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

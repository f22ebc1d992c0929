diff -ruN a/rtl/melrose_pxe.sv b/rtl/melrose_pxe.sv
--- a/rtl/melrose_pxe.sv	2026-12-21 07:48:12.052126092 +0000
+++ b/rtl/melrose_pxe.sv	2026-12-21 07:48:39.388501334 +0000
@@ -67,6 +67,7 @@
   logic [31:0] cfg_threshold;
   logic [7:0]  cfg_bins;
   logic [3:0]  cfg_paths;
+  logic [3:0]  cfg_guard;
 
   logic        h_wr_en;
   logic        h_wr_pair;
@@ -82,6 +83,7 @@
   logic [31:0] est_threshold;
   logic [7:0]  est_bins;
   logic [3:0]  est_paths;
+  logic [3:0]  est_guard;
   logic        est_busy;
   logic        est_done;
 
@@ -121,6 +123,7 @@
     .cfg_threshold    (cfg_threshold),
     .cfg_bins         (cfg_bins),
     .cfg_paths        (cfg_paths),
+    .cfg_guard        (cfg_guard),
     .h_wr_en          (h_wr_en),
     .h_wr_pair        (h_wr_pair),
     .h_wr_word        (h_wr_word),
@@ -134,6 +137,7 @@
     .est_threshold    (est_threshold),
     .est_bins         (est_bins),
     .est_paths        (est_paths),
+    .est_guard        (est_guard),
     .est_busy         (est_busy),
     .est_done         (est_done),
     .estimate_running (estimate_running),
@@ -174,6 +178,7 @@
     .est_threshold   (est_threshold),
     .est_bins        (est_bins),
     .est_paths       (est_paths),
+    .est_guard       (est_guard),
     .est_busy        (est_busy),
     .est_done        (est_done),
     .mem_rd_en       (mem_rd_en),
@@ -223,7 +228,8 @@
     .cfg_step         (cfg_step),
     .cfg_threshold    (cfg_threshold),
     .cfg_bins         (cfg_bins),
-    .cfg_paths        (cfg_paths)
+    .cfg_paths        (cfg_paths),
+    .cfg_guard        (cfg_guard)
   );
 
 endmodule
diff -ruN a/rtl/pxe_apb.sv b/rtl/pxe_apb.sv
--- a/rtl/pxe_apb.sv	2026-12-21 07:48:12.050472961 +0000
+++ b/rtl/pxe_apb.sv	2026-12-21 07:48:35.619050819 +0000
@@ -28,26 +28,28 @@
   output logic [23:0] cfg_step,
   output logic [31:0] cfg_threshold,
   output logic [7:0]  cfg_bins,
-  output logic [3:0]  cfg_paths
+  output logic [3:0]  cfg_paths,
+  output logic [3:0]  cfg_guard
 );
 
   // --------------------------------------------------------------------
   // Register map
   // --------------------------------------------------------------------
 
-  localparam logic [11:0] ADDR_ID        = 12'h000;
-  localparam logic [11:0] ADDR_WINDOW    = 12'h004;
-  localparam logic [11:0] ADDR_STEP      = 12'h008;
-  localparam logic [11:0] ADDR_THRESHOLD = 12'h00C;
-  localparam logic [11:0] ADDR_BINS      = 12'h010;
-  localparam logic [11:0] ADDR_PATHS     = 12'h014;
-  localparam logic [11:0] ADDR_STATUS    = 12'h020;
-  localparam logic [11:0] ADDR_ESTIMATES = 12'h024;
-  localparam logic [11:0] ADDR_DROPPED   = 12'h028;
+  localparam logic [11:0] ADDR_ID          = 12'h000;
+  localparam logic [11:0] ADDR_WINDOW      = 12'h004;
+  localparam logic [11:0] ADDR_STEP        = 12'h008;
+  localparam logic [11:0] ADDR_THRESHOLD   = 12'h00C;
+  localparam logic [11:0] ADDR_BINS        = 12'h010;
+  localparam logic [11:0] ADDR_PATHS       = 12'h014;
+  localparam logic [11:0] ADDR_EARLY_GUARD = 12'h018;
+  localparam logic [11:0] ADDR_STATUS      = 12'h020;
+  localparam logic [11:0] ADDR_ESTIMATES   = 12'h024;
+  localparam logic [11:0] ADDR_DROPPED     = 12'h028;
 
-  localparam logic [31:0] BLOCK_ID       = 32'h5058_0001;
+  localparam logic [31:0] BLOCK_ID         = 32'h5058_0002;
 
-  localparam int CONFIG_WIDTH = 84;
+  localparam int CONFIG_WIDTH = 88;
   localparam int STATUS_WIDTH = 35;
 
   // --------------------------------------------------------------------
@@ -61,6 +63,7 @@
   logic hit_threshold;
   logic hit_bins;
   logic hit_paths;
+  logic hit_guard;
   logic hit_status;
   logic hit_estimates;
   logic hit_dropped;
@@ -68,6 +71,7 @@
   logic read_only;
   logic bins_in_range;
   logic paths_in_range;
+  logic guard_in_range;
   logic value_error;
   logic access_error;
   logic write_ok;
@@ -80,19 +84,22 @@
   assign hit_threshold = apb_paddr == ADDR_THRESHOLD;
   assign hit_bins      = apb_paddr == ADDR_BINS;
   assign hit_paths     = apb_paddr == ADDR_PATHS;
+  assign hit_guard     = apb_paddr == ADDR_EARLY_GUARD;
   assign hit_status    = apb_paddr == ADDR_STATUS;
   assign hit_estimates = apb_paddr == ADDR_ESTIMATES;
   assign hit_dropped   = apb_paddr == ADDR_DROPPED;
 
   assign hit_any = hit_id || hit_window || hit_step || hit_threshold || hit_bins || hit_paths
-                || hit_status || hit_estimates || hit_dropped;
+                || hit_guard || hit_status || hit_estimates || hit_dropped;
 
   assign read_only = hit_id || hit_status || hit_estimates || hit_dropped;
 
   // Range checks take the whole written word
   assign bins_in_range  = apb_pwdata != 32'd0 && apb_pwdata <= 32'd128;
   assign paths_in_range = apb_pwdata != 32'd0 && apb_pwdata <= 32'd8;
-  assign value_error    = (hit_bins && !bins_in_range) || (hit_paths && !paths_in_range);
+  assign guard_in_range = apb_pwdata <= 32'd15;
+  assign value_error    = (hit_bins && !bins_in_range) || (hit_paths && !paths_in_range)
+                       || (hit_guard && !guard_in_range);
 
   assign access_error = !hit_any || (apb_pwrite && (read_only || value_error));
 
@@ -107,14 +114,16 @@
   logic [31:0] threshold;
   logic [7:0]  bin_count;
   logic [3:0]  path_limit;
+  logic [3:0]  early_guard;
 
   always_ff @(posedge pclk) begin
     if (prst) begin
-      window     <= 16'h0000;
-      step       <= 24'h000080;
-      threshold  <= 32'h0000_1000;
-      bin_count  <= 8'd128;
-      path_limit <= 4'd8;
+      window      <= 16'h0000;
+      step        <= 24'h000080;
+      threshold   <= 32'h0000_1000;
+      bin_count   <= 8'd128;
+      path_limit  <= 4'd8;
+      early_guard <= 4'd0;
     end else if (write_ok) begin
       if (hit_window) begin
         window <= apb_pwdata[15:0];
@@ -131,6 +140,9 @@
       if (hit_paths) begin
         path_limit <= apb_pwdata[3:0];
       end
+      if (hit_guard) begin
+        early_guard <= apb_pwdata[3:0];
+      end
     end
   end
 
@@ -175,16 +187,17 @@
 
   always_comb begin
     case (apb_paddr)
-      ADDR_ID:        read_value = BLOCK_ID;
-      ADDR_WINDOW:    read_value = {16'd0, window};
-      ADDR_STEP:      read_value = {8'd0, step};
-      ADDR_THRESHOLD: read_value = threshold;
-      ADDR_BINS:      read_value = {24'd0, bin_count};
-      ADDR_PATHS:     read_value = {28'd0, path_limit};
-      ADDR_STATUS:    read_value = {29'd0, status_bits};
-      ADDR_ESTIMATES: read_value = {16'd0, estimates_seen};
-      ADDR_DROPPED:   read_value = {16'd0, dropped_seen};
-      default:        read_value = 32'd0;
+      ADDR_ID:          read_value = BLOCK_ID;
+      ADDR_WINDOW:      read_value = {16'd0, window};
+      ADDR_STEP:        read_value = {8'd0, step};
+      ADDR_THRESHOLD:   read_value = threshold;
+      ADDR_BINS:        read_value = {24'd0, bin_count};
+      ADDR_PATHS:       read_value = {28'd0, path_limit};
+      ADDR_EARLY_GUARD: read_value = {28'd0, early_guard};
+      ADDR_STATUS:      read_value = {29'd0, status_bits};
+      ADDR_ESTIMATES:   read_value = {16'd0, estimates_seen};
+      ADDR_DROPPED:     read_value = {16'd0, dropped_seen};
+      default:          read_value = 32'd0;
     endcase
   end
 
@@ -238,7 +251,7 @@
     .rst     (prst),
     .scan_en (scan_en),
     .send    (config_send),
-    .data_in ({path_limit, bin_count, threshold, step, window}),
+    .data_in ({early_guard, path_limit, bin_count, threshold, step, window}),
     .ack_in  (config_ack),
     .req     (config_req),
     .data    (config_sent)
@@ -268,6 +281,7 @@
   assign cfg_threshold = config_received[71:40];
   assign cfg_bins      = config_received[79:72];
   assign cfg_paths     = config_received[83:80];
+  assign cfg_guard     = config_received[87:84];
 
   // --------------------------------------------------------------------
   // Counters on the clk side
diff -ruN a/rtl/pxe_engine.sv b/rtl/pxe_engine.sv
--- a/rtl/pxe_engine.sv	2026-12-21 07:48:12.050649228 +0000
+++ b/rtl/pxe_engine.sv	2026-12-21 07:48:39.389531875 +0000
@@ -18,6 +18,7 @@
   input  logic [31:0] est_threshold,
   input  logic [7:0]  est_bins,
   input  logic [3:0]  est_paths,
+  input  logic [3:0]  est_guard,
   output logic        est_busy,
   output logic        est_done,
 
@@ -89,6 +90,7 @@
   logic                   peak_done;
   logic                   peak_found;
   logic [15:0]            peak_delay;
+  logic [35:0]            peak_power;
   logic                   peak_wr_en;
   logic [2:0]             peak_wr_path;
   logic [39:0]            peak_wr_data;
@@ -127,6 +129,7 @@
     .est_step                (est_step),
     .est_bins                (est_bins),
     .est_paths               (est_paths),
+    .est_guard               (est_guard),
     .est_busy                (est_busy),
     .est_done                (est_done),
     .mem_rd_en               (mem_rd_en),
@@ -172,6 +175,7 @@
     .peak_done               (peak_done),
     .peak_found              (peak_found),
     .peak_delay              (peak_delay),
+    .peak_power              (peak_power),
     .solver_reciprocal_start (solver_reciprocal_start),
     .solver_start            (solver_start),
     .solver_newest           (solver_newest),
@@ -251,6 +255,7 @@
     .done          (peak_done),
     .found         (peak_found),
     .delay         (peak_delay),
+    .centre_power  (peak_power),
     .pf_wr_en      (peak_wr_en),
     .pf_wr_path    (peak_wr_path),
     .pf_wr_data    (peak_wr_data)
diff -ruN a/rtl/pxe_input.sv b/rtl/pxe_input.sv
--- a/rtl/pxe_input.sv	2026-12-21 07:48:12.050813580 +0000
+++ b/rtl/pxe_input.sv	2026-12-21 07:48:39.389080821 +0000
@@ -21,6 +21,7 @@
   input  logic [31:0] cfg_threshold,
   input  logic [7:0]  cfg_bins,
   input  logic [3:0]  cfg_paths,
+  input  logic [3:0]  cfg_guard,
 
   // H writes into the loading pair
   output logic        h_wr_en,
@@ -38,6 +39,7 @@
   output logic [31:0] est_threshold,
   output logic [7:0]  est_bins,
   output logic [3:0]  est_paths,
+  output logic [3:0]  est_guard,
   input  logic        est_busy,
   input  logic        est_done,
 
@@ -206,7 +208,7 @@
   // Copy beside each pair
   // --------------------------------------------------------------------
 
-  localparam int COPY_WIDTH = 88;
+  localparam int COPY_WIDTH = 92;
 
   logic [COPY_WIDTH-1:0] copy [2];
   logic [10:0]           count [2];
@@ -227,7 +229,7 @@
     );
 
     always_ff @(posedge copy_clk) begin
-      copy_value <= {stage0_tag, cfg_paths, cfg_bins, cfg_threshold, cfg_step, cfg_window};
+      copy_value <= {cfg_guard, stage0_tag, cfg_paths, cfg_bins, cfg_threshold, cfg_step, cfg_window};
     end
 
     // Subcarrier count, known at the last transfer
@@ -248,6 +250,7 @@
   assign est_bins      = copy[est_pair][79:72];
   assign est_paths     = copy[est_pair][83:80];
   assign est_tag       = copy[est_pair][87:84];
+  assign est_guard     = copy[est_pair][91:88];
   assign est_count     = count[est_pair];
 
   // --------------------------------------------------------------------
diff -ruN a/rtl/pxe_peak.sv b/rtl/pxe_peak.sv
--- a/rtl/pxe_peak.sv	2026-12-21 07:48:12.051054042 +0000
+++ b/rtl/pxe_peak.sv	2026-12-21 07:48:39.389871439 +0000
@@ -30,6 +30,7 @@
   output logic                   done,
   output logic                   found,
   output logic [15:0]            delay,
+  output logic [35:0]            centre_power,
 
   // Path file write of the position word
   output logic                   pf_wr_en,
@@ -249,6 +250,8 @@
     strongest <= 7'(power_bin - 8'd1);
   end
 
+  assign centre_power = centre;
+
   // --------------------------------------------------------------------
   // Decision, interpolation and phase step
   // --------------------------------------------------------------------
diff -ruN a/rtl/pxe_seq.sv b/rtl/pxe_seq.sv
--- a/rtl/pxe_seq.sv	2026-12-21 07:48:12.051526456 +0000
+++ b/rtl/pxe_seq.sv	2026-12-21 08:11:45.467581679 +0000
@@ -17,6 +17,7 @@
   input  logic [23:0]            est_step,
   input  logic [7:0]             est_bins,
   input  logic [3:0]             est_paths,
+  input  logic [3:0]             est_guard,
   output logic                   est_busy,
   output logic                   est_done,
 
@@ -72,6 +73,7 @@
   input  logic                   peak_done,
   input  logic                   peak_found,
   input  logic [15:0]            peak_delay,
+  input  logic [35:0]            peak_power,
 
   // Solver
   output logic                   solver_reciprocal_start,
@@ -299,9 +301,53 @@
     slot_count = (int'(paths) + LANES - 1) / LANES;
   endfunction
 
-  // Earliest path: smallest delay, lowest index among equal delays
+  // Guard against weak early paths
+  logic        path_found;
+  logic [35:0] guard_floor;
+  logic        guard_off;
+  logic        high_above;
+  logic        high_equal;
+  logic        low_at_least;
+  logic        qualifies;
+  logic        update_pending;
+
+  assign path_found = state == SEARCH_RUN && peak_done && peak_found;
+
+  // Path 0's power is kept already shifted by the guard, which holds for
+  // the whole estimate, so the shift and the compare fall in different
+  // cycles
   always_ff @(posedge clk) begin
-    if (state == SEARCH_RUN && peak_done && peak_found) begin
+    if (path_found && found == 4'd0) begin
+      guard_floor <= peak_power >> est_guard;
+    end
+  end
+
+  // The 36-bit compare is registered in two halves, whose results join in
+  // front of the earliest update. A guard of zero turns the test off
+  // instead of asking for path 0's power.
+  always_ff @(posedge clk) begin
+    guard_off    <= found == 4'd0 || est_guard == 4'd0;
+    high_above   <= peak_power[35:18] > guard_floor[35:18];
+    high_equal   <= peak_power[35:18] == guard_floor[35:18];
+    low_at_least <= peak_power[17:0] >= guard_floor[17:0];
+  end
+
+  assign qualifies = guard_off || high_above || (high_equal && low_at_least);
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      update_pending <= 1'b0;
+    end else begin
+      update_pending <= path_found;
+    end
+  end
+
+  // Earliest path: smallest delay, lowest index among equal delays. The
+  // update is made a cycle after peak_done from the registered compare,
+  // which is safe because the peak unit holds its delay until the next
+  // search and the path count moves only at the end of the solve.
+  always_ff @(posedge clk) begin
+    if (update_pending && qualifies) begin
       if (found == 4'd0 || peak_delay < earliest_delay) begin
         earliest_delay <= peak_delay;
         earliest_path  <= newest;

Testbench of ECO 2 on the three-lane derivative: ID 0x50580004, and a write
to a read-only register (ID, STATUS, ESTIMATES, DROPPED) ends without an
error and changes nothing, idle, during a load and an estimate, and in the
first pclk cycle after rst_n alone and after presetn alone. Misaligned,
unmapped and out-of-range writes still end in error.

--- a/tb/melrose_pxe_tb.sv
+++ b/tb/melrose_pxe_tb.sv
@@ -41,7 +41,7 @@
   localparam logic [11:0] ADDR_ESTIMATES = 12'h024;
   localparam logic [11:0] ADDR_DROPPED   = 12'h028;
 
-  localparam logic [31:0] RESET_ID        = 32'h5058_0003;
+  localparam logic [31:0] RESET_ID        = 32'h5058_0004;
   localparam logic [31:0] RESET_WINDOW    = 32'h0000_0000;
   localparam logic [31:0] RESET_STEP      = 32'h0000_0080;
   localparam logic [31:0] RESET_THRESHOLD = 32'h0000_1000;
@@ -63,6 +63,7 @@
   localparam int GUARD_SHIFT     = 8;
 
   localparam int CONFIG_REGISTERS = 6;
+  localparam int REGISTERS        = 10;
 
   localparam int ITEM_SYMBOL = 0;
   localparam int ITEM_FILL   = 1;
@@ -161,6 +162,9 @@
   // Register file as software sees it
   logic [31:0] shadow [0:15];
 
+  // Every register as last read by read_registers
+  logic [31:0] register_values [0:REGISTERS-1];
+
   // Framing mirror of the input
   bit          discarding        = 1'b0;
   bit          discard_counts    = 1'b0;
@@ -758,6 +762,15 @@
     if (data !== value) fail($sformatf("APB read of %03h: expected %08h got %08h", address, value, data));
   endtask
 
+  // A write to a read-only register completes without an error and changes
+  // nothing, so the shadow keeps its value
+  task automatic apb_write_ignored(logic [11:0] address, logic [31:0] data, input bit aligned = 1'b1);
+    logic [31:0] read_data;
+    logic        error;
+    apb_access(1'b1, address, data, read_data, error, aligned);
+    if (error !== 1'b0) fail($sformatf("APB write of %08h to read-only %03h ended in error", data, address));
+  endtask
+
   task automatic apb_expect_error(bit write, logic [11:0] address, logic [31:0] value);
     logic [31:0] data;
     logic        error;
@@ -789,6 +802,37 @@
     apb_expect(ADDR_ID,        RESET_ID);
   endtask
 
+  function automatic logic [11:0] register_address(int index);
+    case (index)
+      0:       return ADDR_ID;
+      1:       return ADDR_WINDOW;
+      2:       return ADDR_STEP;
+      3:       return ADDR_THRESHOLD;
+      4:       return ADDR_BINS;
+      5:       return ADDR_PATHS;
+      6:       return ADDR_GUARD;
+      7:       return ADDR_STATUS;
+      8:       return ADDR_ESTIMATES;
+      default: return ADDR_DROPPED;
+    endcase
+  endfunction
+
+  // Every register read once; idle, with settled snapshots, for compares
+  task automatic read_registers();
+    for (int i = 0; i < REGISTERS; i++) apb_read(register_address(i), register_values[i]);
+  endtask
+
+  // Every register read again, each expected to hold what read_registers saw
+  task automatic expect_registers(string after);
+    logic [31:0] data;
+    for (int i = 0; i < REGISTERS; i++) begin
+      apb_read(register_address(i), data);
+      if (data !== register_values[i])
+        fail($sformatf("%s: register %03h read %08h, before %08h", after, register_address(i), data,
+                       register_values[i]));
+    end
+  endtask
+
   function automatic logic [11:0] config_address(int index);
     case (index)
       0:       return ADDR_WINDOW;
@@ -1187,6 +1231,7 @@
     int          multiple;
     int          guarded;
     bit          changed;
+    logic [11:0] read_only [4];
 
     start_run("short");
     if (symbol_count < 6) fail("case short holds fewer than six symbols");
@@ -1327,6 +1372,27 @@
     run_stream();
     wait_reports();
     expect_idle_counters();
+
+    // rst_n alone, then a read-only register written in the first pclk
+    // cycle after it: no error, and nothing changes
+    read_only = '{ADDR_ID, ADDR_STATUS, ADDR_ESTIMATES, ADDR_DROPPED};
+    foreach (read_only[i]) begin
+      @(posedge pclk);
+      #(1.7 + 0.9 * i);
+      assert_clock_reset();
+      repeat (3) @(posedge pclk);
+      #(0.9 + 1.3 * i);
+      release_clock_reset();
+      apb_write_ignored(read_only[i], (i % 2 == 0) ? 32'hFFFF_FFFF : 32'h0, 1'b0);
+      check_configuration();
+      expect_counters(0, 0, 3'b001);
+    end
+    items.delete();
+    add_fill(1, 1'b1);
+    add_symbol(programmed_symbol(), 1'b0);
+    run_stream();
+    wait_reports();
+    expect_idle_counters();
   endtask
 
   // The status request is already high when presetn rises, so the receiver
@@ -1375,6 +1441,7 @@
     longint      release_cycle;
     int          quarter;
     int          guarded;
+    logic [11:0] read_only [4];
 
     start_run("short");
 
@@ -1466,6 +1533,26 @@
     run_stream();
     wait_reports();
     expect_idle_counters();
+
+    // presetn alone, then a read-only register written in the first pclk
+    // cycle after it: no error, and nothing changes
+    read_only = '{ADDR_ID, ADDR_STATUS, ADDR_ESTIMATES, ADDR_DROPPED};
+    foreach (read_only[i]) begin
+      @(posedge pclk);
+      #(1.3 + 0.9 * i);
+      assert_apb_reset();
+      repeat (2) @(posedge pclk);
+      #(2.1 + 1.1 * i);
+      presetn = 1'b1;
+      apb_write_ignored(read_only[i], (i % 2 == 0) ? 32'h0 : 32'hFFFF_FFFF, 1'b0);
+      check_configuration();
+      expect_idle_counters();
+    end
+    items.delete();
+    add_symbol(programmed_symbol(), 1'b0);
+    run_stream();
+    wait_reports();
+    expect_idle_counters();
   endtask
 
   // rst_n pulses shorter than one pclk period
@@ -1535,14 +1622,18 @@
     expect_idle_counters();
   endtask
 
-  // Registers, errors and a configuration written during an estimate
+  // Registers, errors, writes to read-only registers and a configuration
+  // written during an estimate
   task automatic run_apb();
     logic [31:0] status;
+    logic [31:0] just_read;
     logic [31:0] patterns [4];
     logic [11:0] address  [5];
     logic [31:0] masks    [5];
     logic [11:0] unmapped [6];
     logic [31:0] too_large [6];
+    logic [11:0] read_only [4];
+    logic [31:0] writes   [3];
     int          first;
     int          second;
     int          guard_one;
@@ -1577,6 +1668,19 @@
       check_configuration();
     end
 
+    // Writes to the read-only registers end without an error and change
+    // nothing (ECO 2)
+    read_only = '{ADDR_ID, ADDR_STATUS, ADDR_ESTIMATES, ADDR_DROPPED};
+    apb_write_ignored(ADDR_ID, 32'h0);
+    apb_expect(ADDR_ID, RESET_ID);
+    apb_write_ignored(ADDR_STATUS, 32'h7);
+    apb_expect(ADDR_STATUS, 32'h1);
+    apb_write_ignored(ADDR_ESTIMATES, 32'h5);
+    apb_expect(ADDR_ESTIMATES, 32'h0);
+    apb_write_ignored(ADDR_DROPPED, 32'h5);
+    apb_expect(ADDR_DROPPED, 32'h0);
+    check_configuration();
+
     // Errors, none of which may change a register
     // 0x818 differs from EARLY_GUARD in bit 11 alone
     unmapped = '{12'h818, 12'h01C, 12'h02C, 12'h030, 12'h100, 12'hFFC};
@@ -1590,10 +1694,15 @@
     apb_expect_error(1'b1, 12'h005, 32'h0000_1234);
     apb_expect_error(1'b1, 12'h012, 32'd16);
     apb_expect_error(1'b1, 12'h017, 32'd3);
-    apb_expect_error(1'b1, ADDR_ID, 32'h0);
-    apb_expect_error(1'b1, ADDR_STATUS, 32'h7);
-    apb_expect_error(1'b1, ADDR_ESTIMATES, 32'h5);
-    apb_expect_error(1'b1, ADDR_DROPPED, 32'h5);
+    // Misaligned at a read-only register, and its aliases in bits 6 to 11
+    apb_expect_error(1'b1, 12'h001, 32'h0);
+    apb_expect_error(1'b1, 12'h003, 32'hFFFF_FFFF);
+    apb_expect_error(1'b1, 12'h022, 32'h7);
+    apb_expect_error(1'b1, 12'h025, 32'h5);
+    apb_expect_error(1'b1, 12'h02B, 32'h5);
+    foreach (read_only[i])
+      for (int position = 6; position < 12; position++)
+        apb_expect_error(1'b1, read_only[i] ^ (12'h1 << position), 32'hFFFF_FFFF);
     apb_expect_error(1'b1, ADDR_BINS, 32'd0);
     apb_expect_error(1'b1, ADDR_BINS, 32'd129);
     apb_expect_error(1'b1, ADDR_BINS, 32'd255);
@@ -1643,6 +1752,49 @@
     wait_reports();
     expect_idle_counters();
 
+    // Each read-only register written with all ones, zero and the value just
+    // read, while the counters are not zero: no error, and every register
+    // keeps its value
+    read_registers();
+    if (register_values[8] == 32'h0 || register_values[9] == 32'h0)
+      fail("bench: ESTIMATES or DROPPED is zero before the read-only writes");
+    foreach (read_only[i]) begin
+      apb_read(read_only[i], just_read);
+      writes = '{32'hFFFF_FFFF, 32'h0, just_read};
+      foreach (writes[w]) begin
+        apb_write_ignored(read_only[i], writes[w]);
+        expect_registers($sformatf("after %08h written to read-only %03h", writes[w], read_only[i]));
+      end
+    end
+    apb_expect_error(1'b1, 12'h026, 32'h0);
+    apb_expect_error(1'b1, 12'h029, 32'h0);
+    expect_registers("after misaligned writes of zero to the counters");
+
+    // The same writes while a symbol loads, slowed so that they all fall in
+    // its load, and while its estimate runs, on the configuration that
+    // stands: its reports and the counters are unchanged
+    items.delete();
+    add_symbol(programmed_symbol(), 1'b0);
+    gap_fixed = 8;
+    fork
+      run_stream();
+      begin
+        wait (items_first_accepted >= 1);
+        foreach (read_only[i]) begin
+          apb_write_ignored(read_only[i], 32'hFFFF_FFFF);
+          apb_write_ignored(read_only[i], 32'h0);
+        end
+        if (items_last_accepted != 0) fail("bench: the symbol was loaded before the read-only writes ended");
+        wait (items_last_accepted >= 1);
+        if (expected.size() == 0) fail("bench: the estimate ended before the read-only writes");
+        foreach (read_only[i]) apb_write_ignored(read_only[i], 32'h0000_0003);
+      end
+    join
+    gap_fixed = 0;
+    wait_reports();
+    expect_idle_counters();
+    check_configuration();
+
     // EARLY_GUARD written and read back
     for (int value = 0; value <= MAX_GUARD; value++) begin
       apb_write(ADDR_GUARD, 32'(value));
@@ -1710,6 +1862,19 @@
     gap_fixed = 0;
     wait_reports();
     expect_idle_counters();
+
+    // A read-only write starts no configuration transfer. G written right
+    // after it reaches the clk side before a symbol that starts three pclk
+    // edges later, as after a lone write, which needs two; a transfer that
+    // the read-only write had started would hold G back past that start.
+    apb_write_ignored(ADDR_ID, 32'hFFFF_FFFF);
+    apb_write(ADDR_GUARD, symbol_guard(guard_three));
+    repeat (3) @(posedge pclk);
+    items.delete();
+    add_symbol(guard_three, 1'b0);
+    run_stream();
+    wait_reports();
+    expect_idle_counters();
   endtask
 
   // ==================================================================

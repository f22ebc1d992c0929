Testbench of release 1.2: ID 0x50580002, EARLY_GUARD in every configuration
check, and the guard tests inside the apb, rst_clk and rst_pclk runs.

diff -ruN -x __pycache__ -x '*.pyc' base/tb/melrose_pxe_tb.sv eco/tb/melrose_pxe_tb.sv
--- base/tb/melrose_pxe_tb.sv	2026-12-21 07:46:11.290716350 +0000
+++ eco/tb/melrose_pxe_tb.sv	2026-12-21 07:55:21.162162985 +0000
@@ -36,18 +36,22 @@
   localparam logic [11:0] ADDR_THRESHOLD = 12'h00C;
   localparam logic [11:0] ADDR_BINS      = 12'h010;
   localparam logic [11:0] ADDR_PATHS     = 12'h014;
+  localparam logic [11:0] ADDR_GUARD     = 12'h018;
   localparam logic [11:0] ADDR_STATUS    = 12'h020;
   localparam logic [11:0] ADDR_ESTIMATES = 12'h024;
   localparam logic [11:0] ADDR_DROPPED   = 12'h028;
 
-  localparam logic [31:0] RESET_ID        = 32'h5058_0001;
+  localparam logic [31:0] RESET_ID        = 32'h5058_0002;
   localparam logic [31:0] RESET_WINDOW    = 32'h0000_0000;
   localparam logic [31:0] RESET_STEP      = 32'h0000_0080;
   localparam logic [31:0] RESET_THRESHOLD = 32'h0000_1000;
   localparam logic [31:0] RESET_BINS      = 32'd128;
   localparam logic [31:0] RESET_PATHS     = 32'd8;
+  localparam logic [31:0] RESET_GUARD     = 32'd0;
+  localparam int          MAX_GUARD       = 15;
 
-  // Fields of a symbol line group in NAME.sym.hex
+  // Fields of a symbol line group in NAME.sym.hex. The path limit word
+  // also carries G in bits [11:8].
   localparam int FIELD_TRANSFERS = 0;
   localparam int FIELD_TAG       = 1;
   localparam int FIELD_WINDOW    = 2;
@@ -56,6 +60,9 @@
   localparam int FIELD_BINS      = 5;
   localparam int FIELD_PATHS     = 6;
   localparam int FIELD_WORDS     = 7;
+  localparam int GUARD_SHIFT     = 8;
+
+  localparam int CONFIG_REGISTERS = 6;
 
   localparam int ITEM_SYMBOL = 0;
   localparam int ITEM_FILL   = 1;
@@ -171,6 +178,7 @@
     bit          last;
     longint      loaded_cycle;
     bit          idle_start;
+    logic [3:0]  guard;
   } expected_t;
 
   expected_t   expected[$];
@@ -306,11 +314,23 @@
     return int'(symbol_field(symbol, FIELD_WORDS));
   endfunction
 
+  function automatic logic [31:0] symbol_limit(int symbol);
+    logic [31:0] word;
+    word = symbol_field(symbol, FIELD_PATHS);
+    return {28'h0, word[3:0]};
+  endfunction
+
+  function automatic logic [31:0] symbol_guard(int symbol);
+    logic [31:0] word;
+    word = symbol_field(symbol, FIELD_PATHS);
+    return {28'h0, word[GUARD_SHIFT +: 4]};
+  endfunction
+
   // Generous bound on one estimate, for watchdogs only
   function automatic longint estimate_bound(int symbol);
     longint subcarriers = longint'(symbol_field(symbol, FIELD_TRANSFERS));
     longint bin_count   = longint'(symbol_field(symbol, FIELD_BINS));
-    longint paths       = longint'(symbol_field(symbol, FIELD_PATHS));
+    longint paths       = longint'(symbol_limit(symbol));
     longint pass        = subcarriers + 64;
     return paths * (((bin_count + 4) / 3) * pass + 6 * pass + 4000) + 4000;
   endfunction
@@ -332,7 +352,7 @@
     words     = (count + 1) / 2;
     pass      = (2 * words > 16) ? 2 * words : 16;
     bin_count = symbol_field(symbol, FIELD_BINS);
-    limit     = symbol_field(symbol, FIELD_PATHS);
+    limit     = symbol_limit(symbol);
     found     = (word_table[first_word[symbol]][57:54] == 0) ? 0 : symbol_words(symbol);
     searches  = (found < limit) ? found + 1 : found;
 
@@ -404,7 +424,8 @@
       tag    = 4'(symbol_field(symbol, FIELD_TAG));
       if (length < 1 || length > 1024 || count < 1 || count > 8 ||
           symbol_field(symbol, FIELD_BINS) < 1 || symbol_field(symbol, FIELD_BINS) > 128 ||
-          symbol_field(symbol, FIELD_PATHS) < 1 || symbol_field(symbol, FIELD_PATHS) > 8)
+          symbol_limit(symbol) < 1 || symbol_limit(symbol) > 8 ||
+          (symbol_field(symbol, FIELD_PATHS) & ~32'h0000_0F0F) != 0)
         fail($sformatf("case %s symbol %0d has a field out of range", name, symbol));
       first_transfer[symbol] = transfers;
       first_word[symbol]     = words;
@@ -449,6 +470,7 @@
       entry.last         = (j == symbol_words(symbol) - 1);
       entry.loaded_cycle = cycle;
       entry.idle_start   = idle;
+      entry.guard        = 4'(symbol_guard(symbol));
       expected.push_back(entry);
     end
     reports_outstanding++;
@@ -462,17 +484,23 @@
     end
   endtask
 
-  // Earliest flag on the smallest delay, lowest index first
-  function automatic void check_report_shape();
+  // Earliest flag on the smallest delay, lowest index first. Under a guard
+  // the flag can stay on a later delay, but never one after path 1's.
+  function automatic void check_report_shape(logic [3:0] guard);
     int     flagged;
+    int     marked;
     int     earliest;
     logic [15:0] delay;
 
     flagged  = 0;
+    marked   = 0;
     earliest = 0;
     delay    = receiver_words[0][15:0];
     for (int j = 0; j < receiver_words.size(); j++) begin
-      if (receiver_words[j][62]) flagged++;
+      if (receiver_words[j][62]) begin
+        flagged++;
+        marked = j;
+      end
       if (receiver_words[j][15:0] < delay) begin
         delay    = receiver_words[j][15:0];
         earliest = j;
@@ -481,17 +509,23 @@
           receiver_words[j][53:52] !== receiver_words[0][53:52])
         fail($sformatf("report word %0d has another tag or sequence number than word 0", j));
     end
-    if (flagged != 1 || !receiver_words[earliest][62])
+    if (guard == 0 && (flagged != 1 || !receiver_words[earliest][62]))
       fail($sformatf("report of %0d words flags %0d earliest paths, expected word %0d",
                      receiver_words.size(), flagged, earliest));
+    if (guard != 0 && (flagged != 1 || receiver_words[marked][15:0] > receiver_words[0][15:0]))
+      fail($sformatf("report of %0d words with G %0d flags %0d earliest paths, the last at word %0d",
+                     receiver_words.size(), guard, flagged, marked));
   endfunction
 
   function automatic void accept_word(logic [63:0] word);
     expected_t   entry;
     logic [3:0]  path;
+    logic [3:0]  guard;
     longint      duration;
     longint      start;
 
+    guard = (expected.size() > 0) ? expected[0].guard : 4'd0;
+
     // Receiver rule: a word with path number 0 or 1 starts a new report.
     path = word[57:54];
     if (receiver_open && path <= 1) begin
@@ -511,7 +545,7 @@
       fail("report longer than eight words");
     end
     if (word[63]) begin
-      if (path != 0) check_report_shape();
+      if (path != 0) check_report_shape(guard);
       receiver_words.delete();
     end
 
@@ -742,6 +776,7 @@
     shadow[ADDR_THRESHOLD[5:2]] = RESET_THRESHOLD;
     shadow[ADDR_BINS[5:2]]      = RESET_BINS;
     shadow[ADDR_PATHS[5:2]]     = RESET_PATHS;
+    shadow[ADDR_GUARD[5:2]]     = RESET_GUARD;
   endfunction
 
   task automatic check_configuration(input bit aligned = 1'b1);
@@ -750,19 +785,62 @@
     apb_expect(ADDR_THRESHOLD, shadow[ADDR_THRESHOLD[5:2]]);
     apb_expect(ADDR_BINS,      shadow[ADDR_BINS[5:2]]);
     apb_expect(ADDR_PATHS,     shadow[ADDR_PATHS[5:2]]);
+    apb_expect(ADDR_GUARD,     shadow[ADDR_GUARD[5:2]]);
     apb_expect(ADDR_ID,        RESET_ID);
   endtask
 
+  function automatic logic [11:0] config_address(int index);
+    case (index)
+      0:       return ADDR_WINDOW;
+      1:       return ADDR_STEP;
+      2:       return ADDR_THRESHOLD;
+      3:       return ADDR_BINS;
+      4:       return ADDR_PATHS;
+      default: return ADDR_GUARD;
+    endcase
+  endfunction
+
+  // Register value that a symbol's record asks for
+  function automatic logic [31:0] config_value(int symbol, int index);
+    if (index == 4) return symbol_limit(symbol);
+    if (index == 5) return symbol_guard(symbol);
+    return symbol_field(symbol, FIELD_WINDOW + index);
+  endfunction
+
+  function automatic bit programmed_for(int symbol);
+    logic [11:0] address;
+    for (int i = 0; i < CONFIG_REGISTERS; i++) begin
+      address = config_address(i);
+      if (shadow[address[5:2]] !== config_value(symbol, i)) return 1'b0;
+    end
+    return 1'b1;
+  endfunction
+
+  // First symbol of the case that the registers serve as they stand
+  function automatic int programmed_symbol();
+    for (int symbol = 0; symbol < symbol_count; symbol++)
+      if (programmed_for(symbol)) return symbol;
+    fail($sformatf("bench: no symbol of case %s matches the registers", case_name));
+    return 0;
+  endfunction
+
+  function automatic int guard_symbol(int guard);
+    for (int symbol = 0; symbol < symbol_count; symbol++)
+      if (symbol_guard(symbol) == guard) return symbol;
+    fail($sformatf("bench: case %s has no symbol with G %0d", case_name, guard));
+    return 0;
+  endfunction
+
   task automatic write_configuration(int symbol, output bit changed);
-    logic [11:0] address [5];
-    logic [31:0] value   [5];
+    logic [11:0] address;
+    logic [31:0] value;
 
-    address = '{ADDR_WINDOW, ADDR_STEP, ADDR_THRESHOLD, ADDR_BINS, ADDR_PATHS};
-    for (int i = 0; i < 5; i++) value[i] = symbol_field(symbol, FIELD_WINDOW + i);
     changed = 1'b0;
-    for (int i = 0; i < 5; i++) begin
-      if (shadow[address[i][5:2]] !== value[i]) begin
-        apb_write(address[i], value[i]);
+    for (int i = 0; i < CONFIG_REGISTERS; i++) begin
+      address = config_address(i);
+      value   = config_value(symbol, i);
+      if (shadow[address[5:2]] !== value) begin
+        apb_write(address, value);
         changed = 1'b1;
       end
     end
@@ -1107,6 +1185,7 @@
   task automatic run_rst_clk();
     int          split;
     int          multiple;
+    int          guarded;
     bit          changed;
 
     start_run("short");
@@ -1193,6 +1272,61 @@
     expect_idle_counters();
     #(DRIVE_SKEW_NS);
     test_mode = 1'b0;
+
+    // Guarded estimate cut by rst_n. The clk side asks for the whole
+    // configuration again, so the next symbol gets G = 3 with no write.
+    load_case("guard");
+    guarded = guard_symbol(3);
+    items.delete();
+    add_symbol(guarded);
+    run_stream();
+    wait_reports();
+    items.delete();
+    add_symbol(guarded, 1'b0);
+    fork
+      run_stream();
+      begin
+        wait (items_last_accepted >= 1);
+        #0.37;
+        if (expected.size() == 0) fail("bench: the estimate ended before rst_n");
+        assert_clock_reset();
+        repeat (3) @(posedge pclk);
+        #2.61;
+        release_clock_reset();
+        apb_expect(ADDR_GUARD, shadow[ADDR_GUARD[5:2]], 1'b0);
+      end
+    join
+    check_configuration();
+    items.delete();
+    add_fill(1, 1'b1);
+    add_symbol(programmed_symbol(), 1'b0);
+    run_stream();
+    wait_reports();
+    expect_idle_counters();
+
+    // rst_n in mid-symbol, then G written in the first pclk cycle after it
+    items.delete();
+    add_symbol(guarded, 1'b0);
+    gap_fixed = 4;
+    fork
+      run_stream();
+      begin
+        wait (items_first_accepted >= 1 && item_transfers >= 16);
+        #0.29;
+        assert_clock_reset();
+        repeat (4) @(posedge pclk);
+        #5.13;
+        release_clock_reset();
+        apb_write(ADDR_GUARD, 32'd1, 1'b0);
+      end
+    join
+    gap_fixed = 0;
+    check_configuration();
+    items.delete();
+    add_symbol(programmed_symbol(), 1'b0);
+    run_stream();
+    wait_reports();
+    expect_idle_counters();
   endtask
 
   // The status request is already high when presetn rises, so the receiver
@@ -1240,6 +1374,7 @@
     logic [31:0] value;
     longint      release_cycle;
     int          quarter;
+    int          guarded;
 
     start_run("short");
 
@@ -1299,6 +1434,38 @@
     run_stream();
     wait_reports();
     expect_idle_counters();
+
+    // presetn during a guarded estimate, which keeps G = 3
+    load_case("guard");
+    guarded = guard_symbol(3);
+    items.delete();
+    add_symbol(guarded);
+    run_stream();
+    wait_reports();
+    items.delete();
+    add_symbol(guarded, 1'b0);
+    fork
+      run_stream();
+      begin
+        wait (items_last_accepted >= 1);
+        #0.47;
+        if (expected.size() == 0) fail("bench: the estimate ended before presetn");
+        assert_apb_reset();
+        repeat (2) @(posedge pclk);
+        #3.1;
+        presetn = 1'b1;
+        apb_expect(ADDR_GUARD, RESET_GUARD, 1'b0);
+        check_configuration();
+      end
+    join
+    wait_reports();
+
+    // Next symbol on the reset configuration that presetn sent, with no write
+    items.delete();
+    add_symbol(programmed_symbol(), 1'b0);
+    run_stream();
+    wait_reports();
+    expect_idle_counters();
   endtask
 
   // rst_n pulses shorter than one pclk period
@@ -1375,10 +1542,14 @@
     logic [11:0] address  [5];
     logic [31:0] masks    [5];
     logic [11:0] unmapped [6];
+    logic [31:0] too_large [6];
     int          first;
     int          second;
+    int          guard_one;
+    int          guard_three;
     longint      score;
     longint      best;
+    longint      written;
 
     start_run("basic");
 
@@ -1407,7 +1578,8 @@
     end
 
     // Errors, none of which may change a register
-    unmapped = '{12'h018, 12'h01C, 12'h02C, 12'h030, 12'h100, 12'hFFC};
+    // 0x818 differs from EARLY_GUARD in bit 11 alone
+    unmapped = '{12'h818, 12'h01C, 12'h02C, 12'h030, 12'h100, 12'hFFC};
     foreach (unmapped[i]) begin
       apb_expect_error(1'b0, unmapped[i], 32'h0);
       apb_expect_error(1'b1, unmapped[i], 32'h0000_0011);
@@ -1470,6 +1642,74 @@
     config_margin    = 12;
     wait_reports();
     expect_idle_counters();
+
+    // EARLY_GUARD written and read back
+    for (int value = 0; value <= MAX_GUARD; value++) begin
+      apb_write(ADDR_GUARD, 32'(value));
+      apb_expect(ADDR_GUARD, 32'(value));
+    end
+    apb_write(ADDR_GUARD, 32'd5);
+    apb_write(ADDR_PATHS, 32'd3);
+    check_configuration();
+
+    // Values above 15, none of which may change G
+    too_large = '{32'd16, 32'd17, 32'h0000_001F, 32'h0000_0100, 32'h8000_0005, 32'hFFFF_FFFF};
+    foreach (too_large[i]) begin
+      apb_expect_error(1'b1, ADDR_GUARD, too_large[i]);
+      apb_expect(ADDR_GUARD, 32'd5);
+    end
+    apb_expect_error(1'b0, 12'h019, 32'h0);
+    apb_expect_error(1'b1, 12'h01A, 32'd1);
+    apb_expect_error(1'b1, 12'h01B, 32'd2);
+    check_configuration();
+
+    // Guard case, each symbol with the G of its record
+    load_case("guard");
+    items.delete();
+    for (int symbol = 0; symbol < symbol_count; symbol++) add_symbol(symbol);
+    run_stream();
+    wait_reports();
+    expect_idle_counters();
+
+    // G written while an estimate runs
+    guard_one   = guard_symbol(1);
+    guard_three = guard_symbol(3);
+    items.delete();
+    add_symbol(guard_one);
+    add_symbol(guard_three);
+    write_after_last = 1'b1;
+    config_margin    = 10;
+    fork
+      run_stream();
+      begin
+        wait (items_config_written >= 2);
+        if (expected.size() != symbol_words(guard_one))
+          fail("bench: the estimate ended before G was written");
+      end
+    join
+    write_after_last = 1'b0;
+    config_margin    = 12;
+    wait_reports();
+
+    // G written while a symbol loads, slowed so that G arrives before its end
+    items.delete();
+    add_symbol(guard_three);
+    add_symbol(guard_one);
+    gap_fixed = 8;
+    fork
+      run_stream();
+      begin
+        wait (items_config_written >= 2);
+        written = cycle;
+        if (items_last_accepted != 0) fail("bench: the symbol was loaded before G was written");
+        wait (items_last_accepted >= 1);
+        if ((cycle - written) * clk_period_ns < 10 * 2 * PCLK_HALF_NS)
+          fail("bench: the symbol ended before the new G could arrive");
+      end
+    join
+    gap_fixed = 0;
+    wait_reports();
+    expect_idle_counters();
   endtask
 
   // ==================================================================

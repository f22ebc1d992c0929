// ====================================================================
// melrose_pxe_tb.sv    Self-checking top-level testbench
// ====================================================================

module melrose_pxe_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ==================================================================
  // Constants
  // ==================================================================

  localparam int MAX_SYMBOLS     = 256;
  localparam int MAX_TRANSFERS   = 32768;
  localparam int MAX_WORDS       = 2048;
  localparam int MAX_FAILURES    = 20;
  localparam int BUFFER_WORDS    = 128;
  localparam int OVERLONG_COUNT  = 1025;
  localparam int END_INTERVAL    = 379464;
  localparam int ESTIMATE_SLACK  = 16;
  localparam int MAX_CYCLES      = 6000000;

  localparam real PCLK_HALF_NS   = 4.0;
  localparam real PCLK_PHASE_NS  = 2.718;
  localparam real CONFIG_TRIP_NS = 8.0;

  // Inputs change by plain assignment 100 ps after their clock edge. Changed
  // on the edge, they reached flops behind the block's clock gates early in
  // the Verilator build, and delayed nonblocking assignments misordered them.
  localparam real DRIVE_SKEW_NS  = 0.1;

  localparam logic [11:0] ADDR_ID        = 12'h000;
  localparam logic [11:0] ADDR_WINDOW    = 12'h004;
  localparam logic [11:0] ADDR_STEP      = 12'h008;
  localparam logic [11:0] ADDR_THRESHOLD = 12'h00C;
  localparam logic [11:0] ADDR_BINS      = 12'h010;
  localparam logic [11:0] ADDR_PATHS     = 12'h014;
  localparam logic [11:0] ADDR_STATUS    = 12'h020;
  localparam logic [11:0] ADDR_ESTIMATES = 12'h024;
  localparam logic [11:0] ADDR_DROPPED   = 12'h028;

  localparam logic [31:0] RESET_ID        = 32'h5058_0001;
  localparam logic [31:0] RESET_WINDOW    = 32'h0000_0000;
  localparam logic [31:0] RESET_STEP      = 32'h0000_0080;
  localparam logic [31:0] RESET_THRESHOLD = 32'h0000_1000;
  localparam logic [31:0] RESET_BINS      = 32'd128;
  localparam logic [31:0] RESET_PATHS     = 32'd8;

  // Fields of a symbol line group in NAME.sym.hex
  localparam int FIELD_TRANSFERS = 0;
  localparam int FIELD_TAG       = 1;
  localparam int FIELD_WINDOW    = 2;
  localparam int FIELD_STEP      = 3;
  localparam int FIELD_THRESHOLD = 4;
  localparam int FIELD_BINS      = 5;
  localparam int FIELD_PATHS     = 6;
  localparam int FIELD_WORDS     = 7;

  localparam int ITEM_SYMBOL = 0;
  localparam int ITEM_FILL   = 1;

  localparam int READY_HIGH   = 0;
  localparam int READY_LOW    = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_ONE    = 3;

  // ==================================================================
  // Ports and design
  // ==================================================================

  logic        clk         = 1'b0;
  logic        rst_n       = 1'b1;
  logic        pclk        = 1'b0;
  logic        presetn     = 1'b1;
  logic        srs_valid   = 1'b0;
  logic [55:0] srs_data    = '0;
  logic [3:0]  srs_tag     = '0;
  logic        srs_last    = 1'b0;
  logic        rpt_ready   = 1'b0;
  logic        apb_psel    = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite  = 1'b0;
  logic [11:0] apb_paddr   = '0;
  logic [31:0] apb_pwdata  = '0;
  logic        scan_en     = 1'b0;
  logic        test_mode   = 1'b0;
  logic [7:0]  scan_in     = '0;

  wire         srs_ready;
  wire         rpt_valid;
  wire  [63:0] rpt_data;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire  [7:0]  scan_out;

  melrose_pxe dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .srs_valid   (srs_valid),
    .srs_ready   (srs_ready),
    .srs_data    (srs_data),
    .srs_tag     (srs_tag),
    .srs_last    (srs_last),
    .rpt_valid   (rpt_valid),
    .rpt_ready   (rpt_ready),
    .rpt_data    (rpt_data),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ==================================================================
  // Run state
  // ==================================================================

  string       test_name       = "workload";
  string       case_name       = "";
  string       case_dir        = "tests/cases";
  int unsigned seed            = 1;
  int unsigned random_state    = 32'h2545_F491;
  bit          verbose         = 1'b0;
  real         clk_period_ns   = 0.941;
  real         clk_high_ns     = 0.470;
  real         clk_low_ns      = 0.471;
  int          failures        = 0;
  longint      cycle           = 0;
  longint      last_activity   = 0;
  longint      stall_limit     = 50000;
  longint      largest_bound   = 0;
  bit          clk_checks_on   = 1'b0;
  bit          pclk_checks_on  = 1'b0;

  // Case tables
  logic [31:0] symbol_table   [0:8*MAX_SYMBOLS-1];
  logic [63:0] transfer_table [0:MAX_TRANSFERS-1];
  logic [63:0] word_table     [0:MAX_WORDS-1];
  int          symbol_count   = 0;
  int          first_transfer [MAX_SYMBOLS];
  int          first_word     [MAX_SYMBOLS];

  // Register file as software sees it
  logic [31:0] shadow [0:15];

  // Framing mirror of the input
  bit          discarding        = 1'b0;
  bit          discard_counts    = 1'b0;
  int          symbol_transfers  = 0;
  int          estimates_since_reset = 0;
  int          dropped_since_reset   = 0;
  realtime     release_time      = 0.0;
  bit          first_after_release = 1'b0;

  // Expected report words
  typedef struct {
    logic [63:0] word;
    int          symbol;
    int          index;
    bit          last;
    longint      loaded_cycle;
    bit          idle_start;
  } expected_t;

  expected_t   expected[$];
  int          reports_outstanding = 0;
  int          reports_checked     = 0;
  int          words_checked       = 0;
  int          words_lost_by_reset = 0;

  // Receiver at the far end of the report port
  logic [63:0] receiver_words[$];
  bit          receiver_open      = 1'b0;
  int          receiver_discards  = 0;
  int          expected_discards  = 0;
  int          empty_reports      = 0;

  // Output protocol
  bit          hold_pending    = 1'b0;
  logic [63:0] held_data       = '0;
  bit          reset_seen      = 1'b0;
  int          pclk_since_release = 0;

  // Report reader
  int          ready_mode  = READY_HIGH;
  int          ready_count = 0;

  // Throughput figures
  bit          measure_ends      = 1'b0;
  longint      previous_end      = -1;
  longint      largest_interval  = 0;
  longint      estimate_cycles   = -1;
  bit          watch_blocked     = 1'b0;
  longint      blocked_from      = 0;
  longint      ready_rise        = -1;
  longint      report_end        = -1;
  longint      stall_cycle       = -1;

  // Stream of symbols
  typedef struct {
    int kind;
    int symbol;
    int length;
    bit last;
    bit write_config;
  } item_t;

  item_t       items[$];
  int          items_first_accepted = 0;
  int          items_last_accepted  = 0;
  int          items_config_ready   = 0;
  int          items_config_written = 0;
  int          item_transfers       = 0;
  longint      item_last_cycle      = 0;
  int          config_margin        = 12;
  bit          write_after_last     = 1'b0;
  int          gap_percent          = 0;
  int          gap_longest          = 0;
  int          gap_fixed            = 0;
  bit          scramble_tag         = 1'b0;
  bit          apb_locked           = 1'b0;

  // ==================================================================
  // Reporting
  // ==================================================================

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL %s: %s (cycle %0d, %0.3f ns)", test_name, message, cycle, $realtime);
    if (failures >= MAX_FAILURES) begin
      $display("BENCH FAIL %s: stopped after %0d failures", test_name, failures);
      $finish;
    end
  endfunction

  function automatic string fields(logic [63:0] word);
    return $sformatf("last %0d earliest %0d tag %0d path %0d seq %0d gain %0d,%0d delay %0d",
                     word[63], word[62], word[61:58], word[57:54], word[53:52],
                     $signed(word[51:34]), $signed(word[33:16]), word[15:0]);
  endfunction

  // ==================================================================
  // Random numbers
  // ==================================================================

  // Own generator, so that a run repeats in every simulator.
  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    return (limit == 0) ? 0 : next_random() % limit;
  endfunction

  // ==================================================================
  // Clocks
  // ==================================================================

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) clk_period_ns = 0.941;
    clk_high_ns = $floor(clk_period_ns * 500.0) / 1000.0;
    clk_low_ns  = clk_period_ns - clk_high_ns;
    forever begin
      #(clk_low_ns)  clk = 1'b1;
      #(clk_high_ns) clk = 1'b0;
    end
  end

  initial begin
    #(PCLK_PHASE_NS);
    forever begin
      pclk = 1'b1;
      #(PCLK_HALF_NS);
      pclk = 1'b0;
      #(PCLK_HALF_NS);
    end
  end

  // ==================================================================
  // Case files
  // ==================================================================

  function automatic logic [31:0] symbol_field(int symbol, int field);
    return symbol_table[8 * symbol + field];
  endfunction

  function automatic int symbol_length(int symbol);
    return int'(symbol_field(symbol, FIELD_TRANSFERS));
  endfunction

  function automatic int symbol_words(int symbol);
    return int'(symbol_field(symbol, FIELD_WORDS));
  endfunction

  // Generous bound on one estimate, for watchdogs only
  function automatic longint estimate_bound(int symbol);
    longint subcarriers = longint'(symbol_field(symbol, FIELD_TRANSFERS));
    longint bin_count   = longint'(symbol_field(symbol, FIELD_BINS));
    longint paths       = longint'(symbol_field(symbol, FIELD_PATHS));
    longint pass        = subcarriers + 64;
    return paths * (((bin_count + 4) / 3) * pass + 6 * pass + 4000) + 4000;
  endfunction

  // Estimate from hand-over to est_done by the sequencer's state table,
  // with the given number of lanes
  function automatic longint sequence_cycles(int symbol, int lanes);
    longint count;
    longint words;
    longint pass;
    longint bin_count;
    longint limit;
    longint found;
    longint searches;
    longint slots;
    longint total;

    count     = symbol_length(symbol);
    words     = (count + 1) / 2;
    pass      = (2 * words > 16) ? 2 * words : 16;
    bin_count = symbol_field(symbol, FIELD_BINS);
    limit     = symbol_field(symbol, FIELD_PATHS);
    found     = (word_table[first_word[symbol]][57:54] == 0) ? 0 : symbol_words(symbol);
    searches  = (found < limit) ? found + 1 : found;

    total = 1 + 18;
    total += searches * (lanes + 1 + ((bin_count + 1 + lanes) / lanes) * pass + 40 + 2 * lanes);
    for (int path = 1; path <= found; path++) begin
      slots = (path + lanes - 1) / lanes;
      total += slots * (3 + count + 11) + 61 * path + 3;
      if (path < limit) total += 2 * slots + 2 + 2 * slots * words + 8;
    end
    total += (found == 0) ? 2 : 5 * found;
    return total + 1;
  endfunction

  // LANES may be 3 or 4, and the bench cannot see which.
  function automatic longint estimate_limit(int symbol);
    longint three;
    longint four;
    three = sequence_cycles(symbol, 3);
    four  = sequence_cycles(symbol, 4);
    return ((three > four) ? three : four) + ESTIMATE_SLACK;
  endfunction

  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case(string name);
    string  prefix;
    int     transfers;
    int     words;
    int     length;
    int     count;
    longint largest;
    logic [63:0] entry;
    logic [3:0]  tag;

    case_name = name;
    prefix    = {case_dir, "/", name};
    foreach (symbol_table[i]) symbol_table[i] = '1;
    foreach (transfer_table[i]) transfer_table[i] = '1;
    foreach (word_table[i]) word_table[i] = '1;

    if (!file_exists({prefix, ".sym.hex"}) || !file_exists({prefix, ".srs.hex"}) ||
        !file_exists({prefix, ".rpt.hex"})) begin
      fail($sformatf("case files %s.{sym,srs,rpt}.hex not found", prefix));
      finish_run();
    end
    $readmemh({prefix, ".sym.hex"}, symbol_table);
    $readmemh({prefix, ".srs.hex"}, transfer_table);
    $readmemh({prefix, ".rpt.hex"}, word_table);

    symbol_count = 0;
    while (symbol_count < MAX_SYMBOLS && symbol_table[8 * symbol_count] !== 32'hFFFF_FFFF)
      symbol_count++;
    if (symbol_count == 0) fail($sformatf("case %s holds no symbol", name));

    // Consistency of the three files
    transfers = 0;
    words     = 0;
    largest   = 0;
    for (int symbol = 0; symbol < symbol_count; symbol++) begin
      length = symbol_length(symbol);
      count  = symbol_words(symbol);
      tag    = 4'(symbol_field(symbol, FIELD_TAG));
      if (length < 1 || length > 1024 || count < 1 || count > 8 ||
          symbol_field(symbol, FIELD_BINS) < 1 || symbol_field(symbol, FIELD_BINS) > 128 ||
          symbol_field(symbol, FIELD_PATHS) < 1 || symbol_field(symbol, FIELD_PATHS) > 8)
        fail($sformatf("case %s symbol %0d has a field out of range", name, symbol));
      first_transfer[symbol] = transfers;
      first_word[symbol]     = words;
      for (int k = 0; k < length; k++) begin
        entry = transfer_table[transfers + k];
        if (transfers + k >= MAX_TRANSFERS || entry[63:61] !== 3'b000 || entry[60] !== (k == length - 1))
          fail($sformatf("case %s symbol %0d transfer %0d is malformed", name, symbol, k));
      end
      if (transfer_table[transfers][59:56] !== tag)
        fail($sformatf("case %s symbol %0d first transfer tag differs", name, symbol));
      for (int j = 0; j < count; j++) begin
        entry = word_table[words + j];
        if (entry[61:58] !== tag || entry[63] !== (j == count - 1))
          fail($sformatf("case %s symbol %0d word %0d is malformed", name, symbol, j));
      end
      transfers += length;
      words     += count;
      if (estimate_bound(symbol) > largest) largest = estimate_bound(symbol);
    end
    if (transfer_table[transfers] !== '1 || word_table[words] !== '1)
      fail($sformatf("case %s: the files hold more transfers or words than the symbols list", name));

    largest_bound = largest;
    stall_limit   = 2 * largest + 20000;
    $display("case %s: %0d symbols, %0d transfers, %0d report words", name, symbol_count, transfers, words);
  endtask

  // ==================================================================
  // Expected reports
  // ==================================================================

  task automatic expect_report(int symbol);
    expected_t entry;
    bit        idle;

    idle = (reports_outstanding == 0);
    for (int j = 0; j < symbol_words(symbol); j++) begin
      entry.word         = word_table[first_word[symbol] + j];
      entry.word[53:52]  = estimates_since_reset[1:0];
      entry.symbol       = symbol;
      entry.index        = j;
      entry.last         = (j == symbol_words(symbol) - 1);
      entry.loaded_cycle = cycle;
      entry.idle_start   = idle;
      expected.push_back(entry);
    end
    reports_outstanding++;
    estimates_since_reset++;

    // A second report waiting means one pair is under estimation and the other loaded.
    if (measure_ends && reports_outstanding >= 2 && !watch_blocked) begin
      watch_blocked = 1'b1;
      blocked_from  = cycle;
      ready_rise    = -1;
    end
  endtask

  // Earliest flag on the smallest delay, lowest index first
  function automatic void check_report_shape();
    int     flagged;
    int     earliest;
    logic [15:0] delay;

    flagged  = 0;
    earliest = 0;
    delay    = receiver_words[0][15:0];
    for (int j = 0; j < receiver_words.size(); j++) begin
      if (receiver_words[j][62]) flagged++;
      if (receiver_words[j][15:0] < delay) begin
        delay    = receiver_words[j][15:0];
        earliest = j;
      end
      if (receiver_words[j][61:58] !== receiver_words[0][61:58] ||
          receiver_words[j][53:52] !== receiver_words[0][53:52])
        fail($sformatf("report word %0d has another tag or sequence number than word 0", j));
    end
    if (flagged != 1 || !receiver_words[earliest][62])
      fail($sformatf("report of %0d words flags %0d earliest paths, expected word %0d",
                     receiver_words.size(), flagged, earliest));
  endfunction

  function automatic void accept_word(logic [63:0] word);
    expected_t   entry;
    logic [3:0]  path;
    longint      duration;
    longint      start;

    // Receiver rule: a word with path number 0 or 1 starts a new report.
    path = word[57:54];
    if (receiver_open && path <= 1) begin
      receiver_discards++;
      $display("note: report cut off after %0d words, discarded by the receiver", receiver_words.size());
      receiver_words.delete();
    end
    receiver_words.push_back(word);
    receiver_open = !word[63];
    if (path == 0) begin
      empty_reports++;
      if (!word[63] || word[62] || word[57:54] != 0 || word[51:0] != 0 || receiver_words.size() != 1)
        fail($sformatf("empty report word malformed: %016h", word));
    end else if (path != receiver_words.size()) begin
      fail($sformatf("path number %0d in word %0d of a report", path, receiver_words.size() - 1));
    end else if (receiver_words.size() > 8) begin
      fail("report longer than eight words");
    end
    if (word[63]) begin
      if (path != 0) check_report_shape();
      receiver_words.delete();
    end

    // Model comparison
    if (expected.size() == 0) begin
      fail($sformatf("unexpected report word %016h (%s)", word, fields(word)));
      return;
    end
    entry = expected.pop_front();
    words_checked++;
    if (word !== entry.word) begin
      fail($sformatf("case %s symbol %0d word %0d: expected %016h got %016h\n    expected %s\n    got      %s",
                     case_name, entry.symbol, entry.index, entry.word, word,
                     fields(entry.word), fields(word)));
    end

    // Back-to-back symbols must not be taken while both pairs are busy.
    if (watch_blocked && entry.index == 0) begin
      watch_blocked = 1'b0;
      if (ready_rise >= 0 && ready_rise + 64 < cycle)
        fail($sformatf("srs_ready rose at cycle %0d with one pair under estimation and one loaded, %0d cycles before the running report left",
                       ready_rise, cycle - ready_rise));
    end

    if (entry.last) begin
      reports_outstanding--;
      reports_checked++;
      duration = cycle - entry.loaded_cycle;

      // Estimate time, unless the reader held a word back meanwhile
      start = (report_end > entry.loaded_cycle) ? report_end : entry.loaded_cycle;
      if (stall_cycle < start && cycle - start > estimate_limit(entry.symbol))
        fail($sformatf("case %s symbol %0d: report ended %0d cycles after the estimate could start, limit %0d",
                       case_name, entry.symbol, cycle - start, estimate_limit(entry.symbol)));
      if (verbose)
        $display("symbol %0d estimate took at most %0d of %0d cycles%s", entry.symbol, cycle - start,
                 estimate_limit(entry.symbol), (stall_cycle < start) ? "" : ", reader stalled");
      report_end = cycle;
      if (verbose)
        $display("report of symbol %0d checked, %0d words, %0d cycles after its last transfer",
                 entry.symbol, entry.index + 1, duration);
      if (measure_ends) begin
        if (entry.idle_start && duration > estimate_cycles) estimate_cycles = duration;
        if (previous_end >= 0) begin
          if (cycle - previous_end > largest_interval) largest_interval = cycle - previous_end;
          if (cycle - previous_end > END_INTERVAL)
            fail($sformatf("estimates ended %0d cycles apart, more than %0d", cycle - previous_end, END_INTERVAL));
        end
        previous_end = cycle;
      end
    end
  endfunction

  // ==================================================================
  // Output monitors
  // ==================================================================

  always @(negedge rst_n) reset_seen = 1'b1;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (clk_checks_on) begin

      // Reset and X checks
      if (rst_n !== 1'b1) begin
        if (srs_ready !== 1'b0) fail("srs_ready not low during rst_n");
        if (rpt_valid !== 1'b0) fail("rpt_valid not low during rst_n");
      end else begin
        if ($isunknown(srs_ready)) fail("srs_ready unknown after reset");
        if ($isunknown(rpt_valid)) fail("rpt_valid unknown after reset");
        if (rpt_valid === 1'b1 && $isunknown(rpt_data)) fail($sformatf("rpt_data unknown while valid: %016h", rpt_data));
      end

      // Report word held until accepted
      if (hold_pending && !reset_seen && rst_n === 1'b1 &&
          (rpt_valid !== 1'b1 || rpt_data !== held_data))
        fail($sformatf("report word %016h withdrawn or changed before it was accepted (now valid %b data %016h)",
                       held_data, rpt_valid, rpt_data));
      hold_pending = (rst_n === 1'b1 && rpt_valid === 1'b1 && rpt_ready !== 1'b1);
      held_data    = rpt_data;
      reset_seen   = 1'b0;

      if (rst_n === 1'b1 && rpt_valid === 1'b1 && rpt_ready === 1'b1) begin
        last_activity = cycle;
        accept_word(rpt_data);
      end
      if (rst_n === 1'b1 && rpt_valid === 1'b1 && rpt_ready !== 1'b1) stall_cycle = cycle;

      if (watch_blocked && ready_rise < 0 && cycle > blocked_from && srs_ready === 1'b1)
        ready_rise = cycle;

      // Watchdog
      if (cycle - last_activity > stall_limit) begin
        fail($sformatf("watchdog: no transfer and no report word for %0d cycles, %0d words outstanding",
                       stall_limit, expected.size()));
        finish_run();
      end
      if (cycle > MAX_CYCLES) begin
        fail($sformatf("watchdog: run longer than %0d cycles", MAX_CYCLES));
        finish_run();
      end
    end
  end

  always @(posedge pclk) begin
    if (pclk_checks_on) begin
      if (presetn !== 1'b1 && apb_pready !== 1'b0) fail("apb_pready not low during presetn");
      if (presetn === 1'b1 && $isunknown(apb_pready)) fail("apb_pready unknown after presetn");
    end
    pclk_since_release <= (presetn === 1'b1) ? pclk_since_release + 1 : 0;
  end

  // ==================================================================
  // Report reader
  // ==================================================================

  logic next_ready = 1'b0;

  always @(posedge clk) begin
    next_ready = rpt_ready;
    case (ready_mode)
      READY_HIGH: next_ready = 1'b1;
      READY_LOW:  next_ready = 1'b0;
      READY_ONE: begin
        if (rpt_ready === 1'b1 && rpt_valid === 1'b1 && rst_n === 1'b1) begin
          next_ready = 1'b0;
          ready_mode = READY_LOW;
        end else begin
          next_ready = (rpt_valid === 1'b1);
        end
      end
      READY_RANDOM: begin
        if (ready_count > 0) begin
          ready_count--;
        end else if (rpt_ready === 1'b1) begin
          next_ready  = 1'b0;
          ready_count = (random_below(8) == 0) ? 300 + random_below(1500) : random_below(80);
        end else begin
          next_ready  = 1'b1;
          ready_count = random_below(24);
        end
      end
      default: next_ready = 1'b1;
    endcase
    #(DRIVE_SKEW_NS) rpt_ready = next_ready;
  end

  // ==================================================================
  // APB master
  // ==================================================================

  // An access that starts off the clock edge puts its setup phase in the
  // current cycle, which the first-cycle checks after presetn need.
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error, input bit aligned = 1'b1);
    int  waits;
    bit  settled;

    while (apb_locked) @(posedge pclk);
    apb_locked = 1'b1;
    if (aligned) @(posedge pclk);
    settled     = (pclk_since_release >= 4);
    #(DRIVE_SKEW_NS);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = write ? data : 32'(next_random());
    @(posedge pclk);
    #(DRIVE_SKEW_NS);
    apb_penable = 1'b1;
    waits = 0;
    do begin
      @(posedge pclk);
      waits++;
    end while (apb_pready !== 1'b1 && waits < 16);
    read_data = apb_prdata;
    error     = apb_pslverr;
    #(DRIVE_SKEW_NS);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_locked  = 1'b0;

    if (apb_pready !== 1'b1)
      fail($sformatf("APB %s of %03h: apb_pready did not rise in 16 cycles", write ? "write" : "read", address));
    else if (settled && waits > 1)
      fail($sformatf("APB %s of %03h took %0d wait states", write ? "write" : "read", address, waits - 1));
    if ($isunknown(error) || (!write && $isunknown(read_data)))
      fail($sformatf("APB %s of %03h returned unknown data %h or error %b", write ? "write" : "read", address,
                     read_data, error));
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data, input bit aligned = 1'b1);
    logic [31:0] read_data;
    logic        error;
    apb_access(1'b1, address, data, read_data, error, aligned);
    if (error !== 1'b0) fail($sformatf("APB write of %08h to %03h ended in error", data, address));
    else shadow[address[5:2]] = data;
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] data, input bit aligned = 1'b1);
    logic error;
    apb_access(1'b0, address, 32'h0, data, error, aligned);
    if (error !== 1'b0) fail($sformatf("APB read of %03h ended in error", address));
  endtask

  task automatic apb_expect(logic [11:0] address, logic [31:0] value, input bit aligned = 1'b1);
    logic [31:0] data;
    apb_read(address, data, aligned);
    if (data !== value) fail($sformatf("APB read of %03h: expected %08h got %08h", address, value, data));
  endtask

  task automatic apb_expect_error(bit write, logic [11:0] address, logic [31:0] value);
    logic [31:0] data;
    logic        error;
    apb_access(write, address, value, data, error);
    if (error !== 1'b1)
      fail($sformatf("APB %s of %08h at %03h did not end in error", write ? "write" : "read", value, address));
    if (!write && data !== 32'h0)
      fail($sformatf("APB read of %03h ended in error but returned %08h", address, data));
  endtask

  function automatic void reset_shadow();
    foreach (shadow[i]) shadow[i] = '0;
    shadow[ADDR_ID[5:2]]        = RESET_ID;
    shadow[ADDR_WINDOW[5:2]]    = RESET_WINDOW;
    shadow[ADDR_STEP[5:2]]      = RESET_STEP;
    shadow[ADDR_THRESHOLD[5:2]] = RESET_THRESHOLD;
    shadow[ADDR_BINS[5:2]]      = RESET_BINS;
    shadow[ADDR_PATHS[5:2]]     = RESET_PATHS;
  endfunction

  task automatic check_configuration(input bit aligned = 1'b1);
    apb_expect(ADDR_WINDOW,    shadow[ADDR_WINDOW[5:2]], aligned);
    apb_expect(ADDR_STEP,      shadow[ADDR_STEP[5:2]]);
    apb_expect(ADDR_THRESHOLD, shadow[ADDR_THRESHOLD[5:2]]);
    apb_expect(ADDR_BINS,      shadow[ADDR_BINS[5:2]]);
    apb_expect(ADDR_PATHS,     shadow[ADDR_PATHS[5:2]]);
    apb_expect(ADDR_ID,        RESET_ID);
  endtask

  task automatic write_configuration(int symbol, output bit changed);
    logic [11:0] address [5];
    logic [31:0] value   [5];

    address = '{ADDR_WINDOW, ADDR_STEP, ADDR_THRESHOLD, ADDR_BINS, ADDR_PATHS};
    for (int i = 0; i < 5; i++) value[i] = symbol_field(symbol, FIELD_WINDOW + i);
    changed = 1'b0;
    for (int i = 0; i < 5; i++) begin
      if (shadow[address[i][5:2]] !== value[i]) begin
        apb_write(address[i], value[i]);
        changed = 1'b1;
      end
    end
  endtask

  // Snapshots lag the clk side, so poll until they settle.
  task automatic expect_counters(int estimates, int dropped, logic [2:0] status);
    logic [31:0] read_status;
    logic [31:0] read_estimates;
    logic [31:0] read_dropped;

    for (int attempt = 0; attempt < 40; attempt++) begin
      apb_read(ADDR_STATUS, read_status);
      apb_read(ADDR_ESTIMATES, read_estimates);
      apb_read(ADDR_DROPPED, read_dropped);
      if (read_status === {29'h0, status} && read_estimates === 32'(estimates[15:0]) &&
          read_dropped === 32'(dropped[15:0]))
        return;
      repeat (4) @(posedge pclk);
    end
    fail($sformatf("STATUS %08h ESTIMATES %08h DROPPED %08h, expected %08h %08h %08h",
                   read_status, read_estimates, read_dropped, {29'h0, status}, estimates[15:0], dropped[15:0]));
  endtask

  // ==================================================================
  // Resets
  // ==================================================================

  task automatic assert_clock_reset();
    rst_n = 1'b0;
    if (receiver_open) expected_discards++;
    words_lost_by_reset += expected.size();
    expected.delete();
    reports_outstanding   = 0;
    estimates_since_reset = 0;
    dropped_since_reset   = 0;
    discarding            = 1'b1;
    discard_counts        = 1'b1;
    symbol_transfers      = 0;
    watch_blocked         = 1'b0;
  endtask

  task automatic release_clock_reset();
    rst_n               = 1'b1;
    release_time        = $realtime;
    first_after_release = 1'b1;
  endtask

  task automatic assert_apb_reset();
    presetn = 1'b0;
    reset_shadow();
  endtask

  task automatic start_run(string name);
    load_case(name);
    reset_shadow();
    #1.3;
    $display("test %s seed %0d clk %0.3f ns pclk %0.3f ns", test_name, seed, clk_period_ns, 2 * PCLK_HALF_NS);
    clk_checks_on  = 1'b1;
    pclk_checks_on = 1'b1;
    assert_apb_reset();
    assert_clock_reset();
    repeat (4) @(posedge pclk);
    #1.1;
    presetn = 1'b1;
    #3.33;
    release_clock_reset();
    last_activity = cycle;
    apb_expect(ADDR_ID, RESET_ID);
  endtask

  // ==================================================================
  // SRS driver
  // ==================================================================

  task automatic note_transfer(int kind, int symbol, bit last);
    last_activity = cycle;
    if (first_after_release) begin
      first_after_release = 1'b0;
      if ($realtime - release_time < CONFIG_TRIP_NS)
        fail($sformatf("SRS transfer accepted %0.3f ns after rst_n release, before a configuration can have arrived",
                       $realtime - release_time));
    end
    if (discarding) begin
      symbol_transfers = 0;
      if (last) begin
        discarding = 1'b0;
        if (discard_counts) dropped_since_reset++;
        discard_counts = 1'b0;
      end
      return;
    end
    symbol_transfers++;
    if (!last && symbol_transfers == OVERLONG_COUNT) begin
      dropped_since_reset++;
      discarding       = 1'b1;
      discard_counts   = 1'b0;
      symbol_transfers = 0;
      return;
    end
    if (last) begin
      symbol_transfers = 0;
      if (kind == ITEM_SYMBOL) expect_report(symbol);
      else fail("bench: a filler symbol would be estimated");
    end
  endtask

  task automatic offer_transfer(logic [55:0] data, logic [3:0] tag, logic last);
    #(DRIVE_SKEW_NS);
    srs_valid = 1'b1;
    srs_data  = data;
    srs_tag   = tag;
    srs_last  = last;
    do @(posedge clk);
    while (!(srs_valid === 1'b1 && srs_ready === 1'b1 && rst_n === 1'b1));
  endtask

  task automatic idle_gap();
    int length;
    length = gap_fixed;
    if (gap_percent > 0 && random_below(100) < gap_percent) length += 1 + random_below(gap_longest);
    if (length == 0) return;
    #(DRIVE_SKEW_NS);
    srs_valid = 1'b0;
    srs_data  = 56'({next_random(), next_random()});
    srs_last  = 1'(next_random());
    repeat (length) @(posedge clk);
  endtask

  task automatic drive_item(int number);
    item_t       item;
    logic [63:0] entry;
    logic [3:0]  tag;
    bit          last;
    int          length;

    item   = items[number];
    length = (item.kind == ITEM_SYMBOL) ? symbol_length(item.symbol) : item.length;
    item_transfers = 0;
    for (int k = 0; k < length; k++) begin
      if (k > 0) idle_gap();
      if (item.kind == ITEM_SYMBOL) begin
        entry = transfer_table[first_transfer[item.symbol] + k];
        tag   = entry[59:56];
        if (scramble_tag && k > 0) tag = tag ^ 4'(1 + random_below(15));
        last  = entry[60];
        offer_transfer(entry[55:0], tag, last);
      end else begin
        entry = {next_random(), next_random()};
        last  = item.last && (k == length - 1);
        offer_transfer(entry[55:0], entry[59:56], last);
      end
      item_transfers++;
      note_transfer(item.kind, item.symbol, last);
      if (k == 0) items_first_accepted = number + 1;
    end
    item_last_cycle     = cycle;
    #(DRIVE_SKEW_NS);
    srs_valid           = 1'b0;
    items_last_accepted = number + 1;
  endtask

  task automatic stream_driver();
    for (int number = 0; number < items.size(); number++) begin
      wait (items_config_ready > number);
      drive_item(number);
    end
  endtask

  task automatic stream_configurator();
    bit changed;
    for (int number = 0; number < items.size(); number++) begin
      if (items[number].kind == ITEM_SYMBOL && items[number].write_config) begin
        if (number > 0) begin
          if (write_after_last) wait (items_last_accepted >= number);
          else wait (items_first_accepted >= number);
        end
        write_configuration(items[number].symbol, changed);
        items_config_written = number + 1;
        if (changed) repeat (config_margin) @(posedge pclk);
      end
      items_config_ready = number + 1;
    end
  endtask

  task automatic run_stream();
    items_first_accepted = 0;
    items_last_accepted  = 0;
    items_config_ready   = 0;
    items_config_written = 0;
    fork
      stream_configurator();
      stream_driver();
    join
  endtask

  function automatic void add_symbol(int symbol, bit write_config = 1'b1);
    item_t item;
    item.kind         = ITEM_SYMBOL;
    item.symbol       = symbol;
    item.length       = 0;
    item.last         = 1'b1;
    item.write_config = write_config;
    items.push_back(item);
  endfunction

  function automatic void add_fill(int length, bit last);
    item_t item;
    item.kind         = ITEM_FILL;
    item.symbol       = -1;
    item.length       = length;
    item.last         = last;
    item.write_config = 1'b0;
    items.push_back(item);
  endfunction

  task automatic wait_reports();
    wait (expected.size() == 0);
    repeat (40) @(posedge clk);
  endtask

  task automatic expect_idle_counters();
    expect_counters(estimates_since_reset, dropped_since_reset, 3'b001);
  endtask

  // ==================================================================
  // End of run
  // ==================================================================

  task automatic finish_run();
    if (expected.size() != 0)
      fail($sformatf("%0d expected report words never arrived", expected.size()));
    if (receiver_discards != expected_discards)
      fail($sformatf("receiver discarded %0d cut-off reports, expected %0d", receiver_discards, expected_discards));
    $display("test %s: %0d reports and %0d words checked, %0d words lost to rst_n as intended, %0d cycles",
             test_name, reports_checked, words_checked, words_lost_by_reset, cycle);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s: %0d failures", test_name, failures);
    $finish;
  endtask

  // ==================================================================
  // Runs
  // ==================================================================

  task automatic run_case(string name);
    start_run(name);
    items.delete();
    add_fill(1, 1'b1);
    for (int symbol = 0; symbol < symbol_count; symbol++) add_symbol(symbol);
    run_stream();
    wait_reports();
    expect_idle_counters();
    if (name == "empty" && empty_reports == 0) fail("case empty produced no empty report");
  endtask

  // Sizes and clamps, then lane products on rounding edges
  task automatic run_limits();
    run_case("limits");
    load_case("edges");
    items.delete();
    for (int symbol = 0; symbol < symbol_count; symbol++) add_symbol(symbol);
    run_stream();
    wait_reports();
    expect_idle_counters();
  endtask

  // Back-to-back symbols with rpt_ready high
  task automatic run_workload();
    logic [31:0] status;
    bit          seen;

    start_run("workload");
    measure_ends = 1'b1;
    items.delete();
    add_fill(1, 1'b1);
    for (int symbol = 0; symbol < symbol_count; symbol++) add_symbol(symbol);
    fork
      run_stream();
      begin
        // STATUS shows an estimate running and a symbol waiting.
        if (symbol_count >= 2) begin
          wait (items_last_accepted >= 3);
          seen = 1'b0;
          for (int attempt = 0; attempt < 40 && !seen; attempt++) begin
            apb_read(ADDR_STATUS, status);
            seen = (status === 32'h7);
          end
          if (!seen) fail($sformatf("STATUS read %08h while one symbol was estimated and one waited, expected 7", status));
        end
      end
    join
    wait_reports();
    expect_idle_counters();
    if (estimate_cycles < 0) fail("no estimate started on an idle engine");
    $display("largest interval between estimate ends: %0d cycles", largest_interval);
    $display("FIGURE estimate_cycles %0d", estimate_cycles);
  endtask

  // Report buffer filled by replays of the short symbols
  task automatic run_backpressure();
    int     words;
    int     symbol;
    longint stalled;

    start_run("short");
    ready_mode  = READY_LOW;
    gap_percent = 25;
    gap_longest = 6;
    items.delete();
    add_fill(1, 1'b1);
    words = 0;
    while (words < BUFFER_WORDS + 48) begin
      symbol = random_below(symbol_count);
      add_symbol(symbol);
      words += symbol_words(symbol);
    end
    fork
      run_stream();
      begin
        // Hold rpt_ready low until the input has stalled for good.
        stalled = 0;
        while (stalled < largest_bound + 5000) begin
          @(posedge clk);
          stalled = (srs_valid === 1'b1 && srs_ready === 1'b0) ? stalled + 1 : 0;
        end
        $display("input stalled with %0d report words outstanding", expected.size());
        if (expected.size() < BUFFER_WORDS)
          fail($sformatf("input stalled with only %0d report words outstanding, below the %0d-word buffer",
                         expected.size(), BUFFER_WORDS));
        if (rpt_valid !== 1'b1) fail("no report word offered while the buffer is full");
        last_activity = cycle;
        ready_mode    = READY_RANDOM;
      end
    join
    wait_reports();
    ready_mode = READY_HIGH;
    expect_idle_counters();
  endtask

  // rst_n alone, in mid-symbol and in mid-report
  task automatic run_rst_clk();
    int          split;
    int          multiple;
    bit          changed;

    start_run("short");
    if (symbol_count < 6) fail("case short holds fewer than six symbols");
    multiple = -1;
    for (int symbol = symbol_count - 1; symbol >= 0; symbol--)
      if (symbol_words(symbol) >= 2) multiple = symbol;
    if (multiple < 0) fail("case short has no report of two words or more");

    // Normal symbol
    items.delete();
    add_fill(1, 1'b1);
    add_symbol(0);
    run_stream();
    wait_reports();
    expect_idle_counters();

    // Mid-symbol, with the next configuration written during the reset
    items.delete();
    add_symbol(1);
    add_symbol(2, 1'b0);
    split = symbol_length(1) / 2;
    fork
      run_stream();
      begin
        wait (items_first_accepted >= 1 && item_transfers >= split);
        #0.29;
        assert_clock_reset();
        repeat (4) @(posedge pclk);
        write_configuration(2, changed);
        repeat (3) @(posedge pclk);
        #1.37;
        release_clock_reset();
      end
    join
    wait_reports();
    expect_idle_counters();
    check_configuration();

    // Mid-report, one word of the report already taken
    ready_mode = READY_LOW;
    items.delete();
    add_symbol(multiple);
    run_stream();
    ready_mode = READY_ONE;
    wait (ready_mode == READY_LOW);
    repeat (16) @(posedge clk);
    if (!receiver_open) fail("bench: the report was not open when rst_n was asserted");
    #0.31;
    assert_clock_reset();
    repeat (12) @(posedge clk);
    #0.17;
    release_clock_reset();
    ready_mode = READY_HIGH;
    repeat (60) @(posedge clk);
    items.delete();
    add_fill(1, 1'b1);
    add_symbol(3);
    add_symbol(4);
    run_stream();
    wait_reports();
    expect_idle_counters();

    // Both resets through the test-mode bypass, a functional setting while
    // scan_en is low. The resets then act and release at once.
    #(DRIVE_SKEW_NS);
    test_mode = 1'b1;
    repeat (3) @(posedge pclk);
    #1.9;
    assert_apb_reset();
    assert_clock_reset();
    repeat (2) @(posedge pclk);
    #2.3;
    presetn = 1'b1;
    #1.1;
    release_clock_reset();
    check_configuration(1'b0);
    expect_counters(0, 0, 3'b001);
    items.delete();
    add_fill(1, 1'b1);
    add_symbol(5);
    run_stream();
    wait_reports();
    expect_idle_counters();
    #(DRIVE_SKEW_NS);
    test_mode = 1'b0;
  endtask

  // The status request is already high when presetn rises, so the receiver
  // captures at the third edge after its own reset ends, the fifth pclk edge
  // after presetn. A read whose access phase starts at that edge must show the
  // snapshot. It is sampled in mid-phase, where the value is settled, because
  // a sample taken on the edge itself could see the next value.
  task automatic check_first_snapshot();
    logic [31:0] data;
    logic        ready;
    logic        error;

    while (apb_locked) @(posedge pclk);
    apb_locked = 1'b1;
    if (presetn !== 1'b1 || pclk_since_release >= 4)
      fail($sformatf("bench: snapshot check begins %0d pclk edges after presetn", pclk_since_release));
    wait (pclk_since_release == 4);
    #(DRIVE_SKEW_NS);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = ADDR_STATUS;
    @(posedge pclk);
    #(DRIVE_SKEW_NS);
    apb_penable = 1'b1;
    @(negedge pclk);
    data  = apb_prdata;
    ready = apb_pready;
    error = apb_pslverr;
    @(posedge pclk);
    #(DRIVE_SKEW_NS);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_locked  = 1'b0;

    if (ready !== 1'b1 || error !== 1'b0)
      fail($sformatf("STATUS read at the fifth pclk edge after presetn: ready %b error %b", ready, error));
    else if (data[0] !== 1'b1)
      fail($sformatf("STATUS read %08h in the access phase from the fifth pclk edge after presetn, no snapshot yet",
                     data));
  endtask

  // presetn alone, during an estimate and during a load
  task automatic run_rst_pclk();
    logic [31:0] value;
    longint      release_cycle;
    int          quarter;

    start_run("short");

    // During an estimate
    items.delete();
    add_fill(1, 1'b1);
    add_symbol(0);
    fork
      run_stream();
      begin
        wait (items_last_accepted >= 2);
        #0.43;
        if (expected.size() == 0) fail("bench: the estimate ended before presetn");
        assert_apb_reset();
        repeat (3) @(posedge pclk);
        #2.9;
        presetn = 1'b1;
        apb_expect(ADDR_THRESHOLD, RESET_THRESHOLD, 1'b0);
        check_first_snapshot();
        check_configuration();
        apb_read(ADDR_ESTIMATES, value);
        if (value > 1) fail($sformatf("ESTIMATES read %08h after presetn", value));
        apb_read(ADDR_DROPPED, value);
        if (value > 1) fail($sformatf("DROPPED read %08h after presetn", value));
      end
    join
    wait_reports();
    expect_idle_counters();

    // During a load, which keeps the configuration of its first transfer
    items.delete();
    add_symbol(1);
    quarter   = (symbol_length(1) + 3) / 4;
    gap_fixed = 1 + 400 / symbol_length(1);
    fork
      run_stream();
      begin
        wait (items_first_accepted >= 1 && item_transfers >= quarter);
        #0.51;
        assert_apb_reset();
        repeat (3) @(posedge pclk);
        #1.9;
        presetn = 1'b1;
        apb_write(ADDR_WINDOW, symbol_field(2, FIELD_WINDOW) ^ 32'h0000_0040, 1'b0);
        release_cycle = cycle;
        check_configuration();
      end
    join
    gap_fixed = 0;
    if ((item_last_cycle - release_cycle) * clk_period_ns < 12 * 2 * PCLK_HALF_NS)
      fail("bench: the symbol ended before the reset configuration could arrive");
    wait_reports();

    // Next symbol with its own configuration
    items.delete();
    add_symbol(2);
    run_stream();
    wait_reports();
    expect_idle_counters();
  endtask

  // rst_n pulses shorter than one pclk period
  task automatic run_short_resets();
    int  symbol;
    bit  changed;
    real width;

    start_run("short");
    items.delete();
    add_fill(1, 1'b1);
    add_symbol(0);
    run_stream();
    wait_reports();
    expect_idle_counters();

    for (int pulse = 0; pulse < 8; pulse++) begin
      symbol = (pulse + 1) % symbol_count;
      if (pulse % 2 == 1) begin
        // Inside a configuration transfer
        write_configuration(symbol, changed);
        #(0.013 + random_below(80000) / 1000.0);
      end else begin
        // Against the running status transfers
        @(posedge pclk);
        #(0.013 + random_below(8000) / 1000.0);
      end
      width = (pulse == 0) ? 0.35 : 0.6 + random_below(7000) / 1000.0;
      $display("rst_n pulse %0d: %0.3f ns wide at %0.3f ns", pulse, width, $realtime);
      assert_clock_reset();
      #(width);
      release_clock_reset();
      expect_counters(0, 0, 3'b001);
      items.delete();
      add_fill(1, 1'b1);
      add_symbol(symbol);
      run_stream();
      wait_reports();
      expect_idle_counters();
    end
  endtask

  // Overlong symbol and tag changes inside a symbol
  task automatic run_framing();
    start_run("short");
    scramble_tag = 1'b1;
    items.delete();
    add_fill(1, 1'b1);
    add_symbol(0);
    run_stream();
    wait_reports();

    // Dropped at its 1,025th transfer, before any srs_last
    items.delete();
    add_fill(OVERLONG_COUNT, 1'b0);
    run_stream();
    repeat (20) @(posedge clk);
    if (!discarding || dropped_since_reset != 2) fail("bench: framing mirror out of step");
    expect_idle_counters();

    // Rest of that symbol, discarded without a second count
    items.delete();
    add_fill(5, 1'b1);
    for (int symbol = 1; symbol < symbol_count; symbol++) add_symbol(symbol);
    run_stream();
    wait_reports();
    expect_idle_counters();
  endtask

  // Registers, errors and a configuration written during an estimate
  task automatic run_apb();
    logic [31:0] status;
    logic [31:0] patterns [4];
    logic [11:0] address  [5];
    logic [31:0] masks    [5];
    logic [11:0] unmapped [6];
    int          first;
    int          second;
    longint      score;
    longint      best;

    start_run("basic");

    // Reset values
    apb_read(ADDR_STATUS, status);
    if (status !== 32'h0 && status !== 32'h1) fail($sformatf("STATUS read %08h after reset", status));
    check_configuration();
    apb_expect(ADDR_ESTIMATES, 32'h0);
    apb_expect(ADDR_DROPPED, 32'h0);
    expect_counters(0, 0, 3'b001);

    // Every register written and read back
    patterns = '{32'hFFFF_FFFF, 32'h5A5A_5A5A, 32'hA5A5_A5A5, 32'h0000_0000};
    address  = '{ADDR_WINDOW, ADDR_STEP, ADDR_THRESHOLD, ADDR_BINS, ADDR_PATHS};
    masks    = '{32'h0000_FFFF, 32'h00FF_FFFF, 32'hFFFF_FFFF, 32'h0, 32'h0};
    for (int i = 0; i < 3; i++) begin
      foreach (patterns[p]) begin
        apb_write(address[i], patterns[p] & masks[i]);
        check_configuration();
      end
    end
    foreach (patterns[p]) begin
      apb_write(ADDR_BINS, (p == 0) ? 32'd1 : (p == 1) ? 32'd128 : (p == 2) ? 32'h55 : 32'h2A);
      apb_write(ADDR_PATHS, (p == 0) ? 32'd1 : (p == 1) ? 32'd8 : (p == 2) ? 32'd5 : 32'd2);
      check_configuration();
    end

    // Errors, none of which may change a register
    unmapped = '{12'h018, 12'h01C, 12'h02C, 12'h030, 12'h100, 12'hFFC};
    foreach (unmapped[i]) begin
      apb_expect_error(1'b0, unmapped[i], 32'h0);
      apb_expect_error(1'b1, unmapped[i], 32'h0000_0011);
    end
    apb_expect_error(1'b0, 12'h001, 32'h0);
    apb_expect_error(1'b0, 12'h006, 32'h0);
    apb_expect_error(1'b0, 12'h00B, 32'h0);
    apb_expect_error(1'b1, 12'h005, 32'h0000_1234);
    apb_expect_error(1'b1, 12'h012, 32'd16);
    apb_expect_error(1'b1, 12'h017, 32'd3);
    apb_expect_error(1'b1, ADDR_ID, 32'h0);
    apb_expect_error(1'b1, ADDR_STATUS, 32'h7);
    apb_expect_error(1'b1, ADDR_ESTIMATES, 32'h5);
    apb_expect_error(1'b1, ADDR_DROPPED, 32'h5);
    apb_expect_error(1'b1, ADDR_BINS, 32'd0);
    apb_expect_error(1'b1, ADDR_BINS, 32'd129);
    apb_expect_error(1'b1, ADDR_BINS, 32'd255);
    apb_expect_error(1'b1, ADDR_PATHS, 32'd0);
    apb_expect_error(1'b1, ADDR_PATHS, 32'd9);
    apb_expect_error(1'b1, ADDR_PATHS, 32'd15);
    check_configuration();
    apb_expect(ADDR_ESTIMATES, 32'h0);
    apb_expect(ADDR_DROPPED, 32'h0);

    // Two symbols whose configurations differ most
    first  = 0;
    second = 1;
    best   = -1;
    for (int a = 0; a < symbol_count; a++) begin
      for (int b = 0; b < symbol_count; b++) begin
        if (a == b) continue;
        score = 0;
        for (int field = FIELD_WINDOW; field <= FIELD_PATHS; field++)
          score += (symbol_field(a, field) != symbol_field(b, field));
        score = 64'd10_000_000 * score + estimate_bound(a);
        if (score > best) begin
          best   = score;
          first  = a;
          second = b;
        end
      end
    end

    // Second configuration written while the first estimate runs
    items.delete();
    add_fill(1, 1'b1);
    add_symbol(first);
    add_symbol(second);
    write_after_last = 1'b1;
    config_margin    = 10;
    fork
      run_stream();
      begin
        wait (items_config_written >= 3);
        if (expected.size() != symbol_words(first))
          fail("bench: the first estimate ended before the new configuration was written");
      end
    join
    write_after_last = 1'b0;
    config_margin    = 12;
    wait_reports();
    expect_idle_counters();
  endtask

  // ==================================================================
  // Main
  // ==================================================================

  initial begin
    reset_shadow();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_dir));
    if ($value$plusargs("seed=%d", seed)) random_state = 32'h2545_F491 ^ (seed * 32'h9E37_79B9);
    if (random_state == 0) random_state = 32'h2545_F491;
    verbose = $test$plusargs("verbose");

    if (test_name == "workload") run_workload();
    else if (test_name == "basic" || test_name == "empty" || test_name == "saturation" ||
             test_name == "opposite") run_case(test_name);
    else if (test_name == "limits") run_limits();
    else if (test_name == "backpressure") run_backpressure();
    else if (test_name == "rst_clk") run_rst_clk();
    else if (test_name == "rst_pclk") run_rst_pclk();
    else if (test_name == "short_resets") run_short_resets();
    else if (test_name == "framing") run_framing();
    else if (test_name == "apb") run_apb();
    else fail($sformatf("unknown test %s", test_name));

    repeat (200) @(posedge clk);
    finish_run();
  end

endmodule

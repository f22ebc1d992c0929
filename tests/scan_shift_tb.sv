// ====================================================================
// scan_shift_tb.sv    Scan shift through every chain of the netlist
// ====================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real PERIOD = 10.0;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        srs_ready;
  logic        rpt_valid;
  logic [63:0] rpt_data;

  melrose_pxe u_dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .pclk        (pclk),
    .presetn     (1'b1),
    .srs_valid   (1'b0),
    .srs_ready   (srs_ready),
    .srs_data    (56'd0),
    .srs_tag     (4'd0),
    .srs_last    (1'b0),
    .rpt_valid   (rpt_valid),
    .rpt_ready   (1'b0),
    .rpt_data    (rpt_data),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'd0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Both clocks shift together at the shift period
  always #(PERIOD / 2) clk = ~clk;
  always #(PERIOD / 2) pclk = ~pclk;

  // --------------------------------------------------------------------
  // Chains, as traced in the netlist
  // --------------------------------------------------------------------

  int length [CHAINS];
  bit invert [CHAINS];
  int pattern_bits;
  int longest;

  initial begin
    longest = 0;
    if (!$value$plusargs("pattern_bits=%d", pattern_bits)) pattern_bits = 256;
    for (int chain = 0; chain < CHAINS; chain++) begin
      string key;
      key = $sformatf("chain%0d_length=%%d", chain);
      if (!$value$plusargs(key, length[chain])) begin
        $error("no length given for chain %0d", chain);
        $finish;
      end
      key = $sformatf("chain%0d_invert=%%d", chain);
      if (!$value$plusargs(key, invert[chain])) invert[chain] = 1'b0;
      if (length[chain] > longest) longest = length[chain];
    end
  end

  // --------------------------------------------------------------------
  // Pattern and check
  // --------------------------------------------------------------------

  // One bit a chain and a cycle from a 32-bit LFSR of its own, so that
  // no chain length or swap can match by chance
  logic [31:0] lfsr [CHAINS];
  bit          sent [CHAINS][$];
  int          checked [CHAINS];
  int          wrong [CHAINS];
  int          unknown [CHAINS];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1));
    end
  end

  // Inputs change on the falling edge, outputs are read just before it
  int cycle = 0;
  always @(negedge clk) begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (cycle >= length[chain] && checked[chain] < pattern_bits) begin
        bit expected;
        expected = sent[chain][cycle - length[chain]] ^ invert[chain];
        if ($isunknown(scan_out[chain])) begin
          unknown[chain]++;
        end else if (scan_out[chain] !== expected) begin
          if (wrong[chain] < 4) begin
            $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle,
                     scan_out[chain], expected);
          end
          wrong[chain]++;
        end
        checked[chain]++;
      end
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
      scan_in[chain] <= lfsr[chain][0];
      sent[chain].push_back(lfsr[chain][0]);
    end
    cycle++;
    if (cycle > longest + pattern_bits + 1) begin
      finish_run();
    end
  end

  task automatic finish_run();
    int failed;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: length %0d, %0d bits checked, %0d wrong, %0d unknown", chain,
               length[chain], checked[chain], wrong[chain], unknown[chain]);
      if (checked[chain] != pattern_bits || wrong[chain] != 0 || unknown[chain] != 0) failed++;
    end
    if (failed != 0) begin
      $error("scan shift: %0d of %0d chains failed", failed, CHAINS);
    end else begin
      $display("scan shift: all %0d chains passed", CHAINS);
    end
    $finish;
  endtask

endmodule

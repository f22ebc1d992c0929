// ====================================================================
// reset_check_tb.sv    Known control outputs after each reset
// ====================================================================

`timescale 1ns/1ps

module reset_check_tb;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic        srs_ready;
  logic        rpt_valid;
  logic [63:0] rpt_data;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [7:0]  scan_out;

  melrose_pxe u_dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .srs_valid   (1'b0),
    .srs_ready   (srs_ready),
    .srs_data    (56'd0),
    .srs_tag     (4'd0),
    .srs_last    (1'b0),
    .rpt_valid   (rpt_valid),
    .rpt_ready   (1'b1),
    .rpt_data    (rpt_data),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'd0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (8'd0),
    .scan_out    (scan_out)
  );

  // Functional clocks, their periods rounded
  always #0.5 clk = ~clk;
  always #4.0 pclk = ~pclk;

  // --------------------------------------------------------------------
  // Check
  // --------------------------------------------------------------------

  int failures = 0;

  task automatic check(string phase);
    logic [11:0] controls;
    controls = {srs_ready, rpt_valid, apb_pready, apb_pslverr, scan_out};
    if ($isunknown(controls)) begin
      failures++;
      $display("%s: srs_ready %b rpt_valid %b apb_pready %b apb_pslverr %b scan_out %b",
               phase, srs_ready, rpt_valid, apb_pready, apb_pslverr, scan_out);
    end else begin
      $display("%s: known", phase);
    end
  endtask

  task automatic wait_clk(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // --------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------

  initial begin
    // Both resets from power up
    wait_clk(40);
    check("both resets asserted");
    rst_n = 1'b1;
    presetn = 1'b1;
    wait_clk(200);
    check("after both resets");

    // rst_n alone, pclk side running
    rst_n = 1'b0;
    wait_clk(5);
    check("rst_n asserted alone");
    rst_n = 1'b1;
    wait_clk(200);
    check("after rst_n alone");

    // presetn alone, clk side running
    presetn = 1'b0;
    wait_clk(40);
    check("presetn asserted alone");
    presetn = 1'b1;
    wait_clk(200);
    check("after presetn alone");

    if (failures != 0) begin
      $error("reset check: %0d of 6 phases left a control output unknown", failures);
    end else begin
      $display("reset check: every control output known in all 6 phases");
    end
    $finish;
  end

endmodule

// ====================================================================
// melrose_pxe.sv    SRS multipath arrival estimator, block top
// ====================================================================

module melrose_pxe #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,
  input  logic        srs_valid,
  output logic        srs_ready,
  input  logic [55:0] srs_data,
  input  logic [3:0]  srs_tag,
  input  logic        srs_last,
  output logic        rpt_valid,
  input  logic        rpt_ready,
  output logic [63:0] rpt_data,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        scan_en,
  input  logic        test_mode,
  // The scan chains are stitched in the layout flow
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  assign scan_out = 8'd0;

  // --------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------

  logic rst;
  logic prst;

  pxe_reset_sync u_rst_clk (
    .clk       (clk),
    .reset_n   (rst_n),
    .test_mode (test_mode),
    .rst       (rst)
  );

  pxe_reset_sync u_rst_pclk (
    .clk       (pclk),
    .reset_n   (presetn),
    .test_mode (test_mode),
    .rst       (prst)
  );

  // --------------------------------------------------------------------
  // Interconnect
  // --------------------------------------------------------------------

  logic        cfg_valid;
  logic [15:0] cfg_window;
  logic [23:0] cfg_step;
  logic [31:0] cfg_threshold;
  logic [7:0]  cfg_bins;
  logic [3:0]  cfg_paths;

  logic        h_wr_en;
  logic        h_wr_pair;
  logic [8:0]  h_wr_word;
  logic [63:0] h_wr_data;

  logic        est_start;
  logic        est_pair;
  logic [10:0] est_count;
  logic [3:0]  est_tag;
  logic [15:0] est_window;
  logic [23:0] est_step;
  logic [31:0] est_threshold;
  logic [7:0]  est_bins;
  logic [3:0]  est_paths;
  logic        est_busy;
  logic        est_done;

  logic        mem_rd_en;
  logic        mem_rd_residual;
  logic [8:0]  mem_rd_word;
  logic        mem_rd_valid;
  logic [63:0] mem_rd_data;
  logic        mem_wr_en;
  logic [8:0]  mem_wr_word;
  logic [63:0] mem_wr_data;

  logic        rpt_wr_valid;
  logic [63:0] rpt_wr_data;
  logic        rpt_wr_ready;

  logic        estimate_running;
  logic        symbol_waiting;
  logic        symbol_dropped;

  // --------------------------------------------------------------------
  // Units
  // --------------------------------------------------------------------

  pxe_input u_input (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .srs_valid        (srs_valid),
    .srs_ready        (srs_ready),
    .srs_data         (srs_data),
    .srs_tag          (srs_tag),
    .srs_last         (srs_last),
    .cfg_valid        (cfg_valid),
    .cfg_window       (cfg_window),
    .cfg_step         (cfg_step),
    .cfg_threshold    (cfg_threshold),
    .cfg_bins         (cfg_bins),
    .cfg_paths        (cfg_paths),
    .h_wr_en          (h_wr_en),
    .h_wr_pair        (h_wr_pair),
    .h_wr_word        (h_wr_word),
    .h_wr_data        (h_wr_data),
    .est_start        (est_start),
    .est_pair         (est_pair),
    .est_count        (est_count),
    .est_tag          (est_tag),
    .est_window       (est_window),
    .est_step         (est_step),
    .est_threshold    (est_threshold),
    .est_bins         (est_bins),
    .est_paths        (est_paths),
    .est_busy         (est_busy),
    .est_done         (est_done),
    .estimate_running (estimate_running),
    .symbol_waiting   (symbol_waiting),
    .symbol_dropped   (symbol_dropped)
  );

  pxe_membank u_membank (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .h_wr_en         (h_wr_en),
    .h_wr_pair       (h_wr_pair),
    .h_wr_word       (h_wr_word),
    .h_wr_data       (h_wr_data),
    .est_pair        (est_pair),
    .mem_rd_en       (mem_rd_en),
    .mem_rd_residual (mem_rd_residual),
    .mem_rd_word     (mem_rd_word),
    .mem_rd_valid    (mem_rd_valid),
    .mem_rd_data     (mem_rd_data),
    .mem_wr_en       (mem_wr_en),
    .mem_wr_word     (mem_wr_word),
    .mem_wr_data     (mem_wr_data)
  );

  pxe_engine #(
    .LANES (LANES)
  ) u_engine (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .est_start       (est_start),
    .est_count       (est_count),
    .est_tag         (est_tag),
    .est_window      (est_window),
    .est_step        (est_step),
    .est_threshold   (est_threshold),
    .est_bins        (est_bins),
    .est_paths       (est_paths),
    .est_busy        (est_busy),
    .est_done        (est_done),
    .mem_rd_en       (mem_rd_en),
    .mem_rd_residual (mem_rd_residual),
    .mem_rd_word     (mem_rd_word),
    .mem_rd_valid    (mem_rd_valid),
    .mem_rd_data     (mem_rd_data),
    .mem_wr_en       (mem_wr_en),
    .mem_wr_word     (mem_wr_word),
    .mem_wr_data     (mem_wr_data),
    .rpt_wr_valid    (rpt_wr_valid),
    .rpt_wr_data     (rpt_wr_data),
    .rpt_wr_ready    (rpt_wr_ready)
  );

  pxe_report u_report (
    .clk          (clk),
    .rst          (rst),
    .rpt_wr_valid (rpt_wr_valid),
    .rpt_wr_data  (rpt_wr_data),
    .rpt_wr_ready (rpt_wr_ready),
    .rpt_valid    (rpt_valid),
    .rpt_ready    (rpt_ready),
    .rpt_data     (rpt_data)
  );

  pxe_apb u_apb (
    .pclk             (pclk),
    .prst             (prst),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .est_done         (est_done),
    .symbol_dropped   (symbol_dropped),
    .estimate_running (estimate_running),
    .symbol_waiting   (symbol_waiting),
    .cfg_valid        (cfg_valid),
    .cfg_window       (cfg_window),
    .cfg_step         (cfg_step),
    .cfg_threshold    (cfg_threshold),
    .cfg_bins         (cfg_bins),
    .cfg_paths        (cfg_paths)
  );

endmodule

// ====================================================================
// pxe_apb.sv    APB registers and clock domain handshakes
// ====================================================================

module pxe_apb (
  // pclk side
  input  logic        pclk,
  input  logic        prst,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // clk side
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        est_done,
  input  logic        symbol_dropped,
  input  logic        estimate_running,
  input  logic        symbol_waiting,
  output logic        cfg_valid,
  output logic [15:0] cfg_window,
  output logic [23:0] cfg_step,
  output logic [31:0] cfg_threshold,
  output logic [7:0]  cfg_bins,
  output logic [3:0]  cfg_paths
);

  // --------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------

  localparam logic [11:0] ADDR_ID        = 12'h000;
  localparam logic [11:0] ADDR_WINDOW    = 12'h004;
  localparam logic [11:0] ADDR_STEP      = 12'h008;
  localparam logic [11:0] ADDR_THRESHOLD = 12'h00C;
  localparam logic [11:0] ADDR_BINS      = 12'h010;
  localparam logic [11:0] ADDR_PATHS     = 12'h014;
  localparam logic [11:0] ADDR_STATUS    = 12'h020;
  localparam logic [11:0] ADDR_ESTIMATES = 12'h024;
  localparam logic [11:0] ADDR_DROPPED   = 12'h028;

  localparam logic [31:0] BLOCK_ID       = 32'h5058_0001;

  localparam int CONFIG_WIDTH = 84;
  localparam int STATUS_WIDTH = 35;

  // --------------------------------------------------------------------
  // Access decode
  // --------------------------------------------------------------------

  logic access;
  logic hit_id;
  logic hit_window;
  logic hit_step;
  logic hit_threshold;
  logic hit_bins;
  logic hit_paths;
  logic hit_status;
  logic hit_estimates;
  logic hit_dropped;
  logic hit_any;
  logic read_only;
  logic bins_in_range;
  logic paths_in_range;
  logic value_error;
  logic access_error;
  logic write_ok;

  assign access = apb_psel && apb_penable;

  assign hit_id        = apb_paddr == ADDR_ID;
  assign hit_window    = apb_paddr == ADDR_WINDOW;
  assign hit_step      = apb_paddr == ADDR_STEP;
  assign hit_threshold = apb_paddr == ADDR_THRESHOLD;
  assign hit_bins      = apb_paddr == ADDR_BINS;
  assign hit_paths     = apb_paddr == ADDR_PATHS;
  assign hit_status    = apb_paddr == ADDR_STATUS;
  assign hit_estimates = apb_paddr == ADDR_ESTIMATES;
  assign hit_dropped   = apb_paddr == ADDR_DROPPED;

  assign hit_any = hit_id || hit_window || hit_step || hit_threshold || hit_bins || hit_paths
                || hit_status || hit_estimates || hit_dropped;

  assign read_only = hit_id || hit_status || hit_estimates || hit_dropped;

  // Range checks take the whole written word
  assign bins_in_range  = apb_pwdata != 32'd0 && apb_pwdata <= 32'd128;
  assign paths_in_range = apb_pwdata != 32'd0 && apb_pwdata <= 32'd8;
  assign value_error    = (hit_bins && !bins_in_range) || (hit_paths && !paths_in_range);

  assign access_error = !hit_any || (apb_pwrite && (read_only || value_error));

  assign write_ok = access && apb_pready && apb_pwrite && !access_error;

  // --------------------------------------------------------------------
  // Configuration registers
  // --------------------------------------------------------------------

  logic [15:0] window;
  logic [23:0] step;
  logic [31:0] threshold;
  logic [7:0]  bin_count;
  logic [3:0]  path_limit;

  always_ff @(posedge pclk) begin
    if (prst) begin
      window     <= 16'h0000;
      step       <= 24'h000080;
      threshold  <= 32'h0000_1000;
      bin_count  <= 8'd128;
      path_limit <= 4'd8;
    end else if (write_ok) begin
      if (hit_window) begin
        window <= apb_pwdata[15:0];
      end
      if (hit_step) begin
        step <= apb_pwdata[23:0];
      end
      if (hit_threshold) begin
        threshold <= apb_pwdata;
      end
      if (hit_bins) begin
        bin_count <= apb_pwdata[7:0];
      end
      if (hit_paths) begin
        path_limit <= apb_pwdata[3:0];
      end
    end
  end

  // --------------------------------------------------------------------
  // Status snapshot on the pclk side
  // --------------------------------------------------------------------

  logic                    status_ack;
  logic                    status_valid;
  logic [STATUS_WIDTH-1:0] status_snapshot;
  logic                    status_req;
  logic [STATUS_WIDTH-1:0] status_sent;
  logic                    clk_configured;
  logic [2:0]              status_bits;
  logic [15:0]             estimates_seen;
  logic [15:0]             dropped_seen;

  pxe_handshake_receive #(
    .WIDTH (STATUS_WIDTH)
  ) u_status_receive (
    .clk     (pclk),
    .rst     (prst),
    .scan_en (scan_en),
    .req_in  (status_req),
    .data_in (status_sent),
    .ack     (status_ack),
    .valid   (status_valid),
    .data    (status_snapshot)
  );

  // Snapshots read as zero until the first one has arrived
  assign status_bits    = status_valid ? status_snapshot[2:0] : 3'd0;
  assign estimates_seen = status_valid ? status_snapshot[18:3] : 16'd0;
  assign dropped_seen   = status_valid ? status_snapshot[34:19] : 16'd0;
  assign clk_configured = status_bits[0];

  // --------------------------------------------------------------------
  // Read data and response
  // --------------------------------------------------------------------

  logic [31:0] read_value;

  always_comb begin
    case (apb_paddr)
      ADDR_ID:        read_value = BLOCK_ID;
      ADDR_WINDOW:    read_value = {16'd0, window};
      ADDR_STEP:      read_value = {8'd0, step};
      ADDR_THRESHOLD: read_value = threshold;
      ADDR_BINS:      read_value = {24'd0, bin_count};
      ADDR_PATHS:     read_value = {28'd0, path_limit};
      ADDR_STATUS:    read_value = {29'd0, status_bits};
      ADDR_ESTIMATES: read_value = {16'd0, estimates_seen};
      ADDR_DROPPED:   read_value = {16'd0, dropped_seen};
      default:        read_value = 32'd0;
    endcase
  end

  // Ready is forced low from the asynchronously asserted reset
  assign apb_pready  = !prst;
  assign apb_pslverr = access && apb_pready && access_error;
  assign apb_prdata  = (access && !apb_pwrite && !access_error) ? read_value : 32'd0;

  // --------------------------------------------------------------------
  // Configuration sender on the pclk side
  // --------------------------------------------------------------------

  logic                    clk_in_reset;
  logic                    config_pending;
  logic                    config_req_before;
  logic                    config_send;
  logic                    config_req;
  logic                    config_ack;
  logic [CONFIG_WIDTH-1:0] config_sent;

  // The clk side counts as in reset until its released reset has been seen
  pxe_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_clk_reset_sync (
    .clk (pclk),
    .rst (prst),
    .d   (rst),
    .q   (clk_in_reset)
  );

  // Pending from reset and after each write, cleared when a request opens.
  // No request opens at the edge of a write, so each request carries the
  // values of every write before it.
  always_ff @(posedge pclk) begin
    if (prst) begin
      config_pending    <= 1'b1;
      config_req_before <= 1'b0;
    end else begin
      config_pending    <= write_ok || (config_pending && !(config_req && !config_req_before));
      config_req_before <= config_req;
    end
  end

  assign config_send = (config_pending || !clk_configured) && !clk_in_reset && !write_ok;

  pxe_handshake_send #(
    .WIDTH (CONFIG_WIDTH)
  ) u_config_send (
    .clk     (pclk),
    .rst     (prst),
    .scan_en (scan_en),
    .send    (config_send),
    .data_in ({path_limit, bin_count, threshold, step, window}),
    .ack_in  (config_ack),
    .req     (config_req),
    .data    (config_sent)
  );

  // --------------------------------------------------------------------
  // Configuration receiver on the clk side
  // --------------------------------------------------------------------

  logic [CONFIG_WIDTH-1:0] config_received;

  pxe_handshake_receive #(
    .WIDTH (CONFIG_WIDTH)
  ) u_config_receive (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .req_in  (config_req),
    .data_in (config_sent),
    .ack     (config_ack),
    .valid   (cfg_valid),
    .data    (config_received)
  );

  assign cfg_window    = config_received[15:0];
  assign cfg_step      = config_received[39:16];
  assign cfg_threshold = config_received[71:40];
  assign cfg_bins      = config_received[79:72];
  assign cfg_paths     = config_received[83:80];

  // --------------------------------------------------------------------
  // Counters on the clk side
  // --------------------------------------------------------------------

  logic [15:0] estimates;
  logic [15:0] dropped;

  always_ff @(posedge clk) begin
    if (rst) begin
      estimates <= 16'd0;
      dropped   <= 16'd0;
    end else begin
      if (est_done) begin
        estimates <= estimates + 16'd1;
      end
      if (symbol_dropped) begin
        dropped <= dropped + 16'd1;
      end
    end
  end

  // --------------------------------------------------------------------
  // Status sender on the clk side
  // --------------------------------------------------------------------

  // Sent continuously, each transfer after the last acknowledge. After a
  // reset the request stays low for 32 cycles (30 ns), which covers two
  // pclk periods and the receiver's setup.
  pxe_handshake_send #(
    .WIDTH         (STATUS_WIDTH),
    .SETTLE_CYCLES (32)
  ) u_status_send (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .send    (1'b1),
    .data_in ({dropped, estimates, symbol_waiting, estimate_running, cfg_valid}),
    .ack_in  (status_ack),
    .req     (status_req),
    .data    (status_sent)
  );

endmodule

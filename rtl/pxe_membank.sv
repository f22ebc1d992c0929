// ====================================================================
// pxe_membank.sv    H and residual memory pairs
// ====================================================================

module pxe_membank (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // H writes from the input
  input  logic        h_wr_en,
  input  logic        h_wr_pair,
  input  logic [8:0]  h_wr_word,
  input  logic [63:0] h_wr_data,

  // Engine reads and residual writes
  input  logic        est_pair,
  input  logic        mem_rd_en,
  input  logic        mem_rd_residual,
  input  logic [8:0]  mem_rd_word,
  output logic        mem_rd_valid,
  output logic [63:0] mem_rd_data,
  input  logic        mem_wr_en,
  input  logic [8:0]  mem_wr_word,
  input  logic [63:0] mem_wr_data
);

  // --------------------------------------------------------------------
  // Requests by pair
  // --------------------------------------------------------------------

  // Pairs in floorplan order, west to east
  localparam int PAIR_H0       = 0;
  localparam int PAIR_RESIDUAL = 1;
  localparam int PAIR_H1       = 2;

  logic [2:0]  write_hit;
  logic [2:0]  read_hit;
  logic [8:0]  write_word [3];
  logic [63:0] write_data [3];

  assign write_hit[PAIR_H0]       = h_wr_en && !h_wr_pair;
  assign write_hit[PAIR_RESIDUAL] = mem_wr_en;
  assign write_hit[PAIR_H1]       = h_wr_en && h_wr_pair;

  assign read_hit[PAIR_H0]       = mem_rd_en && !mem_rd_residual && !est_pair;
  assign read_hit[PAIR_RESIDUAL] = mem_rd_en && mem_rd_residual;
  assign read_hit[PAIR_H1]       = mem_rd_en && !mem_rd_residual && est_pair;

  assign write_word[PAIR_H0]       = h_wr_word;
  assign write_word[PAIR_RESIDUAL] = mem_wr_word;
  assign write_word[PAIR_H1]       = h_wr_word;

  assign write_data[PAIR_H0]       = h_wr_data;
  assign write_data[PAIR_RESIDUAL] = mem_wr_data;
  assign write_data[PAIR_H1]       = h_wr_data;

  // --------------------------------------------------------------------
  // Read pipeline control
  // --------------------------------------------------------------------

  // Edges after a request: address register, macro, channel register and
  // lane register, so data is valid four cycles after mem_rd_en.

  logic       read1_valid;
  logic [2:0] read1_pair;
  logic       read1_half;
  logic       read2_valid;
  logic [2:0] read2_pair;
  logic       read2_half;
  logic       read3_valid;
  logic [2:0] read3_pair;

  always_ff @(posedge clk) begin
    if (rst) begin
      read1_valid  <= 1'b0;
      read2_valid  <= 1'b0;
      read3_valid  <= 1'b0;
      mem_rd_valid <= 1'b0;
    end else begin
      read1_valid  <= mem_rd_en;
      read2_valid  <= read1_valid;
      read3_valid  <= read2_valid;
      mem_rd_valid <= read3_valid;
    end
  end

  always_ff @(posedge clk) begin
    read1_pair <= read_hit;
    read1_half <= mem_rd_word[8];
    read2_pair <= read1_pair;
    read2_half <= read1_half;
    read3_pair <= read2_pair;
  end

  // --------------------------------------------------------------------
  // Address and write data registers beside the macros
  // --------------------------------------------------------------------

  logic [1:0]  ce [3];
  logic [2:0]  we;
  logic [7:0]  addr [3];
  logic [63:0] wdata [3];

  for (genvar pair = 0; pair < 3; pair++) begin : g_access
    logic [8:0]  access_word;
    logic        access_any;
    logic        wdata_clk;
    logic [63:0] wdata_value;

    assign access_word = write_hit[pair] ? write_word[pair] : mem_rd_word;
    assign access_any  = write_hit[pair] || read_hit[pair];

    // Chip enables stay low when a macro is idle
    always_ff @(posedge clk) begin
      if (rst) begin
        ce[pair] <= 2'b00;
        we[pair] <= 1'b0;
      end else begin
        ce[pair] <= {access_any && access_word[8], access_any && !access_word[8]};
        we[pair] <= write_hit[pair];
      end
    end

    always_ff @(posedge clk) begin
      addr[pair] <= access_word[7:0];
    end

    pxe_clock_gate u_wdata_gate (
      .clk         (clk),
      .enable      (write_hit[pair]),
      .test_enable (scan_en),
      .gated_clk   (wdata_clk)
    );

    always_ff @(posedge wdata_clk) begin
      wdata_value <= write_data[pair];
    end

    assign wdata[pair] = wdata_value;
  end

  // --------------------------------------------------------------------
  // Macros
  // --------------------------------------------------------------------

  logic [63:0] rdata_low [3];
  logic [63:0] rdata_high [3];

  pxe_sram_256x64 u_h0_0 (
    .clk   (clk),
    .ce    (ce[PAIR_H0][0]),
    .we    (we[PAIR_H0]),
    .addr  (addr[PAIR_H0]),
    .wdata (wdata[PAIR_H0]),
    .rdata (rdata_low[PAIR_H0])
  );

  pxe_sram_256x64 u_h0_1 (
    .clk   (clk),
    .ce    (ce[PAIR_H0][1]),
    .we    (we[PAIR_H0]),
    .addr  (addr[PAIR_H0]),
    .wdata (wdata[PAIR_H0]),
    .rdata (rdata_high[PAIR_H0])
  );

  pxe_sram_256x64 u_res_0 (
    .clk   (clk),
    .ce    (ce[PAIR_RESIDUAL][0]),
    .we    (we[PAIR_RESIDUAL]),
    .addr  (addr[PAIR_RESIDUAL]),
    .wdata (wdata[PAIR_RESIDUAL]),
    .rdata (rdata_low[PAIR_RESIDUAL])
  );

  pxe_sram_256x64 u_res_1 (
    .clk   (clk),
    .ce    (ce[PAIR_RESIDUAL][1]),
    .we    (we[PAIR_RESIDUAL]),
    .addr  (addr[PAIR_RESIDUAL]),
    .wdata (wdata[PAIR_RESIDUAL]),
    .rdata (rdata_high[PAIR_RESIDUAL])
  );

  pxe_sram_256x64 u_h1_0 (
    .clk   (clk),
    .ce    (ce[PAIR_H1][0]),
    .we    (we[PAIR_H1]),
    .addr  (addr[PAIR_H1]),
    .wdata (wdata[PAIR_H1]),
    .rdata (rdata_low[PAIR_H1])
  );

  pxe_sram_256x64 u_h1_1 (
    .clk   (clk),
    .ce    (ce[PAIR_H1][1]),
    .we    (we[PAIR_H1]),
    .addr  (addr[PAIR_H1]),
    .wdata (wdata[PAIR_H1]),
    .rdata (rdata_high[PAIR_H1])
  );

  // --------------------------------------------------------------------
  // Read data register at each pair's pin channel
  // --------------------------------------------------------------------

  logic [63:0] channel_data [3];

  for (genvar pair = 0; pair < 3; pair++) begin : g_channel
    logic        channel_clk;
    logic [63:0] channel_value;

    pxe_clock_gate u_channel_gate (
      .clk         (clk),
      .enable      (read2_valid && read2_pair[pair]),
      .test_enable (scan_en),
      .gated_clk   (channel_clk)
    );

    always_ff @(posedge channel_clk) begin
      channel_value <= read2_half ? rdata_high[pair] : rdata_low[pair];
    end

    assign channel_data[pair] = channel_value;
  end

  // --------------------------------------------------------------------
  // Read data register beside the lanes
  // --------------------------------------------------------------------

  logic lane_clk;

  pxe_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (read3_valid),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    mem_rd_data <= ({64{read3_pair[PAIR_H0]}} & channel_data[PAIR_H0])
                 | ({64{read3_pair[PAIR_RESIDUAL]}} & channel_data[PAIR_RESIDUAL])
                 | ({64{read3_pair[PAIR_H1]}} & channel_data[PAIR_H1]);
  end

  // --------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert ((write_hit & read_hit) == 3'b000);
    end
  end

endmodule

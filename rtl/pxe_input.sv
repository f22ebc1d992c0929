// ====================================================================
// pxe_input.sv    SRS input, conjugate multiply and pair roles
// ====================================================================

module pxe_input (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // SRS port
  input  logic        srs_valid,
  output logic        srs_ready,
  input  logic [55:0] srs_data,
  input  logic [3:0]  srs_tag,
  input  logic        srs_last,

  // Configuration held on the clk side
  input  logic        cfg_valid,
  input  logic [15:0] cfg_window,
  input  logic [23:0] cfg_step,
  input  logic [31:0] cfg_threshold,
  input  logic [7:0]  cfg_bins,
  input  logic [3:0]  cfg_paths,

  // H writes into the loading pair
  output logic        h_wr_en,
  output logic        h_wr_pair,
  output logic [8:0]  h_wr_word,
  output logic [63:0] h_wr_data,

  // Hand-over to the engine
  output logic        est_start,
  output logic        est_pair,
  output logic [10:0] est_count,
  output logic [3:0]  est_tag,
  output logic [15:0] est_window,
  output logic [23:0] est_step,
  output logic [31:0] est_threshold,
  output logic [7:0]  est_bins,
  output logic [3:0]  est_paths,
  input  logic        est_busy,
  input  logic        est_done,

  // Status
  output logic        estimate_running,
  output logic        symbol_waiting,
  output logic        symbol_dropped
);

  // --------------------------------------------------------------------
  // Framing at the port
  // --------------------------------------------------------------------

  logic        ready;
  logic        discarding;
  logic        reset_discard;
  logic [10:0] position;
  logic        load_pair;
  logic [1:0]  occupied;
  logic        accept;
  logic        overflow;
  logic        take;
  logic        symbol_end;
  logic        drop;

  assign accept     = srs_valid && ready;
  assign overflow   = position[10];
  assign take       = accept && !discarding && !overflow;
  assign symbol_end = take && srs_last;

  // A symbol cut by a reset is counted at its srs_last and an overlong one
  // at its 1,025th transfer. The rest of an overlong symbol is discarded
  // up to its srs_last without a second count.
  assign drop = accept && ((reset_discard && srs_last) || (!discarding && overflow));

  // The front end may be in mid-symbol when the reset ends, so transfers
  // are discarded up to the first srs_last.
  always_ff @(posedge clk) begin
    if (rst) begin
      discarding    <= 1'b1;
      reset_discard <= 1'b1;
      position      <= 11'd0;
    end else if (accept) begin
      if (discarding) begin
        discarding    <= !srs_last;
        reset_discard <= reset_discard && !srs_last;
      end else if (overflow) begin
        discarding <= !srs_last;
        position   <= 11'd0;
      end else if (srs_last) begin
        position <= 11'd0;
      end else begin
        position <= position + 11'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      symbol_dropped <= 1'b0;
    end else begin
      symbol_dropped <= drop;
    end
  end

  // --------------------------------------------------------------------
  // Pair roles
  // --------------------------------------------------------------------

  logic [1:0] occupied_next;
  logic       load_pair_next;
  logic [1:0] written;
  logic       next_pair;
  logic       last_written;
  logic       start_next;

  // A pair is occupied from its symbol's last transfer to its estimate's end
  always_comb begin
    occupied_next  = occupied;
    load_pair_next = load_pair;
    if (est_done) begin
      occupied_next[est_pair] = 1'b0;
    end
    if (symbol_end) begin
      occupied_next[load_pair] = 1'b1;
      load_pair_next           = !load_pair;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      occupied  <= 2'b00;
      load_pair <= 1'b0;
      ready     <= 1'b0;
    end else begin
      occupied  <= occupied_next;
      load_pair <= load_pair_next;
      ready     <= cfg_valid && !occupied_next[load_pair_next];
    end
  end

  assign srs_ready = ready && !rst;

  // Estimates take the pairs in the order in which they were loaded
  assign start_next = written[next_pair] && !est_start && (!est_busy || est_done);

  always_ff @(posedge clk) begin
    if (rst) begin
      written   <= 2'b00;
      next_pair <= 1'b0;
      est_pair  <= 1'b0;
      est_start <= 1'b0;
    end else begin
      est_start <= start_next;
      if (start_next) begin
        written[next_pair] <= 1'b0;
        est_pair           <= next_pair;
        next_pair          <= !next_pair;
      end
      if (last_written) begin
        written[h_wr_pair] <= 1'b1;
      end
    end
  end

  // Status for the register block
  always_ff @(posedge clk) begin
    if (rst) begin
      estimate_running <= 1'b0;
      symbol_waiting   <= 1'b0;
    end else begin
      estimate_running <= est_start || est_busy;
      symbol_waiting   <= (occupied[0] && occupied[1])
                       || ((occupied[0] || occupied[1]) && !est_start && !est_busy);
    end
  end

  // --------------------------------------------------------------------
  // Port register
  // --------------------------------------------------------------------

  logic        stage0_valid;
  logic        stage0_last;
  logic [9:0]  stage0_index;
  logic        stage0_pair;
  logic [55:0] stage0_data;
  logic [3:0]  stage0_tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage0_valid <= 1'b0;
    end else begin
      stage0_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    stage0_last  <= srs_last;
    stage0_index <= position[9:0];
    stage0_pair  <= load_pair;
    stage0_data  <= srs_data;
    stage0_tag   <= srs_tag;
  end

  // --------------------------------------------------------------------
  // Copy beside each pair
  // --------------------------------------------------------------------

  localparam int COPY_WIDTH = 88;

  logic [COPY_WIDTH-1:0] copy [2];
  logic [10:0]           count [2];

  for (genvar pair = 0; pair < 2; pair++) begin : g_copy
    logic                  copy_enable;
    logic                  copy_clk;
    logic [COPY_WIDTH-1:0] copy_value;
    logic [10:0]           count_value;

    assign copy_enable = stage0_valid && stage0_pair == pair && stage0_index == 10'd0;

    pxe_clock_gate u_copy_gate (
      .clk         (clk),
      .enable      (copy_enable),
      .test_enable (scan_en),
      .gated_clk   (copy_clk)
    );

    always_ff @(posedge copy_clk) begin
      copy_value <= {stage0_tag, cfg_paths, cfg_bins, cfg_threshold, cfg_step, cfg_window};
    end

    // Subcarrier count, known at the last transfer
    always_ff @(posedge clk) begin
      if (stage0_valid && stage0_last && stage0_pair == pair) begin
        count_value <= {1'b0, stage0_index} + 11'd1;
      end
    end

    assign copy[pair]  = copy_value;
    assign count[pair] = count_value;
  end

  // Held from the chosen pair's copy for the whole estimate
  assign est_window    = copy[est_pair][15:0];
  assign est_step      = copy[est_pair][39:16];
  assign est_threshold = copy[est_pair][71:40];
  assign est_bins      = copy[est_pair][79:72];
  assign est_paths     = copy[est_pair][83:80];
  assign est_tag       = copy[est_pair][87:84];
  assign est_count     = count[est_pair];

  // --------------------------------------------------------------------
  // Conjugate multiply, first stage
  // --------------------------------------------------------------------

  // The reference is split as r = 64 r_high + r_low, so this stage adds
  // pairs of 16x6 products and the next stage does the one wide add.
  logic signed [15:0] y_i;
  logic signed [15:0] y_q;
  logic signed [5:0]  ref_i_high;
  logic signed [5:0]  ref_q_high;
  logic signed [6:0]  ref_i_low;
  logic signed [6:0]  ref_q_low;

  assign y_i        = stage0_data[15:0];
  assign y_q        = stage0_data[31:16];
  assign ref_i_high = stage0_data[43:38];
  assign ref_i_low  = {1'b0, stage0_data[37:32]};
  assign ref_q_high = stage0_data[55:50];
  assign ref_q_low  = {1'b0, stage0_data[49:44]};

  logic signed [21:0] real_high_i;
  logic signed [21:0] real_high_q;
  logic signed [21:0] real_low_i;
  logic signed [21:0] real_low_q;
  logic signed [21:0] imag_high_q;
  logic signed [21:0] imag_high_i;
  logic signed [21:0] imag_low_q;
  logic signed [21:0] imag_low_i;

  assign real_high_i = y_i * ref_i_high;
  assign real_high_q = y_q * ref_q_high;
  assign real_low_i  = y_i * ref_i_low;
  assign real_low_q  = y_q * ref_q_low;
  assign imag_high_q = y_q * ref_i_high;
  assign imag_high_i = y_i * ref_q_high;
  assign imag_low_q  = y_q * ref_i_low;
  assign imag_low_i  = y_i * ref_q_low;

  logic               stage1_valid;
  logic               stage1_last;
  logic [9:0]         stage1_index;
  logic               stage1_pair;
  logic signed [22:0] real_high;
  logic signed [22:0] real_low;
  logic signed [22:0] imag_high;
  logic signed [22:0] imag_low;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= stage0_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_last  <= stage0_last;
    stage1_index <= stage0_index;
    stage1_pair  <= stage0_pair;
    real_high    <= real_high_i + real_high_q;
    real_low     <= real_low_i + real_low_q;
    imag_high    <= imag_high_q - imag_high_i;
    imag_low     <= imag_low_q - imag_low_i;
  end

  // --------------------------------------------------------------------
  // Conjugate multiply, final add and rounding
  // --------------------------------------------------------------------

  localparam logic signed [29:0] ROUND_HALF = 30'sd1024;

  logic               stage2_valid;
  logic               stage2_last;
  logic [9:0]         stage2_index;
  logic               stage2_pair;
  logic signed [18:0] real_rounded;
  logic signed [18:0] imag_rounded;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage2_last  <= stage1_last;
    stage2_index <= stage1_index;
    stage2_pair  <= stage1_pair;
    real_rounded <= 19'(((30'(real_high) <<< 6) + 30'(real_low) + ROUND_HALF) >>> 11);
    imag_rounded <= 19'(((30'(imag_high) <<< 6) + 30'(imag_low) + ROUND_HALF) >>> 11);
  end

  // --------------------------------------------------------------------
  // Saturation and word packing
  // --------------------------------------------------------------------

  logic [15:0] h_i;
  logic [15:0] h_q;
  logic [31:0] h_value;

  function automatic logic [15:0] saturate(input logic signed [18:0] shifted);
    if (shifted > 19'sd32767) begin
      return 16'h7FFF;
    end
    if (shifted < -19'sd32768) begin
      return 16'h8000;
    end
    return shifted[15:0];
  endfunction

  assign h_i     = saturate(real_rounded);
  assign h_q     = saturate(imag_rounded);
  assign h_value = {h_q, h_i};

  // An even subcarrier waits for its odd neighbour, unless it is the last
  logic        hold_enable;
  logic        hold_clk;
  logic [31:0] even_value;
  logic        write_enable;
  logic        write_clk;
  logic        last_word;

  assign hold_enable  = stage2_valid && !stage2_index[0];
  assign write_enable = stage2_valid && (stage2_index[0] || stage2_last);

  pxe_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (hold_enable),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    even_value <= h_value;
  end

  pxe_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    h_wr_pair <= stage2_pair;
    h_wr_word <= stage2_index[9:1];
    if (stage2_index[0]) begin
      h_wr_data <= {h_value, even_value};
    end else begin
      h_wr_data <= {32'd0, h_value};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      h_wr_en   <= 1'b0;
      last_word <= 1'b0;
    end else begin
      h_wr_en   <= write_enable;
      last_word <= write_enable && stage2_last;
    end
  end

  assign last_written = h_wr_en && last_word;

  // --------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(est_start && est_busy));
      assert (!(h_wr_en && occupied[h_wr_pair] && written[h_wr_pair]));
    end
  end

endmodule

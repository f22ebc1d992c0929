// ====================================================================
// pxe_lane.sv    Phasor, complex multiplier and accumulators
// ====================================================================

module pxe_lane #(
  parameter int SLOTS     = 3,
  parameter int SLOT_BITS = 2
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  // Subcarrier stream, shared by every lane
  input  logic                 stream_valid,
  input  logic [SLOT_BITS-1:0] stream_slot,
  input  logic                 stream_restart,
  input  logic                 stream_first,
  input  logic                 stream_last,
  input  logic                 stream_advance,
  input  logic                 reconstruct,
  input  logic [31:0]          sample,
  input  logic [23:0]          bin_stride,

  // Job of this lane
  input  logic                 job_load,
  input  logic                 job_active,
  input  logic                 job_gram,
  input  logic                 job_write,
  input  logic [5:0]           job_word,
  input  logic                 step_load,
  input  logic [23:0]          search_phase,

  // Operand reads of this lane
  input  logic                 read_en,
  input  logic [1:0]           read_action,
  input  logic [SLOT_BITS-1:0] read_slot,
  input  logic                 read_blank,
  input  logic [2:0]           read_path,

  // Path file port
  output logic [1:0]           pf_rd_group,
  output logic [7:0]           pf_rd_index,
  input  logic [35:0]          pf_rd_data,
  output logic                 pf_wr_en,
  output logic [5:0]           pf_wr_word,
  output logic [35:0]          pf_wr_data,

  // Results
  output logic [35:0]          result,
  output logic [31:0]          sum_i,
  output logic [31:0]          sum_q
);

  localparam logic [1:0] ACTION_STEP       = 2'd0;
  localparam logic [1:0] ACTION_DIFFERENCE = 2'd1;
  localparam logic [1:0] ACTION_GAIN       = 2'd2;

  localparam logic signed [15:0] GRAM_INPUT = 16'sd16384;

  // --------------------------------------------------------------------
  // Job registers
  // --------------------------------------------------------------------

  logic       active;
  logic       gram;
  logic       write_result;
  logic [5:0] write_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      active       <= 1'b0;
      gram         <= 1'b0;
      write_result <= 1'b0;
    end else if (job_load) begin
      active       <= job_active;
      gram         <= job_gram;
      write_result <= job_write;
    end
  end

  always_ff @(posedge clk) begin
    if (job_load) begin
      write_word <= job_word;
    end
  end

  // --------------------------------------------------------------------
  // Operand reads
  // --------------------------------------------------------------------

  logic                 fetch_valid;
  logic [1:0]           fetch_action;
  logic [SLOT_BITS-1:0] fetch_slot;
  logic                 operand_valid;
  logic [1:0]           operand_action;
  logic [SLOT_BITS-1:0] operand_slot;
  logic [35:0]          operand;

  // Address register, predecoded for the path file
  always_ff @(posedge clk) begin
    if (read_en) begin
      pf_rd_group <= read_blank ? 2'b00 : {read_action == ACTION_GAIN, read_action != ACTION_GAIN};
      pf_rd_index <= 8'd1 << read_path;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_valid   <= 1'b0;
      operand_valid <= 1'b0;
    end else begin
      fetch_valid   <= read_en;
      operand_valid <= fetch_valid;
    end
  end

  always_ff @(posedge clk) begin
    fetch_action   <= read_action;
    fetch_slot     <= read_slot;
    operand_action <= fetch_action;
    operand_slot   <= fetch_slot;
  end

  logic operand_clk;

  pxe_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (fetch_valid),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand <= pf_rd_data;
  end

  // Gain rounded to 16 bits for reconstruction
  logic signed [17:0] operand_gain_i;
  logic signed [17:0] operand_gain_q;
  logic [31:0]        short_gain;

  assign operand_gain_i = operand[35:18];
  assign operand_gain_q = operand[17:0];
  assign short_gain     = {round_gain(operand_gain_q), round_gain(operand_gain_i)};

  // --------------------------------------------------------------------
  // Phase steps, accumulators and gains by slot
  // --------------------------------------------------------------------

  logic                 stage0_valid;
  logic                 advance;
  logic                 difference;
  logic [23:0]          step  [SLOTS];
  logic [23:0]          theta [SLOTS];
  logic [31:0]          gain  [SLOTS];
  logic [23:0]          step_sum;
  logic [23:0]          step_next;
  logic [23:0]          slot_theta;
  logic [23:0]          slot_step;
  logic [31:0]          slot_gain;
  logic [23:0]          theta_now;
  logic [23:0]          theta_next;

  assign stage0_valid = stream_valid && active;
  assign advance      = stage0_valid && stream_advance;
  assign difference   = operand_valid && operand_action == ACTION_DIFFERENCE;

  // Slot 0 step: bin advance or Gram difference
  always_comb begin
    if (advance) begin
      step_sum = step[0] + bin_stride;
    end else begin
      step_sum = operand[23:0] - step[0];
    end
  end

  always_comb begin
    if (step_load) begin
      step_next = search_phase;
    end else if (advance || difference) begin
      step_next = step_sum;
    end else begin
      step_next = operand[23:0];
    end
  end

  // Registers of the slot in stage 0
  always_comb begin
    slot_theta = '0;
    slot_step  = '0;
    slot_gain  = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (stream_slot == SLOT_BITS'(slot)) begin
        slot_theta = theta[slot];
        slot_step  = step[slot];
        slot_gain  = gain[slot];
      end
    end
  end

  assign theta_now  = stream_restart ? 24'd0 : slot_theta;
  assign theta_next = theta_now + slot_step;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic step_enable;
    logic theta_enable;
    logic gain_enable;
    logic step_clk;
    logic theta_clk;
    logic gain_clk;
    logic [23:0] step_word;
    logic [23:0] theta_word;
    logic [31:0] gain_word;

    if (slot == 0) begin : g_first
      assign step_enable = step_load
                        || advance
                        || difference
                        || (operand_valid && operand_slot == 0 && operand_action == ACTION_STEP);
    end else begin : g_other
      assign step_enable = operand_valid && operand_slot == slot && operand_action == ACTION_STEP;
    end

    assign theta_enable = stage0_valid && stream_slot == slot;
    assign gain_enable  = operand_valid && operand_slot == slot && operand_action == ACTION_GAIN;

    pxe_clock_gate u_step_gate (
      .clk         (clk),
      .enable      (step_enable),
      .test_enable (scan_en),
      .gated_clk   (step_clk)
    );

    pxe_clock_gate u_theta_gate (
      .clk         (clk),
      .enable      (theta_enable),
      .test_enable (scan_en),
      .gated_clk   (theta_clk)
    );

    pxe_clock_gate u_gain_gate (
      .clk         (clk),
      .enable      (gain_enable),
      .test_enable (scan_en),
      .gated_clk   (gain_clk)
    );

    always_ff @(posedge step_clk) begin
      step_word <= (slot == 0) ? step_next : operand[23:0];
    end

    always_ff @(posedge theta_clk) begin
      theta_word <= theta_next;
    end

    always_ff @(posedge gain_clk) begin
      gain_word <= short_gain;
    end

    assign step[slot]  = step_word;
    assign theta[slot] = theta_word;
    assign gain[slot]  = gain_word;
  end

  // --------------------------------------------------------------------
  // Stage 1: phasor and multiplier input
  // --------------------------------------------------------------------

  logic [9:0]  phase_index;
  logic [7:0]  offset;
  logic [10:0] sine_magnitude;
  logic [10:0] cosine_magnitude;
  logic        sine_negative;
  logic        cosine_negative;

  assign phase_index     = theta_now[23:14];
  assign offset          = phase_index[7:0];
  assign sine_negative   = phase_index[9] ^ reconstruct;
  assign cosine_negative = phase_index[9] ^ phase_index[8];

  pxe_sine_table u_sine (
    .index (phase_index[8] ? ~offset : offset),
    .value (sine_magnitude)
  );

  pxe_sine_table u_cosine (
    .index (phase_index[8] ? offset : ~offset),
    .value (cosine_magnitude)
  );

  logic               pipe_enable;
  logic               pipe_clk;
  logic               accumulate_clk;
  logic               valid1;
  logic               valid2;
  logic               first1;
  logic               first2;
  logic               last1;
  logic               last2;
  logic               done3;
  logic signed [11:0] cosine1;
  logic signed [11:0] sine1;
  logic signed [11:0] negative_sine1;
  logic signed [15:0] x1_i;
  logic signed [15:0] x1_q;

  assign pipe_enable = stage0_valid || valid1;

  pxe_clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (pipe_enable),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      done3  <= 1'b0;
    end else begin
      valid1 <= stage0_valid;
      valid2 <= valid1;
      done3  <= valid2 && last2;
    end
  end

  always_ff @(posedge pipe_clk) begin
    first1         <= stream_first;
    last1          <= stream_last;
    cosine1        <= cosine_negative ? -$signed({1'b0, cosine_magnitude}) : $signed({1'b0, cosine_magnitude});
    sine1          <= sine_negative ? -$signed({1'b0, sine_magnitude}) : $signed({1'b0, sine_magnitude});
    negative_sine1 <= sine_negative ? $signed({1'b0, sine_magnitude}) : -$signed({1'b0, sine_magnitude});
    if (reconstruct) begin
      x1_i <= slot_gain[15:0];
      x1_q <= slot_gain[31:16];
    end else if (gram) begin
      x1_i <= GRAM_INPUT;
      x1_q <= '0;
    end else begin
      x1_i <= sample[15:0];
      x1_q <= sample[31:16];
    end
  end

  // --------------------------------------------------------------------
  // Stage 2: partial products in carry-save form
  // --------------------------------------------------------------------

  // t_I = X_I cos + X_Q (-sin) and t_Q = X_Q cos + X_I sin, with the
  // rounding constant of rnd(x, 6) in the offset. The sums are kept 38
  // bits wide so that their halves above bit 6 still add up, modulo
  // 2**32, to the rounded term.
  logic [37:0] sum_i_word;
  logic [37:0] carry_i_word;
  logic [37:0] sum_q_word;
  logic [37:0] carry_q_word;
  logic        low_i_carry;
  logic        low_q_carry;

  pxe_product_sum #(
    .TERMS   (2),
    .A_WIDTH (16),
    .B_WIDTH (12),
    .EXTRA   (1),
    .WIDTH   (38),
    .OFFSET  (38'd32)
  ) u_product_i (
    .a     ({x1_q, x1_i}),
    .b     ({negative_sine1, cosine1}),
    .extra ('0),
    .sum   (sum_i_word),
    .carry (carry_i_word)
  );

  pxe_product_sum #(
    .TERMS   (2),
    .A_WIDTH (16),
    .B_WIDTH (12),
    .EXTRA   (1),
    .WIDTH   (38),
    .OFFSET  (38'd32)
  ) u_product_q (
    .a     ({x1_i, x1_q}),
    .b     ({sine1, cosine1}),
    .extra ('0),
    .sum   (sum_q_word),
    .carry (carry_q_word)
  );

  assign low_i_carry = 7'(sum_i_word[5:0]) + 7'(carry_i_word[5:0]) > 7'd63;
  assign low_q_carry = 7'(sum_q_word[5:0]) + 7'(carry_q_word[5:0]) > 7'd63;

  logic [31:0] sum_i2;
  logic [31:0] carry_i2;
  logic        low_i2;
  logic [31:0] sum_q2;
  logic [31:0] carry_q2;
  logic        low_q2;

  always_ff @(posedge pipe_clk) begin
    first2   <= first1;
    last2    <= last1;
    sum_i2   <= sum_i_word[37:6];
    carry_i2 <= carry_i_word[37:6];
    low_i2   <= low_i_carry;
    sum_q2   <= sum_q_word[37:6];
    carry_q2 <= carry_q_word[37:6];
    low_q2   <= low_q_carry;
  end

  // --------------------------------------------------------------------
  // Stage 3: final addition and accumulation
  // --------------------------------------------------------------------

  logic [31:0] accumulator_i;
  logic [31:0] accumulator_q;
  logic [31:0] sum_start;
  logic [31:0] base_i;
  logic [31:0] base_q;

  // A correlation sum starts at the rounding constant of rs(A, 13, 18),
  // so its result needs only a shift and a saturation. A reconstruction
  // sum starts at zero.
  assign sum_start = reconstruct ? 32'd0 : 32'd4096;
  assign base_i    = first2 ? sum_start : accumulator_i;
  assign base_q    = first2 ? sum_start : accumulator_q;

  pxe_clock_gate u_accumulate_gate (
    .clk         (clk),
    .enable      (valid2),
    .test_enable (scan_en),
    .gated_clk   (accumulate_clk)
  );

  always_ff @(posedge accumulate_clk) begin
    accumulator_i <= base_i + sum_i2 + carry_i2 + 32'(low_i2);
    accumulator_q <= base_q + sum_q2 + carry_q2 + 32'(low_q2);
  end

  assign sum_i = accumulator_i;
  assign sum_q = accumulator_q;

  // --------------------------------------------------------------------
  // Result and its path file write
  // --------------------------------------------------------------------

  logic result_enable;
  logic result_clk;

  assign result_enable = done3 && !reconstruct;

  pxe_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (result_enable),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result <= {round_correlation(accumulator_i), round_correlation(accumulator_q)};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pf_wr_en <= 1'b0;
    end else begin
      pf_wr_en <= result_enable && write_result;
    end
  end

  always_ff @(posedge clk) begin
    if (result_enable) begin
      pf_wr_word <= write_word;
    end
  end

  assign pf_wr_data = result;

  // --------------------------------------------------------------------
  // Rounding
  // --------------------------------------------------------------------

  // rs(A, 13, 18) from A + 4096
  function automatic logic [17:0] round_correlation(input logic [31:0] value);
    logic signed [18:0] shifted;
    shifted = 19'($signed(value) >>> 13);
    if (shifted > 19'sd131071) begin
      round_correlation = 18'h1ffff;
    end else if (shifted < -19'sd131072) begin
      round_correlation = 18'h20000;
    end else begin
      round_correlation = shifted[17:0];
    end
  endfunction

  // rs(g, 2, 16)
  function automatic logic [15:0] round_gain(input logic signed [17:0] value);
    logic signed [18:0] rounded;
    logic signed [16:0] shifted;
    rounded = 19'(value) + 19'sd2;
    shifted = 17'(rounded >>> 2);
    if (shifted > 17'sd32767) begin
      round_gain = 16'h7fff;
    end else begin
      round_gain = shifted[15:0];
    end
  endfunction

endmodule

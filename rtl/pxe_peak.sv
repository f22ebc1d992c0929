// ====================================================================
// pxe_peak.sv    Bin powers, strongest bin and interpolation
// ====================================================================

module pxe_peak #(
  parameter int LANES = 3
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  // Configuration of the running estimate
  input  logic [15:0]            window,
  input  logic [23:0]            unit_step,
  input  logic [31:0]            threshold,
  input  logic [7:0]             bin_count,

  // Commands
  input  logic                   origin_start,
  input  logic                   search_start,
  input  logic                   results_ready,
  input  logic [2:0]             path,
  input  logic [LANES-1:0][35:0] lane_result,

  // Search origin (W - 16) * u
  output logic                   origin_ready,
  output logic [23:0]            origin,

  // New path
  output logic                   done,
  output logic                   found,
  output logic [15:0]            delay,

  // Path file write of the position word
  output logic                   pf_wr_en,
  output logic [2:0]             pf_wr_path,
  output logic [39:0]            pf_wr_data
);

  localparam int ISSUE_BITS = $clog2(2 * LANES);
  localparam int LANE_BITS  = $clog2(LANES);

  // --------------------------------------------------------------------
  // Square issue
  // --------------------------------------------------------------------

  logic                  issuing;
  logic [ISSUE_BITS-1:0] issue;
  logic [7:0]            next_bin;
  logic [7:0]            batch_bin;
  logic [LANE_BITS-1:0]  issue_lane;
  logic [7:0]            issue_bin;

  assign issue_lane = LANE_BITS'(issue >> 1);
  assign issue_bin  = batch_bin + 8'(issue_lane);

  always_ff @(posedge clk) begin
    if (rst) begin
      issuing <= 1'b0;
      issue   <= '0;
    end else if (results_ready) begin
      issuing <= 1'b1;
      issue   <= '0;
    end else if (issuing) begin
      issuing <= issue != ISSUE_BITS'(2 * LANES - 1);
      issue   <= issue + 1'b1;
    end
  end

  // Bin index counts from 0 for the guard bin below the window
  always_ff @(posedge clk) begin
    if (search_start) begin
      next_bin <= '0;
    end else if (results_ready) begin
      next_bin  <= next_bin + 8'(LANES);
      batch_bin <= next_bin;
    end
  end

  // --------------------------------------------------------------------
  // Squares and powers
  // --------------------------------------------------------------------

  logic               square_valid0;
  logic               square_valid1;
  logic               square_valid2;
  logic               power_valid;
  logic               is_q0;
  logic               is_q1;
  logic               is_q2;
  logic               keep0;
  logic               keep1;
  logic               keep2;
  logic [7:0]         bin0;
  logic [7:0]         bin1;
  logic [7:0]         bin2;
  logic [7:0]         power_bin;
  logic [17:0]        operand;
  logic [35:0]        square_sum_word;
  logic [35:0]        square_carry_word;
  logic [35:0]        square_sum;
  logic [35:0]        square_carry;
  logic [35:0]        square;
  logic [35:0]        power_i;
  logic [35:0]        power;
  logic [35:0]        selected;
  logic               square_enable;
  logic               square_clk;

  always_comb begin
    selected = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (issue_lane == LANE_BITS'(lane)) begin
        selected = lane_result[lane];
      end
    end
  end

  assign square_enable = issuing || square_valid0 || square_valid1 || square_valid2;

  pxe_clock_gate u_square_gate (
    .clk         (clk),
    .enable      (square_enable),
    .test_enable (scan_en),
    .gated_clk   (square_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      square_valid0 <= 1'b0;
      square_valid1 <= 1'b0;
      square_valid2 <= 1'b0;
      power_valid   <= 1'b0;
    end else begin
      square_valid0 <= issuing;
      square_valid1 <= square_valid0;
      square_valid2 <= square_valid1;
      power_valid   <= square_valid2 && is_q2 && keep2;
    end
  end

  // Square in carry-save form, then the final addition
  pxe_product_sum #(
    .TERMS   (1),
    .A_WIDTH (18),
    .B_WIDTH (18),
    .EXTRA   (1),
    .WIDTH   (36)
  ) u_square (
    .a     (operand),
    .b     (operand),
    .extra ('0),
    .sum   (square_sum_word),
    .carry (square_carry_word)
  );

  always_ff @(posedge square_clk) begin
    is_q0        <= issue[0];
    keep0        <= issue_bin <= bin_count + 8'd1;
    bin0         <= issue_bin;
    operand      <= issue[0] ? selected[17:0] : selected[35:18];
    is_q1        <= is_q0;
    keep1        <= keep0;
    bin1         <= bin0;
    square_sum   <= square_sum_word;
    square_carry <= square_carry_word;
    is_q2        <= is_q1;
    keep2        <= keep1;
    bin2         <= bin1;
    square       <= square_sum + square_carry;
  end

  always_ff @(posedge clk) begin
    if (square_valid2 && !is_q2) begin
      power_i <= square;
    end
    if (square_valid2 && is_q2) begin
      power     <= power_i + square;
      power_bin <= bin2;
    end
  end

  // --------------------------------------------------------------------
  // Running maximum
  // --------------------------------------------------------------------

  // Bin index 0 is the guard bin below the window and bin_count + 1 the one
  // above, so the candidates are 1 to bin_count.
  logic        candidate;
  logic        stronger;
  logic        need_right;
  logic        last_bin;
  logic [35:0] previous;
  logic [35:0] centre;
  logic [35:0] left;
  logic [35:0] right;
  logic [6:0]  strongest;

  assign candidate = power_bin != 8'd0 && power_bin <= bin_count;
  assign stronger  = candidate && (power_bin == 8'd1 || power > centre);
  assign last_bin  = power_valid && power_bin == bin_count + 8'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      need_right <= 1'b0;
    end else if (search_start) begin
      need_right <= 1'b0;
    end else if (power_valid) begin
      need_right <= stronger;
    end
  end

  logic previous_clk;
  logic right_clk;
  logic centre_clk;

  pxe_clock_gate u_previous_gate (
    .clk         (clk),
    .enable      (power_valid),
    .test_enable (scan_en),
    .gated_clk   (previous_clk)
  );

  pxe_clock_gate u_right_gate (
    .clk         (clk),
    .enable      (power_valid && need_right),
    .test_enable (scan_en),
    .gated_clk   (right_clk)
  );

  pxe_clock_gate u_centre_gate (
    .clk         (clk),
    .enable      (power_valid && stronger),
    .test_enable (scan_en),
    .gated_clk   (centre_clk)
  );

  always_ff @(posedge previous_clk) begin
    previous <= power;
  end

  always_ff @(posedge right_clk) begin
    right <= power;
  end

  always_ff @(posedge centre_clk) begin
    centre    <= power;
    left      <= previous;
    strongest <= 7'(power_bin - 8'd1);
  end

  // --------------------------------------------------------------------
  // Decision, interpolation and phase step
  // --------------------------------------------------------------------

  typedef enum logic [2:0] {
    IDLE,
    DECIDE,
    PREPARE,
    DIVIDE,
    OFFSET,
    MULTIPLY,
    WRITE
  } state_t;

  state_t             state;
  logic               origin_mode;
  logic [1:0]         divide_count;
  logic [3:0]         multiply_count;
  logic signed [36:0] numerator;
  logic signed [37:0] denominator;
  logic [41:0]        remainder;
  logic [41:0]        divisor;
  logic [3:0]         magnitude;
  logic signed [4:0]  interpolation;
  logic signed [19:0] raw_delay;
  logic [15:0]        clamped;
  logic [15:0]        multiplicand;
  logic [23:0]        product;
  logic [23:0]        step;
  logic [15:0]        start;
  logic               below_threshold;
  logic               negative;
  logic               fits;

  assign numerator       = $signed({1'b0, right}) - $signed({1'b0, left});
  assign denominator     = $signed({1'b0, centre, 1'b0}) - $signed({2'b0, left}) - $signed({2'b0, right});
  assign below_threshold = centre[35:4] < threshold;
  assign fits            = remainder >= divisor;
  assign interpolation   = negative ? -$signed({1'b0, magnitude}) : $signed({1'b0, magnitude});
  assign raw_delay       = $signed({4'd0, start}) + $signed({9'd0, strongest, 4'd0}) + 20'(interpolation);
  assign clamped         = raw_delay < 0 ? 16'd0 : (raw_delay > 20'sd65535 ? 16'hffff : raw_delay[15:0]);

  // Control
  always_ff @(posedge clk) begin
    if (rst) begin
      state        <= IDLE;
      done         <= 1'b0;
      pf_wr_en     <= 1'b0;
      origin_ready <= 1'b0;
      origin_mode  <= 1'b0;
    end else begin
      done     <= 1'b0;
      pf_wr_en <= 1'b0;
      case (state)
        IDLE: begin
          if (origin_start) begin
            state        <= MULTIPLY;
            origin_mode  <= 1'b1;
            origin_ready <= 1'b0;
          end else if (last_bin) begin
            state <= DECIDE;
          end
        end

        DECIDE: begin
          if (below_threshold) begin
            state <= IDLE;
            done  <= 1'b1;
          end else begin
            state <= PREPARE;
          end
        end

        PREPARE: begin
          state <= $signed(divisor) <= 0 ? OFFSET : DIVIDE;
        end

        DIVIDE: begin
          if ((divide_count == 2'd0 && fits) || divide_count == 2'd3) begin
            state <= OFFSET;
          end
        end

        OFFSET: begin
          state <= MULTIPLY;
        end

        MULTIPLY: begin
          if (multiply_count == 4'd15) begin
            state <= WRITE;
          end
        end

        WRITE: begin
          state <= IDLE;
          if (origin_mode) begin
            origin_mode  <= 1'b0;
            origin_ready <= 1'b1;
          end else begin
            done     <= 1'b1;
            pf_wr_en <= 1'b1;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Divider and multiplier
  always_ff @(posedge clk) begin
    case (state)
      IDLE: begin
        multiply_count <= '0;
        multiplicand   <= window;
        product        <= '0;
        if (origin_start) begin
          step  <= unit_step;
          start <= window;
        end
      end

      // Numerator and denominator, then 16 |num| + den in one addition
      DECIDE: begin
        found     <= !below_threshold;
        negative  <= numerator < 0;
        remainder <= 42'(numerator);
        divisor   <= 42'(denominator);
      end

      PREPARE: begin
        divide_count <= '0;
        magnitude    <= '0;
        remainder    <= {remainder[37:0] ^ {38{negative}}, 4'd0} + {37'd0, negative, 4'd0} + divisor;
        divisor      <= {divisor[37:0], 4'd0};
      end

      // Quotient bits 8, 4, 2 and 1, with 8 the largest magnitude
      DIVIDE: begin
        divide_count <= divide_count + 1'b1;
        divisor      <= divisor >> 1;
        if (fits) begin
          remainder <= remainder - divisor;
          magnitude <= magnitude | (4'd8 >> divide_count);
        end
      end

      OFFSET: begin
        multiplicand   <= clamped;
        delay          <= clamped;
        multiply_count <= '0;
        product        <= '0;
      end

      MULTIPLY: begin
        multiply_count <= multiply_count + 1'b1;
        multiplicand   <= multiplicand << 1;
        product        <= (product << 1) + (multiplicand[15] ? step : 24'd0);
      end

      default: begin
      end
    endcase
  end

  // Search origin and position word
  always_ff @(posedge clk) begin
    if (state == WRITE) begin
      if (origin_mode) begin
        origin <= product - {step[19:0], 4'd0};
      end else begin
        pf_wr_path <= path;
        pf_wr_data <= {delay, product};
      end
    end
  end

endmodule

// ====================================================================
// pxe_solver.sv    Gauss-Seidel gain solver and reciprocal of N
// ====================================================================

module pxe_solver (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // Commands
  input  logic [10:0] count,
  input  logic        reciprocal_start,
  input  logic        start,
  input  logic [2:0]  newest,
  output logic        done,

  // Report reads through the idle ports
  input  logic        fetch_en,
  input  logic [2:0]  fetch_path,
  output logic [15:0] fetch_delay,
  output logic [35:0] fetch_gain,

  // Path file ports
  output logic [5:0]  pf_rd_a_group,
  output logic [7:0]  pf_rd_a_index,
  input  logic [35:0] pf_rd_a_data,
  output logic [7:0]  pf_rd_b_index,
  input  logic [35:0] pf_rd_b_data,
  output logic        pf_wr_en,
  output logic [2:0]  pf_wr_path,
  output logic [35:0] pf_wr_data
);

  localparam int SWEEPS = 4;

  // --------------------------------------------------------------------
  // Reciprocal R_N = floor(2**31 / N)
  // --------------------------------------------------------------------

  logic        dividing;
  logic [4:0]  divide_bit;
  logic [10:0] partial;
  logic [11:0] shifted_partial;
  logic        quotient_bit;
  logic [31:0] reciprocal;
  logic        reciprocal_clk;

  assign shifted_partial = {partial, divide_bit == 5'd31};
  assign quotient_bit    = shifted_partial >= {1'b0, count};

  always_ff @(posedge clk) begin
    if (rst) begin
      dividing <= 1'b0;
    end else if (reciprocal_start) begin
      dividing <= 1'b1;
    end else if (dividing && divide_bit == 5'd0) begin
      dividing <= 1'b0;
    end
  end

  pxe_clock_gate u_reciprocal_gate (
    .clk         (clk),
    .enable      (reciprocal_start || dividing),
    .test_enable (scan_en),
    .gated_clk   (reciprocal_clk)
  );

  always_ff @(posedge reciprocal_clk) begin
    if (!dividing) begin
      divide_bit <= 5'd31;
      partial    <= '0;
      reciprocal <= '0;
    end else begin
      divide_bit <= divide_bit - 1'b1;
      partial    <= 11'(quotient_bit ? shifted_partial - {1'b0, count} : shifted_partial);
      reciprocal <= {reciprocal[30:0], quotient_bit};
    end
  end

  // --------------------------------------------------------------------
  // Read issue
  // --------------------------------------------------------------------

  // Row j reads c_j, then G_jm and g_m for m = j+1 .. newest, 0 .. j-1,
  // so the gain of the previous row is read last. That last read waits
  // for the previous row's write.
  typedef enum logic [1:0] {
    IDLE,
    CLEAR,
    ISSUE,
    DRAIN
  } state_t;

  state_t     state;
  logic [1:0] sweep;
  logic [2:0] row;
  logic [2:0] column;
  logic [2:0] term;
  logic       write_pending;
  logic       last_term;
  logic       issue;
  logic       final_row;

  assign last_term = term == newest;
  assign issue     = state == ISSUE && (!last_term || !write_pending || pf_wr_en);
  assign final_row = sweep == 2'(SWEEPS - 1) && row == newest;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      done  <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= CLEAR;
          end
        end

        CLEAR: begin
          state <= ISSUE;
        end

        ISSUE: begin
          if (issue && last_term && final_row) begin
            state <= DRAIN;
          end
        end

        DRAIN: begin
          if (pf_wr_en) begin
            state <= IDLE;
            done  <= 1'b1;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == CLEAR) begin
      sweep  <= '0;
      row    <= '0;
      term   <= '0;
      column <= 3'd1;
    end else if (issue) begin
      if (last_term) begin
        term   <= '0;
        row    <= row == newest ? 3'd0 : row + 1'b1;
        sweep  <= row == newest ? sweep + 1'b1 : sweep;
        column <= (row == newest || row + 3'd1 == newest) ? 3'(row == newest) : row + 3'd2;
      end else begin
        term <= term + 1'b1;
        if (term != 3'd0) begin
          column <= column == newest ? 3'd0 : column + 1'b1;
        end
      end
    end
  end

  // A row's write is pending from its last read to its gain write
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pending <= 1'b0;
    end else if (issue && last_term) begin
      write_pending <= 1'b1;
    end else if (pf_wr_en) begin
      write_pending <= 1'b0;
    end
  end

  // Gram word of rows older and newer
  logic [2:0] older;
  logic [2:0] newer;
  logic [5:0] gram_word;

  assign older     = row < column ? row : column;
  assign newer     = row < column ? column : row;
  assign gram_word = 6'd24 + triangle(newer) + 6'(older);

  function automatic logic [5:0] triangle(input logic [2:0] value);
    case (value)
      3'd2:    triangle = 6'd1;
      3'd3:    triangle = 6'd3;
      3'd4:    triangle = 6'd6;
      3'd5:    triangle = 6'd10;
      3'd6:    triangle = 6'd15;
      3'd7:    triangle = 6'd21;
      default: triangle = 6'd0;
    endcase
  endfunction

  // Address registers, predecoded for the path file
  always_ff @(posedge clk) begin
    if (issue) begin
      if (term == 3'd0) begin
        pf_rd_a_group <= 6'b000010;
        pf_rd_a_index <= 8'd1 << row;
        pf_rd_b_index <= '0;
      end else begin
        pf_rd_a_group <= 6'd1 << (gram_word[5:3] - 3'd1);
        pf_rd_a_index <= 8'd1 << gram_word[2:0];
        pf_rd_b_index <= 8'd1 << column;
      end
    end else if (fetch_en) begin
      pf_rd_a_group <= 6'b000001;
      pf_rd_a_index <= 8'd1 << fetch_path;
      pf_rd_b_index <= 8'd1 << fetch_path;
    end
  end

  // --------------------------------------------------------------------
  // Multiply-accumulate
  // --------------------------------------------------------------------

  // Term tags: at the address register (0), the operand register (1),
  // the product stage (2) and the final addition (3)
  logic               fetch_valid;
  logic               valid0;
  logic               valid1;
  logic               valid2;
  logic               valid3;
  logic               row_done;
  logic               first0;
  logic               first1;
  logic               first2;
  logic               first3;
  logic               last0;
  logic               last1;
  logic               last2;
  logic               last3;
  logic               conjugate0;
  logic               conjugate1;
  logic [2:0]         row0;
  logic [2:0]         row1;
  logic [2:0]         row2;
  logic [2:0]         row3;
  logic [2:0]         row4;
  logic [35:0]        operand_a;
  logic [35:0]        operand_b;
  logic               operand_clk;
  logic               mac_clk;
  logic               sum_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_valid <= 1'b0;
      valid0      <= 1'b0;
      valid1      <= 1'b0;
      valid2      <= 1'b0;
      valid3      <= 1'b0;
      row_done    <= 1'b0;
    end else begin
      fetch_valid <= issue || fetch_en;
      valid0      <= issue;
      valid1      <= valid0;
      valid2      <= valid1;
      valid3      <= valid2;
      row_done    <= valid3 && last3;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      first0     <= term == 3'd0;
      last0      <= last_term;
      conjugate0 <= row > column;
      row0       <= row;
    end
  end

  pxe_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (fetch_valid),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand_a  <= pf_rd_a_data;
    operand_b  <= pf_rd_b_data;
    first1     <= first0;
    last1      <= last0;
    conjugate1 <= conjugate0;
    row1       <= row0;
  end

  assign fetch_delay = operand_a[15:0];
  assign fetch_gain  = operand_b;

  pxe_clock_gate u_mac_gate (
    .clk         (clk),
    .enable      (valid1 || valid2),
    .test_enable (scan_en),
    .gated_clk   (mac_clk)
  );

  pxe_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (valid3),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  // Stage 1: the negated product -G g in carry-save form. With G = a + jb
  // and g = x + jy, -G g is (-ax + by) + j(-ay - bx), and -(conj G) g is
  // (-ax - by) + j(-ay + bx). Each negated operand enters inverted, with
  // the other operand as an extra row (-a x = ~a x + x). The row's first
  // term carries c * 2**16 instead, so the sum ends as c * 2**16 - S.
  logic [17:0] entry_i;
  logic [17:0] entry_q;
  logic [17:0] gain_i;
  logic [17:0] gain_q;
  logic [41:0] gain_i_row;
  logic [41:0] gain_q_row;
  logic [41:0] product_i_sum;
  logic [41:0] product_i_carry;
  logic [41:0] product_q_sum;
  logic [41:0] product_q_carry;

  assign entry_i    = operand_a[35:18];
  assign entry_q    = operand_a[17:0];
  assign gain_i     = operand_b[35:18];
  assign gain_q     = operand_b[17:0];
  assign gain_i_row = 42'($signed(gain_i));
  assign gain_q_row = 42'($signed(gain_q));

  pxe_product_sum #(
    .TERMS   (2),
    .A_WIDTH (18),
    .B_WIDTH (18),
    .EXTRA   (2),
    .WIDTH   (42)
  ) u_product_i (
    .a     ({conjugate1 ? ~entry_q : entry_q, ~entry_i}),
    .b     ({gain_q, gain_i}),
    .extra ({conjugate1 ? gain_q_row : 42'd0, gain_i_row}),
    .sum   (product_i_sum),
    .carry (product_i_carry)
  );

  pxe_product_sum #(
    .TERMS   (2),
    .A_WIDTH (18),
    .B_WIDTH (18),
    .EXTRA   (2),
    .WIDTH   (42)
  ) u_product_q (
    .a     ({conjugate1 ? entry_q : ~entry_q, ~entry_i}),
    .b     ({gain_i, gain_q}),
    .extra ({conjugate1 ? 42'd0 : gain_i_row, gain_q_row}),
    .sum   (product_q_sum),
    .carry (product_q_carry)
  );

  logic [41:0] sum_i1;
  logic [41:0] carry_i1;
  logic [41:0] sum_q1;
  logic [41:0] carry_q1;

  always_ff @(posedge mac_clk) begin
    first2 <= first1;
    last2  <= last1;
    row2   <= row1;
    if (first1) begin
      sum_i1   <= 42'($signed({entry_i, 16'd0}));
      carry_i1 <= '0;
      sum_q1   <= 42'($signed({entry_q, 16'd0}));
      carry_q1 <= '0;
    end else begin
      sum_i1   <= product_i_sum;
      carry_i1 <= product_i_carry;
      sum_q1   <= product_q_sum;
      carry_q1 <= product_q_carry;
    end
  end

  // Stage 2: final addition
  logic [41:0] addend_i;
  logic [41:0] addend_q;

  always_ff @(posedge mac_clk) begin
    first3   <= first2;
    last3    <= last2;
    row3     <= row2;
    addend_i <= sum_i1 + carry_i1;
    addend_q <= sum_q1 + carry_q1;
  end

  // Stage 3: accumulate
  logic signed [41:0] sum_i;
  logic signed [41:0] sum_q;

  always_ff @(posedge sum_clk) begin
    row4  <= row3;
    sum_i <= (first3 ? 42'sd0 : sum_i) + $signed(addend_i);
    sum_q <= (first3 ? 42'sd0 : sum_q) + $signed(addend_q);
  end

  // --------------------------------------------------------------------
  // Normalisation g = rs(sat(r, 36) * R_N, 37, 18)
  // --------------------------------------------------------------------

  // R_N is taken four bits a step from its low end, from a copy that
  // shifts. Each step keeps floor(partial product / 16**step), which is
  // all that the rounding at bit 37 needs. The rounding constant 2**36
  // enters the last step as 256, so the write needs only a shift and a
  // saturation.
  logic               normalising;
  logic [2:0]         digit;
  logic [2:0]         norm_row;
  logic signed [35:0] residual_i;
  logic signed [35:0] residual_q;
  logic signed [36:0] scaled_i;
  logic signed [36:0] scaled_q;
  logic signed [40:0] step_i;
  logic signed [40:0] step_q;
  logic [31:0]        multiplier;
  logic signed [40:0] rounding;
  logic               residual_clk;
  logic               norm_clk;

  assign rounding = digit == 3'd7 ? 41'sd256 : 41'sd0;
  assign step_i   = 41'(scaled_i) + 41'(residual_i * $signed({1'b0, multiplier[3:0]})) + rounding;
  assign step_q   = 41'(scaled_q) + 41'(residual_q * $signed({1'b0, multiplier[3:0]})) + rounding;

  always_ff @(posedge clk) begin
    if (rst) begin
      normalising <= 1'b0;
    end else if (row_done) begin
      normalising <= 1'b1;
    end else if (normalising && digit == 3'd7) begin
      normalising <= 1'b0;
    end
  end

  pxe_clock_gate u_residual_gate (
    .clk         (clk),
    .enable      (row_done),
    .test_enable (scan_en),
    .gated_clk   (residual_clk)
  );

  always_ff @(posedge residual_clk) begin
    residual_i <= saturate_residual(sum_i);
    residual_q <= saturate_residual(sum_q);
    norm_row   <= row4;
  end

  pxe_clock_gate u_norm_gate (
    .clk         (clk),
    .enable      (row_done || normalising),
    .test_enable (scan_en),
    .gated_clk   (norm_clk)
  );

  always_ff @(posedge norm_clk) begin
    if (row_done) begin
      scaled_i   <= '0;
      scaled_q   <= '0;
      digit      <= '0;
      multiplier <= reciprocal;
    end else begin
      scaled_i   <= 37'(step_i >>> 4);
      scaled_q   <= 37'(step_q >>> 4);
      digit      <= digit + 1'b1;
      multiplier <= multiplier >> 4;
    end
  end

  // Gain write, a cycle after the last step
  logic finishing;

  always_ff @(posedge clk) begin
    if (rst) begin
      finishing <= 1'b0;
      pf_wr_en  <= 1'b0;
    end else begin
      finishing <= normalising && digit == 3'd7;
      pf_wr_en  <= state == CLEAR || finishing;
    end
  end

  always_ff @(posedge clk) begin
    if (state == CLEAR) begin
      pf_wr_path <= newest;
      pf_wr_data <= '0;
    end else if (finishing) begin
      pf_wr_path <= norm_row;
      pf_wr_data <= {saturate_gain(scaled_i), saturate_gain(scaled_q)};
    end
  end

  // --------------------------------------------------------------------
  // Rounding
  // --------------------------------------------------------------------

  function automatic logic signed [35:0] saturate_residual(input logic signed [41:0] value);
    if (value > 42'sd34359738367) begin
      saturate_residual = 36'sh7ffffffff;
    end else if (value < -42'sd34359738368) begin
      saturate_residual = 36'sh800000000;
    end else begin
      saturate_residual = value[35:0];
    end
  endfunction

  // sat(P / 32, 18) from P = floor((r * R_N + 2**36) / 2**32)
  function automatic logic [17:0] saturate_gain(input logic signed [36:0] value);
    logic signed [31:0] shifted;
    shifted = 32'(value >>> 5);
    if (shifted > 32'sd131071) begin
      saturate_gain = 18'h1ffff;
    end else if (shifted < -32'sd131072) begin
      saturate_gain = 18'h20000;
    end else begin
      saturate_gain = shifted[17:0];
    end
  endfunction

endmodule

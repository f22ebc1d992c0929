// ====================================================================
// pxe_seq.sv    Estimate sequencer, pass scheduling and report
// ====================================================================

module pxe_seq #(
  parameter int LANES     = 3,
  parameter int SLOT_BITS = 2
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  // Hand-over of a loaded pair
  input  logic                   est_start,
  input  logic [10:0]            est_count,
  input  logic [3:0]             est_tag,
  input  logic [23:0]            est_step,
  input  logic [7:0]             est_bins,
  input  logic [3:0]             est_paths,
  output logic                   est_busy,
  output logic                   est_done,

  // Memory
  output logic                   mem_rd_en,
  output logic                   mem_rd_residual,
  output logic [8:0]             mem_rd_word,
  input  logic                   mem_rd_valid,
  input  logic [63:0]            mem_rd_data,
  output logic                   mem_wr_en,
  output logic [8:0]             mem_wr_word,
  output logic [63:0]            mem_wr_data,

  // Report buffer
  output logic                   rpt_wr_valid,
  output logic [63:0]            rpt_wr_data,
  input  logic                   rpt_wr_ready,

  // Lane stream
  output logic                   stream_valid,
  output logic [SLOT_BITS-1:0]   stream_slot,
  output logic                   stream_restart,
  output logic                   stream_first,
  output logic                   stream_last,
  output logic                   stream_advance,
  output logic                   reconstruct,
  output logic [31:0]            sample,
  output logic [23:0]            bin_stride,

  // Lane jobs and operand reads
  output logic [LANES-1:0]       job_load,
  output logic [LANES-1:0]       job_active,
  output logic [LANES-1:0]       job_gram,
  output logic [LANES-1:0]       job_write,
  output logic [LANES-1:0][5:0]  job_word,
  output logic [LANES-1:0]       step_load,
  output logic [23:0]            search_phase,
  output logic [LANES-1:0]       read_en,
  output logic [1:0]             read_action,
  output logic [SLOT_BITS-1:0]   read_slot,
  output logic [LANES-1:0]       read_blank,
  output logic [LANES-1:0][2:0]  read_path,
  input  logic [LANES-1:0][31:0] lane_sum_i,
  input  logic [LANES-1:0][31:0] lane_sum_q,

  // Peak unit
  output logic                   peak_origin_start,
  output logic                   peak_search_start,
  output logic                   peak_results_ready,
  output logic [2:0]             peak_path,
  input  logic                   peak_origin_ready,
  input  logic [23:0]            peak_origin,
  input  logic                   peak_done,
  input  logic                   peak_found,
  input  logic [15:0]            peak_delay,

  // Solver
  output logic                   solver_reciprocal_start,
  output logic                   solver_start,
  output logic [2:0]             solver_newest,
  input  logic                   solver_done,
  output logic                   solver_fetch_en,
  output logic [2:0]             solver_fetch_path,
  input  logic [15:0]            solver_fetch_delay,
  input  logic [35:0]            solver_fetch_gain
);

  localparam logic [1:0] ACTION_STEP       = 2'd0;
  localparam logic [1:0] ACTION_DIFFERENCE = 2'd1;
  localparam logic [1:0] ACTION_GAIN       = 2'd2;

  localparam logic [1:0] MODE_SEARCH      = 2'd0;
  localparam logic [1:0] MODE_CORRELATION = 2'd1;
  localparam logic [1:0] MODE_RECONSTRUCT = 2'd2;

  // Search passes last at least this long, so the peak unit has read
  // the lane results of one pass before the next pass replaces them
  localparam int MIN_SEARCH_PASS = 16;

  // --------------------------------------------------------------------
  // Estimate control
  // --------------------------------------------------------------------

  typedef enum logic [3:0] {
    IDLE,
    LAUNCH,
    WAIT_ORIGIN,
    SEARCH_SETUP,
    SEARCH_RUN,
    CORRELATE_SETUP,
    CORRELATE_RUN,
    SOLVE,
    RECONSTRUCT_SETUP,
    RECONSTRUCT_RUN,
    REPORT_FETCH,
    REPORT_HOLD,
    FINISH
  } state_t;

  state_t     state;
  logic [3:0] setup_step;
  logic [3:0] found;
  logic [3:0] job_base;
  logic [5:0] gram_base;
  logic [3:0] slot_base;
  logic [1:0] slot_total;
  logic [1:0] sequence_number;
  logic [2:0] report_path;
  logic [15:0] earliest_delay;
  logic [2:0]  earliest_path;
  logic        pass_go;
  logic [1:0]  pass_mode;
  logic        pass_done;
  logic [2:0]  newest;

  assign newest = found[2:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      state           <= IDLE;
      est_busy        <= 1'b0;
      est_done        <= 1'b0;
      sequence_number <= '0;
      rpt_wr_valid    <= 1'b0;
      reconstruct     <= 1'b0;
      pass_go         <= 1'b0;
      pass_mode       <= MODE_SEARCH;
      setup_step      <= '0;
    end else begin
      est_done <= 1'b0;
      pass_go  <= 1'b0;
      case (state)
        IDLE: begin
          if (est_start) begin
            state    <= LAUNCH;
            est_busy <= 1'b1;
          end
        end

        LAUNCH: begin
          state <= WAIT_ORIGIN;
        end

        WAIT_ORIGIN: begin
          setup_step <= '0;
          if (peak_origin_ready) begin
            state <= SEARCH_SETUP;
          end
        end

        SEARCH_SETUP: begin
          setup_step <= setup_step + 1'b1;
          if (setup_step == 4'(LANES)) begin
            state     <= SEARCH_RUN;
            pass_go   <= 1'b1;
            pass_mode <= MODE_SEARCH;
          end
        end

        SEARCH_RUN: begin
          setup_step <= '0;
          if (peak_done) begin
            state <= peak_found ? CORRELATE_SETUP : REPORT_FETCH;
          end
        end

        // Step loads land three cycles after their command, and the lanes
        // start five cycles after the first read of the pass
        CORRELATE_SETUP: begin
          setup_step <= setup_step + 1'b1;
          if (setup_step == 4'd2) begin
            state     <= CORRELATE_RUN;
            pass_go   <= 1'b1;
            pass_mode <= MODE_CORRELATION;
          end
        end

        CORRELATE_RUN: begin
          setup_step <= '0;
          if (pass_done) begin
            state <= (job_base + 4'(LANES) <= found) ? CORRELATE_SETUP : SOLVE;
          end
        end

        SOLVE: begin
          setup_step <= '0;
          if (solver_done) begin
            if (found + 4'd1 == est_paths || found == 4'd7) begin
              state <= REPORT_FETCH;
            end else begin
              state       <= RECONSTRUCT_SETUP;
              reconstruct <= 1'b1;
            end
          end
        end

        // Two reads a slot, then the lanes start one cycle after the
        // first read of the pass
        RECONSTRUCT_SETUP: begin
          setup_step <= setup_step + 1'b1;
          if (setup_step == {1'b0, slot_total, 1'b1}) begin
            state     <= RECONSTRUCT_RUN;
            pass_go   <= 1'b1;
            pass_mode <= MODE_RECONSTRUCT;
          end
        end

        RECONSTRUCT_RUN: begin
          setup_step <= '0;
          if (pass_done) begin
            state       <= SEARCH_SETUP;
            reconstruct <= 1'b0;
          end
        end

        REPORT_FETCH: begin
          setup_step <= setup_step + 1'b1;
          if (found == 4'd0 || setup_step == 4'd3) begin
            state        <= REPORT_HOLD;
            rpt_wr_valid <= 1'b1;
          end
        end

        REPORT_HOLD: begin
          setup_step <= '0;
          if (rpt_wr_ready) begin
            rpt_wr_valid <= 1'b0;
            if (found == 4'd0 || report_path == 3'(found - 4'd1)) begin
              state           <= FINISH;
              est_done        <= 1'b1;
              sequence_number <= sequence_number + 1'b1;
            end else begin
              state <= REPORT_FETCH;
            end
          end
        end

        FINISH: begin
          state    <= IDLE;
          est_busy <= 1'b0;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Iteration counters
  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      found       <= '0;
      gram_base   <= 6'd24;
      report_path <= '0;
    end else if (state == SOLVE && solver_done) begin
      found     <= found + 1'b1;
      gram_base <= gram_base + 6'(found);
    end else if (state == REPORT_HOLD && rpt_wr_ready) begin
      report_path <= report_path + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (state == SEARCH_RUN) begin
      job_base <= '0;
    end else if (state == CORRELATE_RUN && pass_done) begin
      job_base <= job_base + 4'(LANES);
    end
  end

  // Slots of the reconstruction: ceil(paths / LANES), with the new path
  always_ff @(posedge clk) begin
    if (state == SOLVE) begin
      slot_total <= 2'(slot_count(found + 4'd1));
    end
  end

  function automatic int slot_count(input logic [3:0] paths);
    slot_count = (int'(paths) + LANES - 1) / LANES;
  endfunction

  // Earliest path: smallest delay, lowest index among equal delays
  always_ff @(posedge clk) begin
    if (state == SEARCH_RUN && peak_done && peak_found) begin
      if (found == 4'd0 || peak_delay < earliest_delay) begin
        earliest_delay <= peak_delay;
        earliest_path  <= newest;
      end
    end
  end

  // --------------------------------------------------------------------
  // Unit commands
  // --------------------------------------------------------------------

  logic [23:0] unit_step16;

  always_ff @(posedge clk) begin
    if (rst) begin
      peak_origin_start       <= 1'b0;
      peak_search_start       <= 1'b0;
      solver_reciprocal_start <= 1'b0;
      solver_start            <= 1'b0;
      solver_fetch_en         <= 1'b0;
    end else begin
      peak_origin_start       <= state == IDLE && est_start;
      solver_reciprocal_start <= state == IDLE && est_start;
      peak_search_start       <= state == SEARCH_SETUP && setup_step == 4'd0;
      solver_start            <= state == CORRELATE_RUN && pass_done && job_base + 4'(LANES) > found;
      solver_fetch_en         <= state == REPORT_FETCH && setup_step == 4'd0 && found != 4'd0;
    end
  end

  // Sizes of the estimate, registered once so the stream logic compares
  // registers only
  logic [10:0]       last_sub;
  logic [9:0]        words;
  logic signed [8:0] last_pass_bin;

  always_ff @(posedge clk) begin
    if (state == IDLE && est_start) begin
      bin_stride    <= 24'(est_step * 24'(16 * LANES));
      unit_step16   <= {est_step[19:0], 4'd0};
      last_sub      <= est_count - 11'd1;
      words         <= 10'((12'(est_count) + 12'd1) >> 1);
      last_pass_bin <= $signed({1'b0, est_bins}) + 9'sd1 - 9'(LANES);
    end
  end

  assign peak_path         = newest;
  assign solver_newest     = newest;
  assign solver_fetch_path = report_path;

  // --------------------------------------------------------------------
  // Lane jobs and operand reads
  // --------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (state == SEARCH_SETUP) begin
      search_phase <= setup_step == 4'd0 ? peak_origin : search_phase + unit_step16;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [3:0] job;
    logic [3:0] path;

    assign job  = job_base + 4'(lane);
    assign path = slot_base + 4'(lane);

    always_ff @(posedge clk) begin
      if (rst) begin
        job_load[lane]  <= 1'b0;
        step_load[lane] <= 1'b0;
        read_en[lane]   <= 1'b0;
      end else begin
        job_load[lane]  <= (state == SEARCH_SETUP || state == CORRELATE_SETUP || state == RECONSTRUCT_SETUP)
                           && setup_step == 4'd0;
        step_load[lane] <= state == SEARCH_SETUP && setup_step == 4'(lane);
        read_en[lane]   <= (state == CORRELATE_SETUP && setup_step == 4'd0 && job <= found)
                        || (state == CORRELATE_SETUP && setup_step == 4'd1 && job != 4'd0 && job <= found)
                        || (state == RECONSTRUCT_SETUP && !setup_step[3] && setup_step[2:1] < slot_total);
      end
    end

    always_ff @(posedge clk) begin
      if (state == CORRELATE_SETUP) begin
        job_active[lane] <= job <= found;
        job_gram[lane]   <= job != 4'd0;
        job_write[lane]  <= job <= found;
        job_word[lane]   <= job == 4'd0 ? 6'd16 + 6'(found) : gram_base + 6'(job) - 6'd1;
        read_blank[lane] <= 1'b0;
        read_path[lane]  <= setup_step == 4'd0 ? newest : 3'(job - 4'd1);
      end else begin
        job_active[lane] <= 1'b1;
        job_gram[lane]   <= 1'b0;
        job_write[lane]  <= 1'b0;
        job_word[lane]   <= '0;
        read_blank[lane] <= path > found - 4'd1;
        read_path[lane]  <= 3'(path);
      end
    end
  end

  // Slot base moves on after each slot's gain read
  always_ff @(posedge clk) begin
    if (state == SOLVE) begin
      slot_base <= '0;
    end else if (state == RECONSTRUCT_SETUP && setup_step[0]) begin
      slot_base <= slot_base + 4'(LANES);
    end
  end

  always_ff @(posedge clk) begin
    if (state == CORRELATE_SETUP) begin
      read_action <= setup_step == 4'd0 ? ACTION_STEP : ACTION_DIFFERENCE;
      read_slot   <= '0;
    end else begin
      read_action <= setup_step[0] ? ACTION_GAIN : ACTION_STEP;
      read_slot   <= SLOT_BITS'(setup_step[3:1]);
    end
  end

  // --------------------------------------------------------------------
  // Memory read stream
  // --------------------------------------------------------------------

  // One word every 2 * slots cycles. Search passes follow each other
  // with no gap until the bins above the window are covered.
  logic [1:0]  stream_slots;
  logic        reading;
  logic [2:0]  read_timer;
  logic [9:0]  read_word;
  logic [4:0]  pass_age;
  logic [7:0]  read_bin;
  logic        pass_first_read;
  logic        pass_end;
  logic        more_passes;
  logic [2:0]  period_end;

  assign stream_slots = pass_mode == MODE_RECONSTRUCT ? slot_total : 2'd1;
  assign period_end  = {stream_slots, 1'b0} - 3'd1;
  assign pass_end    = reading && read_word == words && read_timer == period_end
                    && (pass_mode != MODE_SEARCH || pass_age >= 5'(MIN_SEARCH_PASS - 1));
  assign more_passes = pass_mode == MODE_SEARCH && $signed({1'b0, read_bin}) <= last_pass_bin;

  always_ff @(posedge clk) begin
    if (rst) begin
      reading         <= 1'b0;
      mem_rd_en       <= 1'b0;
      pass_first_read <= 1'b0;
    end else begin
      mem_rd_en       <= reading && read_timer == 3'd0 && read_word != words;
      pass_first_read <= reading && read_timer == 3'd0 && read_word == 10'd0;
      if (pass_go) begin
        reading <= 1'b1;
      end else if (pass_end && !more_passes) begin
        reading <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pass_go || pass_end) begin
      read_timer <= '0;
      read_word  <= '0;
      pass_age   <= '0;
      read_bin   <= pass_go ? 8'd0 : read_bin + 8'(LANES);
    end else begin
      read_timer <= read_timer == period_end ? 3'd0 : read_timer + 1'b1;
      if (read_timer == 3'd0 && read_word != words) begin
        read_word <= read_word + 1'b1;
      end
      if (pass_age != 5'h1f) begin
        pass_age <= pass_age + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reading && read_timer == 3'd0) begin
      mem_rd_word     <= read_word[8:0];
      mem_rd_residual <= pass_mode == MODE_SEARCH && found != 4'd0;
    end
  end

  // Broadcast register beside the lanes: the low subcarrier of a word,
  // then the high one. Reconstruction keeps both halves for the
  // subtraction instead.
  logic        word_valid;
  logic [31:0] high_half;
  logic        sample_clk;
  logic        high_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= mem_rd_valid;
    end
  end

  pxe_clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (mem_rd_valid || (word_valid && !reconstruct)),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  pxe_clock_gate u_high_gate (
    .clk         (clk),
    .enable      (mem_rd_valid),
    .test_enable (scan_en),
    .gated_clk   (high_clk)
  );

  always_ff @(posedge sample_clk) begin
    sample <= mem_rd_valid ? mem_rd_data[31:0] : high_half;
  end

  always_ff @(posedge high_clk) begin
    high_half <= mem_rd_data[63:32];
  end

  // --------------------------------------------------------------------
  // Lane stream
  // --------------------------------------------------------------------

  // The lanes take subcarrier 0 five cycles after the first read of a
  // search or correlation pass, when the broadcast register holds it.
  // Reconstruction needs no sample, so its lanes start one cycle after
  // the first read and its H words arrive as the sums complete.
  logic [3:0]           start_delay;
  logic                 lanes_go;
  logic [10:0]          stream_left;
  logic                 stream_odd;
  logic [SLOT_BITS-1:0] last_slot;
  logic                 slot_wrap;
  logic                 stream_end;
  logic                 next_valid;
  logic [SLOT_BITS-1:0] next_slot;
  logic [10:0]          next_left;

  always_ff @(posedge clk) begin
    if (rst) begin
      start_delay <= '0;
    end else begin
      start_delay <= {start_delay[2:0], pass_first_read};
    end
  end

  assign lanes_go   = pass_mode == MODE_RECONSTRUCT ? pass_first_read : start_delay[3];
  assign last_slot  = SLOT_BITS'(stream_slots - 2'd1);
  assign slot_wrap  = stream_slot == last_slot;
  assign stream_end = stream_left == 11'd0 && slot_wrap;
  assign next_valid = lanes_go || (stream_valid && !stream_end);

  // Subcarriers left after the current one, and the slot within it
  always_comb begin
    if (lanes_go) begin
      next_left = last_sub;
      next_slot = '0;
    end else if (slot_wrap) begin
      next_left = stream_left - 1'b1;
      next_slot = '0;
    end else begin
      next_left = stream_left;
      next_slot = stream_slot + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stream_valid <= 1'b0;
    end else begin
      stream_valid <= next_valid;
    end
  end

  always_ff @(posedge clk) begin
    stream_left    <= next_left;
    stream_slot    <= next_slot;
    stream_odd     <= lanes_go ? 1'b0 : stream_odd ^ slot_wrap;
    stream_restart <= lanes_go || (stream_restart && !slot_wrap);
    if (pass_mode == MODE_RECONSTRUCT) begin
      stream_first <= lanes_go || slot_wrap;
      stream_last  <= next_slot == last_slot;
    end else begin
      stream_first <= lanes_go;
      stream_last  <= lanes_go ? last_sub == 11'd0 : stream_left == 11'd1;
    end
    stream_advance <= pass_mode == MODE_SEARCH && (lanes_go ? last_sub == 11'd0 : stream_left == 11'd1);
  end

  // --------------------------------------------------------------------
  // Pass results
  // --------------------------------------------------------------------

  // A lane sum is complete three cycles after its last term enters, and
  // the lane result register holds it a cycle later
  logic [3:0] search_tag;
  logic [3:0] correlate_tag;
  logic [3:0] rebuild_tag;
  logic [3:0] odd_tag;
  logic [3:0] final_tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      search_tag    <= '0;
      correlate_tag <= '0;
      rebuild_tag   <= '0;
    end else begin
      search_tag    <= {search_tag[2:0], stream_valid && stream_last && pass_mode == MODE_SEARCH};
      correlate_tag <= {correlate_tag[2:0], stream_valid && stream_last && pass_mode == MODE_CORRELATION};
      rebuild_tag   <= {rebuild_tag[2:0], stream_valid && stream_last && pass_mode == MODE_RECONSTRUCT};
    end
  end

  always_ff @(posedge clk) begin
    odd_tag   <= {odd_tag[2:0], stream_odd};
    final_tag <= {final_tag[2:0], stream_left == 11'd0};
  end

  assign peak_results_ready = search_tag[3];

  // --------------------------------------------------------------------
  // Residual
  // --------------------------------------------------------------------

  // Res = sat(H - rnd(S, 5), 16) is computed as one addition, because
  // H - floor((S + 16) / 32) = floor((32 H + ~S + 16) / 32).
  logic signed [27:0] total_i;
  logic signed [27:0] total_q;
  logic signed [27:0] lanes_i;
  logic signed [27:0] lanes_q;
  logic [31:0]        response;
  logic [15:0]        residual_i;
  logic [15:0]        residual_q;
  logic [8:0]         write_word;

  always_comb begin
    lanes_i = '0;
    lanes_q = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      lanes_i = lanes_i + 28'(lane_sum_i[lane]);
      lanes_q = lanes_q + 28'(lane_sum_q[lane]);
    end
  end

  always_ff @(posedge clk) begin
    if (rebuild_tag[2]) begin
      total_i <= lanes_i;
      total_q <= lanes_q;
    end
  end

  assign response   = odd_tag[3] ? high_half : sample;
  assign residual_i = subtract(response[15:0], total_i);
  assign residual_q = subtract(response[31:16], total_q);

  function automatic logic [15:0] subtract(input logic [15:0] value, input logic signed [27:0] sum);
    logic signed [27:0] wide;
    logic signed [22:0] shifted;
    wide    = 28'($signed({value, 5'b10000})) + ~sum;
    shifted = 23'(wide >>> 5);
    if (shifted > 23'sd32767) begin
      subtract = 16'h7fff;
    end else if (shifted < -23'sd32768) begin
      subtract = 16'h8000;
    end else begin
      subtract = shifted[15:0];
    end
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      mem_wr_en <= 1'b0;
    end else begin
      mem_wr_en <= rebuild_tag[3] && (odd_tag[3] || final_tag[3]);
    end
  end

  always_ff @(posedge clk) begin
    if (pass_go) begin
      write_word <= '0;
    end else if (rebuild_tag[3] && (odd_tag[3] || final_tag[3])) begin
      write_word <= write_word + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rebuild_tag[3]) begin
      mem_wr_word <= write_word;
      if (odd_tag[3]) begin
        mem_wr_data[63:32] <= {residual_q, residual_i};
      end else begin
        mem_wr_data <= {32'd0, residual_q, residual_i};
      end
    end
  end

  // A pass is over when its last lane result is written: the path file
  // write of a correlation, or the memory write of the last residual word
  logic final_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      final_write <= 1'b0;
    end else begin
      final_write <= rebuild_tag[3] && final_tag[3];
    end
  end

  assign pass_done = (pass_mode == MODE_CORRELATION && correlate_tag[3])
                  || (pass_mode == MODE_RECONSTRUCT && final_write);

  // --------------------------------------------------------------------
  // Report
  // --------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (state == REPORT_FETCH) begin
      if (found == 4'd0) begin
        rpt_wr_data <= {1'b1, 1'b0, est_tag, 4'd0, sequence_number, 52'd0};
      end else begin
        rpt_wr_data <= {report_path == 3'(found - 4'd1),
                        report_path == earliest_path,
                        est_tag,
                        4'(report_path) + 4'd1,
                        sequence_number,
                        solver_fetch_gain,
                        solver_fetch_delay};
      end
    end
  end

endmodule

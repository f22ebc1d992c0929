// ====================================================================
// pxe_engine.sv    Estimation engine: sequencer, lanes, peak, solver
// ====================================================================

module pxe_engine #(
  parameter int LANES = 3
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // Hand-over of a loaded pair
  input  logic        est_start,
  input  logic [10:0] est_count,
  input  logic [3:0]  est_tag,
  input  logic [15:0] est_window,
  input  logic [23:0] est_step,
  input  logic [31:0] est_threshold,
  input  logic [7:0]  est_bins,
  input  logic [3:0]  est_paths,
  output logic        est_busy,
  output logic        est_done,

  // Memory reads
  output logic        mem_rd_en,
  output logic        mem_rd_residual,
  output logic [8:0]  mem_rd_word,
  input  logic        mem_rd_valid,
  input  logic [63:0] mem_rd_data,

  // Residual writes
  output logic        mem_wr_en,
  output logic [8:0]  mem_wr_word,
  output logic [63:0] mem_wr_data,

  // Report words
  output logic        rpt_wr_valid,
  output logic [63:0] rpt_wr_data,
  input  logic        rpt_wr_ready
);

  // Reconstruction slots per lane for up to seven paths
  localparam int SLOTS     = (7 + LANES - 1) / LANES;
  localparam int SLOT_BITS = SLOTS > 2 ? 2 : 1;

  // --------------------------------------------------------------------
  // Wiring
  // --------------------------------------------------------------------

  logic                   stream_valid;
  logic [SLOT_BITS-1:0]   stream_slot;
  logic                   stream_restart;
  logic                   stream_first;
  logic                   stream_last;
  logic                   stream_advance;
  logic                   reconstruct;
  logic [31:0]            sample;
  logic [23:0]            bin_stride;

  logic [LANES-1:0]       job_load;
  logic [LANES-1:0]       job_active;
  logic [LANES-1:0]       job_gram;
  logic [LANES-1:0]       job_write;
  logic [LANES-1:0][5:0]  job_word;
  logic [LANES-1:0]       step_load;
  logic [23:0]            search_phase;
  logic [LANES-1:0]       read_en;
  logic [1:0]             read_action;
  logic [SLOT_BITS-1:0]   read_slot;
  logic [LANES-1:0]       read_blank;
  logic [LANES-1:0][2:0]  read_path;
  logic [LANES-1:0][31:0] lane_sum_i;
  logic [LANES-1:0][31:0] lane_sum_q;
  logic [LANES-1:0][35:0] lane_result;

  logic [LANES-1:0][1:0]  lane_rd_group;
  logic [LANES-1:0][7:0]  lane_rd_index;
  logic [LANES-1:0][35:0] lane_rd_data;
  logic [LANES-1:0]       lane_wr_en;
  logic [LANES-1:0][5:0]  lane_wr_word;
  logic [LANES-1:0][35:0] lane_wr_data;

  logic                   peak_origin_start;
  logic                   peak_search_start;
  logic                   peak_results_ready;
  logic [2:0]             peak_path;
  logic                   peak_origin_ready;
  logic [23:0]            peak_origin;
  logic                   peak_done;
  logic                   peak_found;
  logic [15:0]            peak_delay;
  logic                   peak_wr_en;
  logic [2:0]             peak_wr_path;
  logic [39:0]            peak_wr_data;

  logic                   solver_reciprocal_start;
  logic                   solver_start;
  logic [2:0]             solver_newest;
  logic                   solver_done;
  logic                   solver_fetch_en;
  logic [2:0]             solver_fetch_path;
  logic [15:0]            solver_fetch_delay;
  logic [35:0]            solver_fetch_gain;
  logic [5:0]             solver_rd_a_group;
  logic [7:0]             solver_rd_a_index;
  logic [35:0]            solver_rd_a_data;
  logic [7:0]             solver_rd_b_index;
  logic [35:0]            solver_rd_b_data;
  logic                   solver_wr_en;
  logic [2:0]             solver_wr_path;
  logic [35:0]            solver_wr_data;

  // --------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------

  pxe_seq #(
    .LANES     (LANES),
    .SLOT_BITS (SLOT_BITS)
  ) u_seq (
    .clk                     (clk),
    .rst                     (rst),
    .scan_en                 (scan_en),
    .est_start               (est_start),
    .est_count               (est_count),
    .est_tag                 (est_tag),
    .est_step                (est_step),
    .est_bins                (est_bins),
    .est_paths               (est_paths),
    .est_busy                (est_busy),
    .est_done                (est_done),
    .mem_rd_en               (mem_rd_en),
    .mem_rd_residual         (mem_rd_residual),
    .mem_rd_word             (mem_rd_word),
    .mem_rd_valid            (mem_rd_valid),
    .mem_rd_data             (mem_rd_data),
    .mem_wr_en               (mem_wr_en),
    .mem_wr_word             (mem_wr_word),
    .mem_wr_data             (mem_wr_data),
    .rpt_wr_valid            (rpt_wr_valid),
    .rpt_wr_data             (rpt_wr_data),
    .rpt_wr_ready            (rpt_wr_ready),
    .stream_valid            (stream_valid),
    .stream_slot             (stream_slot),
    .stream_restart          (stream_restart),
    .stream_first            (stream_first),
    .stream_last             (stream_last),
    .stream_advance          (stream_advance),
    .reconstruct             (reconstruct),
    .sample                  (sample),
    .bin_stride              (bin_stride),
    .job_load                (job_load),
    .job_active              (job_active),
    .job_gram                (job_gram),
    .job_write               (job_write),
    .job_word                (job_word),
    .step_load               (step_load),
    .search_phase            (search_phase),
    .read_en                 (read_en),
    .read_action             (read_action),
    .read_slot               (read_slot),
    .read_blank              (read_blank),
    .read_path               (read_path),
    .lane_sum_i              (lane_sum_i),
    .lane_sum_q              (lane_sum_q),
    .peak_origin_start       (peak_origin_start),
    .peak_search_start       (peak_search_start),
    .peak_results_ready      (peak_results_ready),
    .peak_path               (peak_path),
    .peak_origin_ready       (peak_origin_ready),
    .peak_origin             (peak_origin),
    .peak_done               (peak_done),
    .peak_found              (peak_found),
    .peak_delay              (peak_delay),
    .solver_reciprocal_start (solver_reciprocal_start),
    .solver_start            (solver_start),
    .solver_newest           (solver_newest),
    .solver_done             (solver_done),
    .solver_fetch_en         (solver_fetch_en),
    .solver_fetch_path       (solver_fetch_path),
    .solver_fetch_delay      (solver_fetch_delay),
    .solver_fetch_gain       (solver_fetch_gain)
  );

  // --------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    pxe_lane #(
      .SLOTS     (SLOTS),
      .SLOT_BITS (SLOT_BITS)
    ) u_lane (
      .clk            (clk),
      .rst            (rst),
      .scan_en        (scan_en),
      .stream_valid   (stream_valid),
      .stream_slot    (stream_slot),
      .stream_restart (stream_restart),
      .stream_first   (stream_first),
      .stream_last    (stream_last),
      .stream_advance (stream_advance),
      .reconstruct    (reconstruct),
      .sample         (sample),
      .bin_stride     (bin_stride),
      .job_load       (job_load[lane]),
      .job_active     (job_active[lane]),
      .job_gram       (job_gram[lane]),
      .job_write      (job_write[lane]),
      .job_word       (job_word[lane]),
      .step_load      (step_load[lane]),
      .search_phase   (search_phase),
      .read_en        (read_en[lane]),
      .read_action    (read_action),
      .read_slot      (read_slot),
      .read_blank     (read_blank[lane]),
      .read_path      (read_path[lane]),
      .pf_rd_group    (lane_rd_group[lane]),
      .pf_rd_index    (lane_rd_index[lane]),
      .pf_rd_data     (lane_rd_data[lane]),
      .pf_wr_en       (lane_wr_en[lane]),
      .pf_wr_word     (lane_wr_word[lane]),
      .pf_wr_data     (lane_wr_data[lane]),
      .result         (lane_result[lane]),
      .sum_i          (lane_sum_i[lane]),
      .sum_q          (lane_sum_q[lane])
    );
  end

  // --------------------------------------------------------------------
  // Peak unit
  // --------------------------------------------------------------------

  pxe_peak #(
    .LANES (LANES)
  ) u_peak (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .window        (est_window),
    .unit_step     (est_step),
    .threshold     (est_threshold),
    .bin_count     (est_bins),
    .origin_start  (peak_origin_start),
    .search_start  (peak_search_start),
    .results_ready (peak_results_ready),
    .path          (peak_path),
    .lane_result   (lane_result),
    .origin_ready  (peak_origin_ready),
    .origin        (peak_origin),
    .done          (peak_done),
    .found         (peak_found),
    .delay         (peak_delay),
    .pf_wr_en      (peak_wr_en),
    .pf_wr_path    (peak_wr_path),
    .pf_wr_data    (peak_wr_data)
  );

  // --------------------------------------------------------------------
  // Solver
  // --------------------------------------------------------------------

  pxe_solver u_solver (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .count            (est_count),
    .reciprocal_start (solver_reciprocal_start),
    .start            (solver_start),
    .newest           (solver_newest),
    .done             (solver_done),
    .fetch_en         (solver_fetch_en),
    .fetch_path       (solver_fetch_path),
    .fetch_delay      (solver_fetch_delay),
    .fetch_gain       (solver_fetch_gain),
    .pf_rd_a_group    (solver_rd_a_group),
    .pf_rd_a_index    (solver_rd_a_index),
    .pf_rd_a_data     (solver_rd_a_data),
    .pf_rd_b_index    (solver_rd_b_index),
    .pf_rd_b_data     (solver_rd_b_data),
    .pf_wr_en         (solver_wr_en),
    .pf_wr_path       (solver_wr_path),
    .pf_wr_data       (solver_wr_data)
  );

  // --------------------------------------------------------------------
  // Path file
  // --------------------------------------------------------------------

  pxe_pathfile #(
    .LANES (LANES)
  ) u_pathfile (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .lane_rd_group     (lane_rd_group),
    .lane_rd_index     (lane_rd_index),
    .lane_rd_data      (lane_rd_data),
    .lane_wr_en        (lane_wr_en),
    .lane_wr_word      (lane_wr_word),
    .lane_wr_data      (lane_wr_data),
    .solver_rd_a_group (solver_rd_a_group),
    .solver_rd_a_index (solver_rd_a_index),
    .solver_rd_a_data  (solver_rd_a_data),
    .solver_rd_b_index (solver_rd_b_index),
    .solver_rd_b_data  (solver_rd_b_data),
    .solver_wr_en      (solver_wr_en),
    .solver_wr_path    (solver_wr_path),
    .solver_wr_data    (solver_wr_data),
    .peak_wr_en        (peak_wr_en),
    .peak_wr_path      (peak_wr_path),
    .peak_wr_data      (peak_wr_data)
  );

endmodule

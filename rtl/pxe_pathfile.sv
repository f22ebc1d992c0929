// ====================================================================
// pxe_pathfile.sv    Path file of positions, gains, correlations, Gram
// ====================================================================

// Read addresses arrive predecoded from the readers' address registers,
// as a one-hot word group and a one-hot index within the group, so the
// read path is an AND-OR tree with no decoder in front of it.
//
// Every word has exactly one writer by construction of the schedule:
// the peak unit writes the positions, the solver the gains, lane 0 the
// correlations, and lane (m + 1) mod LANES the Gram entries of path m.
// The other write ports are not wired to the word at all.

module pxe_pathfile #(
  parameter int LANES = 3
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  // Lane reads: group 0 positions (phase step), group 1 gains
  input  logic [LANES-1:0][1:0]  lane_rd_group,
  input  logic [LANES-1:0][7:0]  lane_rd_index,
  output logic [LANES-1:0][35:0] lane_rd_data,

  // Lane writes: correlations and Gram entries
  input  logic [LANES-1:0]       lane_wr_en,
  input  logic [LANES-1:0][5:0]  lane_wr_word,
  input  logic [LANES-1:0][35:0] lane_wr_data,

  // Solver read A: group 0 positions (delay), groups 1 to 5 words 16 to 51
  input  logic [5:0]             solver_rd_a_group,
  input  logic [7:0]             solver_rd_a_index,
  output logic [35:0]            solver_rd_a_data,

  // Solver read B: gains
  input  logic [7:0]             solver_rd_b_index,
  output logic [35:0]            solver_rd_b_data,

  // Solver write: gains
  input  logic                   solver_wr_en,
  input  logic [2:0]             solver_wr_path,
  input  logic [35:0]            solver_wr_data,

  // Peak write: positions
  input  logic                   peak_wr_en,
  input  logic [2:0]             peak_wr_path,
  input  logic [39:0]            peak_wr_data
);

  localparam int WORDS             = 52;
  localparam int FIRST_CORRELATION = 16;
  localparam int FIRST_GRAM        = 24;

  // --------------------------------------------------------------------
  // Storage
  // --------------------------------------------------------------------

  logic [39:0] position [8];
  logic [35:0] gain     [8];
  logic [35:0] entry    [FIRST_CORRELATION:WORDS-1];

  logic [7:0]  position_write;
  logic [7:0]  gain_write;
  logic        position_clk [8];
  logic        gain_clk     [8];

  // Positions and gains
  for (genvar path = 0; path < 8; path++) begin : g_path
    assign position_write[path] = peak_wr_en && (peak_wr_path == path);
    assign gain_write[path]     = solver_wr_en && (solver_wr_path == path);

    pxe_clock_gate u_position_gate (
      .clk         (clk),
      .enable      (position_write[path]),
      .test_enable (scan_en),
      .gated_clk   (position_clk[path])
    );

    pxe_clock_gate u_gain_gate (
      .clk         (clk),
      .enable      (gain_write[path]),
      .test_enable (scan_en),
      .gated_clk   (gain_clk[path])
    );

    logic [39:0] position_word;
    logic [35:0] gain_word;

    always_ff @(posedge position_clk[path]) begin
      position_word <= peak_wr_data;
    end

    always_ff @(posedge gain_clk[path]) begin
      gain_word <= solver_wr_data;
    end

    assign position[path] = position_word;
    assign gain[path]     = gain_word;
  end

  // Correlations and Gram entries, each from its own lane
  logic [WORDS-1:FIRST_CORRELATION] entry_write;

  for (genvar word = FIRST_CORRELATION; word < WORDS; word++) begin : g_entry
    localparam int OWNER = owner_lane(word);
    logic        entry_clk;
    logic [35:0] entry_word;

    assign entry_write[word] = lane_wr_en[OWNER] && (lane_wr_word[OWNER] == word);

    pxe_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_write[word]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_word <= lane_wr_data[OWNER];
    end

    assign entry[word] = entry_word;
  end

  // --------------------------------------------------------------------
  // Lane reads
  // --------------------------------------------------------------------

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_read
    always_comb begin
      lane_rd_data[lane] = '0;
      for (int path = 0; path < 8; path++) begin
        if (lane_rd_group[lane][0] && lane_rd_index[lane][path]) begin
          lane_rd_data[lane] = lane_rd_data[lane] | {12'd0, position[path][23:0]};
        end
        if (lane_rd_group[lane][1] && lane_rd_index[lane][path]) begin
          lane_rd_data[lane] = lane_rd_data[lane] | gain[path];
        end
      end
    end
  end

  // --------------------------------------------------------------------
  // Solver reads
  // --------------------------------------------------------------------

  always_comb begin
    solver_rd_a_data = '0;
    for (int path = 0; path < 8; path++) begin
      if (solver_rd_a_group[0] && solver_rd_a_index[path]) begin
        solver_rd_a_data = solver_rd_a_data | {20'd0, position[path][39:24]};
      end
    end
    for (int word = FIRST_CORRELATION; word < WORDS; word++) begin
      if (solver_rd_a_group[word / 8 - 1] && solver_rd_a_index[word % 8]) begin
        solver_rd_a_data = solver_rd_a_data | entry[word];
      end
    end
  end

  always_comb begin
    solver_rd_b_data = '0;
    for (int path = 0; path < 8; path++) begin
      if (solver_rd_b_index[path]) begin
        solver_rd_b_data = solver_rd_b_data | gain[path];
      end
    end
  end

  // --------------------------------------------------------------------
  // Write ownership
  // --------------------------------------------------------------------

  function automatic int owner_lane(input int word);
    int base;
    owner_lane = 0;
    if (word >= FIRST_GRAM) begin
      base = FIRST_GRAM;
      for (int newer = 1; newer < 8; newer++) begin
        for (int older = 0; older < newer; older++) begin
          if (base + older == word) begin
            owner_lane = (older + 1) % LANES;
          end
        end
        base = base + newer;
      end
    end
  endfunction

  // Two ports never write one word, and a lane writes only its own words
  always_ff @(posedge clk) begin
    if (!rst) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_wr_en[lane]) begin
          a_owner : assert (int'(lane_wr_word[lane]) >= FIRST_CORRELATION && int'(lane_wr_word[lane]) < WORDS
                            && owner_lane(int'(lane_wr_word[lane])) == lane);
          for (int other = lane + 1; other < LANES; other++) begin
            a_single : assert (!(lane_wr_en[other] && lane_wr_word[other] == lane_wr_word[lane]));
          end
        end
      end
    end
  end

endmodule

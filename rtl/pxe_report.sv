// ====================================================================
// pxe_report.sv    Report buffer and east output register
// ====================================================================

module pxe_report (
  input  logic        clk,
  input  logic        rst,

  // Report words from the engine
  input  logic        rpt_wr_valid,
  input  logic [63:0] rpt_wr_data,
  output logic        rpt_wr_ready,

  // Report port
  output logic        rpt_valid,
  input  logic        rpt_ready,
  output logic [63:0] rpt_data
);

  // --------------------------------------------------------------------
  // Buffer pointers
  // --------------------------------------------------------------------

  logic [6:0]  write_pointer;
  logic [6:0]  read_pointer;
  logic [7:0]  stored;
  logic        full;
  logic        write;
  logic        read;
  logic [7:0]  stored_next;
  logic [63:0] fetched;

  // Words past the buffer: output register, two skid words and one read
  // in flight. A read is issued only when a slot is free whatever rpt_ready
  // does, so rpt_ready never reaches the macro pins and the output still
  // moves one word a cycle.
  logic       out_valid;
  logic [1:0] skid_count;
  logic       fetch_valid;
  logic [2:0] downstream;

  assign downstream = {2'b00, out_valid} + {1'b0, skid_count} + {2'b00, fetch_valid};

  assign write = rpt_wr_valid && !full;
  assign read  = stored != 8'd0 && downstream != 3'd3;

  assign stored_next = stored + {7'd0, write} - {7'd0, read};

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 7'd0;
      read_pointer  <= 7'd0;
      stored        <= 8'd0;
      full          <= 1'b0;
      fetch_valid   <= 1'b0;
    end else begin
      write_pointer <= write_pointer + {6'd0, write};
      read_pointer  <= read_pointer + {6'd0, read};
      stored        <= stored_next;
      full          <= stored_next[7];
      fetch_valid   <= read;
    end
  end

  assign rpt_wr_ready = !full;

  // A read never meets the write of the same word: the buffer reads only
  // when it holds a word and writes only when it is not full.
  pxe_rf_128x64 u_buffer (
    .clk   (clk),
    .wen   (write),
    .waddr (write_pointer),
    .wdata (rpt_wr_data),
    .ren   (read),
    .raddr (read_pointer),
    .rdata (fetched)
  );

  // --------------------------------------------------------------------
  // Skid words and output register
  // --------------------------------------------------------------------

  logic [63:0] skid [2];
  logic        move;

  assign move = !out_valid || rpt_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid  <= 1'b0;
      skid_count <= 2'd0;
    end else if (move) begin
      out_valid <= skid_count != 2'd0 || fetch_valid;
      if (skid_count != 2'd0 && !fetch_valid) begin
        skid_count <= skid_count - 2'd1;
      end
    end else if (fetch_valid) begin
      skid_count <= skid_count + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (move) begin
      if (skid_count != 2'd0) begin
        rpt_data <= skid[0];
      end else if (fetch_valid) begin
        rpt_data <= fetched;
      end
      if (skid_count == 2'd2) begin
        skid[0] <= skid[1];
      end
      if (fetch_valid && skid_count == 2'd1) begin
        skid[0] <= fetched;
      end
      if (fetch_valid && skid_count == 2'd2) begin
        skid[1] <= fetched;
      end
    end else if (fetch_valid) begin
      if (skid_count == 2'd0) begin
        skid[0] <= fetched;
      end else begin
        skid[1] <= fetched;
      end
    end
  end

  // Valid is forced low from the asynchronously asserted reset
  assign rpt_valid = out_valid && !rst;

  // --------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (downstream <= 3'd3);
      assert (!(fetch_valid && !move && skid_count == 2'd2));
    end
  end

endmodule

// ====================================================================
// pxe_handshake_send.sv    Four-phase handshake sender
// ====================================================================

module pxe_handshake_send #(
  parameter int WIDTH         = 1,
  parameter int SETTLE_CYCLES = 0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             send,
  input  logic [WIDTH-1:0] data_in,
  input  logic             ack_in,
  output logic             req,
  output logic [WIDTH-1:0] data
);

  logic ack_synced;
  logic settled;
  logic launch;
  logic data_clk;

  // The synchronizer leaves reset at 1, so an acknowledge left over from
  // before the reset cannot complete the next request.
  pxe_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk (clk),
    .rst (rst),
    .d   (ack_in),
    .q   (ack_synced)
  );

  // A reset shorter than the receiver's clock period can cut a request
  // that the receiver is still synchronizing. The request then stays low
  // for SETTLE_CYCLES after reset, so the receiver either captures the old
  // data or sees the request fall before the held data can change.
  if (SETTLE_CYCLES > 0) begin : g_settle
    localparam int COUNT_WIDTH = $clog2(SETTLE_CYCLES + 1);

    logic [COUNT_WIDTH-1:0] settle_count;

    always_ff @(posedge clk) begin
      if (rst) begin
        settle_count <= COUNT_WIDTH'(SETTLE_CYCLES);
      end else if (settle_count != '0) begin
        settle_count <= settle_count - 1'b1;
      end
    end

    assign settled = settle_count == '0;
  end else begin : g_no_settle
    assign settled = 1'b1;
  end

  assign launch = send && settled && !req && !ack_synced;

  // Request
  always_ff @(posedge clk) begin
    if (rst) begin
      req <= 1'b0;
    end else if (launch) begin
      req <= 1'b1;
    end else if (ack_synced) begin
      req <= 1'b0;
    end
  end

  // Held data, no reset
  pxe_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (launch),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data <= data_in;
  end

endmodule

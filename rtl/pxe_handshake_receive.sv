// ====================================================================
// pxe_handshake_receive.sv    Four-phase handshake receiver
// ====================================================================

module pxe_handshake_receive #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             req_in,
  input  logic [WIDTH-1:0] data_in,
  output logic             ack,
  output logic             valid,
  output logic [WIDTH-1:0] data
);

  logic req_synced;
  logic capture;
  logic data_clk;

  pxe_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_req_sync (
    .clk (clk),
    .rst (rst),
    .d   (req_in),
    .q   (req_synced)
  );

  assign capture = req_synced && !ack;

  // Acknowledge and first capture
  always_ff @(posedge clk) begin
    if (rst) begin
      ack   <= 1'b0;
      valid <= 1'b0;
    end else begin
      ack   <= req_synced;
      valid <= valid || capture;
    end
  end

  // The sender holds its data while the request is high, so the data is
  // stable whenever the synchronized request is.
  pxe_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data <= data_in;
  end

endmodule

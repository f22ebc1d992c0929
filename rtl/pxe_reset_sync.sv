// ====================================================================
// pxe_reset_sync.sv    Reset synchronizer with test bypass
// ====================================================================

module pxe_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic rst
);

  logic stage_first;
  logic stage_second;

  // Assert at once, release after two edges
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stage_first  <= 1'b0;
      stage_second <= 1'b0;
    end else begin
      stage_first  <= 1'b1;
      stage_second <= stage_first;
    end
  end

  // The pin drives the reset directly in test mode, so scan capture can
  // control every synchronous reset.
  assign rst = test_mode ? ~reset_n : ~stage_second;

endmodule

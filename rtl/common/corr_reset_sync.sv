// Reset synchronizer

module corr_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic meta;
  logic sync;

  // Assert at once, release through two stages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta <= 1'b0;
      sync <= 1'b0;
    end else begin
      meta <= 1'b1;
      sync <= meta;
    end
  end

  // Bypass the stages in test mode so that the tester controls the reset from its pin
  assign rst_sync_n = test_mode ? rst_n : sync;

endmodule

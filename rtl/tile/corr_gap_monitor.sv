// Pass gap monitor

module corr_gap_monitor (
  input  logic       clk,
  input  logic       reset,
  input  logic       last_step_queued,
  input  logic       first_step,
  output logic [7:0] gap_max
);

  logic       measuring;
  logic [7:0] gap;

  // Count idle cycles from a last step with the next pass queued
  always_ff @(posedge clk) begin
    if (reset) begin
      measuring <= 1'b0;
      gap <= '0;
      gap_max <= '0;
    end else if (last_step_queued) begin
      measuring <= 1'b1;
      gap <= '0;
    end else if (measuring && first_step) begin
      measuring <= 1'b0;
      if (gap > gap_max)
        gap_max <= gap;
    end else if (measuring && gap != 8'd255) begin
      gap <= gap + 8'd1;
    end
  end

endmodule

// MAC group of 16 lags

module corr_mac_group
  import corr_pkg::*;
(
  input  logic                             clk,
  input  logic                             test_enable,
  input  logic                             stepping,
  input  logic                             step_valid,
  input  logic                             clear,
  input  logic [3:0]                       prompt,
  input  logic [15:0][3:0]                 taps,
  output logic [15:0][SHORT_WIDTH-1:0]     sums
);

  logic                  product_clk;
  logic                  sum_clk;
  logic [15:0][6:0]      products;

  corr_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (stepping),
    .test_enable (test_enable),
    .gated_clk   (product_clk)
  );

  corr_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (step_valid | clear),
    .test_enable (test_enable),
    .gated_clk   (sum_clk)
  );

  // Multiply the prompt sample with each tap. Seven bits hold every product
  // of a valid step (-49 to 49), because a blanked -8 is never summed.
  always_ff @(posedge product_clk) begin
    for (int k = 0; k < 16; k++)
      products[k] <= $signed({{3{prompt[3]}}, prompt}) * $signed({{3{taps[k][3]}}, taps[k]});
  end

  // Add the product on a valid step
  always_ff @(posedge sum_clk) begin
    for (int k = 0; k < 16; k++) begin
      if (clear)
        sums[k] <= '0;
      else
        sums[k] <= sums[k] + {{(SHORT_WIDTH-7){products[k][6]}}, products[k]};
    end
  end

endmodule

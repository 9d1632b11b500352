// Shadow chain

module corr_shadow_chain
  import corr_pkg::*;
(
  input  logic                             clk,
  input  logic                             test_enable,
  input  logic                             load,
  input  logic                             shift,
  input  logic [LAGS-1:0][SHORT_WIDTH-1:0] sums,
  input  logic [11:0]                      valid_count,
  output logic [3:0][SHORT_WIDTH-1:0]      head,
  output logic [11:0]                      pass_count
);

  logic                                        chain_clk;
  logic [LAG_GROUPS-1:0][3:0][SHORT_WIDTH-1:0] groups;

  corr_clock_gate u_chain_gate (
    .clk         (clk),
    .enable      (load | shift),
    .test_enable (test_enable),
    .gated_clk   (chain_clk)
  );

  // Capture every short sum at once, then move four lags a shift toward the head
  always_ff @(posedge chain_clk) begin
    for (int g = 0; g < LAG_GROUPS - 1; g++) begin
      if (load)
        groups[g] <= sums[4*g +: 4];
      else
        groups[g] <= groups[g+1];
    end
    if (load)
      groups[LAG_GROUPS-1] <= sums[LAGS-4 +: 4];
    else
      groups[LAG_GROUPS-1] <= '0;
  end

  always_ff @(posedge chain_clk) begin
    if (load)
      pass_count <= valid_count;
  end

  assign head = groups[0];

endmodule

// MAC array

module corr_mac_array
  import corr_pkg::*;
(
  input  logic                             clk,
  input  logic                             reset,
  input  logic                             scan_en,
  input  logic                             stepping,
  input  logic                             step_valid,
  input  logic                             clear,
  input  logic [LAGS/16-1:0][3:0]          prompt_copies,
  input  logic [LAGS-1:0][3:0]             taps,
  output logic [LAGS-1:0][SHORT_WIDTH-1:0] sums,
  output logic [11:0]                      valid_count
);

  for (genvar g = 0; g < LAGS / 16; g++) begin : g_group
    corr_mac_group u_group (
      .clk        (clk),
      .scan_en    (scan_en),
      .stepping   (stepping),
      .step_valid (step_valid),
      .clear      (clear),
      .prompt     (prompt_copies[g]),
      .taps       (taps[16*g +: 16]),
      .sums       (sums[16*g +: 16])
    );
  end

  // Count the valid steps of the pass
  always_ff @(posedge clk) begin
    if (reset | clear)
      valid_count <= '0;
    else if (step_valid)
      valid_count <= valid_count + 12'd1;
  end

endmodule

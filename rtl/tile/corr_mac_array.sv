// MAC array

module corr_mac_array
  import corr_pkg::*;
(
  input  logic                             clk,
  input  logic                             reset,
  input  logic                             test_enable,
  input  logic                             stepping,
  input  logic                             step_valid,
  input  logic                             pass_end,
  input  logic                             pass_end_next,
  input  logic [LAGS/16-1:0][3:0]          prompt_copies,
  input  logic [LAGS-1:0][3:0]             taps,
  output logic [LAGS-1:0][SHORT_WIDTH-1:0] sums,
  output logic [11:0]                      valid_count
);

  for (genvar g = 0; g < LAGS / 16; g++) begin : g_group
    logic group_reset;
    logic group_clear;

    // Give each group its own reset and pass-end clear
    // The clear copy is loaded from the stage before pass_end, so it rises in the same cycle as pass_end.
    // The reset copy follows the tile reset one cycle later, which only stretches the reset of the sums.
    corr_copy_register u_reset_copy (
      .clk (clk),
      .d   (reset),
      .q   (group_reset)
    );

    corr_copy_register u_clear_copy (
      .clk (clk),
      .d   (pass_end_next & ~reset),
      .q   (group_clear)
    );

    corr_mac_group u_group (
      .clk         (clk),
      .test_enable (test_enable),
      .stepping    (stepping),
      .step_valid  (step_valid),
      .clear       (group_clear | group_reset),
      .prompt      (prompt_copies[g]),
      .taps        (taps[16*g +: 16]),
      .sums        (sums[16*g +: 16])
    );
  end

  // Count the valid steps of the pass
  always_ff @(posedge clk) begin
    if (reset | pass_end)
      valid_count <= '0;
    else if (step_valid)
      valid_count <= valid_count + 12'd1;
  end

endmodule

// Delay line

module corr_delay_line
  import corr_pkg::*;
(
  input  logic                     clk,
  input  logic                     test_enable,
  input  logic                     load_word,
  input  logic                     shift,
  input  logic                     load_tail,
  input  logic [15:0][3:0]         word,
  output logic [LAGS+15:0][3:0]    taps
);

  logic line_clk;

  corr_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (load_word | shift),
    .test_enable (test_enable),
    .gated_clk   (line_clk)
  );

  // Shift the window by one a step, or by a word during the preload
  always_ff @(posedge line_clk) begin
    for (int k = 0; k < LAGS; k++) begin
      if (load_word)
        taps[k] <= taps[k+16];
      else
        taps[k] <= taps[k+1];
    end
  end

  // Refill the 16-tap tail behind the window from the sample memory
  always_ff @(posedge line_clk) begin
    for (int k = 0; k < 15; k++) begin
      if (load_word | load_tail)
        taps[LAGS+k] <= word[k];
      else
        taps[LAGS+k] <= taps[LAGS+k+1];
    end
    if (load_word | load_tail)
      taps[LAGS+15] <= word[15];
    else
      taps[LAGS+15] <= '0;
  end

endmodule

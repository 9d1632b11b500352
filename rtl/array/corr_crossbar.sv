// Lane crossbar and tile sample ports

module corr_crossbar
  import corr_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   d_strobe,
  input  logic [LANES-1:0][3:0]  d_sample,
  input  logic                   d_first,

  input  logic [TILES-1:0]       switch_route,
  input  logic [TILES-1:0][7:0]  next_route,
  input  logic [TILES-1:0]       write_next,
  input  logic [TILES-1:0]       rot_load_next,
  input  logic [TILES-1:0][31:0] rate,

  output logic [LANES-1:0][3:0]  route,

  output logic [TILES-1:0]       smp_valid,
  output logic [TILES-1:0][3:0]  smp_prompt,
  output logic [TILES-1:0]       smp_prompt_blank,
  output logic [TILES-1:0][3:0]  smp_delayed,
  output logic [TILES-1:0]       smp_delayed_blank,
  output logic [TILES-1:0]       smp_write,
  output logic [TILES-1:0]       rot_load,
  output logic [TILES-1:0][31:0] rot_rate
);

  logic [LANES-1:0][3:0] selected;
  logic [TILES-1:0]      sample_clk;
  logic [TILES-1:0]      rate_clk;

  // Switch the routes of a tile's two outputs together
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      route <= '0;
    end else begin
      for (int t = 0; t < TILES; t++) begin
        if (switch_route[t]) begin
          route[2*t] <= next_route[t][3:0];
          route[2*t+1] <= next_route[t][7:4];
        end
      end
    end
  end

  // Select one lane per output
  always_comb begin
    for (int o = 0; o < LANES; o++) begin
      selected[o] = d_sample[route[o]];
    end
  end

  // Tile sample port registers
  for (genvar t = 0; t < TILES; t++) begin : g_tile
    logic [3:0]  prompt;
    logic        prompt_blank;
    logic [3:0]  delayed;
    logic        delayed_blank;
    logic        write;
    logic        load;
    logic [31:0] step;

    corr_spine_flop u_valid (
      .clk (clk),
      .d   (rst_n && d_strobe),
      .q   (smp_valid[t])
    );

    corr_clock_gate u_sample_gate (
      .clk         (clk),
      .enable      (d_strobe),
      .test_enable (scan_en),
      .gated_clk   (sample_clk[t])
    );

    corr_clock_gate u_rate_gate (
      .clk         (clk),
      .enable      (d_strobe && d_first),
      .test_enable (scan_en),
      .gated_clk   (rate_clk[t])
    );

    always_ff @(posedge sample_clk[t]) begin
      prompt <= selected[2*t];
      prompt_blank <= selected[2*t] == BLANK_CODE;
      delayed <= selected[2*t+1];
      delayed_blank <= selected[2*t+1] == BLANK_CODE;
      write <= write_next[t];
      load <= rot_load_next[t];
    end

    // Change the rate with the first sample of a segment
    always_ff @(posedge rate_clk[t]) begin
      step <= rate[t];
    end

    assign smp_prompt[t] = prompt;
    assign smp_prompt_blank[t] = prompt_blank;
    assign smp_delayed[t] = delayed;
    assign smp_delayed_blank[t] = delayed_blank;
    assign smp_write[t] = write;
    assign rot_load[t] = load;
    assign rot_rate[t] = step;
  end

endmodule

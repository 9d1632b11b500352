// Fringe rotator

module corr_rotator
  import corr_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        strobe,
  input  logic [3:0]  sample,
  input  logic        blank,
  input  logic        phase_load,
  input  logic [31:0] phase,
  input  logic [31:0] rate,
  output logic [3:0]  rotated
);

  // round(8 cos(2 pi i / 64)), rounded half up
  localparam logic signed [4:0] COSINE [64] = '{
     8,  8,  8,  8,  7,  7,  7,  6,
     6,  5,  4,  4,  3,  2,  2,  1,
     0, -1, -2, -2, -3, -4, -4, -5,
    -6, -6, -7, -7, -7, -8, -8, -8,
    -8, -8, -8, -8, -7, -7, -7, -6,
    -6, -5, -4, -4, -3, -2, -2, -1,
     0,  1,  2,  2,  3,  4,  4,  5,
     6,  6,  7,  7,  7,  8,  8,  8
  };

  logic [31:0]       phase_next;
  logic [31:0]       phase_now;
  logic [5:0]        index;
  logic [3:0]        sample_index;
  logic              blank_index;
  logic signed [4:0] coefficient;
  logic [3:0]        sample_coefficient;
  logic              blank_coefficient;
  logic signed [7:0] product;
  logic              blank_product;
  logic signed [4:0] quotient;

  // Select the phase of this strobe
  assign phase_now = phase_load ? phase : phase_next;

  // Advance the phase after every strobe
  always_ff @(posedge clk) begin
    if (reset)
      phase_next <= '0;
    else if (strobe)
      phase_next <= phase_now + rate;
  end

  // Take the table index
  always_ff @(posedge clk) begin
    index <= phase_now[31:26];
    sample_index <= sample;
    blank_index <= blank;
  end

  // Look up the coefficient
  always_ff @(posedge clk) begin
    coefficient <= COSINE[index];
    sample_coefficient <= sample_index;
    blank_coefficient <= blank_index;
  end

  // Multiply
  always_ff @(posedge clk) begin
    product <= $signed({{4{sample_coefficient[3]}}, sample_coefficient}) * $signed({{3{coefficient[4]}}, coefficient});
    blank_product <= blank_coefficient;
  end

  // Round to the nearest, halves up, and clip
  assign quotient = 5'((product + 8'sd4) >>> 3);

  always_ff @(posedge clk) begin
    if (blank_product)
      rotated <= BLANK_CODE;
    else if (quotient > 5'sd7)
      rotated <= 4'd7;
    else if (quotient < -5'sd7)
      rotated <= 4'b1001;
    else
      rotated <= quotient[3:0];
  end

endmodule

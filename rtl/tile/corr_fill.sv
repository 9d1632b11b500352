// Sample fill

module corr_fill
  import corr_pkg::*;
(
  input  logic        clk,
  input  logic        reset,

  input  logic        strobe,
  input  logic [3:0]  prompt,
  input  logic        prompt_blank,
  input  logic [3:0]  delayed,
  input  logic        delayed_blank,
  input  logic        write_allowed,
  input  logic        phase_load,
  input  logic [31:0] phase,
  input  logic [31:0] rate,

  output logic [8:0]  word_address,
  output logic        prompt_pending,
  output logic [63:0] prompt_word,
  input  logic        prompt_taken,
  output logic        delayed_pending,
  output logic [63:0] delayed_word,
  input  logic        delayed_taken
);

  localparam int ROTATOR_DEPTH = 4;

  logic [12:0] position;
  logic [3:0]  rotated;

  logic [ROTATOR_DEPTH-1:0]       strobe_pipe;
  logic [ROTATOR_DEPTH-1:0]       write_pipe;
  logic [ROTATOR_DEPTH-1:0][3:0]  prompt_pipe;

  logic        sample_strobe;
  logic        sample_write;
  logic [3:0]  sample_prompt;
  logic        word_clean;
  logic        word_done;
  logic        word_store;
  logic [59:0] prompt_collect;
  logic [59:0] delayed_collect;

  corr_rotator u_rotator (
    .clk        (clk),
    .reset      (reset),
    .strobe     (strobe),
    .sample     (delayed),
    .blank      (delayed_blank),
    .phase_load (phase_load),
    .phase      (phase),
    .rate       (rate),
    .rotated    (rotated)
  );

  // Delay the prompt sample and the strobe to match the rotator
  always_ff @(posedge clk) begin
    if (reset)
      strobe_pipe <= '0;
    else
      strobe_pipe <= {strobe_pipe[ROTATOR_DEPTH-2:0], strobe};
  end

  always_ff @(posedge clk) begin
    write_pipe <= {write_pipe[ROTATOR_DEPTH-2:0], write_allowed};
    prompt_pipe <= {prompt_pipe[ROTATOR_DEPTH-2:0], prompt_blank ? BLANK_CODE : prompt};
  end

  assign sample_strobe = strobe_pipe[ROTATOR_DEPTH-1];
  assign sample_write = write_pipe[ROTATOR_DEPTH-1];
  assign sample_prompt = prompt_pipe[ROTATOR_DEPTH-1];

  // Count strobes from reset as the fill position
  always_ff @(posedge clk) begin
    if (reset)
      position <= '0;
    else if (sample_strobe)
      position <= position + 13'd1;
  end

  // Collect the first 15 samples of a word
  always_ff @(posedge clk) begin
    if (sample_strobe) begin
      prompt_collect <= {sample_prompt, prompt_collect[59:4]};
      delayed_collect <= {rotated, delayed_collect[59:4]};
    end
  end

  // Track whether every sample of the word may be stored
  always_ff @(posedge clk) begin
    if (sample_strobe)
      word_clean <= sample_write & (word_clean | position[3:0] == 4'd0);
  end

  assign word_done = sample_strobe && position[3:0] == 4'd15;
  assign word_store = word_done && sample_write && word_clean;

  // Hold the finished word until its memory is free
  always_ff @(posedge clk) begin
    if (word_store) begin
      word_address <= position[12:4];
      prompt_word <= {sample_prompt, prompt_collect};
      delayed_word <= {rotated, delayed_collect};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      prompt_pending <= 1'b0;
      delayed_pending <= 1'b0;
    end else begin
      prompt_pending <= word_store | (prompt_pending & ~prompt_taken);
      delayed_pending <= word_store | (delayed_pending & ~delayed_taken);
    end
  end

endmodule

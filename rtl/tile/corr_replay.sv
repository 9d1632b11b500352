// Pass replay

module corr_replay
  import corr_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       test_enable,

  input  logic                       command_valid,
  input  logic [2:0]                 command_pass,
  input  logic [2:0]                 command_slot,
  input  logic [10:0]                command_offset,
  input  logic                       command_first,
  input  logic                       command_last,

  output logic                       prompt_read,
  output logic [8:0]                 prompt_address,
  input  logic [63:0]                prompt_data,
  output logic                       delayed_read,
  output logic [8:0]                 delayed_address,
  input  logic [63:0]                delayed_data,

  output logic [LAGS/16-1:0][3:0]    prompt_copies,
  output logic [LAGS-1:0][3:0]       taps,
  output logic                       stepping,
  output logic                       step_valid,

  output logic                       pass_end,
  output logic                       pass_end_next,
  output logic [2:0]                 end_pass,
  output logic                       end_first,
  output logic                       end_last,

  output logic                       last_step_queued,
  output logic                       first_step
);

  localparam int LINE_WORDS = LAGS / 16;
  localparam int READ_LATENCY = 3;
  localparam int PRELOAD_LAST = READ_LATENCY + LINE_WORDS;
  localparam int LAST_STEP = SEGMENT_STEP - 1;

  logic [8:0]  segment_base;

  logic        queue_valid;
  logic [2:0]  queue_pass;
  logic        queue_first;
  logic        queue_last;
  logic [8:0]  queue_delayed_start;
  logic [8:0]  queue_prompt_start;
  logic [3:0]  queue_index;

  logic        preloading;
  logic [3:0]  preload_count;
  logic [11:0] step;
  logic        last_step;
  logic        preload_done;
  logic        start;

  logic [2:0]  active_pass;
  logic        active_first;
  logic        active_last;
  logic [8:0]  delayed_next;
  logic [8:0]  prompt_next;
  logic [3:0]  prompt_index;
  logic [63:0] prompt_word;
  logic [3:0]  prompt_sample;
  logic        prompt_blank;
  logic        advance;
  logic        wrap;

  logic        load_word;
  logic        load_tail;
  logic [LAGS+15:0][3:0] line;
  logic [7:0]  tail_window;
  logic [7:0]  window;
  logic        end_pipe;

  // Find the first word of the segment slot (192 n mod 512)
  assign segment_base = {command_slot[1:0], 7'd0} + {command_slot, 6'd0};

  // Hold one command while another runs
  always_ff @(posedge clk) begin
    if (reset)
      queue_valid <= 1'b0;
    else if (command_valid)
      queue_valid <= 1'b1;
    else if (start)
      queue_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (command_valid) begin
      queue_pass <= command_pass;
      queue_first <= command_first;
      queue_last <= command_last;
      queue_delayed_start <= segment_base + 9'(command_pass * LINE_WORDS);
      queue_prompt_start <= segment_base + 9'(command_offset[10:4]);
      queue_index <= command_offset[3:0];
    end
  end

  // Sequence the preload and the steps
  assign last_step = stepping && step == 12'(LAST_STEP);
  assign preload_done = preloading && preload_count == 4'(PRELOAD_LAST);
  assign start = queue_valid && ((!preloading && !stepping) || last_step);

  always_ff @(posedge clk) begin
    if (reset) begin
      preloading <= 1'b0;
      stepping <= 1'b0;
    end else begin
      preloading <= start | (preloading & ~preload_done);
      stepping <= preload_done | (stepping & ~last_step);
    end
  end

  always_ff @(posedge clk) begin
    if (start)
      preload_count <= '0;
    else if (preloading)
      preload_count <= preload_count + 4'd1;
  end

  always_ff @(posedge clk) begin
    if (preload_done)
      step <= '0;
    else if (stepping)
      step <= step + 12'd1;
  end

  always_ff @(posedge clk) begin
    if (start) begin
      active_pass <= queue_pass;
      active_first <= queue_first;
      active_last <= queue_last;
    end
  end

  // Read the delayed stream, the line words first, then one word every 16 steps
  assign delayed_read = (preloading && preload_count <= 4'(LINE_WORDS)) || (stepping && step[3:0] == 4'd0);
  assign delayed_address = delayed_next;

  always_ff @(posedge clk) begin
    if (start)
      delayed_next <= queue_delayed_start;
    else if (delayed_read)
      delayed_next <= delayed_next + 9'd1;
  end

  // Read the prompt stream, two words ahead, then one at each word boundary
  assign advance = preload_done || (stepping && !last_step);
  assign wrap = advance && prompt_index == 4'd15;
  assign prompt_read = (preloading && preload_count <= 4'd1) || wrap;
  assign prompt_address = prompt_next;

  always_ff @(posedge clk) begin
    if (start)
      prompt_next <= queue_prompt_start;
    else if (prompt_read)
      prompt_next <= prompt_next + 9'd1;
  end

  always_ff @(posedge clk) begin
    if (start)
      prompt_index <= queue_index;
    else if (advance)
      prompt_index <= prompt_index + 4'd1;
  end

  always_ff @(posedge clk) begin
    if ((preloading && preload_count == 4'(READ_LATENCY)) || wrap)
      prompt_word <= prompt_data;
  end

  // Register the prompt sample in copies of 16 lags each
  assign prompt_sample = prompt_word[4*prompt_index +: 4];

  for (genvar g = 0; g < LAGS / 16; g++) begin : g_prompt_copy
    corr_copy_register #(
      .WIDTH (4)
    ) u_copy (
      .clk (clk),
      .d   (advance ? prompt_sample : prompt_copies[g]),
      .q   (prompt_copies[g])
    );
  end

  always_ff @(posedge clk) begin
    if (advance)
      prompt_blank <= prompt_sample == BLANK_CODE;
  end

  // Load the line a word a cycle, then shift it once a step
  assign load_word = preloading && preload_count >= 4'(READ_LATENCY);
  assign load_tail = stepping && step[3:0] == 4'd15;

  corr_delay_line u_delay_line (
    .clk         (clk),
    .test_enable (test_enable),
    .load_word   (load_word),
    .shift       (stepping),
    .load_tail   (load_tail),
    .word        (delayed_data),
    .taps        (line)
  );

  assign taps = line[LAGS-1:0];

  // Rate the last blank of each word entering the tail
  always_ff @(posedge clk) begin
    if (load_word) begin
      tail_window <= '0;
      for (int j = 0; j < 16; j++) begin
        if (delayed_data[4*j +: 4] == BLANK_CODE)
          tail_window <= 8'(LAGS - 15 + j);
      end
    end
  end

  // Count the steps until the last blank leaves the window. The first load
  // pushes the previous pass's tail into the window, and the preload moves
  // it out again, so the count starts from zero there.
  always_ff @(posedge clk) begin
    if (preloading && preload_count == 4'(READ_LATENCY))
      window <= '0;
    else if (load_word)
      window <= tail_window != 8'd0 ? tail_window : (window > 8'd16 ? window - 8'd16 : 8'd0);
    else if (stepping)
      window <= line[LAGS] == BLANK_CODE ? 8'(LAGS) : (window != 8'd0 ? window - 8'd1 : 8'd0);
  end

  // Mark the steps that add to the short sums
  always_ff @(posedge clk) begin
    if (reset)
      step_valid <= 1'b0;
    else
      step_valid <= stepping && window == 8'd0 && !prompt_blank;
  end

  // Flag the pass end once the last product is summed
  always_ff @(posedge clk) begin
    if (reset) begin
      end_pipe <= 1'b0;
      pass_end <= 1'b0;
    end else begin
      end_pipe <= last_step;
      pass_end <= end_pipe;
    end
  end

  always_ff @(posedge clk) begin
    if (last_step) begin
      end_pass <= active_pass;
      end_first <= active_first;
      end_last <= active_last;
    end
  end

  assign pass_end_next = end_pipe;
  assign last_step_queued = last_step && queue_valid;
  assign first_step = stepping && step == 12'd0;

endmodule

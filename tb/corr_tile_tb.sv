// Tile port testbench

`timescale 1ns/1ps

module corr_tile_tb;

  import corr_pkg::*;
  import corr_model_pkg::*;

  localparam int PROMPT_LANE = 0;
  localparam int DELAYED_LANE = 1;
  localparam int FILLED = SEGMENT_STEP + SEGMENT_LENGTH;
  localparam int COUNT_WORD = 256;
  localparam int READ_LATENCY = 3;
  localparam longint WATCHDOG_CYCLES = 80000;

  // Clock and reset
  real clk_period = 1.0;
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period))
      clk_period = period;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // Design
  logic         smp_valid = 1'b0;
  logic [3:0]   smp_prompt = '0;
  logic         smp_prompt_blank = 1'b0;
  logic [3:0]   smp_delayed = '0;
  logic         smp_delayed_blank = 1'b0;
  logic         smp_write = 1'b0;
  logic         rot_load = 1'b0;
  logic [31:0]  rot_phase = '0;
  logic [31:0]  rot_rate = '0;
  logic         cmd_valid = 1'b0;
  logic [2:0]   cmd_pass = '0;
  logic [2:0]   cmd_slot = '0;
  logic [10:0]  cmd_offset = '0;
  logic         cmd_first = 1'b0;
  logic         cmd_last = 1'b0;
  logic         cmd_done;
  logic         rd_valid = 1'b0;
  logic [8:0]   rd_addr = '0;
  logic [127:0] rd_data;
  logic         rd_release = 1'b0;
  logic         dump_ready;
  logic         dump_lost;
  logic [7:0]   gap_max;
  logic [9:0]   scan_out;

  corr_tile dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .smp_valid         (smp_valid),
    .smp_prompt        (smp_prompt),
    .smp_prompt_blank  (smp_prompt_blank),
    .smp_delayed       (smp_delayed),
    .smp_delayed_blank (smp_delayed_blank),
    .smp_write         (smp_write),
    .rot_load          (rot_load),
    .rot_phase         (rot_phase),
    .rot_rate          (rot_rate),
    .cmd_valid         (cmd_valid),
    .cmd_pass          (cmd_pass),
    .cmd_slot          (cmd_slot),
    .cmd_offset        (cmd_offset),
    .cmd_first         (cmd_first),
    .cmd_last          (cmd_last),
    .cmd_done          (cmd_done),
    .rd_valid          (rd_valid),
    .rd_addr           (rd_addr),
    .rd_data           (rd_data),
    .rd_release        (rd_release),
    .dump_ready        (dump_ready),
    .dump_lost         (dump_lost),
    .gap_max           (gap_max),
    .scan_en           (1'b0),
    .test_mode         (1'b0),
    .scan_in           (10'd0),
    .scan_out          (scan_out)
  );

  // Error log
  int errors = 0;
  longint cycle = 0;

  function automatic void fail(string message);
    errors++;
    $display("ERROR @%0d: %s", cycle, message);
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  // Count cycles and tile events
  int outstanding = 0;
  int ready_count = 0;
  int lost_count = 0;
  logic [9:0] read_history [8];
  bit judging = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    read_history[cycle[2:0]] <= {rd_valid, rd_addr};
    if (judging) begin
      if (cmd_done)
        outstanding <= outstanding - 1;
      if (dump_ready)
        ready_count <= ready_count + 1;
      if (dump_lost)
        lost_count <= lost_count + 1;
    end
  end

  always @(posedge clk) begin
    if (cycle > WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog expired after %0d cycles", cycle));
      $display("BENCH FAIL");
      $finish;
    end
    if (errors > 20) begin
      $display("too many errors, stopping");
      $display("BENCH FAIL");
      $finish;
    end
  end

  // Words of the readable dump, as the tile must return them
  word_t readable [COUNT_WORD + 2];

  // Check every rd_data word against the read that the tile took three cycles before
  always @(negedge clk) begin
    logic [9:0] taken;
    word_t want;
    if (judging) begin
      taken = read_history[3'(cycle - 64'(READ_LATENCY))];
      want = taken[9] ? readable[taken[8:0]] : '0;
      if (rd_data !== want)
        fail($sformatf("rd_data %h, expected %h for %s", rd_data, want,
                       taken[9] ? $sformatf("word %0d", taken[8:0]) : "a cycle without a read"));
    end
  end

  // Drive the two streams and record them in the model
  function automatic int sample_value(int lane, int sample);
    int unsigned hash = 32'(sample) * 32'h9e37_79b9 ^ 32'(lane + 1) * 32'h85eb_ca6b;
    hash = hash ^ (hash >> 15);
    hash = hash * 32'h2c1b_3c6d;
    hash = hash ^ (hash >> 12);
    return int'(hash % 15) - 7;
  endfunction

  function automatic bit sample_blank(int lane, int sample);
    if (lane == PROMPT_LANE)
      return sample >= 3500 && sample < 3504;
    return (sample >= 5000 && sample < 5003) || sample == 6100;
  endfunction

  task automatic fill();
    note($sformatf("filling segments 0 and 1, samples 0 to %0d", FILLED - 1));
    for (int s = 0; s < FILLED; s++) begin
      int x = sample_value(PROMPT_LANE, s);
      int y = sample_value(DELAYED_LANE, s);
      bit x_blank = sample_blank(PROMPT_LANE, s);
      bit y_blank = sample_blank(DELAYED_LANE, s);
      store_sample(PROMPT_LANE, s, x, x_blank);
      store_sample(DELAYED_LANE, s, y, y_blank);
      @(negedge clk);
      smp_valid = 1'b1;
      smp_write = 1'b1;
      smp_prompt = 4'(x);
      smp_prompt_blank = x_blank;
      smp_delayed = 4'(y);
      smp_delayed_blank = y_blank;
      rot_load = s == 0;
    end
    @(negedge clk);
    smp_valid = 1'b0;
    smp_write = 1'b0;
    rot_load = 1'b0;
    repeat (40) @(negedge clk);
  endtask

  // Issue the passes of a dump, at most two outstanding
  task automatic issue_dump(int passes, int offset, int segments [$]);
    foreach (segments[n]) begin
      for (int p = 0; p < passes; p++) begin
        while (outstanding >= 2)
          @(negedge clk);
        cmd_valid = 1'b1;
        cmd_pass = 3'(p);
        cmd_slot = 3'(segments[n] % 8);
        cmd_offset = 11'(offset);
        cmd_first = n == 0;
        cmd_last = n == segments.size() - 1 && p == passes - 1;
        outstanding++;
        @(negedge clk);
        cmd_valid = 1'b0;
      end
    end
  endtask

  // Wait for the verdict of the last fold
  task automatic wait_verdict(bit swap, string name);
    int readies = ready_count;
    int losses = lost_count;
    while (ready_count == readies && lost_count == losses)
      @(negedge clk);
    repeat (4) @(negedge clk);
    if (swap && (ready_count != readies + 1 || lost_count != losses))
      fail($sformatf("dump %s: %0d dump_ready and %0d dump_lost pulses, expected one dump_ready", name,
                     ready_count - readies, lost_count - losses));
    if (!swap && (lost_count != losses + 1 || ready_count != readies))
      fail($sformatf("dump %s: %0d dump_ready and %0d dump_lost pulses, expected one dump_lost", name,
                     ready_count - readies, lost_count - losses));
    if (outstanding != 0)
      fail($sformatf("dump %s: %0d passes without cmd_done", name, outstanding));
    note($sformatf("dump %s %s", name, swap ? string'("ready") : string'("lost")));
  endtask

  // Note what the completed dump must return
  // Count word c holds passes 4c to 4c + 3; the passes at or above R read zero, also in the second count
  // word of a dump with R of 4 or less, which the banks may hold from an earlier dump with R = 8.
  task automatic expect_dump(int passes, int offset, int segments [$]);
    word_t words [$];
    int lag_words = passes * LAGS / 4;
    expected_dump(0, PROMPT_LANE, DELAYED_LANE, passes, offset, segments, 1'b0, 0, 32'd0, words);
    for (int w = 0; w < lag_words; w++)
      readable[w] = words[w];
    readable[COUNT_WORD] = words[lag_words];
    readable[COUNT_WORD + 1] = passes == 8 ? words[lag_words + 1] : '0;
  endtask

  // Read every lag word and both count words, with a pause now and then
  task automatic read_dump(int passes, string name);
    int lag_words = passes * LAGS / 4;
    for (int w = 0; w < lag_words + 2; w++) begin
      @(negedge clk);
      rd_valid = 1'b1;
      rd_addr = w < lag_words ? 9'(w) : 9'(COUNT_WORD + w - lag_words);
      if (w % 37 == 36) begin
        @(negedge clk);
        rd_valid = 1'b0;
      end
    end
    @(negedge clk);
    rd_valid = 1'b0;
    repeat (READ_LATENCY + 2) @(negedge clk);
    note($sformatf("dump %s read: %0d lag words and 2 count words", name, lag_words));
  endtask

  task automatic release_dump();
    @(negedge clk);
    rd_release = 1'b1;
    @(negedge clk);
    rd_release = 1'b0;
  endtask

  task automatic run_dump(int passes, int offset, int segments [$], bit swap, string name);
    note($sformatf("dump %s: R=%0d, offset %0d, %0d segments from segment %0d", name, passes, offset,
                   segments.size(), segments[0]));
    issue_dump(passes, offset, segments);
    wait_verdict(swap, name);
  endtask

  // Reset, fill two segments and run four dumps over both banks
  initial begin
    string test = "ports";
    void'($value$plusargs("test=%s", test));
    $display("corr_tile_tb: run %s, clk period %0.3f ns", test, clk_period);
    if (test != "ports")
      fail($sformatf("unknown test %s", test));
    reset_model();
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    judging = 1'b1;

    fill();

    // fill bank 0 and every count of its passes
    run_dump(8, 37, '{0}, 1'b1, "A");
    if (gap_max == 8'd0 || gap_max > 8'd62)
      fail($sformatf("gap_max %0d after eight passes back to back, expected 1 to 62", gap_max));
    note($sformatf("gap_max %0d", gap_max));
    expect_dump(8, 37, '{0});
    read_dump(8, "A");
    release_dump();

    // swap to bank 1
    run_dump(1, 0, '{1}, 1'b1, "B");
    expect_dump(1, 0, '{1});
    read_dump(1, "B");
    release_dump();

    // write bank 0 again with fewer passes: counts of passes 2 to 7 read zero
    run_dump(2, 1024, '{0, 1}, 1'b1, "C");
    expect_dump(2, 1024, '{0, 1});
    read_dump(2, "C");

    // overrun while C stays unreleased: the new dump is lost and C stays readable
    run_dump(1, 5, '{1}, 1'b0, "D");
    read_dump(2, "C again");
    release_dump();
    repeat (8) @(negedge clk);

    if (ready_count != 3 || lost_count != 1)
      fail($sformatf("%0d dump_ready and %0d dump_lost pulses in all, expected 3 and 1", ready_count,
                     lost_count));
    $display("FIGURE cycles %0d", cycle);
    $display("corr_tile_tb: %0d dumps ready, %0d lost, %0d errors", ready_count, lost_count, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule

// Correlator tile

module corr_tile
  import corr_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         smp_valid,
  input  logic [3:0]   smp_prompt,
  input  logic         smp_prompt_blank,
  input  logic [3:0]   smp_delayed,
  input  logic         smp_delayed_blank,
  input  logic         smp_write,
  input  logic         rot_load,
  input  logic [31:0]  rot_phase,
  input  logic [31:0]  rot_rate,

  input  logic         cmd_valid,
  input  logic [2:0]   cmd_pass,
  input  logic [2:0]   cmd_slot,
  input  logic [10:0]  cmd_offset,
  input  logic         cmd_first,
  input  logic         cmd_last,
  output logic         cmd_done,

  input  logic         rd_valid,
  input  logic [8:0]   rd_addr,
  output logic [127:0] rd_data,
  input  logic         rd_release,

  output logic         dump_ready,
  output logic         dump_lost,
  output logic [7:0]   gap_max,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [9:0]   scan_in,
  output logic [9:0]   scan_out
);

  logic        reset;

  logic        smp_valid_q;
  logic [3:0]  smp_prompt_q;
  logic        smp_prompt_blank_q;
  logic [3:0]  smp_delayed_q;
  logic        smp_delayed_blank_q;
  logic        smp_write_q;
  logic        rot_load_q;
  logic [31:0] rot_phase_q;
  logic [31:0] rot_rate_q;

  logic        cmd_valid_q;
  logic [2:0]  cmd_pass_q;
  logic [2:0]  cmd_slot_q;
  logic [10:0] cmd_offset_q;
  logic        cmd_first_q;
  logic        cmd_last_q;

  logic        rd_valid_q;
  logic [8:0]  rd_addr_q;
  logic        rd_release_q;

  logic        gate_test_enable;

  // Open every clock gate for shift and for capture in test mode
  assign gate_test_enable = scan_en | test_mode;

  // Register every input behind its pin
  always_ff @(posedge clk) begin
    reset <= ~rst_n;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      smp_valid_q <= 1'b0;
      cmd_valid_q <= 1'b0;
      rd_valid_q <= 1'b0;
      rd_release_q <= 1'b0;
    end else begin
      smp_valid_q <= smp_valid;
      cmd_valid_q <= cmd_valid;
      rd_valid_q <= rd_valid;
      rd_release_q <= rd_release;
    end
  end

  always_ff @(posedge clk) begin
    smp_prompt_q <= smp_prompt;
    smp_prompt_blank_q <= smp_prompt_blank;
    smp_delayed_q <= smp_delayed;
    smp_delayed_blank_q <= smp_delayed_blank;
    smp_write_q <= smp_write;
    rot_load_q <= rot_load;
    rot_phase_q <= rot_phase;
    rot_rate_q <= rot_rate;
    cmd_pass_q <= cmd_pass;
    cmd_slot_q <= cmd_slot;
    cmd_offset_q <= cmd_offset;
    cmd_first_q <= cmd_first;
    cmd_last_q <= cmd_last;
    rd_addr_q <= rd_addr;
  end

  // Fill
  logic        prompt_read;
  logic [8:0]  prompt_read_address;
  logic [63:0] prompt_data;
  logic        delayed_read;
  logic [8:0]  delayed_read_address;
  logic [63:0] delayed_data;

  logic [8:0]  fill_address;
  logic        prompt_pending;
  logic [63:0] prompt_word;
  logic        prompt_taken;
  logic        delayed_pending;
  logic [63:0] delayed_word;
  logic        delayed_taken;

  corr_fill u_fill (
    .clk             (clk),
    .reset           (reset),
    .strobe          (smp_valid_q),
    .prompt          (smp_prompt_q),
    .prompt_blank    (smp_prompt_blank_q),
    .delayed         (smp_delayed_q),
    .delayed_blank   (smp_delayed_blank_q),
    .write_allowed   (smp_write_q),
    .phase_load      (rot_load_q),
    .phase           (rot_phase_q),
    .rate            (rot_rate_q),
    .word_address    (fill_address),
    .prompt_pending  (prompt_pending),
    .prompt_word     (prompt_word),
    .prompt_taken    (prompt_taken),
    .delayed_pending (delayed_pending),
    .delayed_word    (delayed_word),
    .delayed_taken   (delayed_taken)
  );

  // Sample memories
  logic        prompt_enable_low;
  logic        prompt_enable_high;
  logic        prompt_write;
  logic [7:0]  prompt_address;
  logic [63:0] prompt_data_low;
  logic [63:0] prompt_data_high;
  logic        delayed_enable_low;
  logic        delayed_enable_high;
  logic        delayed_write;
  logic [7:0]  delayed_address;
  logic [63:0] delayed_data_low;
  logic [63:0] delayed_data_high;

  corr_sample_port u_prompt_port (
    .clk            (clk),
    .reset          (reset),
    .read           (prompt_read),
    .read_address   (prompt_read_address),
    .read_data      (prompt_data),
    .write_pending  (prompt_pending),
    .write_address  (fill_address),
    .write_taken    (prompt_taken),
    .enable_low     (prompt_enable_low),
    .enable_high    (prompt_enable_high),
    .write          (prompt_write),
    .address        (prompt_address),
    .read_data_low  (prompt_data_low),
    .read_data_high (prompt_data_high)
  );

  corr_sample_port u_delayed_port (
    .clk            (clk),
    .reset          (reset),
    .read           (delayed_read),
    .read_address   (delayed_read_address),
    .read_data      (delayed_data),
    .write_pending  (delayed_pending),
    .write_address  (fill_address),
    .write_taken    (delayed_taken),
    .enable_low     (delayed_enable_low),
    .enable_high    (delayed_enable_high),
    .write          (delayed_write),
    .address        (delayed_address),
    .read_data_low  (delayed_data_low),
    .read_data_high (delayed_data_high)
  );

  corr_sram_256x64 u_smp_p0 (
    .clk        (clk),
    .enable     (prompt_enable_low),
    .write      (prompt_write),
    .address    (prompt_address),
    .write_data (prompt_word),
    .read_data  (prompt_data_low)
  );

  corr_sram_256x64 u_smp_p1 (
    .clk        (clk),
    .enable     (prompt_enable_high),
    .write      (prompt_write),
    .address    (prompt_address),
    .write_data (prompt_word),
    .read_data  (prompt_data_high)
  );

  corr_sram_256x64 u_smp_d0 (
    .clk        (clk),
    .enable     (delayed_enable_low),
    .write      (delayed_write),
    .address    (delayed_address),
    .write_data (delayed_word),
    .read_data  (delayed_data_low)
  );

  corr_sram_256x64 u_smp_d1 (
    .clk        (clk),
    .enable     (delayed_enable_high),
    .write      (delayed_write),
    .address    (delayed_address),
    .write_data (delayed_word),
    .read_data  (delayed_data_high)
  );

  // Replay
  logic [LAGS/16-1:0][3:0]          prompt_copies;
  logic [LAGS-1:0][3:0]             taps;
  logic                             stepping;
  logic                             step_valid;
  logic                             pass_end;
  logic                             pass_end_next;
  logic [2:0]                       end_pass;
  logic                             end_first;
  logic                             end_last;
  logic                             last_step_queued;
  logic                             first_step;

  corr_replay u_replay (
    .clk              (clk),
    .reset            (reset),
    .test_enable      (gate_test_enable),
    .command_valid    (cmd_valid_q),
    .command_pass     (cmd_pass_q),
    .command_slot     (cmd_slot_q),
    .command_offset   (cmd_offset_q),
    .command_first    (cmd_first_q),
    .command_last     (cmd_last_q),
    .prompt_read      (prompt_read),
    .prompt_address   (prompt_read_address),
    .prompt_data      (prompt_data),
    .delayed_read     (delayed_read),
    .delayed_address  (delayed_read_address),
    .delayed_data     (delayed_data),
    .prompt_copies    (prompt_copies),
    .taps             (taps),
    .stepping         (stepping),
    .step_valid       (step_valid),
    .pass_end         (pass_end),
    .pass_end_next    (pass_end_next),
    .end_pass         (end_pass),
    .end_first        (end_first),
    .end_last         (end_last),
    .last_step_queued (last_step_queued),
    .first_step       (first_step)
  );

  // MAC array and shadow chain
  logic [LAGS-1:0][SHORT_WIDTH-1:0] sums;
  logic [11:0]                      valid_count;
  logic [3:0][SHORT_WIDTH-1:0]      head;
  logic [11:0]                      pass_count;
  logic                             shadow_shift;

  corr_mac_array u_mac_array (
    .clk           (clk),
    .reset         (reset),
    .test_enable   (gate_test_enable),
    .stepping      (stepping),
    .step_valid    (step_valid),
    .pass_end      (pass_end),
    .pass_end_next (pass_end_next),
    .prompt_copies (prompt_copies),
    .taps          (taps),
    .sums          (sums),
    .valid_count   (valid_count)
  );

  corr_shadow_chain u_shadow_chain (
    .clk         (clk),
    .test_enable (gate_test_enable),
    .load        (pass_end),
    .shift       (shadow_shift),
    .sums        (sums),
    .valid_count (valid_count),
    .head        (head),
    .pass_count  (pass_count)
  );

  // Pass done
  always_ff @(posedge clk) begin
    if (reset)
      cmd_done <= 1'b0;
    else
      cmd_done <= pass_end;
  end

  // Fold, lag banks and readout
  logic                           read_bank;
  logic [1:0][7:0][24:0]          counts;
  logic [1:0]                     bank_enable;
  logic [1:0]                     bank_write;
  logic [1:0][7:0]                bank_address;
  logic [3:0][LAG_WIDTH-1:0]      bank_write_data;
  logic [1:0][3:0][LAG_WIDTH-1:0] bank_read_data;

  corr_fold u_fold (
    .clk             (clk),
    .reset           (reset),
    .pass_end        (pass_end),
    .end_pass        (end_pass),
    .end_first       (end_first),
    .end_last        (end_last),
    .head            (head),
    .pass_count      (pass_count),
    .shadow_shift    (shadow_shift),
    .release_dump    (rd_release_q),
    .read_valid      (rd_valid_q),
    .read_address    (rd_addr_q),
    .read_bank       (read_bank),
    .counts          (counts),
    .bank_enable     (bank_enable),
    .bank_write      (bank_write),
    .bank_address    (bank_address),
    .bank_write_data (bank_write_data),
    .bank_read_data  (bank_read_data),
    .dump_ready      (dump_ready),
    .dump_lost       (dump_lost)
  );

  corr_sram_256x128 u_bank0 (
    .clk        (clk),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (bank_write_data),
    .read_data  (bank_read_data[0])
  );

  corr_sram_256x128 u_bank1 (
    .clk        (clk),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (bank_write_data),
    .read_data  (bank_read_data[1])
  );

  corr_readout u_readout (
    .clk            (clk),
    .reset          (reset),
    .read_valid     (rd_valid_q),
    .read_address   (rd_addr_q),
    .read_bank      (read_bank),
    .bank_read_data (bank_read_data),
    .counts         (counts),
    .read_data      (rd_data)
  );

  // Gap monitor
  corr_gap_monitor u_gap_monitor (
    .clk              (clk),
    .reset            (reset),
    .last_step_queued (last_step_queued),
    .first_step       (first_step),
    .gap_max          (gap_max)
  );

  // The flow stitches the scan chains
  assign scan_out = '0;

endmodule

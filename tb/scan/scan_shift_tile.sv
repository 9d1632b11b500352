// Scan shift harness for corr_tile

`timescale 1ns/1ps

module scan_shift_tile;

  logic       clock;
  logic       scan_enable;
  logic [9:0] scan_input;
  logic [9:0] scan_output;

  scan_shift_bench #(.CHAINS(10)) u_bench (.*);

  // Hold test mode and the reset high, and every functional input low
  corr_tile u_dut (
    .clk               (clock),
    .rst_n             (1'b1),
    .smp_valid         (1'b0),
    .smp_prompt        (4'd0),
    .smp_prompt_blank  (1'b0),
    .smp_delayed       (4'd0),
    .smp_delayed_blank (1'b0),
    .smp_write         (1'b0),
    .rot_load          (1'b0),
    .rot_phase         (32'd0),
    .rot_rate          (32'd0),
    .cmd_valid         (1'b0),
    .cmd_pass          (3'd0),
    .cmd_slot          (3'd0),
    .cmd_offset        (11'd0),
    .cmd_first         (1'b0),
    .cmd_last          (1'b0),
    .cmd_done          (),
    .rd_valid          (1'b0),
    .rd_addr           (9'd0),
    .rd_data           (),
    .rd_release        (1'b0),
    .dump_ready        (),
    .dump_lost         (),
    .gap_max           (),
    .scan_en           (scan_enable),
    .test_mode         (1'b1),
    .scan_in           (scan_input),
    .scan_out          (scan_output)
  );

endmodule

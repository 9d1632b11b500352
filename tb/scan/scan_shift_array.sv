// Scan shift harness for corr_array

`timescale 1ns/1ps

module scan_shift_array;

  logic        clock;
  logic        scan_enable;
  logic [47:0] scan_input;
  logic [47:0] scan_output;

  scan_shift_bench #(.CHAINS(48)) u_bench (.*);

  // Drive both clocks from the tester clock, in phase
  // Hold test mode and both resets high, and every functional input low.
  corr_array u_dut (
    .clk           (clock),
    .rst_n         (1'b1),
    .lane_sample   (64'd0),
    .lane_valid    (16'd0),
    .lane_blank    (16'd0),
    .hclk          (clock),
    .hresetn       (1'b1),
    .scan_en       (scan_enable),
    .test_mode     (1'b1),
    .scan_in       (scan_input),
    .scan_out      (scan_output),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd0),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'd0),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (),
    .ahb_hrdata    (),
    .ahb_hresp     (),
    .res_req_valid (1'b0),
    .res_req_tile  (3'd0),
    .res_req_ready (),
    .res_pending   (),
    .res_valid     (),
    .res_ready     (1'b1),
    .res_data      (),
    .res_tile      (),
    .res_last      ()
  );

endmodule

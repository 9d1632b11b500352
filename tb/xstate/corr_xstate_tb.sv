// Four-state reset testbench

`timescale 1ns/1ps

module corr_xstate_tb;

  import corr_pkg::*;

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] COMMIT = 12'h004;
  localparam logic [11:0] LANE_ENABLE = 12'h008;
  localparam logic [11:0] TILE0_CONFIG = 12'h100;

  localparam real TIME_LIMIT_NS = 20000.0;
  localparam int AHB_WAIT_LIMIT = 64;
  localparam int SAMPLES = 4096 + 64;
  localparam int DUMP_WAIT_LIMIT = 6000;
  localparam int DUMP_WORDS = 26;

  // Output table
  localparam int ARRAY_OUTPUTS = 10;
  localparam int TILE_PORTS = 6;
  localparam int OUTPUTS = ARRAY_OUTPUTS + TILES * TILE_PORTS;

  localparam int AHB_HREADYOUT = 0;
  localparam int AHB_HRESP = 1;
  localparam int AHB_HRDATA = 2;
  localparam int RES_REQ_READY = 3;
  localparam int RES_PENDING = 4;
  localparam int RES_VALID = 5;
  localparam int RES_DATA = 6;
  localparam int RES_TILE = 7;
  localparam int RES_LAST = 8;
  localparam int SCAN_OUT = 9;

  localparam int CMD_DONE = 0;
  localparam int DUMP_READY = 1;
  localparam int DUMP_LOST = 2;
  localparam int GAP_MAX = 3;
  localparam int RD_DATA = 4;
  localparam int TILE_SCAN_OUT = 5;

  string output_name [OUTPUTS];
  string output_clock [OUTPUTS];
  string output_class [OUTPUTS];
  int    checks [OUTPUTS];
  int    unknowns [OUTPUTS];
  real   first_unknown [OUTPUTS];
  real   known_since [OUTPUTS];

  // Clocks
  logic clk = 1'b0;
  logic hclk = 1'b0;

  always #0.5 clk = ~clk;

  initial begin
    #0.37;
    forever #1.0 hclk = ~hclk;
  end

  // Array inputs
  logic         rst_n;
  logic         hresetn;
  logic [63:0]  lane_sample;
  logic [15:0]  lane_valid;
  logic [15:0]  lane_blank;
  logic         ahb_hsel, ahb_hwrite, ahb_hready;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic [2:0]   ahb_hsize, ahb_hburst;
  logic [3:0]   ahb_hprot;
  logic [31:0]  ahb_hwdata;
  logic         res_req_valid, res_ready, scan_en, test_mode;
  logic [2:0]   res_req_tile;
  logic [47:0]  scan_in;

  // Array outputs
  logic         ahb_hreadyout, ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         res_req_ready, res_valid, res_last;
  logic [7:0]   res_pending;
  logic [127:0] res_data;
  logic [2:0]   res_tile;
  logic [47:0]  scan_out;

  // Single slave on the bus, so HREADY is the slave's own HREADYOUT
  logic         hready_unknown = 1'b0;

  assign ahb_hready = hready_unknown ? 1'bx : ahb_hreadyout;

  corr_array dut (.*);

  // Tile ports
  // The arrays are unpacked because Icarus 13 gives a wrong $isunknown for a variable select of a packed array.
  logic         tile_cmd_done [TILES];
  logic         tile_dump_ready [TILES];
  logic         tile_dump_lost [TILES];
  logic [7:0]   tile_gap_max [TILES];
  logic [127:0] tile_rd_data [TILES];
  logic [9:0]   tile_scan_out [TILES];
  logic         tile_rd_valid [TILES];

  `define CONNECT_TILE(t) \
    assign tile_cmd_done[t] = dut.u_tile``t.cmd_done; \
    assign tile_dump_ready[t] = dut.u_tile``t.dump_ready; \
    assign tile_dump_lost[t] = dut.u_tile``t.dump_lost; \
    assign tile_gap_max[t] = dut.u_tile``t.gap_max; \
    assign tile_rd_data[t] = dut.u_tile``t.rd_data; \
    assign tile_scan_out[t] = dut.u_tile``t.scan_out; \
    assign tile_rd_valid[t] = dut.u_tile``t.rd_valid;

  `CONNECT_TILE(0)
  `CONNECT_TILE(1)
  `CONNECT_TILE(2)
  `CONNECT_TILE(3)
  `CONNECT_TILE(4)
  `CONNECT_TILE(5)
  `CONNECT_TILE(6)
  `CONNECT_TILE(7)

  // Run state
  int   core_reset_cycles = 20;
  int   fabric_reset_cycles = 10;
  int   run_cycles = 64;
  logic core_checked = 1'b0;
  logic fabric_checked = 1'b0;
  logic read_phase = 1'b0;
  logic bench_error = 1'b0;
  logic [31:0] read_value;
  int   words = 0;
  int   last_word = -1;
  logic wrong_tile = 1'b0;

  function automatic int tile_output(input int t, input int port);
    return ARRAY_OUTPUTS + TILE_PORTS * t + port;
  endfunction

  // Name every output with its clock and class
  function automatic void describe(input int index, input string name, input string clock_name,
                                   input string class_name);
    output_name[index] = name;
    output_clock[index] = clock_name;
    output_class[index] = class_name;
    checks[index] = 0;
    unknowns[index] = 0;
    known_since[index] = -1.0;
  endfunction

  initial begin
    describe(AHB_HREADYOUT, "ahb_hreadyout", "hclk", "control");
    describe(AHB_HRESP, "ahb_hresp", "hclk", "control");
    describe(AHB_HRDATA, "ahb_hrdata", "hclk", "data:read_phase");
    describe(RES_REQ_READY, "res_req_ready", "clk", "control");
    describe(RES_PENDING, "res_pending", "clk", "control");
    describe(RES_VALID, "res_valid", "clk", "control");
    describe(RES_DATA, "res_data", "clk", "data:res_valid");
    describe(RES_TILE, "res_tile", "clk", "data:res_valid");
    describe(RES_LAST, "res_last", "clk", "data:res_valid");
    describe(SCAN_OUT, "scan_out", "clk", "control");
    for (int t = 0; t < TILES; t++) begin
      describe(tile_output(t, CMD_DONE), $sformatf("u_tile%0d.cmd_done", t), "clk", "control");
      describe(tile_output(t, DUMP_READY), $sformatf("u_tile%0d.dump_ready", t), "clk", "control");
      describe(tile_output(t, DUMP_LOST), $sformatf("u_tile%0d.dump_lost", t), "clk", "control");
      describe(tile_output(t, GAP_MAX), $sformatf("u_tile%0d.gap_max", t), "clk", "control");
      describe(tile_output(t, RD_DATA), $sformatf("u_tile%0d.rd_data", t), "clk", "data:no_read");
      describe(tile_output(t, TILE_SCAN_OUT), $sformatf("u_tile%0d.scan_out", t), "clk", "control");
    end
  end

  // Count one sample of an output
  // known_since follows every sample from power-up; the check counts only after its reset is released.
  function automatic void sample(input int index, input logic unknown, input logic qualified,
                                 input logic checked);
    if (unknown)
      known_since[index] = -1.0;
    else if (known_since[index] < 0.0)
      known_since[index] = $realtime;
    if (checked && qualified) begin
      checks[index]++;
      if (unknown) begin
        if (unknowns[index] == 0) begin
          first_unknown[index] = $realtime;
          $display("corr_xstate_tb: %s unknown at %0.2f ns", output_name[index], $realtime);
        end
        unknowns[index]++;
      end
    end
  endfunction

  // Sample the fabric outputs in the middle of the hclk cycle
  always @(negedge hclk) begin
    sample(AHB_HREADYOUT, $isunknown(ahb_hreadyout), 1'b1, fabric_checked);
    sample(AHB_HRESP, $isunknown(ahb_hresp), 1'b1, fabric_checked);
    sample(AHB_HRDATA, $isunknown(ahb_hrdata), read_phase && ahb_hreadyout === 1'b1, fabric_checked);
    if (read_phase && ahb_hreadyout === 1'b1)
      read_value = ahb_hrdata;
  end

  // Track reads in flight at each tile
  // rd_data is zero three cycles after a cycle without rd_valid, so it is checked only when no read
  // was issued in the last four cycles.
  logic [3:0] read_history [TILES];

  initial begin
    for (int t = 0; t < TILES; t++)
      read_history[t] = 4'hf;
  end

  always @(posedge clk) begin
    for (int t = 0; t < TILES; t++)
      read_history[t] <= {read_history[t][2:0], tile_rd_valid[t] !== 1'b0};
  end

  // Sample the core and tile outputs in the middle of the clk cycle
  always @(negedge clk) begin
    sample(RES_REQ_READY, $isunknown(res_req_ready), 1'b1, core_checked);
    sample(RES_PENDING, $isunknown(res_pending), 1'b1, core_checked);
    sample(RES_VALID, $isunknown(res_valid), 1'b1, core_checked);
    sample(RES_DATA, $isunknown(res_data), res_valid === 1'b1, core_checked);
    sample(RES_TILE, $isunknown(res_tile), res_valid === 1'b1, core_checked);
    sample(RES_LAST, $isunknown(res_last), res_valid === 1'b1, core_checked);
    sample(SCAN_OUT, $isunknown(scan_out), 1'b1, core_checked);
    for (int t = 0; t < TILES; t++) begin
      sample(tile_output(t, CMD_DONE), $isunknown(tile_cmd_done[t]), 1'b1, core_checked);
      sample(tile_output(t, DUMP_READY), $isunknown(tile_dump_ready[t]), 1'b1, core_checked);
      sample(tile_output(t, DUMP_LOST), $isunknown(tile_dump_lost[t]), 1'b1, core_checked);
      sample(tile_output(t, GAP_MAX), $isunknown(tile_gap_max[t]), 1'b1, core_checked);
      sample(tile_output(t, RD_DATA), $isunknown(tile_rd_data[t]), read_history[t] == 4'd0, core_checked);
      sample(tile_output(t, TILE_SCAN_OUT), $isunknown(tile_scan_out[t]), 1'b1, core_checked);
    end
  end

  // Count the result words of the dump
  always @(negedge clk) begin
    if (core_checked && res_valid === 1'b1 && res_ready === 1'b1) begin
      words++;
      if (res_last === 1'b1 && last_word < 0)
        last_word = words;
      if (res_tile !== 3'd0)
        wrong_tile = 1'b1;
    end
  end

  // Drive the inputs to their idle values
  task automatic drive_idle();
    lane_sample = '0;
    lane_valid = '0;
    lane_blank = '0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = IDLE;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hburst = 3'd0;
    ahb_hprot = 4'b0011;
    ahb_hwdata = '0;
    res_req_valid = 1'b0;
    res_req_tile = '0;
    res_ready = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
  endtask

  // Leave one input unknown, as an undriven net would be
  task automatic force_unknown(input string name);
    if (name == "lane_sample") force lane_sample = 'x;
    else if (name == "lane_valid") force lane_valid = 'x;
    else if (name == "lane_blank") force lane_blank = 'x;
    else if (name == "ahb_hsel") force ahb_hsel = 'x;
    else if (name == "ahb_haddr") force ahb_haddr = 'x;
    else if (name == "ahb_htrans") force ahb_htrans = 'x;
    else if (name == "ahb_hwrite") force ahb_hwrite = 'x;
    else if (name == "ahb_hsize") force ahb_hsize = 'x;
    else if (name == "ahb_hburst") force ahb_hburst = 'x;
    else if (name == "ahb_hprot") force ahb_hprot = 'x;
    else if (name == "ahb_hwdata") force ahb_hwdata = 'x;
    else if (name == "ahb_hready") hready_unknown = 1'b1;
    else if (name == "res_req_valid") force res_req_valid = 'x;
    else if (name == "res_req_tile") force res_req_tile = 'x;
    else if (name == "res_ready") force res_ready = 'x;
    else if (name == "scan_en") force scan_en = 'x;
    else if (name == "test_mode") force test_mode = 'x;
    else if (name == "scan_in") force scan_in = 'x;
    else begin
      $display("corr_xstate_tb: error: no input named %s", name);
      bench_error = 1'b1;
    end
  endtask

  // Wait for HREADY at an hclk edge
  task automatic wait_ready();
    int waits = 0;
    @(posedge hclk);
    while (ahb_hready !== 1'b1 && waits < AHB_WAIT_LIMIT) begin
      waits++;
      @(posedge hclk);
    end
    if (ahb_hready !== 1'b1) begin
      $display("corr_xstate_tb: error: HREADY not high after %0d hclk cycles", AHB_WAIT_LIMIT);
      bench_error = 1'b1;
    end
  endtask

  // Read one register in a single AHB-Lite transfer
  task automatic ahb_read(input logic [11:0] address, input string name);
    read_value = 'x;
    @(posedge hclk);
    #0.1;
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = NONSEQ;
    ahb_hwrite = 1'b0;
    wait_ready();
    read_phase = 1'b1;
    #0.1;
    ahb_hsel = 1'b0;
    ahb_htrans = IDLE;
    wait_ready();
    read_phase = 1'b0;
    $display("corr_xstate_tb: read %s = 0x%h", name, read_value);
  endtask

  // Write one register in a single AHB-Lite transfer
  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data, input string name);
    @(posedge hclk);
    #0.1;
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = NONSEQ;
    ahb_hwrite = 1'b1;
    wait_ready();
    #0.1;
    ahb_hsel = 1'b0;
    ahb_htrans = IDLE;
    ahb_hwrite = 1'b0;
    ahb_hwdata = data;
    wait_ready();
    $display("corr_xstate_tb: write %s = 0x%h", name, data);
  endtask

  // Set up tile 0 on lane 0, feed one segment and read its dump
  // Every crossbar output takes lane 0 from reset, so tile 0 correlates lane 0 with itself. The dump of
  // R = 1 is 26 words, and res_data, res_tile and res_last are judged in each of them.
  task automatic read_one_dump();
    int polls;
    int cycles;

    ahb_write(LANE_ENABLE, 32'h0000_0001, "LANE_ENABLE");
    ahb_write(TILE0_CONFIG, 32'h0000_0001, "TILE_CONFIG of tile 0");
    ahb_write(COMMIT, 32'h0000_0003, "COMMIT (COPY, ALIGN)");
    polls = 0;
    do begin
      ahb_read(COMMIT, "COMMIT");
      polls++;
    end while (read_value[0] !== 1'b0 && polls < 20);
    if (read_value[0] !== 1'b0) begin
      $display("corr_xstate_tb: error: COMMIT BUSY stays set");
      bench_error = 1'b1;
    end

    // feed lane 0 one sample a cycle, never the code of -8
    $display("corr_xstate_tb: feeding %0d samples on lane 0", SAMPLES);
    for (int s = 0; s < SAMPLES; s++) begin
      @(negedge clk);
      lane_valid = 16'h0001;
      lane_sample = {60'd0, 4'((5 * s + 3) % 15 + 9)};
    end
    @(negedge clk);
    lane_valid = '0;

    // wait for the dump, then request it
    cycles = 0;
    while (res_pending[0] !== 1'b1 && cycles < DUMP_WAIT_LIMIT) begin
      @(negedge clk);
      cycles++;
    end
    if (res_pending[0] !== 1'b1) begin
      $display("corr_xstate_tb: error: no dump pending after %0d cycles", DUMP_WAIT_LIMIT);
      bench_error = 1'b1;
      return;
    end
    $display("corr_xstate_tb: dump of tile 0 pending at %0.2f ns", $realtime);
    res_req_tile = 3'd0;
    res_req_valid = 1'b1;
    @(posedge clk);
    while (res_req_ready !== 1'b1)
      @(posedge clk);
    #0.1;
    res_req_valid = 1'b0;
    repeat (DUMP_WORDS + 20) @(negedge clk);

    // check the length and the owner of the dump
    $display("corr_xstate_tb: %0d result words, res_last on word %0d", words, last_word);
    if (words != DUMP_WORDS || last_word != DUMP_WORDS) begin
      $display("corr_xstate_tb: error: expected %0d words with res_last on the last", DUMP_WORDS);
      bench_error = 1'b1;
    end
    if (wrong_tile) begin
      $display("corr_xstate_tb: error: res_tile is not 0 on a word of the dump");
      bench_error = 1'b1;
    end
  endtask

  // Print the table of outputs
  task automatic report();
    string since;
    string first;
    $display("corr_xstate_tb: %-20s %-5s %-16s %7s %7s %12s %12s", "output", "clock", "class", "checks",
             "unknown", "known_ns", "first_x_ns");
    for (int index = 0; index < OUTPUTS; index++) begin
      since = "never";
      if (known_since[index] >= 0.0)
        since = $sformatf("%0.2f", known_since[index]);
      first = "-";
      if (unknowns[index] != 0)
        first = $sformatf("%0.2f", first_unknown[index]);
      $display("corr_xstate_tb: %-20s %-5s %-16s %7d %7d %12s %12s", output_name[index], output_clock[index],
               output_class[index], checks[index], unknowns[index], since, first);
    end
  endtask

  // Give the readout's context passes a value once the core reset has ended
  // The first word of the first dump after power-up derives the next word from the passes of a context
  // slot that no request has written yet. Word 0 is followed by word 1 for every R, so the value cannot
  // matter, but the elaborated netlist would carry the unknown into the readout's state and its ports.
  initial begin
    string context_value;
    context_value = "zero";
    void'($value$plusargs("readout_context=%s", context_value));
    wait (core_checked);
    if (context_value == "zero") begin
      dut.u_readout.\g_context[0].passes  = 2'd0;
      dut.u_readout.\g_context[1].passes  = 2'd0;
    end else begin
      $display("corr_xstate_tb: readout context passes left unknown");
    end
  end

  // Stop a run that hangs
  initial begin
    #(TIME_LIMIT_NS);
    $display("corr_xstate_tb: error: time limit of %0.0f ns reached", TIME_LIMIT_NS);
    $display("corr_xstate_tb: FAIL");
    $finish;
  end

  // Power up, reset both domains and watch the outputs
  initial begin
    string unknown_input;
    int failed_outputs;
    int total_checks;

    rst_n = 1'b0;
    hresetn = 1'b0;
    drive_idle();
    void'($value$plusargs("core_reset_cycles=%d", core_reset_cycles));
    void'($value$plusargs("fabric_reset_cycles=%d", fabric_reset_cycles));
    void'($value$plusargs("run_cycles=%d", run_cycles));
    if ($value$plusargs("unknown_input=%s", unknown_input)) begin
      $display("corr_xstate_tb: leaving %s unknown", unknown_input);
      force_unknown(unknown_input);
    end
    $display("corr_xstate_tb: power-up, rst_n held for %0d clk cycles, hresetn for %0d hclk cycles",
             core_reset_cycles, fabric_reset_cycles);

    fork
      begin
        repeat (core_reset_cycles) @(posedge clk);
        #0.3;
        rst_n = 1'b1;
        core_checked = 1'b1;
        $display("corr_xstate_tb: rst_n released at %0.2f ns", $realtime);
      end
      begin
        repeat (fabric_reset_cycles) @(posedge hclk);
        #0.1;
        hresetn = 1'b1;
        fabric_checked = 1'b1;
        $display("corr_xstate_tb: hresetn released at %0.2f ns", $realtime);
      end
    join

    repeat (run_cycles) @(posedge clk);
    $display("corr_xstate_tb: %0d clk cycles idle after both releases", run_cycles);

    ahb_read(ID, "ID");
    ahb_read(COMMIT, "COMMIT");
    repeat (4) @(posedge clk);

    read_one_dump();
    repeat (4) @(posedge clk);

    report();
    failed_outputs = 0;
    total_checks = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      total_checks += checks[index];
      if (unknowns[index] != 0)
        failed_outputs++;
    end
    $display("corr_xstate_tb: %0d outputs, %0d samples checked, %0d outputs unknown", OUTPUTS, total_checks,
             failed_outputs);
    $display("corr_xstate_tb: end of run at %0.2f ns", $realtime);
    if (failed_outputs == 0 && !bench_error)
      $display("corr_xstate_tb: PASS");
    else
      $display("corr_xstate_tb: FAIL");
    $finish;
  end

endmodule

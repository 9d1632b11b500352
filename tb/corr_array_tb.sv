// Correlator array testbench

`timescale 1ns/1ps

module corr_array_tb;

  import corr_pkg::*;
  import corr_model_pkg::*;
  import corr_bench_pkg::*;

  // Register map
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] COMMIT = 12'h004;
  localparam logic [11:0] LANE_ENABLE = 12'h008;
  localparam logic [11:0] DESKEW_WINDOW = 12'h00c;
  localparam logic [11:0] CROSSBAR = 12'h010;
  localparam logic [11:0] ROUTE_LOW = 12'h014;
  localparam logic [11:0] ROUTE_HIGH = 12'h018;
  localparam logic [11:0] SKIP0 = 12'h020;
  localparam logic [11:0] LANE_LOCK = 12'h040;
  localparam logic [11:0] LANE_FAULT = 12'h044;
  localparam logic [11:0] CLIP_COUNT = 12'h048;
  localparam logic [11:0] SEGMENT = 12'h04c;
  localparam logic [11:0] ARRAY_STATUS = 12'h050;

  localparam int TILE_CONFIG = 'h00;
  localparam int DUMP_LENGTH = 'h04;
  localparam int ROTATOR_PHASE = 'h08;
  localparam int ROTATOR_RATE = 'h0c;
  localparam int TILE_STATUS = 'h10;
  localparam int DROP_COUNT = 'h14;
  localparam int LOST_COUNT = 'h18;

  localparam logic [31:0] COPY = 32'h1;
  localparam logic [31:0] ALIGN = 32'h2;
  localparam logic [31:0] CLEAR = 32'h4;

  // Clocks and resets
  real clk_period = 1.0;
  real hclk_period = 2.0;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  // Both resets start released, and the power-on reset asserts them just after time 0: an asynchronous clear acts
  // on the level in silicon but only on the falling edge in simulation, so a reset held low from time 0 would
  // leave the reset synchronizers at their initial values until the first clock edge.
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;

  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period))
      clk_period = period;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // A stretch delays the next hclk edge once, which moves every later hclk edge against clk
  localparam real HCLK_START = 0.37;
  real hclk_stretch = 0.0;
  real hclk_half;

  initial begin
    #(HCLK_START);
    forever begin
      hclk_half = hclk_period / 2.0 + hclk_stretch;
      hclk_stretch = 0.0;
      #(hclk_half);
      hclk = ~hclk;
    end
  end

  // Design
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [2:0]   ahb_hburst;
  logic [3:0]   ahb_hprot;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic [63:0]  lane_sample;
  logic [15:0]  lane_valid;
  logic [15:0]  lane_blank;
  logic         res_req_valid;
  logic [2:0]   res_req_tile;
  logic         res_req_ready;
  logic [7:0]   res_pending;
  logic         res_valid;
  logic         res_ready;
  logic [127:0] res_data;
  logic [2:0]   res_tile;
  logic         res_last;
  logic [47:0]  scan_out;

  corr_array dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .lane_sample   (lane_sample),
    .lane_valid    (lane_valid),
    .lane_blank    (lane_blank),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .res_req_valid (res_req_valid),
    .res_req_tile  (res_req_tile),
    .res_req_ready (res_req_ready),
    .res_pending   (res_pending),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_data      (res_data),
    .res_tile      (res_tile),
    .res_last      (res_last),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (48'd0),
    .scan_out      (scan_out)
  );

  corr_ahb_master u_ahb (
    .hclk    (hclk),
    .hresetn (hresetn),
    .hsel    (ahb_hsel),
    .haddr   (ahb_haddr),
    .htrans  (ahb_htrans),
    .hwrite  (ahb_hwrite),
    .hsize   (ahb_hsize),
    .hburst  (ahb_hburst),
    .hprot   (ahb_hprot),
    .hwdata  (ahb_hwdata),
    .hready  (ahb_hreadyout),
    .hrdata  (ahb_hrdata),
    .hresp   (ahb_hresp)
  );

  corr_lane_driver u_lanes (
    .clk         (clk),
    .lane_sample (lane_sample),
    .lane_valid  (lane_valid),
    .lane_blank  (lane_blank)
  );

  corr_readout_consumer u_readout (
    .clk           (clk),
    .res_req_valid (res_req_valid),
    .res_req_tile  (res_req_tile),
    .res_req_ready (res_req_ready),
    .res_pending   (res_pending),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_data      (res_data),
    .res_tile      (res_tile),
    .res_last      (res_last)
  );

  // Watchdog
  longint watchdog_cycles = 200000;

  always @(posedge clk) begin
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog expired after %0d cycles", cycle));
      $display("BENCH FAIL");
      $finish;
    end
    if (errors > 40) begin
      $display("too many errors, stopping");
      $display("BENCH FAIL");
      $finish;
    end
  end

  // Staged copies of the settings
  logic [3:0]  route [2 * TILES];
  logic [31:0] staged_config [TILES];
  logic [31:0] staged_length [TILES];
  logic [31:0] staged_phase [TILES];
  logic [31:0] staged_rate [TILES];
  int          staged_skip [LANES];
  logic [15:0] staged_enable = 16'hffff;
  logic [3:0]  staged_window = 4'd4;

  // Register access
  function automatic logic [11:0] tile_register(int tile, int offset);
    return 12'h100 + 12'(32 * tile + offset);
  endfunction

  task automatic clocks(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] data);
    u_ahb.read(address, data);
  endtask

  task automatic check_register(logic [11:0] address, logic [31:0] mask, logic [31:0] value,
                                string name);
    logic [31:0] data;
    u_ahb.read(address, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s (0x%03h) reads %h, expected %h under mask %h", name, address, data, value, mask));
  endtask

  // Wait out the status snapshot delay
  task automatic settle_status();
    repeat (24) @(posedge hclk);
  endtask

  task automatic wait_copy_done();
    logic [31:0] data;
    int polls = 0;
    do begin
      u_ahb.read(COMMIT, data);
      polls++;
    end while (data[0] && polls < 500);
    if (data[0])
      fail("COMMIT BUSY stays set");
  endtask

  task automatic copy_settings(logic [31:0] bits);
    u_ahb.write(COMMIT, COPY | bits);
    wait_copy_done();
    for (int t = 0; t < TILES; t++)
      staged_config[t][3] = 1'b0;
  endtask

  task automatic wait_core_ready();
    logic [31:0] data;
    int polls = 0;
    do begin
      u_ahb.read(COMMIT, data);
      polls++;
    end while ((!data[2] || data[1]) && polls < 500);
    if (!data[2] || data[1])
      fail($sformatf("COMMIT reads %h, CORE_READY does not come", data));
  endtask

  task automatic set_route(int output_index, int input_index);
    u_ahb.write(CROSSBAR, 32'((input_index << 4) | output_index));
    route[output_index] = 4'(input_index);
  endtask

  task automatic write_tile_config(int tile, bit enable, int passes, int offset, bit phase_load);
    logic [31:0] data;
    data = 32'(enable) | (32'(pass_code(passes)) << 1) | (32'(phase_load) << 3) | (32'(offset) << 16);
    u_ahb.write(tile_register(tile, TILE_CONFIG), data);
    staged_config[tile] = data;
  endtask

  // Stage a tile's settings and tell the checker what its dumps will hold
  task automatic set_tile(int tile, int passes, int offset, int dump_length, int prompt_lane,
                          int delayed_lane, bit phase_load = 1'b0, logic [31:0] phase = 32'd0,
                          int min_segment = 0, bit restart = 1'b0);
    write_tile_config(tile, 1'b1, passes, offset, phase_load);
    u_ahb.write(tile_register(tile, DUMP_LENGTH), 32'(dump_length));
    staged_length[tile] = 32'(dump_length);
    if (phase_load) begin
      u_ahb.write(tile_register(tile, ROTATOR_PHASE), phase);
      staged_phase[tile] = phase;
    end
    if (route[2 * tile] != 4'(prompt_lane))
      set_route(2 * tile, prompt_lane);
    if (route[2 * tile + 1] != 4'(delayed_lane))
      set_route(2 * tile + 1, delayed_lane);
    add_setting(tile, prompt_lane, delayed_lane, passes, offset, dump_length, phase_load, phase,
                min_segment, restart);
  endtask

  task automatic set_rate(int tile, logic [31:0] rate);
    u_ahb.write(tile_register(tile, ROTATOR_RATE), rate);
    staged_rate[tile] = rate;
  endtask

  task automatic write_lane_settings();
    u_ahb.write(LANE_ENABLE, 32'(staged_enable));
    u_ahb.write(DESKEW_WINDOW, 32'(staged_window));
    for (int r = 0; r < 4; r++) begin
      logic [31:0] data = '0;
      for (int k = 0; k < 4; k++)
        data[8 * k +: 8] = 8'(staged_skip[4 * r + k]);
      u_ahb.write(SKIP0 + 12'(4 * r), data);
    end
  endtask

  function automatic void apply_skips();
    for (int l = 0; l < LANES; l++)
      lane_skip[l] = staged_skip[l];
  endfunction

  // Default lane layout: small skews, early lanes compensated by skip counts
  task automatic default_lanes();
    for (int l = 0; l < LANES; l++) begin
      lane_skew[l] = l % 3;
      staged_skip[l] = (3 * l) % 7;
    end
    staged_enable = 16'hffff;
    staged_window = 4'd4;
    write_lane_settings();
  endtask

  task automatic set_rate_fraction(int numerator, int denominator);
    rate_numerator = numerator;
    rate_denominator = denominator;
  endtask

  // Align with the lanes quiet, so the alignment takes effect at once
  task automatic align_at_start(bit report = 1'b1);
    logic [31:0] data;
    logic [31:0] tile_config [TILES];
    lanes_running = 1'b0;

    // align and copy the routes with every tile off, then enable the tiles
    for (int t = 0; t < TILES; t++) begin
      tile_config[t] = staged_config[t];
      if (tile_config[t][0])
        u_ahb.write(tile_register(t, TILE_CONFIG), 32'd0);
    end
    copy_settings(ALIGN);
    for (int t = 0; t < TILES; t++)
      if (tile_config[t][0])
        u_ahb.write(tile_register(t, TILE_CONFIG), tile_config[t]);
    copy_settings(0);
    clocks(40);
    apply_skips();
    start_epoch(0);
    lanes_running = 1'b1;
    if (report)
      note("aligned at sample 0, lanes running");
    if (verbose) begin
      read_register(LANE_ENABLE, data);
      note($sformatf("LANE_ENABLE %h", data));
      read_register(COMMIT, data);
      note($sformatf("COMMIT %h", data));
      read_register(ARRAY_STATUS, data);
      note($sformatf("ARRAY_STATUS %h", data));
      clocks(200);
      read_register(LANE_LOCK, data);
      note($sformatf("LANE_LOCK %h", data));
      read_register(ARRAY_STATUS, data);
      note($sformatf("ARRAY_STATUS %h", data));
    end
  endtask

  // Stop every lane after the same sample, so that no lane falls out of lock
  task automatic stop_lanes();
    lane_limit = samples_ahead();
    while (samples_sent() < lane_limit)
      clocks(4);
    lanes_running = 1'b0;
    lane_limit = NO_LIMIT;
    clocks(32);
    note($sformatf("lanes stopped after sample %0d", samples_sent() - 1));
  endtask

  // Wait until the lanes are well inside a segment
  task automatic wait_mid_segment();
    int position;
    do begin
      clocks(16);
      position = samples_sent() % SEGMENT_STEP;
    end while (position < 300 || position > 1200);
  endtask

  // Commit in mid-segment and return the boundary at which the copy applies
  task automatic commit_mid_segment(logic [31:0] bits, output int boundary);
    wait_mid_segment();
    boundary = (samples_sent() / SEGMENT_STEP + 1) * SEGMENT_STEP;
    copy_settings(bits);
    if (samples_sent() > boundary - 200)
      fail($sformatf("bench: copy finished at sample %0d, too close to boundary %0d", samples_sent(),
                     boundary));
    note($sformatf("settings copied at sample %0d, boundary %0d", samples_sent(), boundary));
  endtask

  // Commit so that the copy applies at the given segment boundary
  task automatic commit_before(logic [31:0] bits, int boundary);
    while (samples_sent() < boundary - 1800)
      clocks(16);
    if (samples_sent() > boundary - 600)
      fail($sformatf("bench: sample %0d is past the commit window of boundary %0d", samples_sent(),
                     boundary));
    copy_settings(bits);
    if (samples_sent() > boundary - 200)
      fail($sformatf("bench: copy finished at sample %0d, too close to boundary %0d", samples_sent(),
                     boundary));
    note($sformatf("settings copied at sample %0d, boundary %0d", samples_sent(), boundary));
  endtask

  // Realign at a segment boundary: the lanes stop there and restart with the new skips
  task automatic realign(int boundary);
    commit_before(ALIGN, boundary);
    settle_status();
    check_register(ARRAY_STATUS, 32'h2, 32'h2, "ARRAY_STATUS ALIGNING before the alignment point");
    lane_limit = boundary;
    while (samples_sent() < boundary)
      clocks(16);
    clocks(120);
    apply_skips();
    start_epoch(boundary);
    lane_limit = NO_LIMIT;
    note($sformatf("realigned at sample %0d", boundary));
    clocks(200);
    settle_status();
    check_register(ARRAY_STATUS, 32'h2, 32'h0, "ARRAY_STATUS ALIGNING after the lanes locked");
  endtask

  task automatic wait_dumps(int need [TILES], string what);
    bit done;
    longint next_report = cycle + 8192;
    logic [31:0] data;
    note($sformatf("waiting for %s", what));
    do begin
      clocks(64);
      done = 1'b1;
      for (int t = 0; t < TILES; t++)
        if (dumps_checked[t] < need[t])
          done = 1'b0;
      if (cycle >= next_report) begin
        next_report = cycle + 8192;
        note($sformatf("%0d samples sent, %0d dumps checked, res_pending %b", samples_sent(),
                       total_dumps(), res_pending));
        if (verbose) begin
          read_register(LANE_LOCK, data);
          note($sformatf("LANE_LOCK %h", data));
          read_register(LANE_FAULT, data);
          note($sformatf("LANE_FAULT %h", data));
          read_register(ARRAY_STATUS, data);
          note($sformatf("ARRAY_STATUS %h", data));
          read_register(SEGMENT, data);
          note($sformatf("SEGMENT %0d", data));
          for (int t = 0; t < TILES; t++) begin
            read_register(tile_register(t, TILE_STATUS), data);
            note($sformatf("tile %0d TILE_STATUS %h", t, data));
          end
        end
      end
    end while (!done);
    note($sformatf("%s: %0d dumps checked", what, total_dumps()));
  endtask

  task automatic wait_samples(int count);
    while (samples_sent() < count)
      clocks(16);
  endtask

  // Check every tile's largest pass gap against the limit
  task automatic check_gaps(int passes [TILES], output int largest);
    logic [31:0] data;
    largest = 0;
    for (int t = 0; t < TILES; t++) begin
      read_register(tile_register(t, TILE_STATUS), data);
      note($sformatf("tile %0d GAP_MAX %0d", t, data[7:0]));
      if (int'(data[7:0]) > largest)
        largest = int'(data[7:0]);
      if (data[7:0] > 8'd62)
        fail($sformatf("GAP_MAX of tile %0d is %0d, above the 62-cycle limit", t, data[7:0]));

      // passes of one segment run back to back, and the preload alone is idle
      if (passes[t] > 1 && data[7:0] == 8'd0)
        fail($sformatf("GAP_MAX of tile %0d is zero after passes of R=%0d ran back to back", t, passes[t]));
    end
  endtask

  task automatic wait_pending(logic [7:0] mask);
    while ((res_pending & mask) != mask)
      @(posedge clk);
  endtask

  task automatic check_counters(int tile, int drops, int lost);
    check_register(tile_register(tile, DROP_COUNT), 32'hffff, 32'(drops),
                   $sformatf("DROP_COUNT of tile %0d", tile));
    check_register(tile_register(tile, LOST_COUNT), 32'hffff, 32'(lost),
                   $sformatf("LOST_COUNT of tile %0d", tile));
  endtask

  task automatic check_lanes_locked(logic [15:0] locked, logic [15:0] faulted);
    check_register(LANE_LOCK, 32'hffff, 32'(locked), "LANE_LOCK");
    check_register(LANE_FAULT, 32'hffff, 32'(faulted), "LANE_FAULT");
  endtask

  task automatic check_clip_count();
    int expected = clip_expected > 16'hffff ? 16'hffff : clip_expected;
    check_register(CLIP_COUNT, 32'hffff, 32'(expected), "CLIP_COUNT");
    note($sformatf("CLIP_COUNT checked against %0d clipped samples", clip_expected));
  endtask

  // Settings read back after a reset, in the order of setting_address
  localparam int SETTINGS = 8 + 4 * TILES;

  function automatic logic [11:0] setting_address(int index);
    if (index == 0)
      return LANE_ENABLE;
    if (index == 1)
      return DESKEW_WINDOW;
    if (index < 6)
      return SKIP0 + 12'(4 * (index - 2));
    if (index == 6)
      return ROUTE_LOW;
    if (index == 7)
      return ROUTE_HIGH;
    return tile_register((index - 8) / 4, 4 * ((index - 8) % 4));
  endfunction

  function automatic string setting_name(int index);
    string tile_names [4] = '{"TILE_CONFIG", "DUMP_LENGTH", "ROTATOR_PHASE", "ROTATOR_RATE"};
    string array_names [8] = '{"LANE_ENABLE", "DESKEW_WINDOW", "SKIP0", "SKIP1", "SKIP2", "SKIP3", "ROUTE_LOW",
                               "ROUTE_HIGH"};
    if (index < 8)
      return array_names[index];
    return $sformatf("%s of tile %0d", tile_names[(index - 8) % 4], (index - 8) / 4);
  endfunction

  // Values the register file holds if it carries the bench's staged settings
  function automatic void staged_settings(output logic [31:0] values [SETTINGS]);
    values[0] = 32'(staged_enable);
    values[1] = 32'(staged_window);
    for (int r = 0; r < 4; r++) begin
      values[2 + r] = '0;
      for (int k = 0; k < 4; k++)
        values[2 + r][8 * k +: 8] = 8'(staged_skip[4 * r + k]);
    end
    values[6] = '0;
    values[7] = '0;
    for (int o = 0; o < 8; o++) begin
      values[6][4 * o +: 4] = route[o];
      values[7][4 * o +: 4] = route[8 + o];
    end
    for (int t = 0; t < TILES; t++) begin
      values[8 + 4 * t] = staged_config[t];
      values[9 + 4 * t] = staged_length[t];
      values[10 + 4 * t] = staged_phase[t];
      values[11 + 4 * t] = staged_rate[t];
    end
  endfunction

  // Read every setting back to back
  task automatic read_settings(output logic [31:0] values [SETTINGS]);
    logic [31:0] reads [$];
    for (int i = 0; i < SETTINGS; i++)
      u_ahb.enqueue(setting_address(i), 32'd0, 1'b0, 3'd2);
    u_ahb.wait_reads(reads);
    foreach (values[i])
      values[i] = reads[i];
  endtask

  // Move the hclk edges later against clk
  task automatic shift_hclk(real amount);
    hclk_stretch = amount;
    repeat (2) @(posedge hclk);
  endtask

  // Fabric reset over two hclk edges, released at the falling edge after them
  task automatic pulse_fabric_reset();
    hresetn = 1'b0;
    repeat (2) @(posedge hclk);
    @(negedge hclk);
    hresetn = 1'b1;
  endtask

  // Core reset alone, which leaves every lane out of lock
  task automatic reset_core();
    lanes_running = 1'b0;
    clocks(4);
    #0.3;
    rst_n = 1'b0;
    core_in_reset = 1'b1;
    clocks(6);
    #0.3;
    rst_n = 1'b1;
    core_in_reset = 1'b0;
    wait_core_ready();
  endtask

  // Power-on reset of both domains
  task automatic power_on_reset();
    #0.05;
    rst_n = 1'b0;
    hresetn = 1'b0;
    clocks(20);
    @(negedge hclk);
    hresetn = 1'b1;
    #0.3;
    rst_n = 1'b1;
    core_in_reset = 1'b0;
    wait_core_ready();
    note("both domains out of reset, core holds its first copy");
  endtask

  // Settings every run starts from
  task automatic reset_bench_state();
    reset_model();
    reset_lanes();
    reset_checker();
    for (int o = 0; o < 2 * TILES; o++)
      route[o] = 4'd0;
    for (int t = 0; t < TILES; t++) begin
      staged_config[t] = '0;
      staged_length[t] = '0;
      staged_phase[t] = '0;
      staged_rate[t] = '0;
    end
  endtask

  `include "corr_array_tests.svh"

  // Start the selected run once both domains are out of reset
  string test = "workload";
  bit started = 1'b0;

  initial begin
    void'($value$plusargs("test=%s", test));
    verbose = $test$plusargs("verbose");
    $display("corr_array_tb: run %s, clk period %0.3f ns, hclk period %0.3f ns", test, clk_period,
             hclk_period);
    if (!(test inside {"workload", "readout", "blanking", "lane_fault", "overrate", "backpressure",
                       "settings", "core_reset", "fabric_reset", "memory", "rotator", "empty_request"})) begin
      fail($sformatf("unknown test %s", test));
      finish_run();
    end
    reset_bench_state();
    clear_blank_plan();
    power_on_reset();
    started = 1'b1;
  end

  task automatic finish_run();
    $display("FIGURE cycles %0d", cycle);
    $display("%0d dumps checked, %0d AHB transfers with %0d wait states, %0d errors", total_dumps(),
             u_ahb.transfers, u_ahb.wait_states, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // One process per run keeps each one a separate routine in the simulator
  initial begin
    wait (started);
    if (test == "workload") begin
      run_workload();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test == "readout") begin
      run_readout();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test == "blanking") begin
      run_blanking();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test == "lane_fault") begin
      run_lane_fault();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test == "overrate") begin
      run_overrate();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test == "backpressure") begin
      run_backpressure();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test == "settings") begin
      run_settings();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test == "core_reset") begin
      run_core_reset();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test == "fabric_reset") begin
      run_fabric_reset();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test == "memory") begin
      run_memory();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test == "rotator") begin
      run_rotator();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test == "empty_request") begin
      run_empty_request();
      finish_run();
    end
  end

endmodule

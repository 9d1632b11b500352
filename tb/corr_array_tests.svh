// Correlator array runs

  // Sustained mixed load, the power workload
  task automatic run_workload();
    int passes [TILES] = '{1, 2, 4, 8, 1, 2, 4, 8};
    int offsets [TILES] = '{0, 37, 300, 1024, 5, 640, 128, 77};
    int prompt [TILES] = '{0, 2, 4, 6, 8, 10, 12, 14};
    int delayed [TILES] = '{1, 3, 5, 7, 8, 11, 13, 0};
    int need [TILES] = '{1, 1, 1, 1, 1, 1, 1, 1};
    int gap_max;

    watchdog_cycles = 45000;
    idle_noise = 1'b0;
    auto_request = 1'b1;
    default_lanes();
    for (int t = 0; t < TILES; t++)
      set_tile(t, passes[t], offsets[t], 0, prompt[t], delayed[t]);

    // fill the first segment at full rate, then run at the R = 8 limit
    set_rate_fraction(49, 50);
    align_at_start();
    wait_samples(SEGMENT_LENGTH);
    set_rate_fraction(49, 400);
    note("first segment filled, lanes at 0.1225 samples a cycle");

    wait_dumps(need, "workload dumps");
    stop_lanes();
    settle_status();

    check_gaps(passes, gap_max);
    for (int t = 0; t < TILES; t++)
      check_counters(t, 0, 0);
    check_lanes_locked(16'hffff, 16'h0000);
    check_clip_count();
    check_register(SEGMENT, 32'hffff, 32'((samples_sent() - 1) / SEGMENT_STEP), "SEGMENT");
    $display("FIGURE pass_gap_cycles %0d", gap_max);
  endtask

  // Every tile holds a dump, read back to back
  task automatic run_readout();
    int offsets [TILES] = '{0, 1, 512, 1023, 64, 9, 700, 2047};
    int order [TILES] = '{3, 0, 7, 1, 6, 2, 5, 4};
    int need [TILES];
    int largest = 0;
    int smallest = 1 << 30;

    watchdog_cycles = 12000;
    default_lanes();
    for (int t = 0; t < TILES; t++) begin
      set_tile(t, 1, offsets[t], 0, 0, 0);
      need[t] = 1;
    end
    set_rate_fraction(1, 1);
    align_at_start();
    check_register(tile_register(7, TILE_CONFIG), 32'hffff_ffff, 32'h07ff_0001,
                   "TILE_CONFIG of tile 7 with a lag offset above 1,024");

    note("waiting for a dump in every tile");
    wait_pending(8'hff);
    settle_status();
    for (int t = 0; t < TILES; t++)
      check_register(tile_register(t, TILE_STATUS), 32'h100, 32'h100,
                     $sformatf("TILE_STATUS PENDING of tile %0d", t));

    latencies.delete();
    back_to_back_gaps.delete();
    @(posedge clk);
    for (int k = 0; k < TILES; k++)
      manual_requests.push_back(order[k]);
    wait_dumps(need, "back-to-back readout");

    foreach (latencies[k]) begin
      note($sformatf("tile %0d readout latency %0d cycles", latency_tiles[k], latencies[k]));
      if (latencies[k] != 6)
        fail($sformatf("tile %0d readout latency %0d cycles, expected 6", latency_tiles[k], latencies[k]));
      if (latencies[k] > largest)
        largest = latencies[k];
      if (latencies[k] < smallest)
        smallest = latencies[k];
    end
    if (latencies.size() != TILES)
      fail($sformatf("%0d latencies measured, expected %0d", latencies.size(), TILES));
    foreach (back_to_back_gaps[k])
      if (back_to_back_gaps[k] != 1)
        fail($sformatf("dump %0d starts %0d cycles after the previous last word, expected back to back",
                       k + 1, back_to_back_gaps[k]));
    if (back_to_back_gaps.size() != TILES - 1)
      fail($sformatf("%0d of %0d dumps followed back to back", back_to_back_gaps.size(), TILES - 1));
    $display("FIGURE readout_latency_cycles %0d", largest);
    $display("FIGURE readout_latency_spread_cycles %0d", largest - smallest);
  endtask

  // Blanks on the prompt lane, the delayed lane and both
  task automatic run_blanking();
    int need [TILES] = '{1, 1, 1, 1, 1, 1, 1, 1};

    watchdog_cycles = 16000;
    auto_request = 1'b1;
    default_lanes();

    // place blank runs and single blanks across the first segment and its shared part
    plan_blanks(0, 100, 101);
    plan_blanks(0, 700, 760);
    plan_blanks(0, 2990, 3005);
    plan_blanks(0, 3500, 3800);
    plan_blanks(0, 4090, 4100);
    plan_blanks(3, 50, 51);
    plan_blanks(3, 1500, 1630);
    plan_blanks(3, 3060, 3064);
    plan_blanks(3, 3300, 3301);
    plan_blanks(3, 4000, 4010);
    plan_blanks(4, 0, 5);
    plan_blanks(4, 2000, 2003);
    plan_blanks(4, 3072, 3073);
    plan_blanks(4, 3555, 3600);
    plan_blanks(5, 2001, 2100);
    plan_blanks(5, 3590, 3700);
    plan_blanks(5, 4095, 4096);
    for (int s = 40; s < SEGMENT_LENGTH + 200; s += 97)
      plan_blanks(6, s, s + 1);
    plan_blanks(9, 0, SEGMENT_LENGTH + 200);

    set_tile(0, 2, 0, 0, 0, 1);
    set_tile(1, 2, 100, 0, 2, 3);
    set_tile(2, 1, 1024, 0, 4, 5);
    set_tile(3, 2, 333, 0, 0, 0);
    set_tile(4, 1, 3, 0, 6, 6);
    set_tile(5, 2, 200, 0, 3, 4);
    set_tile(6, 1, 0, 0, 9, 7);
    set_tile(7, 1, 0, 0, 8, 10);
    set_rate_fraction(1, 1);
    align_at_start();

    wait_dumps(need, "blanking dumps");
    stop_lanes();
    settle_status();
    check_clip_count();
    check_lanes_locked(16'hffff, 16'h0000);
  endtask

  // Lane paused in the deskew window runs, and the sample at which it pauses
  localparam int PAUSED = 6;
  localparam int PAUSE_AT = 40;

  // One lane paused after an alignment at one sample a cycle
  task automatic pause_lane(int window, int pause, bit with_dumps, output bit fell);
    int need [TILES] = '{1, 1, 1, 1, 1, 1, 1, 1};
    logic [15:0] paused_mask = 16'(1 << PAUSED);
    logic [15:0] locked;
    logic [15:0] faulted;
    logic [31:0] lock;
    logic [31:0] fault;
    int stalled;
    int drop;
    bit expected;

    // predict the fall-out from the window and the FIFO depth
    // Every lane holds two samples after the alignment, so the paused lane runs empty two cycles into its pause
    // and keeps the strobe waiting for pause - 1 cycles. The others are full (16 samples) in stalled cycle 15.
    stalled = pause - 1;
    drop = window + 1 < 15 ? window + 1 : 15;
    expected = stalled >= drop;

    // start from a core with no lane in lock, so that the alignment acts at once
    // An alignment waits for a segment boundary while any lane is in lock, which would cost 3,072 cycles a case.
    reset_core();
    reset_model();
    reset_lanes();
    reset_checker();
    staged_window = 4'(window);
    u_ahb.write(DESKEW_WINDOW, 32'(window));
    for (int t = 0; t < TILES; t++) begin
      if (with_dumps)
        set_tile(t, 1, 64 * t, 0, 2 * t, 2 * t + 1);
      else if (staged_config[t][0])
        write_tile_config(t, 1'b0, 1, 0, 1'b0);
    end

    lane_event_kind[PAUSED] = KIND_HOLD;
    lane_event_sample[PAUSED] = PAUSE_AT;
    lane_event_cycles[PAUSED] = pause;
    if (expected)
      set_fault(PAUSED, PAUSE_AT, NO_FAULT);
    set_rate_fraction(1, 1);
    auto_request = with_dumps;
    align_at_start(1'b0);

    // read the lock state once the pause is over
    wait_samples(PAUSE_AT + pause + 16);
    settle_status();
    read_register(LANE_LOCK, lock);
    read_register(LANE_FAULT, fault);
    fell = fault[PAUSED];
    locked = expected ? ~paused_mask : 16'hffff;
    faulted = expected ? paused_mask : 16'h0000;
    if (lock[15:0] !== locked || fault[15:0] !== faulted)
      fail($sformatf("DESKEW_WINDOW %0d, lane %0d paused %0d cycles: LANE_LOCK %h, LANE_FAULT %h, expected %h and %h",
                     window, PAUSED, pause, lock[15:0], fault[15:0], locked, faulted));

    // check the dumps while any lane is in lock, since the common count stops without one
    if (with_dumps && lock[15:0] != 16'h0000) begin
      wait_dumps(need, $sformatf("dumps with DESKEW_WINDOW %0d and lane %0d paused %0d cycles", window, PAUSED,
                                 pause));
      for (int t = 0; t < TILES; t++)
        check_counters(t, 0, 0);
    end
  endtask

  // Every deskew window, with lane 6 paused from W - 1 to W + 3 cycles
  task automatic sweep_deskew_windows();
    int boundary;
    bit fell;

    note($sformatf("deskew windows 0 to 15, lane %0d paused after an alignment at one sample a cycle", PAUSED));
    staged_enable = 16'hffff;
    for (int l = 0; l < LANES; l++)
      staged_skip[l] = 0;
    write_lane_settings();

    for (int window = 0; window < 16; window++) begin
      string kept = "";
      string dropped = "";
      for (int pause = window - 1; pause <= window + 3; pause++) begin
        if (pause < 1)
          continue;
        pause_lane(window, pause, (window == 14 && pause == 16) || (window == 15 && pause == 18), fell);
        if (fell)
          dropped = {dropped, $sformatf(" %0d", pause)};
        else
          kept = {kept, $sformatf(" %0d", pause)};
      end
      note($sformatf("DESKEW_WINDOW %0d: lane %0d stays in lock after pauses of%s, falls out after%s cycles",
                     window, PAUSED, kept, dropped));
    end

    // realign at a segment boundary to bring the paused lane back
    boundary = (samples_sent() / SEGMENT_STEP + 1) * SEGMENT_STEP;
    if (boundary - samples_sent() < 800)
      boundary += SEGMENT_STEP;
    set_fault(PAUSED, PAUSE_AT, boundary);
    realign(boundary);
    check_lanes_locked(16'hffff, 16'h0000);
  endtask

  // Two lanes fall out of lock, a realignment recovers them, and a third lane fails after it
  task automatic run_lane_fault();
    localparam int LOSING = 4;
    localparam int DELAYED = 5;
    localparam int LATE = 6;
    localparam int REALIGNED = 2;
    int prompt [TILES] = '{0, 2, 4, 5, 7, 9, 11, 13};
    int delayed [TILES] = '{1, 5, 6, 5, 8, 10, 12, 14};
    logic [15:0] faulted = 16'((1 << LOSING) | (1 << DELAYED));
    int boundary;
    int lost;
    bit done;

    watchdog_cycles = 60000;
    auto_request = 1'b1;
    default_lanes();
    for (int t = 0; t < TILES - 1; t++)
      set_tile(t, 1, 16 * t, 1, prompt[t], delayed[t]);
    set_tile(7, 1, 112, 0, prompt[7], delayed[7]);
    set_rate_fraction(1, 1);

    // one lane loses samples and one is held up, both longer than the deskew window
    lane_event_kind[LOSING] = KIND_LOSE;
    lane_event_sample[LOSING] = 300;
    lane_event_cycles[LOSING] = 40;
    lane_event_kind[DELAYED] = KIND_HOLD;
    lane_event_sample[DELAYED] = 500;
    lane_event_cycles[DELAYED] = 40;
    set_fault(LOSING, 300, NO_FAULT);
    set_fault(DELAYED, 500, NO_FAULT);

    // a third lane loses samples only after the realignment
    lane_event_kind[LATE] = KIND_LOSE;
    lane_event_sample[LATE] = REALIGNED * SEGMENT_STEP + 600;
    lane_event_cycles[LATE] = 30;
    align_at_start();

    // the faulted lanes deliver blanks from their first missing sample until the realignment
    wait_samples(640);
    settle_status();
    check_lanes_locked(~faulted, faulted);

    // clear the sticky fault bits while the lanes stay out of lock
    commit_mid_segment(CLEAR, boundary);
    wait_samples(boundary + 64);
    settle_status();
    check_lanes_locked(~faulted, 16'h0000);
    for (int t = 0; t < TILES; t++)
      check_counters(t, 0, 0);

    // leave the held lane spare cycles to catch up before the alignment point
    set_rate_fraction(19, 20);

    // realign while the two-segment dumps are halfway, which aborts them, and go on with one-segment dumps
    for (int l = 0; l < LANES; l++)
      staged_skip[l] = (5 * l + 2) % 9;
    write_lane_settings();
    for (int t = 0; t < TILES; t++) begin
      u_ahb.write(tile_register(t, DUMP_LENGTH), 32'd0);
      add_setting(t, prompt[t], delayed[t], 1, tile_setting[t][0].offset, 0, 1'b0, 32'd0, REALIGNED, 1'b1);
      tile_setting[t][0].max_segment = -1;
    end
    tile_setting[7][0].max_segment = 0;
    realign(SEGMENT_STEP * REALIGNED);
    set_fault(LOSING, 300, SEGMENT_STEP * REALIGNED);
    set_fault(DELAYED, 500, SEGMENT_STEP * REALIGNED);
    set_fault(LATE, REALIGNED * SEGMENT_STEP + 600, NO_FAULT);
    set_rate_fraction(1, 1);

    note("waiting for dumps after the realignment");
    do begin
      clocks(64);
      done = 1'b1;
      for (int t = 0; t < TILES; t++)
        if (last_first[t] < REALIGNED)
          done = 1'b0;
    end while (!done);
    settle_status();
    check_lanes_locked(~16'(1 << LATE), 16'(1 << LATE));
    for (int t = 0; t < TILES - 1; t++)
      check_counters(t, 0, 1);

    // the one-segment dump had issued its only pass before the alignment, so it may be returned or lost
    lost = 1;
    foreach (dump_firsts[7][k])
      if (dump_firsts[7][k] == 0)
        lost = 0;
    note($sformatf("tile 7 dump of segment 0 was %s", lost ? "aborted" : "returned"));
    check_counters(7, 0, lost);

    sweep_deskew_windows();
  endtask

  // Input at the full rate, above what R = 2 and R = 4 can replay
  task automatic run_overrate();
    localparam int PAUSE = 3 * SEGMENT_STEP;
    int passes [TILES] = '{2, 2, 2, 4, 2, 2, 4, 2};
    int offsets [TILES] = '{0, 256, 1000, 512, 3, 64, 900, 1024};
    int prompt [TILES] = '{0, 2, 4, 6, 8, 10, 12, 14};
    int delayed [TILES] = '{0, 3, 4, 7, 9, 11, 13, 15};
    int lengths [TILES] = '{0, 0, 1, 0, 0, 0, 0, 0};
    int need [TILES] = '{1, 2, 1, 1, 1, 2, 1, 1};
    int gap_max;
    logic [31:0] data;

    watchdog_cycles = 24000;
    auto_request = 1'b1;
    for (int t = 0; t < TILES; t++)
      contiguous[t] = 1'b0;
    default_lanes();
    for (int t = 0; t < TILES; t++)
      set_tile(t, passes[t], offsets[t], lengths[t], prompt[t], delayed[t]);
    set_rate_fraction(1, 1);
    align_at_start();

    // tile 1 stops after its first dump
    write_tile_config(1, 1'b0, passes[1], offsets[1], 1'b0);
    copy_settings(0);

    // overrun segment 0 with the rest of segment 2, then hold the lanes until tile 1 has replayed segment 0
    lane_limit = PAUSE;
    while (dumps_checked[1] == 0)
      clocks(16);

    // restart tile 1 while no segment of it is replayed, so that segment 3 is stored in full
    set_tile(1, 1, offsets[1], 0, prompt[1], delayed[1], 1'b0, 32'd0, 2, 1'b1);
    copy_settings(0);
    lane_limit = NO_LIMIT;
    note($sformatf("lanes held at sample %0d, released, tile 1 restarted with R=1", PAUSE));

    wait_dumps(need, "over-rate dumps");
    clocks(100);
    settle_status();
    for (int t = 0; t < TILES; t++) begin
      read_register(tile_register(t, DROP_COUNT), data);
      note($sformatf("tile %0d DROP_COUNT %0d, %0d segments skipped between its dumps", t, data[15:0],
                     skipped_segments[t]));
      if (t != 1 && passes[t] == 2 && data[15:0] == 0)
        fail($sformatf("DROP_COUNT of tile %0d is zero under over-rate input", t));
      if (int'(data[15:0]) < skipped_segments[t])
        fail($sformatf("DROP_COUNT of tile %0d is %0d, below the %0d segments skipped", t, data[15:0],
                       skipped_segments[t]));
      check_register(tile_register(t, LOST_COUNT), 32'hffff, 32'd0,
                     $sformatf("LOST_COUNT of tile %0d", t));
    end
    check_gaps(passes, gap_max);
  endtask

  // Long backpressure across a dump boundary
  task automatic run_backpressure();
    int need [TILES];
    int accepted_before;

    watchdog_cycles = 20000;
    auto_request = 1'b0;
    ready_mode = READY_RANDOM;
    ready_percent = 40;
    for (int t = 0; t < TILES; t++) begin
      contiguous[t] = 1'b0;
      need[t] = 2;
    end
    default_lanes();
    for (int t = 0; t < TILES; t++)
      set_tile(t, 1, 50 * t, 0, (3 * t) % LANES, (3 * t + 1) % LANES);
    set_rate_fraction(1, 1);
    align_at_start();

    // stall tile 0 in mid-dump until every tile has finished its next dump
    wait_pending(8'hff);
    accepted_before = words_accepted[0];
    manual_requests.push_back(0);
    while (words_accepted[0] < accepted_before + 3)
      @(posedge clk);
    ready_mode = READY_LOW;
    note("res_ready held low");

    // Segment 1 is complete at sample 7,168 and its pass ends about 3,100 cycles later, past this sample.
    wait_samples(2 * SEGMENT_STEP + SEGMENT_LENGTH + 300);
    ready_mode = READY_RANDOM;
    auto_request = 1'b1;
    note("res_ready released");

    wait_dumps(need, "dumps after the stall");
    stop_lanes();
    clocks(100);
    settle_status();
    for (int t = 0; t < TILES; t++) begin
      note($sformatf("tile %0d: %0d dumps skipped by overrun", t, skipped_segments[t]));
      if (skipped_segments[t] == 0)
        fail($sformatf("tile %0d lost no dump during the stall", t));
      check_counters(t, 0, skipped_segments[t]);
    end
  endtask

  // Route change, phase load, rate change and R change in mid-integration
  task automatic run_settings();
    int boundary;
    bit done;

    watchdog_cycles = 20000;
    auto_request = 1'b1;
    default_lanes();
    set_tile(0, 1, 0, 0, 0, 1);
    set_tile(1, 1, 10, 0, 2, 3);
    set_tile(2, 1, 20, 0, 4, 5);
    set_tile(3, 1, 30, 0, 6, 7);
    set_tile(4, 1, 40, 0, 8, 9);
    set_rate_fraction(1, 1);
    align_at_start();

    // change the settings while the first segment fills, so that the first dumps keep the old ones
    set_tile(0, 1, 0, 0, 10, 11);
    set_tile(1, 1, 10, 0, 2, 3, 1'b1, 32'h4000_0000);
    set_rate(1, 32'h0123_4567);
    set_tile(2, 1, 20, 0, 4, 12, 1'b1, 32'h9000_0000);
    set_tile(3, 2, 30, 0, 6, 7);
    contiguous[3] = 1'b0;
    set_rate(4, 32'h0400_0000);
    commit_mid_segment(0, boundary);
    add_event(1, boundary, 1'b0, 32'h0123_4567);
    add_event(4, boundary, 1'b0, 32'h0400_0000);

    note("waiting for dumps with the new settings");
    do begin
      clocks(64);
      done = 1'b1;
      for (int t = 0; t < 5; t++)
        if ((t < 4 && setting_current[t] != 1) || last_first[t] * SEGMENT_STEP < boundary)
          done = 1'b0;
    end while (!done);
    for (int t = 1; t < 3; t++)
      note($sformatf("tile %0d loaded its phase at segment %0d", t, tile_setting[t][1].load_segment));
  endtask

  // Core reset alone, in mid-traffic
  task automatic run_core_reset();
    int need [TILES] = '{1, 0, 0, 0, 0, 0, 0, 0};
    logic [31:0] data;

    watchdog_cycles = 20000;
    auto_request = 1'b1;
    default_lanes();
    set_tile(0, 1, 0, 0, 0, 0);
    set_tile(1, 1, 33, 0, 0, 0);
    set_tile(2, 1, 1024, 0, 0, 0);
    set_tile(3, 1, 500, 0, 0, 0);
    for (int o = 8; o < 2 * TILES; o++)
      set_route(o, 23 - o);
    set_rate(3, 32'h0200_0000);
    add_event(3, 0, 1'b0, 32'h0200_0000);
    set_rate_fraction(1, 1);
    align_at_start();
    wait_dumps(need, "dumps before the core reset");

    // assert the core reset in the middle of a readout
    while (!u_readout.in_dump)
      @(posedge clk);
    clocks(5);
    #0.23;
    rst_n = 1'b0;
    core_in_reset = 1'b1;
    auto_request = 1'b0;
    manual_requests.push_back(1);
    note("core reset asserted");
    check_register(COMMIT, 32'h2, 32'h2, "COMMIT CORE_RESET during core reset");

    // stop the lanes inside the reset, so that CLIP_COUNT must read zero after it
    clocks(30);
    stop_lanes();
    @(posedge hclk);
    #(hclk_period - 0.3);
    rst_n = 1'b1;
    core_in_reset = 1'b0;
    u_ahb.enqueue(COMMIT, 32'd0, 1'b0, 3'd2);
    u_ahb.wait_done(data);
    note($sformatf("COMMIT reads %h in the first hclk cycle after the core reset", data));

    // the core fetches the staged settings by itself
    wait_core_ready();
    check_register(LANE_ENABLE, 32'hffff, 32'hffff, "LANE_ENABLE after core reset");
    for (int t = 0; t < 4; t++) begin
      check_register(tile_register(t, TILE_CONFIG), 32'hffff_ffff, staged_config[t],
                     $sformatf("TILE_CONFIG of tile %0d after core reset", t));
      check_register(tile_register(t, DUMP_LENGTH), 32'hffff_ffff, staged_length[t],
                     $sformatf("DUMP_LENGTH of tile %0d after core reset", t));
    end
    check_register(tile_register(3, ROTATOR_RATE), 32'hffff_ffff, 32'h0200_0000,
                   "ROTATOR_RATE of tile 3 after core reset");
    check_register(ROUTE_HIGH, 32'hffff_ffff, 32'h89ab_cdef, "ROUTE_HIGH after core reset");
    clocks(100);
    settle_status();
    check_lanes_locked(16'h0000, 16'h0000);
    check_register(CLIP_COUNT, 32'hffff, 32'd0, "CLIP_COUNT after core reset");
    check_register(ARRAY_STATUS, 32'h1, 32'h1, "ARRAY_STATUS EMPTY_REQUEST after a request in reset");
    for (int t = 0; t < 4; t++)
      check_counters(t, 0, 0);
    if (res_pending !== 8'h00)
      fail($sformatf("res_pending is %h after core reset", res_pending));

    // align again, with the sample count restarting at zero
    reset_model();
    add_event(3, 0, 1'b0, 32'h0200_0000);
    for (int t = 0; t < 4; t++) begin
      setting_t s = tile_setting[t][0];
      add_setting(t, s.prompt_lane, s.delayed_lane, s.passes, s.offset, s.dump_length, 1'b0, 32'd0,
                  0, 1'b1);
      setting_current[t] = 1;
      last_last[t] = -1;
      fresh[t] = 1'b1;
    end
    auto_request = 1'b1;
    align_at_start();
    for (int t = 0; t < 4; t++)
      need[t] = dumps_checked[t] + 1;
    wait_dumps(need, "dumps after the core reset");
  endtask

  // Fabric reset in each hclk cycle from a COPY's data phase on, at four hclk phases against clk
  task automatic sweep_copy_resets(output bit failed, output int boundary);
    localparam int CYCLES = 6;
    localparam int PHASES = 4;
    logic [31:0] current_copy [SETTINGS];
    logic [31:0] new_copy [SETTINGS];
    logic [31:0] values [SETTINGS];
    logic [31:0] data;
    logic [31:0] kept_config;
    real delay;
    real hclk_lead;
    int offset = 40;
    int waits;

    failed = 1'b0;
    for (int phase = 0; phase < PHASES; phase++) begin
      string taken = "";
      string cancelled = "";
      if (phase > 0)
        shift_hclk(0.25);
      hclk_lead = HCLK_START + 0.25 * phase;
      hclk_lead = hclk_lead - $floor(hclk_lead);

      for (int k = 0; k < CYCLES; k++) begin
        bit same_current = 1'b1;
        bit same_new = 1'b1;

        // stage a new lag offset for tile 0 and commit it
        staged_settings(current_copy);
        kept_config = staged_config[0];
        write_tile_config(0, 1'b1, 1, offset, 1'b0);
        staged_settings(new_copy);
        waits = u_ahb.wait_states;
        u_ahb.enqueue(COMMIT, COPY, 1'b1, 3'd2);

        // assert hresetn in cycle k after the COMMIT address phase, over two hclk edges
        // Cycle 0 is the COMMIT data phase, so its reset cancels the write. The offset within the cycle moves
        // with the case, so that the reset falls on both sides of the clk edges.
        do
          @(posedge hclk);
        while (!(ahb_hsel && ahb_htrans == 2'b10 && ahb_hwrite && ahb_haddr == COMMIT && ahb_hreadyout));
        delay = 2.0 * k + 0.2 + 0.45 * ((phase + k) % 4);
        #(delay);
        pulse_fabric_reset();
        u_ahb.wait_done(data);
        if (u_ahb.wait_states != waits)
          fail($sformatf("bench: the COMMIT write before the reset in cycle %0d waited %0d cycles", k,
                         u_ahb.wait_states - waits));

        // check that the file holds one copy or the other, whole
        read_settings(values);
        check_register(COMMIT, 32'h7, 32'h4, "COMMIT after a fabric reset around a COPY");
        foreach (values[i]) begin
          if (values[i] !== current_copy[i])
            same_current = 1'b0;
          if (values[i] !== new_copy[i])
            same_new = 1'b0;
        end

        // follow the copy that the file shows
        if (same_new) begin
          taken = {taken, $sformatf(" %0d", k)};
          add_setting(0, 0, 0, 1, offset, 0, 1'b0, 32'd0, 0, 1'b0);
        end else if (same_current) begin
          cancelled = {cancelled, $sformatf(" %0d", k)};
          staged_config[0] = kept_config;
        end else begin
          fail($sformatf("fabric reset in cycle %0d (%0.2f ns, hclk %0.2f ns after clk): the file holds neither copy",
                         k, delay, hclk_lead));
          foreach (values[i])
            if (values[i] !== current_copy[i] && values[i] !== new_copy[i])
              note($sformatf("  %s reads %h, the copy before holds %h and the new copy %h", setting_name(i),
                             values[i], current_copy[i], new_copy[i]));
          failed = 1'b1;
          return;
        end
        offset += 8;
      end
      note($sformatf("hclk edges %0.2f ns after clk edges: COPY taken with the reset in cycles%s, cancelled in%s",
                     hclk_lead, taken, cancelled));
    end

    // drop an uncommitted PHASE_LOAD and DUMP_LENGTH with a short fabric reset
    // The reload restores every setting but PHASE_LOAD, so only the clear can drop that bit.
    u_ahb.write(tile_register(0, TILE_CONFIG), staged_config[0] | 32'h8);
    u_ahb.write(tile_register(0, DUMP_LENGTH), 32'd3);
    @(posedge hclk);
    #0.3;
    pulse_fabric_reset();
    staged_settings(current_copy);
    read_settings(values);
    foreach (values[i])
      if (values[i] !== current_copy[i]) begin
        fail($sformatf("%s reads %h after a short fabric reset, the core holds %h", setting_name(i), values[i],
                       current_copy[i]));
        failed = 1'b1;
      end
    note("short fabric reset: the uncommitted PHASE_LOAD and DUMP_LENGTH of tile 0 are dropped");

    // restore the hclk phase of the other runs
    shift_hclk(1.25);
    boundary = (samples_sent() / SEGMENT_STEP + 1) * SEGMENT_STEP;
  endtask

  // Fabric reset alone in mid-traffic, then a fabric reset released during a core reset
  task automatic run_fabric_reset();
    int need [TILES] = '{1, 1, 1, 1, 0, 0, 0, 0};
    logic [31:0] data;
    logic [31:0] core_config [TILES];
    logic [31:0] core_length [TILES];
    int segment;
    realtime released;
    logic [15:0] reads [$];
    string read_list = "";
    int boundary;
    bit failed;
    bit done;

    watchdog_cycles = 22000;
    auto_request = 1'b1;
    default_lanes();
    set_tile(0, 1, 0, 0, 0, 0);
    set_tile(1, 1, 64, 0, 0, 0);
    set_tile(2, 1, 128, 0, 0, 0);
    set_tile(3, 1, 256, 0, 0, 0);
    for (int o = 8; o < 2 * TILES; o++)
      set_route(o, o - 8);
    for (int t = 4; t < TILES; t++)
      set_tile(t, 1, 160 * t - 300, 0, 2 * t - 8, 2 * t - 7);
    set_rate(2, 32'h0100_0000);
    add_event(2, 0, 1'b0, 32'h0100_0000);
    set_rate_fraction(1, 1);
    align_at_start();

    // reset the fabric around COPY writes while the first segment fills
    sweep_copy_resets(failed, boundary);
    if (failed)
      return;
    for (int t = 0; t < TILES; t++) begin
      core_config[t] = staged_config[t];
      core_length[t] = staged_length[t];
    end
    wait_samples(1000);

    // stage a value that is never copied, then reset the fabric
    u_ahb.write(tile_register(3, DUMP_LENGTH), 32'd2);
    repeat (3) @(posedge hclk);
    #0.3;
    hresetn = 1'b0;
    note("fabric reset asserted");
    repeat (6) @(posedge hclk);
    #0.5;
    u_ahb.enqueue(tile_register(2, ROTATOR_PHASE), 32'h1234_5678, 1'b1, 3'd2);
    u_ahb.enqueue(tile_register(0, TILE_CONFIG), 32'd0, 1'b0, 3'd2);
    staged_phase[2] = 32'h1234_5678;
    @(posedge hclk);
    @(negedge hclk);
    hresetn = 1'b1;
    u_ahb.wait_done(data);
    note($sformatf("write and read in the first hclk cycle after the fabric reset, TILE_CONFIG reads %h",
                   data));
    if (data !== core_config[0])
      fail($sformatf("TILE_CONFIG of tile 0 reads %h after the fabric reset, the core holds %h", data,
                     core_config[0]));

    // the register file holds the core's copy
    check_register(COMMIT, 32'h7, 32'h4, "COMMIT after the fabric reset");
    check_register(LANE_ENABLE, 32'hffff, 32'hffff, "LANE_ENABLE after the fabric reset");
    check_register(DESKEW_WINDOW, 32'hf, 32'd4, "DESKEW_WINDOW after the fabric reset");
    for (int r = 0; r < 4; r++) begin
      logic [31:0] skips = '0;
      for (int k = 0; k < 4; k++)
        skips[8 * k +: 8] = 8'(staged_skip[4 * r + k]);
      check_register(SKIP0 + 12'(4 * r), 32'hffff_ffff, skips, $sformatf("SKIP%0d after the fabric reset", r));
    end
    check_register(ROUTE_HIGH, 32'hffff_ffff, 32'h7654_3210, "ROUTE_HIGH after the fabric reset");
    for (int t = 0; t < TILES; t++) begin
      check_register(tile_register(t, TILE_CONFIG), 32'hffff_fff7, core_config[t],
                     $sformatf("TILE_CONFIG of tile %0d after the fabric reset", t));
      check_register(tile_register(t, DUMP_LENGTH), 32'hffff_ffff, core_length[t],
                     $sformatf("DUMP_LENGTH of tile %0d after the fabric reset", t));
    end
    check_register(tile_register(2, ROTATOR_PHASE), 32'hffff_ffff, 32'h1234_5678,
                   "ROTATOR_PHASE of tile 2 written in the first cycle");
    check_register(tile_register(2, ROTATOR_RATE), 32'hffff_ffff, 32'h0100_0000,
                   "ROTATOR_RATE of tile 2 after the fabric reset");

    // the core ran on through the fabric reset
    wait_dumps(need, "dumps after the fabric reset");

    // wait for dumps from the boundary after the last COPY, tile 0's with the lag offset the file showed
    note($sformatf("waiting for dumps from segment %0d on", boundary / SEGMENT_STEP));
    do begin
      clocks(64);
      done = 1'b1;
      for (int t = 0; t < TILES; t++)
        if (last_first[t] * SEGMENT_STEP < boundary)
          done = 1'b0;
    end while (!done);
    if (setting_current[0] != setting_count[0] - 1)
      fail($sformatf("tile 0 dumps segment %0d with lag offset %0d, the last copy the file showed has %0d",
                     last_first[0], tile_setting[0][setting_current[0]].offset,
                     tile_setting[0][setting_count[0] - 1].offset));
    settle_status();
    check_lanes_locked(16'hffff, 16'h0000);
    for (int t = 0; t < 4; t++)
      check_counters(t, 0, 0);

    // hold the fabric in reset while the lanes cross a segment boundary
    wait_mid_segment();
    @(posedge hclk);
    #0.3;
    hresetn = 1'b0;
    segment = (samples_sent() - 1) / SEGMENT_STEP;
    note($sformatf("fabric reset asserted in segment %0d", segment));
    if (segment < 1)
      fail($sformatf("bench: fabric reset asserted in segment %0d, which reads as the reset value", segment));
    wait_samples((segment + 1) * SEGMENT_STEP + 200);

    // poll SEGMENT from the first cycle after the release
    // A snapshot kept across the reset would still show the segment of the assertion, long after the
    // 20 hclk cycles that a status read may lag. Every read must give the reset value or the new segment.
    u_ahb.enqueue(SEGMENT, 32'd0, 1'b0, 3'd2);
    @(posedge hclk);
    @(negedge hclk);
    hresetn = 1'b1;
    released = $realtime;
    u_ahb.wait_done(data);
    reads.push_back(data[15:0]);
    while ($realtime - released < 48 * hclk_period) begin
      read_register(SEGMENT, data);
      reads.push_back(data[15:0]);
    end
    foreach (reads[k])
      read_list = {read_list, $sformatf(" %0d", reads[k])};
    note($sformatf("fabric released in segment %0d, SEGMENT reads%s", (samples_sent() - 1) / SEGMENT_STEP,
                   read_list));

    // check each read against the segment of the assertion
    foreach (reads[k])
      if (reads[k] != 16'd0 && int'(reads[k]) <= segment)
        fail($sformatf("SEGMENT read %0d after the fabric reset returns %0d, a snapshot from before the reset",
                       k, reads[k]));
    if (int'(reads[$]) != (samples_sent() - 1) / SEGMENT_STEP)
      fail($sformatf("SEGMENT reads %0d 48 hclk cycles after the fabric reset, the lanes are in segment %0d",
                     reads[$], (samples_sent() - 1) / SEGMENT_STEP));

    // release the fabric while the core is still in reset
    stop_lanes();
    auto_request = 1'b0;
    clocks(200);
    #0.3;
    rst_n = 1'b0;
    hresetn = 1'b0;
    core_in_reset = 1'b1;
    note("both resets asserted");
    repeat (8) @(posedge hclk);
    #0.5;
    u_ahb.enqueue(LANE_ENABLE, 32'h00ff, 1'b1, 3'd2);
    u_ahb.enqueue(DESKEW_WINDOW, 32'd0, 1'b0, 3'd2);
    @(posedge hclk);
    @(negedge hclk);
    hresetn = 1'b1;
    u_ahb.wait_done(data);
    if (data !== 32'd4)
      fail($sformatf("DESKEW_WINDOW reads %h with the core in reset, expected the reset value 4", data));
    check_register(LANE_ENABLE, 32'hffff_ffff, 32'h00ff, "LANE_ENABLE written with the core in reset");
    check_register(tile_register(0, TILE_CONFIG), 32'hffff_ffff, 32'd0,
                   "TILE_CONFIG of tile 0 with the core in reset");
    check_register(COMMIT, 32'h2, 32'h2, "COMMIT CORE_RESET with the core in reset");
    clocks(40);
    #0.3;
    rst_n = 1'b1;
    core_in_reset = 1'b0;
    wait_core_ready();
    check_register(LANE_ENABLE, 32'hffff_ffff, 32'h00ff, "LANE_ENABLE after both resets");

    // only the lanes enabled before the core came up take part in the next alignment
    reset_bench_state();
    align_at_start();
    clocks(200);
    settle_status();
    check_lanes_locked(16'h00ff, 16'h0000);
  endtask

  // Bank words and sample words overwritten by later dumps
  task automatic run_memory();
    int need [TILES] = '{2, 3, 1, 1, 1, 1, 0, 0};

    watchdog_cycles = 20000;
    auto_request = 1'b1;
    default_lanes();
    set_tile(0, 1, 0, 0, 0, 0);
    set_tile(1, 1, 17, 0, 2, 3);
    set_tile(2, 1, 900, 1, 4, 5);
    set_tile(3, 1, 250, 1, 6, 7);
    set_tile(4, 2, 700, 0, 8, 9);
    set_tile(5, 1, 1024, 2, 10, 11);
    set_rate_fraction(1, 1);
    align_at_start();

    // tile 0 folds its second dump, two segments long, into the other bank
    set_tile(0, 1, 0, 1, 0, 0);
    copy_settings(0);
    note("tile 0 dumps two segments from its second dump on");
    wait_dumps(need, "dumps over reused banks and a wrapped sample buffer");
  endtask

  // Rotator at phase 0, then with rates and phase loads
  task automatic run_rotator();
    int need [TILES] = '{1, 1, 1, 1, 1, 1, 1, 1};
    int boundary;

    // the model passes every sample unchanged at phase 0
    for (int d = -7; d <= 7; d++)
      if (rotate(d, 32'd0) != d)
        fail($sformatf("model rotates %0d to %0d at phase 0", d, rotate(d, 32'd0)));

    watchdog_cycles = 12000;
    auto_request = 1'b1;
    default_lanes();
    set_tile(0, 1, 0, 0, 0, 0);
    set_tile(1, 1, 0, 0, 1, 1);
    set_tile(2, 1, 5, 0, 2, 3, 1'b1, 32'ha000_0000);
    set_tile(3, 1, 0, 0, 4, 4, 1'b1, 32'h1000_0000);
    set_tile(4, 1, 300, 0, 5, 6);
    set_tile(5, 1, 77, 0, 7, 8, 1'b1, 32'h7fff_ffff);
    set_tile(6, 1, 1024, 0, 9, 9);
    set_tile(7, 1, 3, 0, 10, 11);
    set_rate(1, 32'h0123_4567);
    set_rate(2, 32'h0400_0000);
    set_rate(3, 32'hfc00_0000);
    set_rate(6, 32'h8000_0000);
    add_event(1, 0, 1'b0, 32'h0123_4567);
    add_event(2, 0, 1'b0, 32'h0400_0000);
    add_event(3, 0, 1'b0, 32'hfc00_0000);
    add_event(6, 0, 1'b0, 32'h8000_0000);
    set_rate_fraction(1, 1);
    align_at_start();

    // change rates inside the first segment, with the phase continuous
    set_rate(1, 32'h0000_0000);
    set_rate(4, 32'h0800_0000);
    set_rate(5, 32'hf123_4567);
    set_rate(7, 32'h0200_0001);
    commit_mid_segment(0, boundary);
    add_event(1, boundary, 1'b0, 32'h0000_0000);
    add_event(4, boundary, 1'b0, 32'h0800_0000);
    add_event(5, boundary, 1'b0, 32'hf123_4567);
    add_event(7, boundary, 1'b0, 32'h0200_0001);

    wait_dumps(need, "rotated dumps");
    for (int t = 2; t < 4; t++)
      note($sformatf("tile %0d loaded its phase at segment %0d", t, tile_setting[t][0].load_segment));
  endtask

  // Request with nothing pending, register corner cases and a lane that overflows while aligning
  task automatic run_empty_request();
    logic [11:0] unmapped [6] = '{12'h01c, 12'h060, 12'h0fc, 12'h11c, 12'h200, 12'hffc};
    logic [31:0] data;

    watchdog_cycles = 6000;
    check_register(ID, 32'hffff_ffff, 32'h0008_1000 | 32'(LAGS), "ID");
    check_register(COMMIT, 32'h7, 32'h4, "COMMIT after power-on reset");
    check_register(DESKEW_WINDOW, 32'hffff_ffff, 32'd4, "DESKEW_WINDOW reset value");
    check_register(tile_register(5, TILE_CONFIG), 32'hffff_ffff, 32'd0, "TILE_CONFIG reset value");
    check_register(SEGMENT, 32'hffff_ffff, 32'd0, "SEGMENT reset value");
    check_register(CLIP_COUNT, 32'hffff_ffff, 32'd0, "CLIP_COUNT reset value");
    check_register(ARRAY_STATUS, 32'hffff_ffff, 32'd0, "ARRAY_STATUS reset value");
    check_lanes_locked(16'h0000, 16'h0000);
    check_counters(0, 0, 0);

    // unmapped addresses read zero and ignore writes
    foreach (unmapped[k]) begin
      logic [11:0] address = unmapped[k];
      u_ahb.write(address, 32'hdead_beef);
      check_register(address, 32'hffff_ffff, 32'd0, $sformatf("unmapped 0x%03h", address));
    end

    // only word transfers write
    u_ahb.write(LANE_ENABLE, 32'h0000_1234, 3'd0);
    u_ahb.write(LANE_ENABLE, 32'h0000_5678, 3'd1);
    check_register(LANE_ENABLE, 32'hffff_ffff, 32'd0, "LANE_ENABLE after byte and halfword writes");
    u_ahb.read(ID, data, 3'd0);
    if (data !== (32'h0008_1000 | 32'(LAGS)))
      fail($sformatf("byte read of ID returns %h", data));

    // crossbar writes, single and to every output
    u_ahb.write(CROSSBAR, 32'h0000_0053);
    check_register(CROSSBAR, 32'hffff, 32'h0053, "CROSSBAR after a single write");
    check_register(ROUTE_LOW, 32'hffff_ffff, 32'h0000_5000, "ROUTE_LOW after output 3 to input 5");
    u_ahb.write(CROSSBAR, 32'h0000_00fa);
    check_register(ROUTE_HIGH, 32'hffff_ffff, 32'h0000_0f00, "ROUTE_HIGH after output 10 to input 15");
    u_ahb.write(CROSSBAR, 32'h0000_80a7);
    check_register(ROUTE_LOW, 32'hffff_ffff, 32'd0, "ROUTE_LOW after a reset of every output");
    check_register(ROUTE_HIGH, 32'hffff_ffff, 32'd0, "ROUTE_HIGH after a reset of every output");
    check_register(CROSSBAR, 32'hffff, 32'h00a7, "CROSSBAR after a reset of every output");

    // a request with nothing pending returns nothing
    auto_request = 1'b0;
    manual_requests.push_back(5);
    clocks(100);
    if (empty_requests != 1)
      fail($sformatf("%0d requests accepted with nothing pending, expected 1", empty_requests));
    settle_status();
    check_register(ARRAY_STATUS, 32'h1, 32'h1, "ARRAY_STATUS EMPTY_REQUEST");
    copy_settings(CLEAR);
    settle_status();
    check_register(ARRAY_STATUS, 32'h1, 32'h0, "ARRAY_STATUS EMPTY_REQUEST after CLEAR");

    // PHASE_LOAD clears when the copy completes
    write_tile_config(1, 1'b0, 2, 1024, 1'b1);
    copy_settings(0);
    check_register(tile_register(1, TILE_CONFIG), 32'hffff_ffff, 32'h0400_0002,
                   "TILE_CONFIG of tile 1 after the copy");
    settle_status();
    check_register(tile_register(1, TILE_STATUS), 32'h3ff, 32'h000, "TILE_STATUS of the disabled tile 1");

    // align two lanes whose skip counts differ by more than a FIFO: the early lane overflows and is left out
    default_lanes();
    staged_enable = 16'h0600;
    staged_skip[9] = 0;
    staged_skip[10] = 36;

    // The early lane then pauses, so that a FIFO kept past its overflow would drain below full and lock.
    lane_event_kind[9] = KIND_HOLD;
    lane_event_sample[9] = 20;
    lane_event_cycles[9] = 14;
    write_lane_settings();
    set_rate_fraction(1, 1);
    align_at_start();
    clocks(150);
    settle_status();
    check_lanes_locked(16'h0400, 16'h0200);
  endtask

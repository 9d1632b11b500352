// Correlator array bench state and dump checker

package corr_bench_pkg;

  import corr_pkg::*;
  import corr_model_pkg::*;

  // Error log
  int errors = 0;
  bit verbose = 1'b0;
  longint cycle = 0;

  function automatic void fail(string message);
    errors++;
    $display("ERROR @%0d: %s", cycle, message);
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  // Lane traffic
  localparam int KIND_NONE = 0;
  localparam int KIND_HOLD = 1;
  localparam int KIND_LOSE = 2;
  localparam int NO_LIMIT = 32'h7fff_ffff;

  bit lanes_running = 1'b0;
  int rate_numerator = 9;
  int rate_denominator = 10;
  int epoch_base = 0;
  int lane_limit = NO_LIMIT;
  int data_seed = 1;
  int clip_expected = 0;
  int lane_skew [LANES];
  int lane_skip [LANES];
  int lane_sent [LANES];
  int lane_signal_delay [LANES];
  int lane_event_sample [LANES];
  int lane_event_kind [LANES];
  int lane_event_cycles [LANES];
  bit lane_blank_plan [LANES][MAX_SAMPLES];
  bit idle_noise = 1'b1;
  int preamble_left = 0;
  int lane_tokens [LANES];
  int lane_event_left [LANES];
  bit lane_event_done [LANES];

  // Common index of the next sample a lane sends, below the epoch base during its skipped samples
  function automatic int lane_next_index(int lane);
    return epoch_base + lane_sent[lane] - lane_skip[lane];
  endfunction

  // Number of common samples that every lane has sent
  function automatic int samples_sent();
    int lowest = NO_LIMIT;
    for (int l = 0; l < LANES; l++)
      if (lane_next_index(l) < lowest)
        lowest = lane_next_index(l);
    return lowest;
  endfunction

  // Highest common index that a lane will send next
  function automatic int samples_ahead();
    int highest = -NO_LIMIT;
    for (int l = 0; l < LANES; l++)
      if (lane_next_index(l) > highest)
        highest = lane_next_index(l);
    return highest;
  endfunction

  function automatic void plan_blanks(int lane, int from, int to);
    for (int s = from; s < to && s < MAX_SAMPLES; s++)
      lane_blank_plan[lane][s] = 1'b1;
  endfunction

  function automatic void clear_blank_plan();
    for (int l = 0; l < LANES; l++)
      for (int s = 0; s < MAX_SAMPLES; s++)
        lane_blank_plan[l][s] = 1'b0;
  endfunction

  function automatic int unsigned mix(int unsigned value);
    int unsigned x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7feb_352d;
    x = x ^ (x >> 15);
    x = x * 32'h846c_a68b;
    x = x ^ (x >> 16);
    return x;
  endfunction

  // Lane sample: a common source seen with a lane delay, plus lane noise
  function automatic int lane_value(int lane, int sample);
    int unsigned source = mix(32'(data_seed * 7919) ^ 32'(sample - lane_signal_delay[lane]));
    int unsigned noise = mix(32'(data_seed * 104729 + lane * 65537) ^ (32'(sample) * 32'h9e37_79b9));
    int value = int'(source % 9) - 4 + int'(noise % 7) - 3;
    if ((noise >> 20) % 53 == 0)
      value = -8;
    return value;
  endfunction

  // Sample sent ahead of the stream and discarded by the skip count
  function automatic int skipped_value(int lane, int index);
    int unsigned noise = mix(32'(index * 31 + lane) ^ 32'h5bd1_e995);
    return int'(noise % 15) - 7;
  endfunction

  function automatic void reset_lanes();
    lanes_running = 1'b0;
    epoch_base = 0;
    lane_limit = NO_LIMIT;
    clip_expected = 0;
    for (int l = 0; l < LANES; l++) begin
      lane_skew[l] = 0;
      lane_skip[l] = 0;
      lane_sent[l] = 0;
      lane_signal_delay[l] = 3 * l;
      lane_event_kind[l] = KIND_NONE;
      lane_event_sample[l] = NO_LIMIT;
      lane_event_cycles[l] = 0;
      lane_tokens[l] = 0;
      lane_event_left[l] = 0;
      lane_event_done[l] = 1'b0;
    end
  endfunction

  // Start a new alignment epoch at a common index
  function automatic void start_epoch(int base);
    epoch_base = base;
    preamble_left = 16;
    for (int l = 0; l < LANES; l++) begin
      lane_sent[l] = 0;
      lane_tokens[l] = 0;
      lane_event_left[l] = 0;
      lane_event_done[l] = 1'b0;
    end
  endfunction

  // Readout control
  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW = 2;

  bit auto_request = 1'b0;
  int ready_mode = READY_HIGH;
  int ready_percent = 50;
  int manual_requests [$];
  int empty_requests = 0;
  int latencies [$];
  int latency_tiles [$];
  int back_to_back_gaps [$];
  int words_accepted [TILES];
  bit core_in_reset = 1'b1;

  // Tile settings as the bench expects them in the dumps
  typedef struct {
    int prompt_lane;
    int delayed_lane;
    int passes;
    int offset;
    int dump_length;
    bit phase_load;
    logic [31:0] phase;
    int min_segment;
    int max_segment;
    int load_segment;
    bit restart;
  } setting_t;

  localparam int MAX_SETTINGS = 32;

  setting_t tile_setting [TILES][MAX_SETTINGS];
  int setting_count [TILES];
  int setting_current [TILES];
  int dumps_checked [TILES];
  bit fresh [TILES];
  int last_first [TILES];
  int last_last [TILES];
  int skipped_segments [TILES];
  int dump_firsts [TILES][$];
  bit contiguous [TILES];

  function automatic void reset_checker();
    for (int t = 0; t < TILES; t++) begin
      setting_count[t] = 0;
      setting_current[t] = 0;
      dumps_checked[t] = 0;
      fresh[t] = 1'b1;
      contiguous[t] = 1'b1;
      last_first[t] = -1;
      last_last[t] = -1;
      skipped_segments[t] = 0;
      words_accepted[t] = 0;
      dump_firsts[t].delete();
    end
  endfunction

  function automatic void add_setting(int tile, int prompt_lane, int delayed_lane, int passes,
                                      int offset, int dump_length, bit phase_load,
                                      logic [31:0] phase, int min_segment, bit restart);
    int n = setting_count[tile];
    tile_setting[tile][n].prompt_lane = prompt_lane;
    tile_setting[tile][n].delayed_lane = delayed_lane;
    tile_setting[tile][n].passes = passes;
    tile_setting[tile][n].offset = offset;
    tile_setting[tile][n].dump_length = dump_length;
    tile_setting[tile][n].phase_load = phase_load;
    tile_setting[tile][n].phase = phase;
    tile_setting[tile][n].min_segment = min_segment;
    tile_setting[tile][n].max_segment = NO_LIMIT;
    tile_setting[tile][n].load_segment = -1;
    tile_setting[tile][n].restart = restart;
    setting_count[tile] = n + 1;
  endfunction

  function automatic int total_dumps();
    int sum = 0;
    for (int t = 0; t < TILES; t++)
      sum += dumps_checked[t];
    return sum;
  endfunction

  function automatic void report_difference(int tile, int passes, input word_t expected[$],
                                            input word_t words[$]);
    int shown = 0;
    int lag_words = passes * LAGS / 4;
    if (expected.size() != words.size())
      $display("  tile %0d: %0d words returned, model gives %0d", tile, words.size(), expected.size());
    for (int w = 0; w < words.size() && shown < 6; w++) begin
      if (words[w] !== expected[w]) begin
        string kind = (w < lag_words) ? $sformatf("lags %0d..%0d", 4 * w, 4 * w + 3) :
                      (w == words.size() - 1) ? "info" : "counts";
        $display("  tile %0d word %0d (%s): got %h expected %h", tile, w, kind, words[w], expected[w]);
        shown++;
      end
    end
  endfunction

  function automatic bit same_words(input word_t expected[$], input word_t words[$]);
    if (expected.size() != words.size())
      return 1'b0;
    foreach (words[w])
      if (words[w] !== expected[w])
        return 1'b0;
    return 1'b1;
  endfunction

  // Compare a returned dump with the model, over the settings the tile may be using
  function automatic void check_dump(int tile, input word_t words[$]);
    word_t info;
    word_t expected[$];
    word_t best[$];
    int first;
    int last;
    int count;
    int passes;
    int offset;
    int span;
    int segments[$];
    int matched;
    bit header_match;

    info = words[words.size() - 1];
    first = int'(info[15:0]);
    last = int'(info[31:16]);
    count = int'(info[45:32]);
    passes = 1 << info[47:46];
    offset = int'(info[58:48]);

    if (info[127:59] != '0)
      fail($sformatf("tile %0d info word has nonzero reserved bits: %h", tile, info));
    if (words.size() != dump_words(passes)) begin
      fail($sformatf("tile %0d dump has %0d words, R=%0d needs %0d", tile, words.size(), passes,
                     dump_words(passes)));
      if (verbose)
        foreach (words[w])
          $display("  tile %0d word %0d: %h", tile, w, words[w]);
      return;
    end

    // resolve the integrated segments from the info word
    span = ((last - first) & 16'hffff) + 1;
    if (count == span) begin
      for (int n = 0; n < count; n++)
        segments.push_back(first + n);
    end else if (count == 2) begin
      segments.push_back(first);
      segments.push_back(last);
    end else begin
      fail($sformatf("tile %0d info word segments %0d..%0d count %0d cannot be resolved", tile,
                     first, last, count));
      return;
    end

    matched = -1;
    header_match = 1'b0;
    for (int c = setting_current[tile]; c < setting_count[tile] && matched < 0; c++) begin
      setting_t s = tile_setting[tile][c];
      int load_segment;
      if (s.passes != passes || effective_offset(s.offset) != offset ||
          s.dump_length + 1 != count || first < s.min_segment || last > s.max_segment)
        continue;
      load_segment = (s.load_segment >= 0) ? s.load_segment : first;
      expected_dump(tile, s.prompt_lane, s.delayed_lane, s.passes, s.offset, segments,
                    s.phase_load, SEGMENT_STEP * load_segment, s.phase, expected);
      if (!header_match)
        best = expected;
      header_match = 1'b1;
      if (same_words(expected, words))
        matched = c;
    end

    if (matched < 0) begin
      if (!header_match)
        fail($sformatf("tile %0d dump header fits no expected setting: segments %0d..%0d count %0d R=%0d offset %0d",
                       tile, first, last, count, passes, offset));
      else begin
        fail($sformatf("tile %0d dump of segments %0d..%0d (R=%0d, offset %0d) differs from the model",
                       tile, first, last, passes, offset));
        report_difference(tile, passes, best, words);
      end
      return;
    end

    // segment order across dumps
    if (!fresh[tile]) begin
      setting_t now = tile_setting[tile][matched];
      setting_t previous = tile_setting[tile][setting_current[tile]];
      bit switched = matched != setting_current[tile] &&
                     (now.prompt_lane != previous.prompt_lane || now.delayed_lane != previous.delayed_lane ||
                      now.phase_load);
      if (first <= last_last[tile])
        fail($sformatf("tile %0d dump starts at segment %0d, not after the previous dump's %0d",
                       tile, first, last_last[tile]));
      else if (switched && first < last_last[tile] + 2)
        fail($sformatf("tile %0d dump after a switch starts at segment %0d, right after %0d",
                       tile, first, last_last[tile]));
      else if (!switched && !(matched != setting_current[tile] && now.restart)) begin
        skipped_segments[tile] += first - last_last[tile] - 1;
        if (contiguous[tile] && first != last_last[tile] + 1)
          fail($sformatf("tile %0d dump starts at segment %0d, expected %0d", tile, first,
                         last_last[tile] + 1));
      end
    end

    if (tile_setting[tile][matched].phase_load && tile_setting[tile][matched].load_segment < 0)
      tile_setting[tile][matched].load_segment = first;
    setting_current[tile] = matched;
    fresh[tile] = 1'b0;
    dumps_checked[tile]++;
    last_first[tile] = first;
    last_last[tile] = last;
    dump_firsts[tile].push_back(first);
    note($sformatf("tile %0d dump ok: segments %0d..%0d, R=%0d, offset %0d, setting %0d", tile, first,
                   last, passes, offset, matched));
  endfunction

endpackage

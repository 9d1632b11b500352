// Correlator reference model

package corr_model_pkg;

  import corr_pkg::*;

  localparam int MAX_SAMPLES = 1 << 15;
  localparam int MAX_EVENTS = 16;
  localparam int MAX_LAGS = 8 * LAGS;
  localparam int NO_FAULT = 32'h7fff_ffff;

  typedef logic [127:0] word_t;

  // Rotator cosine table, round(8 cos(2 pi i / 64)) rounded half up
  localparam int COSINE [64] = '{
     8,  8,  8,  8,  7,  7,  7,  6,
     6,  5,  4,  4,  3,  2,  2,  1,
     0, -1, -2, -2, -3, -4, -4, -5,
    -6, -6, -7, -7, -7, -8, -8, -8,
    -8, -8, -8, -8, -7, -7, -7, -6,
    -6, -5, -4, -4, -3, -2, -2, -1,
     0,  1,  2,  2,  3,  4,  4,  5,
     6,  6,  7,  7,  7,  8,  8,  8
  };

  // Delivered lane streams, indexed by the common sample count
  byte stream_value [LANES][MAX_SAMPLES];
  bit  stream_blank [LANES][MAX_SAMPLES];

  // Samples that a lane out of lock turns into blanks
  int fault_from [LANES];
  int fault_to [LANES];

  // Rotator events of each tile, in sample order
  int          event_count [TILES];
  int          event_sample [TILES][MAX_EVENTS];
  bit          event_is_load [TILES][MAX_EVENTS];
  logic [31:0] event_value [TILES][MAX_EVENTS];

  // Scratch for one segment
  int x_value [SEGMENT_LENGTH];
  bit x_blank [SEGMENT_LENGTH];
  int y_value [SEGMENT_LENGTH];
  int y_blank_sum [SEGMENT_LENGTH + 1];
  int x_masked [SEGMENT_STEP];
  int lag_sum [MAX_LAGS];
  int pass_count [8];

  function automatic void reset_model();
    for (int l = 0; l < LANES; l++) begin
      fault_from[l] = NO_FAULT;
      fault_to[l] = NO_FAULT;
    end
    for (int t = 0; t < TILES; t++)
      event_count[t] = 0;
  endfunction

  function automatic void store_sample(int lane, int sample, int value, bit blank);
    stream_value[lane][sample] = byte'(value);
    stream_blank[lane][sample] = blank;
  endfunction

  function automatic void set_fault(int lane, int from, int to);
    fault_from[lane] = from;
    fault_to[lane] = to;
  endfunction

  // Add a rate change at a segment boundary, or a phase load at a switch
  function automatic void add_event(int tile, int sample, bit is_load, logic [31:0] value);
    int n = event_count[tile];
    event_sample[tile][n] = sample;
    event_is_load[tile][n] = is_load;
    event_value[tile][n] = value;
    event_count[tile] = n + 1;
  endfunction

  function automatic bit sample_blank(int lane, int sample);
    if (sample >= fault_from[lane] && sample < fault_to[lane])
      return 1'b1;
    return stream_blank[lane][sample];
  endfunction

  function automatic int rotate(int value, logic [31:0] phase);
    int product;
    int rotated;
    product = value * COSINE[phase[31:26]] + 4;
    rotated = product >>> 3;
    if (rotated > 7)
      rotated = 7;
    if (rotated < -7)
      rotated = -7;
    return rotated;
  endfunction

  // Load one segment of a tile into the scratch arrays
  function automatic void load_segment(int tile, int prompt_lane, int delayed_lane, int segment,
                                       bit extra_load, int extra_sample, logic [31:0] extra_phase);
    int base;
    int sorted_sample [MAX_EVENTS + 1];
    bit sorted_is_load [MAX_EVENTS + 1];
    logic [31:0] sorted_value [MAX_EVENTS + 1];
    int count;
    int next;
    int current;
    logic [31:0] phase;
    logic [31:0] rate;

    base = segment * SEGMENT_STEP;

    // merge the tentative phase load into the event list
    count = event_count[tile];
    for (int e = 0; e < count; e++) begin
      sorted_sample[e] = event_sample[tile][e];
      sorted_is_load[e] = event_is_load[tile][e];
      sorted_value[e] = event_value[tile][e];
    end
    if (extra_load) begin
      int position = count;
      while (position > 0 && sorted_sample[position - 1] > extra_sample) begin
        sorted_sample[position] = sorted_sample[position - 1];
        sorted_is_load[position] = sorted_is_load[position - 1];
        sorted_value[position] = sorted_value[position - 1];
        position--;
      end
      sorted_sample[position] = extra_sample;
      sorted_is_load[position] = 1'b1;
      sorted_value[position] = extra_phase;
      count++;
    end

    // advance the phase to the segment start
    phase = 32'd0;
    rate = 32'd0;
    current = 0;
    next = 0;
    while (next < count && sorted_sample[next] < base) begin
      phase = phase + rate * 32'(sorted_sample[next] - current);
      current = sorted_sample[next];
      if (sorted_is_load[next])
        phase = sorted_value[next];
      else
        rate = sorted_value[next];
      next++;
    end
    phase = phase + rate * 32'(base - current);

    // fill prompt and rotated delayed samples
    y_blank_sum[0] = 0;
    for (int j = 0; j < SEGMENT_LENGTH; j++) begin
      int s;
      bit blank;
      s = base + j;
      while (next < count && sorted_sample[next] == s) begin
        if (sorted_is_load[next])
          phase = sorted_value[next];
        else
          rate = sorted_value[next];
        next++;
      end
      x_blank[j] = sample_blank(prompt_lane, s);
      x_value[j] = x_blank[j] ? 0 : int'(stream_value[prompt_lane][s]);
      blank = sample_blank(delayed_lane, s);
      y_value[j] = blank ? 0 : rotate(int'(stream_value[delayed_lane][s]), phase);
      y_blank_sum[j + 1] = y_blank_sum[j] + int'(blank);
      phase = phase + rate;
    end
  endfunction

  // Add one segment's passes into the lag and count sums
  function automatic void integrate_segment(int passes, int offset);
    for (int p = 0; p < passes; p++) begin
      int valid_steps = 0;
      for (int i = 0; i < SEGMENT_STEP; i++) begin
        int first = LAGS * p + i;
        bit valid = !x_blank[offset + i] && (y_blank_sum[first + LAGS] == y_blank_sum[first]);
        x_masked[i] = valid ? x_value[offset + i] : 0;
        valid_steps += int'(valid);
      end
      pass_count[p] += valid_steps;
      for (int k = 0; k < LAGS; k++) begin
        int lag = LAGS * p + k;
        int sum = 0;
        for (int i = 0; i < SEGMENT_STEP; i++)
          sum += x_masked[i] * y_value[lag + i];
        lag_sum[lag] += sum;
      end
    end
  endfunction

  function automatic int pass_code(int passes);
    case (passes)
      1: return 0;
      2: return 1;
      4: return 2;
      default: return 3;
    endcase
  endfunction

  function automatic int dump_words(int passes);
    return passes * LAGS / 4 + (passes + 3) / 4 + 1;
  endfunction

  function automatic int effective_offset(int offset);
    return offset > 1024 ? 1024 : offset;
  endfunction

  // Expected dump of a tile over the given segments
  function automatic void expected_dump(int tile, int prompt_lane, int delayed_lane, int passes,
                                        int offset, input int segments[$],
                                        bit extra_load, int extra_sample, logic [31:0] extra_phase,
                                        output word_t words[$]);
    int used_offset;
    word_t word;

    used_offset = effective_offset(offset);
    for (int lag = 0; lag < MAX_LAGS; lag++)
      lag_sum[lag] = 0;
    for (int p = 0; p < 8; p++)
      pass_count[p] = 0;

    foreach (segments[n]) begin
      load_segment(tile, prompt_lane, delayed_lane, segments[n], extra_load, extra_sample, extra_phase);
      integrate_segment(passes, used_offset);
    end

    words = {};

    // lag words
    for (int w = 0; w < passes * LAGS / 4; w++) begin
      for (int j = 0; j < 4; j++)
        word[32 * j +: 32] = lag_sum[4 * w + j];
      words.push_back(word);
    end

    // count words
    for (int c = 0; c < (passes + 3) / 4; c++) begin
      for (int j = 0; j < 4; j++)
        word[32 * j +: 32] = (4 * c + j < passes) ? pass_count[4 * c + j] : 0;
      words.push_back(word);
    end

    // info word
    word = '0;
    word[15:0] = 16'(segments[0]);
    word[31:16] = 16'(segments[segments.size() - 1]);
    word[45:32] = 14'(segments.size());
    word[47:46] = 2'(pass_code(passes));
    word[58:48] = 11'(used_offset);
    words.push_back(word);
  endfunction

endpackage

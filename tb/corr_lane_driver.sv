// Lane stream driver

`timescale 1ns/1ps

module corr_lane_driver (
  input  logic        clk,
  output logic [63:0] lane_sample,
  output logic [15:0] lane_valid,
  output logic [15:0] lane_blank
);

  import corr_pkg::*;
  import corr_model_pkg::*;
  import corr_bench_pkg::*;

  int accumulator = 0;
  logic [15:0] token_history = '0;
  logic [63:0] next_sample = '0;
  logic [15:0] next_valid = '0;
  logic [15:0] next_blank = '0;

  initial begin
    lane_sample = '0;
    lane_valid = '0;
    lane_blank = '0;
  end

  always @(posedge clk) begin
    logic token;

    // advance the common valid pattern
    token = 1'b0;
    if (lanes_running && preamble_left == 0) begin
      accumulator += rate_numerator;
      if (accumulator >= rate_denominator) begin
        accumulator -= rate_denominator;
        token = 1'b1;
      end
    end
    token_history = {token_history[14:0], token};
    next_sample = lane_sample;
    next_blank = lane_blank;

    for (int l = 0; l < LANES; l++) begin
      bit send;
      bit arrived;
      bit blank;
      int index;
      int value;

      send = 1'b0;
      blank = 1'b0;
      value = 0;
      index = lane_next_index(l);
      arrived = token_history[lane_skew[l]];

      if (lanes_running && preamble_left > 0) begin
        // send the samples that the skip count discards ahead of the others
        send = lane_sent[l] < lane_skip[l];
      end else if (lanes_running) begin
        // start a planned loss or hold when the lane reaches its sample
        if (lane_event_left[l] == 0 && !lane_event_done[l] && lane_event_kind[l] != KIND_NONE &&
            index == lane_event_sample[l]) begin
          lane_event_left[l] = lane_event_cycles[l];
          lane_event_done[l] = 1'b1;
        end

        // a held lane keeps its samples for later, a losing lane skips them
        if (lane_event_left[l] > 0) begin
          lane_event_left[l]--;
          case (lane_event_kind[l])
            KIND_HOLD: lane_tokens[l] += int'(arrived);
            default: if (arrived) lane_sent[l]++;
          endcase
        end else begin
          lane_tokens[l] += int'(arrived);
          if (lane_tokens[l] > 0 && index < lane_limit) begin
            send = 1'b1;
            lane_tokens[l]--;
          end
        end
      end

      // store what the lane sends, as the deskew stage will deliver it
      index = lane_next_index(l);
      if (send && index >= MAX_SAMPLES) begin
        fail($sformatf("lane %0d sends sample %0d, beyond the %0d samples the model holds", l, index,
                       MAX_SAMPLES));
        send = 1'b0;
      end
      if (send) begin
        if (lane_sent[l] < lane_skip[l]) begin
          value = skipped_value(l, lane_sent[l]);
        end else begin
          value = lane_value(l, index);
          blank = lane_blank_plan[l][index];
          if (!blank && value == -8) begin
            clip_expected++;
            store_sample(l, index, -7, 1'b0);
          end else begin
            store_sample(l, index, value, blank);
          end
        end
        lane_sent[l]++;
      end else if (idle_noise) begin
        value = int'(mix(32'(cycle) * 16 + 32'(l)) & 15);
        blank = value[2];
      end

      next_valid[l] = send;
      if (send || idle_noise) begin
        next_blank[l] = blank;
        next_sample[4 * l +: 4] = 4'(value);
      end
    end

    if (preamble_left > 0 && lanes_running)
      preamble_left--;

  end

  // Drive the lanes half a cycle ahead of the edge that samples them
  always @(negedge clk) begin
    lane_valid = next_valid;
    lane_blank = next_blank;
    lane_sample = next_sample;
  end

endmodule

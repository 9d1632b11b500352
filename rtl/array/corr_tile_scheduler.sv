// Pass scheduler of one tile

module corr_tile_scheduler
  import corr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        d_strobe,
  input  logic        d_low,
  input  logic        d_high,
  input  logic        segment_end,
  input  logic        at_boundary,
  input  logic        completed,
  input  logic        complete_lag,
  input  logic        align_event,
  input  logic        align_hold,
  input  logic        clear_event,
  input  logic [15:0] segment,
  input  logic [15:0] segment_next,
  input  logic [15:0] slot_current,
  input  logic        core_ready,

  input  logic        copy_arrived,
  input  logic        set_enable,
  input  logic [1:0]  set_passes,
  input  logic        set_phase_load,
  input  logic [10:0] set_offset,
  input  logic [12:0] set_length,
  input  logic [31:0] set_phase,
  input  logic [7:0]  set_route,
  input  logic [7:0]  route_now,

  input  logic        cmd_done,
  input  logic        dump_ready,
  input  logic        dump_lost,
  input  logic [7:0]  gap_max,

  output logic        cmd_valid,
  output logic [2:0]  cmd_pass,
  output logic [2:0]  cmd_slot,
  output logic [10:0] cmd_offset,
  output logic        cmd_first,
  output logic        cmd_last,
  output logic [31:0] rot_phase,

  output logic        switch_route,
  output logic [7:0]  next_route,
  output logic        write_next,
  output logic        rot_load_next,

  output logic [57:0] done_info,
  output logic        dump_new,

  output logic        busy,
  output logic [15:0] drop_count,
  output logic [15:0] lost_count,
  output logic [7:0]  gap_max_q
);

  localparam logic [1:0] TILE_IDLE = 2'd0;
  localparam logic [1:0] TILE_ARMED = 2'd1;
  localparam logic [1:0] TILE_RUN = 2'd2;

  logic done_q;
  logic ready_q;
  logic lost_q;

  logic [1:0]  state;
  logic        enable;
  logic [1:0]  passes;
  logic [10:0] offset;
  logic [12:0] length;
  logic        phase_load_request;
  logic        phase_load_armed;
  logic        load_next;

  logic [15:0] next_segment;
  logic [5:0]  lead;
  logic [2:0]  pass;
  logic        open;
  logic [1:0]  open_distance;
  logic        first_segment;
  logic        started;
  logic [15:0] dump_first;
  logic [12:0] segments_left;
  logic [15:0] dirty;

  logic [1:0]      outstanding;
  logic [1:0][1:0] distance;

  logic [2:0][57:0] record_slot;
  logic [1:0]       done_slot;
  logic             done_valid;
  logic [1:0]       closed_count;
  logic [1:0][1:0]  closed_slot;

  logic        phase_load_now;
  logic        switch_needed;
  logic [10:0] offset_limited;
  logic        lead_positive;
  logic        head_dirty;
  logic        last_pass;
  logic        last_segment;
  logic        dump_end;
  logic        running;
  logic        drop;
  logic        issue;
  logic        consume;
  logic        idle_apply;
  logic        apply;
  logic        start_idle;
  logic        switch_now;
  logic        start_switch;
  logic        abort;
  logic [5:0]  lead_sum;
  logic [1:0]  fresh_distance;
  logic [1:0]  issue_distance;
  logic [2:0]  pass_max;
  logic        over;
  logic [57:0] record;
  logic [1:0]  lost_increment;
  logic [16:0] drop_sum;
  logic [16:0] lost_sum;
  logic        retire;
  logic        close;
  logic        verdict;
  logic [2:0]  slot_used;
  logic [1:0]  free_slot;
  logic        phase_clk;
  logic        settings_clk;
  logic        command_clk;
  logic [2:0]  record_clk;

  function automatic logic [1:0] step_distance(input logic [1:0] value, input logic step);
    step_distance = (value == 2'd3) ? 2'd3 : value + {1'b0, step};
  endfunction

  function automatic logic beyond(input logic [1:0] value, input logic high);
    beyond = (value == 2'd3) || (value == 2'd2 && high);
  endfunction

  // Register the tile outputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_q <= 1'b0;
      ready_q <= 1'b0;
      lost_q <= 1'b0;
      gap_max_q <= 8'd0;
    end else begin
      done_q <= cmd_done;
      ready_q <= dump_ready;
      lost_q <= dump_lost;
      gap_max_q <= gap_max;
    end
  end

  // Pending settings
  assign phase_load_now = phase_load_request || (copy_arrived && set_phase_load);
  assign switch_needed = (set_route != route_now) || phase_load_now;
  assign offset_limited = (set_offset[10] && set_offset[9:0] != 10'd0) ? 11'd1024 : set_offset;

  // Next pass of the running dump
  assign pass_max = {passes == 2'd3, passes[1], passes != 2'd0};
  assign lead_positive = !lead[5] && lead[4:0] != 5'd0;
  assign head_dirty = dirty[next_segment[3:0]];
  assign last_pass = pass == pass_max;
  assign last_segment = segments_left == 13'd0;
  assign dump_end = last_pass && last_segment;
  assign running = state == TILE_RUN && !align_event;
  assign drop = running && !open && lead_positive && head_dirty;
  assign issue = running
                 && (open || (lead_positive && !head_dirty))
                 && (outstanding != 2'd2 || done_q)
                 && !(dump_end && closed_count == 2'd2);
  assign consume = drop || (issue && last_pass);
  assign abort = align_event && state == TILE_RUN;

  // Dump boundaries
  assign idle_apply = state == TILE_IDLE && core_ready && !align_event;
  assign apply = idle_apply || (issue && dump_end);
  assign start_idle = idle_apply && !switch_needed && set_enable;
  assign start_switch = switch_now && enable;

  // Segment distance of the replay, saturated at 3
  assign lead_sum = lead + {5'd0, complete_lag};
  assign fresh_distance = (lead_sum[5:2] != 4'd0) ? 2'd3 : lead_sum[1:0];
  assign issue_distance = step_distance(open ? open_distance : fresh_distance, segment_end);

  // Give way to a replayed segment
  assign over = (outstanding != 2'd0 && beyond(distance[0], d_high))
                || (outstanding == 2'd2 && beyond(distance[1], d_high))
                || (open && beyond(open_distance, d_high));
  assign write_next = !over;
  assign rot_load_next = d_strobe && load_next;
  // Switch at the next boundary, or at once while the count sits on one
  // A strobe in this cycle already carries the old route, so the switch then waits for the next boundary.
  assign switch_now = state == TILE_ARMED && (segment_end || (at_boundary && !d_strobe));
  assign switch_route = switch_now;

  // Step the state machine
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= TILE_IDLE;
    end else if (abort) begin
      state <= TILE_IDLE;
    end else if (apply) begin
      if (switch_needed) begin
        state <= TILE_ARMED;
      end else if (set_enable) begin
        state <= TILE_RUN;
      end else begin
        state <= TILE_IDLE;
      end
    end else if (switch_now) begin
      state <= enable ? TILE_RUN : TILE_IDLE;
    end
  end

  // Apply the settings at a dump boundary
  corr_clock_gate u_settings_gate (
    .clk         (clk),
    .enable      (apply),
    .test_enable (scan_en),
    .gated_clk   (settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    enable <= set_enable;
    passes <= set_passes;
    offset <= offset_limited;
    length <= set_length;
    next_route <= set_route;
    phase_load_armed <= phase_load_now;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_load_request <= 1'b0;
    end else begin
      phase_load_request <= phase_load_now && !apply;
    end
  end

  corr_clock_gate u_phase_gate (
    .clk         (clk),
    .enable      (apply && phase_load_now),
    .test_enable (scan_en),
    .gated_clk   (phase_clk)
  );

  always_ff @(posedge phase_clk) begin
    rot_phase <= set_phase;
  end

  // Mark the strobe after a switch for the phase load
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_next <= 1'b0;
    end else if (switch_now) begin
      load_next <= phase_load_armed;
    end else if (d_strobe) begin
      load_next <= 1'b0;
    end
  end

  // Walk the segments
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_segment <= 16'd0;
      lead <= 6'd0;
    end else begin
      if (start_idle) begin
        next_segment <= align_hold ? segment_next : segment;
        lead <= 6'(completed) - 6'(complete_lag) - 6'(align_hold);
      end else if (start_switch) begin
        next_segment <= segment_end ? segment_next : segment;
        lead <= 6'(completed) - 6'(complete_lag) - 6'(segment_end);
      end else begin
        if (consume) begin
          next_segment <= next_segment + 16'd1;
        end
        lead <= lead + 6'(completed) - 6'(consume);
      end
    end
  end

  // Issue the passes of a segment
  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      pass <= 3'd0;
      open <= 1'b0;
    end else if (issue) begin
      pass <= last_pass ? 3'd0 : pass + 3'd1;
      open <= !last_pass;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_distance <= 2'd0;
    end else if (issue && !open) begin
      open_distance <= issue_distance;
    end else begin
      open_distance <= step_distance(open_distance, segment_end);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid <= 1'b0;
    end else begin
      cmd_valid <= issue;
    end
  end

  corr_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    cmd_pass <= pass;
    cmd_slot <= next_segment[2:0];
    cmd_offset <= offset;
    cmd_first <= first_segment;
    cmd_last <= dump_end;
  end

  // Track the running dump
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_segment <= 1'b0;
      started <= 1'b0;
      segments_left <= 13'd0;
    end else if (apply) begin
      first_segment <= 1'b1;
      started <= 1'b0;
      segments_left <= set_length;
    end else if (issue) begin
      started <= 1'b1;
      if (last_pass) begin
        first_segment <= 1'b0;
        segments_left <= segments_left - 13'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue && !open && first_segment) begin
      dump_first <= next_segment;
    end
  end

  // Outstanding commands and their segment distance
  assign retire = done_q && outstanding != 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= 2'd0;
      distance <= '0;
    end else begin
      outstanding <= outstanding + {1'b0, issue} - {1'b0, retire};
      if (retire) begin
        distance[0] <= (issue && outstanding == 2'd1) ? issue_distance : step_distance(distance[1], segment_end);
        distance[1] <= issue_distance;
      end else begin
        distance[0] <= (issue && outstanding == 2'd0) ? issue_distance : step_distance(distance[0], segment_end);
        distance[1] <= issue ? issue_distance : step_distance(distance[1], segment_end);
      end
    end
  end

  // Mark segments that lost samples
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dirty <= '0;
    end else begin
      for (int i = 0; i < 16; i++) begin
        if (d_strobe && over && slot_current[i]) begin
          dirty[i] <= 1'b1;
        end else if (d_strobe && over && d_low && slot_current[(i + 1) % 16]) begin
          dirty[i] <= 1'b1;
        end else if (segment_end && slot_current[(i + 15) % 16]) begin
          dirty[i] <= 1'b0;
        end
      end
    end
  end

  // Closed dumps waiting for the tile's verdict, kept in three record slots
  assign record = {open || !first_segment ? dump_first : next_segment, next_segment, length, passes, offset};
  assign close = issue && dump_end;
  assign verdict = (ready_q || lost_q) && closed_count != 2'd0;

  always_comb begin
    slot_used = 3'd0;
    if (done_valid) begin
      slot_used[done_slot] = 1'b1;
    end
    if (closed_count != 2'd0) begin
      slot_used[closed_slot[0]] = 1'b1;
    end
    if (closed_count == 2'd2) begin
      slot_used[closed_slot[1]] = 1'b1;
    end
    if (!slot_used[0]) begin
      free_slot = 2'd0;
    end else if (!slot_used[1]) begin
      free_slot = 2'd1;
    end else begin
      free_slot = 2'd2;
    end
  end

  for (genvar i = 0; i < 3; i++) begin : g_record
    corr_clock_gate u_record_gate (
      .clk         (clk),
      .enable      (close && free_slot == 2'(i)),
      .test_enable (scan_en),
      .gated_clk   (record_clk[i])
    );

    logic [57:0] stored;

    always_ff @(posedge record_clk[i]) begin
      stored <= record;
    end

    assign record_slot[i] = stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      closed_count <= 2'd0;
      closed_slot <= '0;
    end else begin
      closed_count <= closed_count + {1'b0, close} - {1'b0, verdict};
      if (verdict) begin
        closed_slot[0] <= (close && closed_count == 2'd1) ? free_slot : closed_slot[1];
        closed_slot[1] <= free_slot;
      end else if (close) begin
        if (closed_count == 2'd0) begin
          closed_slot[0] <= free_slot;
        end else begin
          closed_slot[1] <= free_slot;
        end
      end
    end
  end

  // Publish a completed dump
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_valid <= 1'b0;
      done_slot <= 2'd0;
      dump_new <= 1'b0;
    end else begin
      if (verdict && ready_q) begin
        done_valid <= 1'b1;
        done_slot <= closed_slot[0];
      end
      dump_new <= verdict && ready_q;
    end
  end

  assign done_info = record_slot[done_slot];

  // Count dropped segments and lost dumps
  assign lost_increment = {1'b0, lost_q} + {1'b0, abort && started};
  assign drop_sum = (clear_event ? 17'd0 : {1'b0, drop_count}) + {16'd0, drop};
  assign lost_sum = (clear_event ? 17'd0 : {1'b0, lost_count}) + {15'd0, lost_increment};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_count <= 16'd0;
      lost_count <= 16'd0;
    end else begin
      drop_count <= drop_sum[16] ? 16'hffff : drop_sum[15:0];
      lost_count <= lost_sum[16] ? 16'hffff : lost_sum[15:0];
    end
  end

  assign busy = state == TILE_RUN;

endmodule

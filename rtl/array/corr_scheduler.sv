// Pass scheduler

module corr_scheduler
  import corr_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   d_strobe,
  input  logic                   d_last,
  input  logic                   d_low,
  input  logic                   d_high,
  input  logic                   d_complete,
  input  logic                   d_align,
  input  logic                   d_align_mid,
  input  logic                   d_clear,
  input  logic                   core_ready,

  input  logic                   copy_arrived,
  input  logic [TILES-1:0]       set_enable,
  input  logic [TILES-1:0][1:0]  set_passes,
  input  logic [TILES-1:0]       set_phase_load,
  input  logic [TILES-1:0][10:0] set_offset,
  input  logic [TILES-1:0][12:0] set_length,
  input  logic [TILES-1:0][31:0] set_phase,
  input  logic [LANES-1:0][3:0]  set_route,
  input  logic [LANES-1:0][3:0]  route,

  input  logic [TILES-1:0]       cmd_done,
  input  logic [TILES-1:0]       dump_ready,
  input  logic [TILES-1:0]       dump_lost,
  input  logic [TILES-1:0][7:0]  gap_max,

  output logic [TILES-1:0]       cmd_valid,
  output logic [TILES-1:0][2:0]  cmd_pass,
  output logic [TILES-1:0][2:0]  cmd_slot,
  output logic [TILES-1:0][10:0] cmd_offset,
  output logic [TILES-1:0]       cmd_first,
  output logic [TILES-1:0]       cmd_last,
  output logic [TILES-1:0][31:0] rot_phase,

  output logic [TILES-1:0]       switch_route,
  output logic [TILES-1:0][7:0]  next_route,
  output logic [TILES-1:0]       write_next,
  output logic [TILES-1:0]       rot_load_next,

  output logic [TILES-1:0][57:0] done_info,
  output logic [TILES-1:0]       dump_new,

  output logic [15:0]            segment,
  output logic [TILES-1:0]       busy,
  output logic [TILES-1:0][15:0] drop_count,
  output logic [TILES-1:0][15:0] lost_count,
  output logic [TILES-1:0][7:0]  gap_max_q
);

  localparam logic [5:0] COMPLETE_DELAY = 6'd32;

  logic        segment_end;
  logic [15:0] segment_next;
  logic [15:0] slot_current;
  logic        at_boundary;
  logic        complete_lag;
  logic [5:0]  complete_timer;
  logic        completed;
  logic        align_hold;

  assign segment_end = d_strobe && d_last;

  // Count segments of the common sample count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      segment <= 16'd0;
      segment_next <= 16'd1;
      slot_current <= 16'd1;
    end else if (segment_end) begin
      segment <= segment_next;
      segment_next <= segment_next + 16'd1;
      slot_current <= {slot_current[14:0], slot_current[15]};
    end
  end

  // Note a count that sits on a segment boundary, as at reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      at_boundary <= 1'b1;
    end else if (d_strobe) begin
      at_boundary <= d_last;
    end
  end

  // Complete a segment 32 cycles after its last sample
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      complete_timer <= 6'd0;
    end else if (d_strobe && d_complete) begin
      complete_timer <= COMPLETE_DELAY;
    end else if (complete_timer != 6'd0) begin
      complete_timer <= complete_timer - 6'd1;
    end
  end

  assign completed = complete_lag && complete_timer == 6'd1;

  // The newest complete segment lags the count by one or two segments
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      complete_lag <= 1'b0;
    end else if (segment_end) begin
      complete_lag <= 1'b1;
    end else if (completed) begin
      complete_lag <= 1'b0;
    end
  end

  // Start dumps after an alignment point within a segment at the next segment
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      align_hold <= 1'b0;
    end else if (d_align) begin
      align_hold <= d_align_mid;
    end else if (segment_end) begin
      align_hold <= 1'b0;
    end
  end

  // Per-tile state machines
  for (genvar t = 0; t < TILES; t++) begin : g_tile
    corr_tile_scheduler u_tile_scheduler (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .d_strobe       (d_strobe),
      .d_low          (d_low),
      .d_high         (d_high),
      .segment_end    (segment_end),
      .at_boundary    (at_boundary),
      .completed      (completed),
      .complete_lag   (complete_lag),
      .align_event    (d_align),
      .align_hold     (align_hold),
      .clear_event    (d_clear),
      .segment        (segment),
      .segment_next   (segment_next),
      .slot_current   (slot_current),
      .core_ready     (core_ready),
      .copy_arrived   (copy_arrived),
      .set_enable     (set_enable[t]),
      .set_passes     (set_passes[t]),
      .set_phase_load (set_phase_load[t]),
      .set_offset     (set_offset[t]),
      .set_length     (set_length[t]),
      .set_phase      (set_phase[t]),
      .set_route      ({set_route[2*t+1], set_route[2*t]}),
      .route_now      ({route[2*t+1], route[2*t]}),
      .cmd_done       (cmd_done[t]),
      .dump_ready     (dump_ready[t]),
      .dump_lost      (dump_lost[t]),
      .gap_max        (gap_max[t]),
      .cmd_valid      (cmd_valid[t]),
      .cmd_pass       (cmd_pass[t]),
      .cmd_slot       (cmd_slot[t]),
      .cmd_offset     (cmd_offset[t]),
      .cmd_first      (cmd_first[t]),
      .cmd_last       (cmd_last[t]),
      .rot_phase      (rot_phase[t]),
      .switch_route   (switch_route[t]),
      .next_route     (next_route[t]),
      .write_next     (write_next[t]),
      .rot_load_next  (rot_load_next[t]),
      .done_info      (done_info[t]),
      .dump_new       (dump_new[t]),
      .busy           (busy[t]),
      .drop_count     (drop_count[t]),
      .lost_count     (lost_count[t]),
      .gap_max_q      (gap_max_q[t])
    );
  end

endmodule

// Scheduler miter

module miter (
  input logic        clk,
  input logic        rst_n,
  input logic        scan_en,
  input logic        d_strobe,
  input logic        d_low,
  input logic        d_high,
  input logic        segment_end,
  input logic        at_boundary,
  input logic        completed,
  input logic        complete_lag,
  input logic        align_event,
  input logic        align_hold,
  input logic        clear_event,
  input logic [15:0] segment,
  input logic [15:0] segment_next,
  input logic [15:0] slot_current,
  input logic        core_ready,
  input logic        copy_arrived,
  input logic        set_enable,
  input logic [1:0]  set_passes,
  input logic        set_phase_load,
  input logic [10:0] set_offset,
  input logic [12:0] set_length,
  input logic [31:0] set_phase,
  input logic [7:0]  set_route,
  input logic [7:0]  route_now,
  input logic        cmd_done,
  input logic        dump_ready,
  input logic        dump_lost,
  input logic [7:0]  gap_max
);

  typedef struct packed {
    logic        cmd_valid;
    logic [2:0]  cmd_pass;
    logic [2:0]  cmd_slot;
    logic [10:0] cmd_offset;
    logic        cmd_first;
    logic        cmd_last;
    logic [31:0] rot_phase;
    logic        switch_route;
    logic [7:0]  next_route;
    logic        write_next;
    logic        rot_load_next;
    logic [57:0] done_info;
    logic        dump_new;
    logic        busy;
    logic [15:0] drop_count;
    logic [15:0] lost_count;
    logic [7:0]  gap_max_q;
  } outputs_t;

  outputs_t a, b;

  // Original and mutant on the same inputs
  corr_tile_scheduler u_a (
    .*,
    .cmd_valid     (a.cmd_valid),
    .cmd_pass      (a.cmd_pass),
    .cmd_slot      (a.cmd_slot),
    .cmd_offset    (a.cmd_offset),
    .cmd_first     (a.cmd_first),
    .cmd_last      (a.cmd_last),
    .rot_phase     (a.rot_phase),
    .switch_route  (a.switch_route),
    .next_route    (a.next_route),
    .write_next    (a.write_next),
    .rot_load_next (a.rot_load_next),
    .done_info     (a.done_info),
    .dump_new      (a.dump_new),
    .busy          (a.busy),
    .drop_count    (a.drop_count),
    .lost_count    (a.lost_count),
    .gap_max_q     (a.gap_max_q)
  );

  corr_tile_scheduler_m u_b (
    .*,
    .cmd_valid     (b.cmd_valid),
    .cmd_pass      (b.cmd_pass),
    .cmd_slot      (b.cmd_slot),
    .cmd_offset    (b.cmd_offset),
    .cmd_first     (b.cmd_first),
    .cmd_last      (b.cmd_last),
    .rot_phase     (b.rot_phase),
    .switch_route  (b.switch_route),
    .next_route    (b.next_route),
    .write_next    (b.write_next),
    .rot_load_next (b.rot_load_next),
    .done_info     (b.done_info),
    .dump_new      (b.dump_new),
    .busy          (b.busy),
    .drop_count    (b.drop_count),
    .lost_count    (b.lost_count),
    .gap_max_q     (b.gap_max_q)
  );

  // Reset in the first cycle, scan off
  logic started;

  miter_start u_start (.*);

  // Compare every output after the first cycle
  always @* begin
    if (started) begin
      assert (a.cmd_valid == b.cmd_valid);
      assert (a.cmd_pass == b.cmd_pass);
      assert (a.cmd_slot == b.cmd_slot);
      assert (a.cmd_offset == b.cmd_offset);
      assert (a.cmd_first == b.cmd_first);
      assert (a.cmd_last == b.cmd_last);
      assert (a.rot_phase == b.rot_phase);
      assert (a.switch_route == b.switch_route);
      assert (a.next_route == b.next_route);
      assert (a.write_next == b.write_next);
      assert (a.rot_load_next == b.rot_load_next);
      assert (a.done_info == b.done_info);
      assert (a.dump_new == b.dump_new);
      assert (a.busy == b.busy);
      assert (a.drop_count == b.drop_count);
      assert (a.lost_count == b.lost_count);
      assert (a.gap_max_q == b.gap_max_q);
    end
  end

endmodule

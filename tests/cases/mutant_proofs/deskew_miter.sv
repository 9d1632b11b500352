// Deskew miter

module miter
  import corr_pkg::*;
(
  input logic                  clk,
  input logic                  rst_n,
  input logic                  scan_en,
  input logic [4*LANES-1:0]    lane_sample,
  input logic [LANES-1:0]      lane_valid,
  input logic [LANES-1:0]      lane_blank,
  input logic                  copy_arrived,
  input logic                  copy_align,
  input logic                  copy_clear,
  input logic [LANES-1:0]      lane_enable,
  input logic [3:0]            deskew_window,
  input logic [LANES-1:0][7:0] skip
);

  localparam logic [1:0] LANE_OFF = 2'd0;
  localparam logic [1:0] LANE_ALIGN = 2'd1;
  localparam logic [1:0] LANE_LOCK = 2'd2;

  typedef struct packed {
    logic                  d_strobe;
    logic [LANES-1:0][3:0] d_sample;
    logic                  d_first;
    logic                  d_last;
    logic                  d_low;
    logic                  d_high;
    logic                  d_complete;
    logic                  d_align;
    logic                  d_align_mid;
    logic                  d_clear;
    logic [LANES-1:0]      lane_lock;
    logic [LANES-1:0]      lane_fault;
    logic [15:0]           clip_count;
    logic                  aligning_status;
  } outputs_t;

  outputs_t a, b;

  // Original and mutant on the same inputs
  corr_lane_deskew u_a (
    .*,
    .d_strobe        (a.d_strobe),
    .d_sample        (a.d_sample),
    .d_first         (a.d_first),
    .d_last          (a.d_last),
    .d_low           (a.d_low),
    .d_high          (a.d_high),
    .d_complete      (a.d_complete),
    .d_align         (a.d_align),
    .d_align_mid     (a.d_align_mid),
    .d_clear         (a.d_clear),
    .lane_lock       (a.lane_lock),
    .lane_fault      (a.lane_fault),
    .clip_count      (a.clip_count),
    .aligning_status (a.aligning_status)
  );

  corr_lane_deskew_m u_b (
    .*,
    .d_strobe        (b.d_strobe),
    .d_sample        (b.d_sample),
    .d_first         (b.d_first),
    .d_last          (b.d_last),
    .d_low           (b.d_low),
    .d_high          (b.d_high),
    .d_complete      (b.d_complete),
    .d_align         (b.d_align),
    .d_align_mid     (b.d_align_mid),
    .d_clear         (b.d_clear),
    .lane_lock       (b.lane_lock),
    .lane_fault      (b.lane_fault),
    .clip_count      (b.clip_count),
    .aligning_status (b.aligning_status)
  );

  // Reset in the first cycle, scan off
  logic started;

  miter_start u_start (.*);

  // Compare every output after the first cycle
  always @* begin
    if (started) begin
      assert (a.d_strobe == b.d_strobe);
      assert (a.d_sample == b.d_sample);
      assert (a.d_first == b.d_first);
      assert (a.d_last == b.d_last);
      assert (a.d_low == b.d_low);
      assert (a.d_high == b.d_high);
      assert (a.d_complete == b.d_complete);
      assert (a.d_align == b.d_align);
      assert (a.d_align_mid == b.d_align_mid);
      assert (a.d_clear == b.d_clear);
      assert (a.lane_lock == b.lane_lock);
      assert (a.lane_fault == b.lane_fault);
      assert (a.clip_count == b.clip_count);
      assert (a.aligning_status == b.aligning_status);
    end
  end

  // Make the comparison inductive
  // The two copies hold the same state, and an off lane holds nothing. The mutant's extra pop needs a sample
  // in lane 0 while it is off. These are proved together with the outputs.
  always @* begin
    assert (u_a.in_valid == u_b.in_valid);
    assert (u_a.in_sample == u_b.in_sample);
    assert (u_a.in_blank == u_b.in_blank);
    assert (u_a.align_pending == u_b.align_pending);
    assert (u_a.clear_pending == u_b.clear_pending);
    assert (u_a.aligning == u_b.aligning);
    assert (u_a.window == u_b.window);
    assert (u_a.wait_count == u_b.wait_count);
    assert (u_a.phase == u_b.phase);
    assert (u_a.at_boundary == u_b.at_boundary);
    assert (u_a.d_strobe == u_b.d_strobe);
    assert (u_a.d_align == u_b.d_align);
    assert (u_a.d_align_mid == u_b.d_align_mid);
    assert (u_a.d_clear == u_b.d_clear);
    assert (u_a.d_sample == u_b.d_sample);
    assert (u_a.d_first == u_b.d_first);
    assert (u_a.d_last == u_b.d_last);
    assert (u_a.d_low == u_b.d_low);
    assert (u_a.d_high == u_b.d_high);
    assert (u_a.d_complete == u_b.d_complete);
    assert (u_a.clip_part == u_b.clip_part);
    assert (u_a.clip_total == u_b.clip_total);
    assert (u_a.clip_count == u_b.clip_count);
    assert (u_a.u_delivery_gate.u_icg.enable_latched == u_b.u_delivery_gate.u_icg.enable_latched);
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    always @* begin
      assert (u_a.g_lane[l].u_fifo.state == u_b.g_lane[l].u_fifo.state);
      assert (u_a.g_lane[l].u_fifo.skip_count == u_b.g_lane[l].u_fifo.skip_count);
      assert (u_a.g_lane[l].u_fifo.write_pointer == u_b.g_lane[l].u_fifo.write_pointer);
      assert (u_a.g_lane[l].u_fifo.fault == u_b.g_lane[l].u_fifo.fault);
      assert (u_a.g_lane[l].u_fifo.entries == u_b.g_lane[l].u_fifo.entries);
      assert (u_a.g_lane[l].u_fifo.count == u_b.g_lane[l].u_fifo.count);
      assert (u_a.g_lane[l].u_fifo.read_pointer == u_b.g_lane[l].u_fifo.read_pointer);
      assert (u_a.g_lane[l].u_fifo.state != 2'd3);
      assert (u_a.g_lane[l].u_fifo.state != LANE_OFF || u_a.g_lane[l].u_fifo.count == 5'd0);
      assert (u_a.g_lane[l].u_fifo.state != LANE_ALIGN || u_a.aligning);
      assert (u_a.g_lane[l].u_fifo.state != LANE_LOCK || !u_a.aligning);
    end

    for (genvar i = 0; i < 16; i++) begin : g_entry
      always @* begin
        assert (u_a.g_lane[l].u_fifo.g_entry[i].u_entry_gate.u_icg.enable_latched
                == u_b.g_lane[l].u_fifo.g_entry[i].u_entry_gate.u_icg.enable_latched);
      end
    end
  end

endmodule

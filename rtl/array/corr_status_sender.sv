// Status snapshot towards the register file

module corr_status_sender
  import corr_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   sync_rst_n,
  input  logic                   fabric_up,
  input  logic                   scan_en,

  input  logic [LANES-1:0]       lane_lock,
  input  logic [LANES-1:0]       lane_fault,
  input  logic [15:0]            clip_count,
  input  logic [15:0]            segment,
  input  logic                   empty_request,
  input  logic                   aligning,
  input  logic [TILES-1:0][7:0]  gap_max,
  input  logic [TILES-1:0]       pending,
  input  logic [TILES-1:0]       busy,
  input  logic [TILES-1:0][15:0] drop_count,
  input  logic [TILES-1:0][15:0] lost_count,

  output logic                   snap_req,
  input  logic                   snap_ack,
  output logic [LANES-1:0]       snap_lane_lock,
  output logic [LANES-1:0]       snap_lane_fault,
  output logic [15:0]            snap_clip_count,
  output logic [15:0]            snap_segment,
  output logic                   snap_empty_request,
  output logic                   snap_aligning,
  output logic [TILES-1:0][7:0]  snap_gap_max,
  output logic [TILES-1:0]       snap_pending,
  output logic [TILES-1:0]       snap_busy,
  output logic [TILES-1:0][15:0] snap_drop_count,
  output logic [TILES-1:0][15:0] snap_lost_count
);

  logic snap_ack_seen;
  logic capture;
  logic snap_clk;

  corr_sync u_snap_ack_sync (
    .clk   (clk),
    .rst_n (sync_rst_n),
    .d     (snap_ack),
    .q     (snap_ack_seen)
  );

  // Take a new snapshot once the last one is acknowledged
  assign capture = !snap_req && !snap_ack_seen && fabric_up;

  always_ff @(posedge clk) begin
    if (!rst_n || !fabric_up) begin
      snap_req <= 1'b0;
    end else if (capture) begin
      snap_req <= 1'b1;
    end else if (snap_ack_seen) begin
      snap_req <= 1'b0;
    end
  end

  corr_clock_gate u_snap_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (snap_clk)
  );

  always_ff @(posedge snap_clk) begin
    snap_lane_lock <= lane_lock;
    snap_lane_fault <= lane_fault;
    snap_clip_count <= clip_count;
    snap_segment <= segment;
    snap_empty_request <= empty_request;
    snap_aligning <= aligning;
    snap_gap_max <= gap_max;
    snap_pending <= pending;
    snap_busy <= busy;
    snap_drop_count <= drop_count;
    snap_lost_count <= lost_count;
  end

endmodule

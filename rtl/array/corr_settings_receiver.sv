// Core copy of the settings

module corr_settings_receiver
  import corr_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   sync_rst_n,
  input  logic                   fabric_up,
  input  logic                   scan_en,

  input  logic                   copy_req,
  output logic                   copy_ack,
  input  logic                   staged_align,
  input  logic                   staged_clear,
  input  logic [LANES-1:0]       staged_lane_enable,
  input  logic [3:0]             staged_deskew_window,
  input  logic [LANES-1:0][3:0]  staged_route,
  input  logic [LANES-1:0][7:0]  staged_skip,
  input  logic [TILES-1:0]       staged_enable,
  input  logic [TILES-1:0][1:0]  staged_passes,
  input  logic [TILES-1:0]       staged_phase_load,
  input  logic [TILES-1:0][10:0] staged_offset,
  input  logic [TILES-1:0][12:0] staged_length,
  input  logic [TILES-1:0][31:0] staged_phase,
  input  logic [TILES-1:0][31:0] staged_rate,

  output logic [LANES-1:0]       lane_enable,
  output logic [3:0]             deskew_window,
  output logic [LANES-1:0][3:0]  route,
  output logic [LANES-1:0][7:0]  skip,
  output logic [TILES-1:0]       tile_enable,
  output logic [TILES-1:0][1:0]  tile_passes,
  output logic [TILES-1:0]       tile_phase_load,
  output logic [TILES-1:0][10:0] tile_offset,
  output logic [TILES-1:0][12:0] tile_length,
  output logic [TILES-1:0][31:0] tile_phase,
  output logic [TILES-1:0][31:0] tile_rate,

  output logic                   copy_arrived,
  output logic                   copy_align,
  output logic                   copy_clear,
  output logic                   core_ready,
  output logic                   fetch,

  input  logic                   reload_req,
  output logic                   reload_ack
);

  logic copy_req_seen;
  logic reload_req_seen;
  logic capture;
  logic held_clk;

  corr_sync u_copy_req_sync (
    .clk   (clk),
    .rst_n (sync_rst_n),
    .d     (copy_req),
    .q     (copy_req_seen)
  );

  corr_sync u_reload_req_sync (
    .clk   (clk),
    .rst_n (sync_rst_n),
    .d     (reload_req),
    .q     (reload_req_seen)
  );

  // Take the staged bundle once per request
  assign capture = copy_req_seen && !copy_ack && fabric_up;

  always_ff @(posedge clk) begin
    if (!rst_n || !fabric_up) begin
      copy_ack <= 1'b0;
    end else if (capture) begin
      copy_ack <= 1'b1;
    end else if (!copy_req_seen) begin
      copy_ack <= 1'b0;
    end
  end

  corr_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    lane_enable <= staged_lane_enable;
    deskew_window <= staged_deskew_window;
    route <= staged_route;
    skip <= staged_skip;
    tile_enable <= staged_enable;
    tile_passes <= staged_passes;
    tile_phase_load <= staged_phase_load;
    tile_offset <= staged_offset;
    tile_length <= staged_length;
    tile_phase <= staged_phase;
    tile_rate <= staged_rate;
  end

  // Announce the copy once it is held
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_arrived <= 1'b0;
      copy_align <= 1'b0;
      copy_clear <= 1'b0;
    end else begin
      copy_arrived <= capture;
      copy_align <= capture && staged_align;
      copy_clear <= capture && staged_clear;
    end
  end

  // Keep fetching until a full copy is held
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
      fetch <= 1'b0;
    end else begin
      core_ready <= core_ready || capture;
      fetch <= !core_ready && !capture;
    end
  end

  // Answer a reload with the held copy
  always_ff @(posedge clk) begin
    if (!rst_n || !fabric_up) begin
      reload_ack <= 1'b0;
    end else begin
      reload_ack <= reload_req_seen;
    end
  end

endmodule

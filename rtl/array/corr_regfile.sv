// AHB-Lite register file

module corr_regfile
  import corr_pkg::*;
(
  input  logic                   hclk,
  input  logic                   hresetn,
  input  logic                   test_mode,
  input  logic                   scan_en,

  input  logic                   ahb_hsel,
  input  logic [11:0]            ahb_haddr,
  input  logic [1:0]             ahb_htrans,
  input  logic                   ahb_hwrite,
  input  logic [2:0]             ahb_hsize,
  input  logic [2:0]             ahb_hburst,
  input  logic [3:0]             ahb_hprot,
  input  logic [31:0]            ahb_hwdata,
  input  logic                   ahb_hready,
  output logic                   ahb_hreadyout,
  output logic [31:0]            ahb_hrdata,
  output logic                   ahb_hresp,

  input  logic                   core_rst_n,
  input  logic                   core_ready,
  input  logic                   fabric_up,
  output logic                   fabric_alive,
  input  logic                   fetch,

  output logic                   copy_req,
  input  logic                   copy_ack,
  output logic                   staged_align,
  output logic                   staged_clear,
  output logic [LANES-1:0]       staged_lane_enable,
  output logic [3:0]             staged_deskew_window,
  output logic [LANES-1:0][3:0]  staged_route,
  output logic [LANES-1:0][7:0]  staged_skip,
  output logic [TILES-1:0]       staged_enable,
  output logic [TILES-1:0][1:0]  staged_passes,
  output logic [TILES-1:0]       staged_phase_load,
  output logic [TILES-1:0][10:0] staged_offset,
  output logic [TILES-1:0][12:0] staged_length,
  output logic [TILES-1:0][31:0] staged_phase,
  output logic [TILES-1:0][31:0] staged_rate,

  output logic                   reload_req,
  input  logic                   reload_ack,
  input  logic [LANES-1:0]       held_lane_enable,
  input  logic [3:0]             held_deskew_window,
  input  logic [LANES-1:0][3:0]  held_route,
  input  logic [LANES-1:0][7:0]  held_skip,
  input  logic [TILES-1:0]       held_enable,
  input  logic [TILES-1:0][1:0]  held_passes,
  input  logic [TILES-1:0][10:0] held_offset,
  input  logic [TILES-1:0][12:0] held_length,
  input  logic [TILES-1:0][31:0] held_phase,
  input  logic [TILES-1:0][31:0] held_rate,

  input  logic                   snap_req,
  output logic                   snap_ack,
  input  logic [LANES-1:0]       snap_lane_lock,
  input  logic [LANES-1:0]       snap_lane_fault,
  input  logic [15:0]            snap_clip_count,
  input  logic [15:0]            snap_segment,
  input  logic                   snap_empty_request,
  input  logic                   snap_aligning,
  input  logic [TILES-1:0][7:0]  snap_gap_max,
  input  logic [TILES-1:0]       snap_pending,
  input  logic [TILES-1:0]       snap_busy,
  input  logic [TILES-1:0][15:0] snap_drop_count,
  input  logic [TILES-1:0][15:0] snap_lost_count
);

  localparam logic [1:0] RELOAD_START = 2'd0;
  localparam logic [1:0] RELOAD_WAIT = 2'd1;
  localparam logic [1:0] RELOAD_DONE = 2'd2;

  localparam logic [31:0] ID_VALUE = {8'd0, 8'(TILES), 8'(LANES), 8'(LAGS)};

  logic core_up;
  logic core_ready_seen;
  logic fabric_up_seen;
  logic copy_ack_seen;
  logic fetch_seen;
  logic reload_ack_seen;
  logic snap_req_seen;

  logic       data_phase;
  logic       data_write;
  logic       data_word;
  logic [9:0] data_address;

  logic       clear_wait;
  logic       file_clear;
  logic       session_up;

  logic [1:0] reload_state;
  logic       reloading;
  logic       reload_load;
  logic       reload_settle;

  logic [7:0] crossbar_last;

  logic [LANES-1:0]       lane_lock;
  logic [LANES-1:0]       lane_fault;
  logic [15:0]            clip_count;
  logic [15:0]            segment;
  logic                   empty_request;
  logic                   aligning;
  logic [TILES-1:0][7:0]  gap_max;
  logic [TILES-1:0]       pending;
  logic [TILES-1:0]       busy;
  logic [TILES-1:0][15:0] drop_count;
  logic [TILES-1:0][15:0] lost_count;
  logic                   status_valid;
  logic [31:0]            status_read;

  logic                   read_load;
  logic [9:0]             read_address;
  logic                   read_array_space;
  logic                   read_tile_space;
  logic [5:0]             read_array_register;
  logic [2:0]             read_tile_index;
  logic [2:0]             read_tile_register;
  logic                   crossbar_write;
  logic [LANES-1:0][3:0]  route_written;
  logic [LANES-1:0][3:0]  route_read;
  logic [31:0]            register_read;
  logic [31:0]            write_mask;
  logic                   write_forward;
  logic [31:0]            read_data;

  logic       array_space;
  logic       tile_space;
  logic [5:0] array_register;
  logic [2:0] tile_index;
  logic [2:0] tile_register;
  logic       setting_target;
  logic       commit_target;
  logic       copy_busy;
  logic       write_wait;
  logic       write_done;
  logic       commit_copy;
  logic       fetch_start;
  logic       copy_start;
  logic       copy_done;
  logic       snap_capture;
  logic       load_any;
  logic [31:0] write_data;

  logic                   lane_enable_clk;
  logic [3:0]             skip_clk;
  logic [TILES-1:0]       config_clk;
  logic [TILES-1:0]       length_clk;
  logic [TILES-1:0]       phase_clk;
  logic [TILES-1:0]       rate_clk;
  logic                   status_clk;

  // Crossings from the core
  corr_reset_sync u_core_up_sync (
    .clk        (hclk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_up)
  );

  corr_sync u_core_ready_sync (
    .clk   (hclk),
    .rst_n (core_rst_n),
    .d     (core_ready),
    .q     (core_ready_seen)
  );

  corr_sync u_fabric_up_seen_sync (
    .clk   (hclk),
    .rst_n (core_rst_n),
    .d     (fabric_up),
    .q     (fabric_up_seen)
  );

  corr_sync u_copy_ack_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (copy_ack),
    .q     (copy_ack_seen)
  );

  corr_sync u_fetch_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (fetch),
    .q     (fetch_seen)
  );

  corr_sync u_reload_ack_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (reload_ack),
    .q     (reload_ack_seen)
  );

  corr_sync u_snap_req_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (snap_req),
    .q     (snap_req_seen)
  );

  // Address phase
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      data_phase <= 1'b0;
    end else if (ahb_hready) begin
      data_phase <= ahb_hsel && ahb_htrans[1];
    end
  end

  always_ff @(posedge hclk) begin
    if (ahb_hready) begin
      data_write <= ahb_hwrite;
      data_word <= ahb_hsize == 3'd2;
      data_address <= ahb_haddr[11:2];
    end
  end

  // Decode the data phase
  assign array_space = data_address[9:6] == 4'd0;
  assign tile_space = data_address[9:6] == 4'd1;
  assign array_register = data_address[5:0];
  assign tile_index = data_address[5:3];
  assign tile_register = data_address[2:0];

  assign setting_target = (array_space && (array_register == 6'd2
                                           || array_register == 6'd3
                                           || array_register == 6'd4
                                           || array_register[5:2] == 4'd2))
                          || (tile_space && !tile_register[2]);
  assign commit_target = array_space && array_register == 6'd1;

  // Wait states
  assign copy_busy = copy_req || copy_ack_seen;
  assign write_wait = data_write && ((setting_target && copy_req)
                                     || (commit_target && (copy_busy || (core_up && !session_up))));
  assign ahb_hreadyout = !(data_phase && (write_wait || reloading || reload_settle));
  assign ahb_hresp = 1'b0;
  assign write_done = data_phase && data_write && data_word && ahb_hreadyout;

  // Fabric reset towards the core
  // The core takes the settings bundle only while it sees the fabric up. A fabric reset drops fabric_alive and
  // the copy request at once, but holds the bundle until the core shows that it has seen fabric_alive low, so
  // that a copy in flight is either taken whole before the core sees the reset or not at all. The register file
  // is cleared only then, and fabric_alive rises again after the clear.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      clear_wait <= 1'b1;
    end else if (!fabric_up_seen) begin
      clear_wait <= 1'b0;
    end
  end

  assign file_clear = (!hresetn || clear_wait) && !fabric_up_seen;

  always_ff @(posedge hclk) begin
    if (!hresetn || clear_wait) begin
      fabric_alive <= 1'b0;
    end else begin
      fabric_alive <= 1'b1;
    end
  end

  // A copy starts only while the core sees the fabric up, so no request is in flight while a fabric reset can
  // clear the bundle without waiting for the core.
  assign session_up = fabric_alive && fabric_up_seen;

  // Settings copy towards the core
  assign commit_copy = write_done && commit_target && ahb_hwdata[0] && core_up && session_up;
  assign fetch_start = fetch_seen && !copy_busy && !reloading && core_up && session_up && !commit_copy;
  assign copy_start = commit_copy || fetch_start;
  assign copy_done = copy_req && copy_ack_seen;

  always_ff @(posedge hclk) begin
    if (!hresetn || !core_up) begin
      copy_req <= 1'b0;
    end else if (copy_start) begin
      copy_req <= 1'b1;
    end else if (copy_ack_seen) begin
      copy_req <= 1'b0;
    end
  end

  always_ff @(posedge hclk) begin
    if (file_clear) begin
      staged_align <= 1'b0;
      staged_clear <= 1'b0;
    end else if (copy_start) begin
      staged_align <= commit_copy && ahb_hwdata[1];
      staged_clear <= commit_copy && ahb_hwdata[2];
    end
  end

  // Reload from the core after a fabric reset
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      reload_state <= RELOAD_START;
      reload_req <= 1'b0;
    end else begin
      case (reload_state)
        RELOAD_START: begin
          if (clear_wait) begin
            reload_state <= RELOAD_START;
          end else if (core_up && core_ready_seen) begin
            reload_state <= RELOAD_WAIT;
            reload_req <= 1'b1;
          end else begin
            reload_state <= RELOAD_DONE;
          end
        end
        RELOAD_WAIT: begin
          if (!core_up || reload_ack_seen) begin
            reload_state <= RELOAD_DONE;
            reload_req <= 1'b0;
          end
        end
        default: begin
          reload_req <= 1'b0;
        end
      endcase
    end
  end

  assign reloading = reload_state != RELOAD_DONE;
  assign reload_load = reload_state == RELOAD_WAIT && core_up && reload_ack_seen;

  // Hold a transfer for one more cycle after the reload
  // The read data register samples the registers a cycle ahead of the data phase, so a read that waits
  // for the reload must see the reloaded values before it completes.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      reload_settle <= 1'b0;
    end else begin
      reload_settle <= reload_load;
    end
  end

  // Array settings
  // The gated registers take their reset value of zero through the write path, whose data is forced low during the clear.
  assign load_any = file_clear || reload_load;
  assign write_data = ahb_hwdata & {32{!file_clear}};

  corr_clock_gate u_lane_enable_gate (
    .clk         (hclk),
    .enable      (load_any || (write_done && array_space && array_register == 6'd2)),
    .test_enable (scan_en),
    .gated_clk   (lane_enable_clk)
  );

  always_ff @(posedge lane_enable_clk) begin
    if (reload_load) begin
      staged_lane_enable <= held_lane_enable;
    end else begin
      staged_lane_enable <= write_data[LANES-1:0];
    end
  end

  for (genvar r = 0; r < 4; r++) begin : g_skip
    corr_clock_gate u_skip_gate (
      .clk         (hclk),
      .enable      (load_any || (write_done && array_space && array_register == 6'(8 + r))),
      .test_enable (scan_en),
      .gated_clk   (skip_clk[r])
    );

    logic [31:0] skip_word;

    always_ff @(posedge skip_clk[r]) begin
      if (reload_load) begin
        skip_word <= held_skip[4*r +: 4];
      end else begin
        skip_word <= write_data;
      end
    end

    assign staged_skip[4*r +: 4] = skip_word;
  end

  always_ff @(posedge hclk) begin
    if (file_clear) begin
      staged_deskew_window <= 4'd4;
      staged_route <= '0;
    end else if (reload_load) begin
      staged_deskew_window <= held_deskew_window;
      staged_route <= held_route;
    end else if (write_done && array_space && array_register == 6'd3) begin
      staged_deskew_window <= ahb_hwdata[3:0];
    end else if (write_done && array_space && array_register == 6'd4) begin
      if (ahb_hwdata[15]) begin
        staged_route <= '0;
      end else begin
        staged_route[ahb_hwdata[3:0]] <= ahb_hwdata[7:4];
      end
    end
  end

  // The last CROSSBAR write is read back only, so it does not cross and clears with the fabric reset
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      crossbar_last <= 8'd0;
    end else if (write_done && array_space && array_register == 6'd4) begin
      crossbar_last <= ahb_hwdata[7:0];
    end
  end

  // Tile settings
  for (genvar t = 0; t < TILES; t++) begin : g_tile
    logic        selected;
    logic        enable;
    logic [1:0]  passes;
    logic [10:0] offset;
    logic [12:0] length;
    logic [31:0] phase;
    logic [31:0] rate;

    assign selected = write_done && tile_space && tile_index == 3'(t);

    corr_clock_gate u_config_gate (
      .clk         (hclk),
      .enable      (load_any || (selected && tile_register == 3'd0)),
      .test_enable (scan_en),
      .gated_clk   (config_clk[t])
    );

    corr_clock_gate u_length_gate (
      .clk         (hclk),
      .enable      (load_any || (selected && tile_register == 3'd1)),
      .test_enable (scan_en),
      .gated_clk   (length_clk[t])
    );

    corr_clock_gate u_phase_gate (
      .clk         (hclk),
      .enable      (load_any || (selected && tile_register == 3'd2)),
      .test_enable (scan_en),
      .gated_clk   (phase_clk[t])
    );

    corr_clock_gate u_rate_gate (
      .clk         (hclk),
      .enable      (load_any || (selected && tile_register == 3'd3)),
      .test_enable (scan_en),
      .gated_clk   (rate_clk[t])
    );

    always_ff @(posedge config_clk[t]) begin
      if (reload_load) begin
        enable <= held_enable[t];
        passes <= held_passes[t];
        offset <= held_offset[t];
      end else begin
        enable <= write_data[0];
        passes <= write_data[2:1];
        offset <= write_data[26:16];
      end
    end

    always_ff @(posedge length_clk[t]) begin
      if (reload_load) begin
        length <= held_length[t];
      end else begin
        length <= write_data[12:0];
      end
    end

    always_ff @(posedge phase_clk[t]) begin
      if (reload_load) begin
        phase <= held_phase[t];
      end else begin
        phase <= write_data;
      end
    end

    always_ff @(posedge rate_clk[t]) begin
      if (reload_load) begin
        rate <= held_rate[t];
      end else begin
        rate <= write_data;
      end
    end

    assign staged_enable[t] = enable;
    assign staged_passes[t] = passes;
    assign staged_offset[t] = offset;
    assign staged_length[t] = length;
    assign staged_phase[t] = phase;
    assign staged_rate[t] = rate;

    // The reload leaves PHASE_LOAD clear, as a completed copy does
    always_ff @(posedge hclk) begin
      if (file_clear || copy_done) begin
        staged_phase_load[t] <= 1'b0;
      end else if (selected && tile_register == 3'd0) begin
        staged_phase_load[t] <= ahb_hwdata[3];
      end
    end
  end

  // Status snapshot from the core
  assign snap_capture = snap_req_seen && !snap_ack;

  always_ff @(posedge hclk) begin
    if (!hresetn || !core_up) begin
      snap_ack <= 1'b0;
    end else if (snap_capture) begin
      snap_ack <= 1'b1;
    end else if (!snap_req_seen) begin
      snap_ack <= 1'b0;
    end
  end

  // Show zeros until the first snapshot after a reset
  always_ff @(posedge hclk) begin
    if (!hresetn || !core_up) begin
      status_valid <= 1'b0;
    end else if (snap_capture) begin
      status_valid <= 1'b1;
    end
  end

  corr_clock_gate u_status_gate (
    .clk         (hclk),
    .enable      (snap_capture),
    .test_enable (scan_en),
    .gated_clk   (status_clk)
  );

  always_ff @(posedge status_clk) begin
    lane_lock <= snap_lane_lock;
    lane_fault <= snap_lane_fault;
    clip_count <= snap_clip_count;
    segment <= snap_segment;
    empty_request <= snap_empty_request;
    aligning <= snap_aligning;
    gap_max <= snap_gap_max;
    pending <= snap_pending;
    busy <= snap_busy;
    drop_count <= snap_drop_count;
    lost_count <= snap_lost_count;
  end

  // Select the read address
  // A waiting data phase selects its own address again, so that the register follows the reload.
  assign read_load = ahb_hready ? (ahb_hsel && ahb_htrans[1] && !ahb_hwrite) : (data_phase && !data_write);
  assign read_address = ahb_hready ? ahb_haddr[11:2] : data_address;

  assign read_array_space = read_address[9:6] == 4'd0;
  assign read_tile_space = read_address[9:6] == 4'd1;
  assign read_array_register = read_address[5:0];
  assign read_tile_index = read_address[5:3];
  assign read_tile_register = read_address[2:0];

  // Forward a crossbar write to the route registers
  assign crossbar_write = write_done && array_space && array_register == 6'd4;

  always_comb begin
    for (int o = 0; o < LANES; o++) begin
      if (ahb_hwdata[15]) begin
        route_written[o] = 4'd0;
      end else if (ahb_hwdata[3:0] == 4'(o)) begin
        route_written[o] = ahb_hwdata[7:4];
      end else begin
        route_written[o] = staged_route[o];
      end
    end
  end

  assign route_read = crossbar_write ? route_written : staged_route;

  // Read the registers
  always_comb begin
    status_read = 32'd0;
    if (read_array_space) begin
      case (read_array_register)
        6'd16: status_read = {16'd0, lane_lock};
        6'd17: status_read = {16'd0, lane_fault};
        6'd18: status_read = {16'd0, clip_count};
        6'd19: status_read = {16'd0, segment};
        6'd20: status_read = {30'd0, aligning, empty_request};
        default: status_read = 32'd0;
      endcase
    end else if (read_tile_space) begin
      case (read_tile_register)
        3'd4: status_read = {22'd0, busy[read_tile_index], pending[read_tile_index], gap_max[read_tile_index]};
        3'd5: status_read = {16'd0, drop_count[read_tile_index]};
        3'd6: status_read = {16'd0, lost_count[read_tile_index]};
        default: status_read = 32'd0;
      endcase
    end
  end

  // A copy started by the write in the current data phase already reads as BUSY
  always_comb begin
    register_read = status_read & {32{status_valid}};
    if (read_array_space) begin
      case (read_array_register)
        6'd0: register_read = ID_VALUE;
        6'd1: register_read = {29'd0, core_ready_seen, !core_up, copy_busy || copy_start};
        6'd2: register_read = {16'd0, staged_lane_enable};
        6'd3: register_read = {28'd0, staged_deskew_window};
        6'd4: register_read = {24'd0, crossbar_last};
        6'd5: register_read = route_read[7:0];
        6'd6: register_read = route_read[15:8];
        6'd8, 6'd9, 6'd10, 6'd11: register_read = staged_skip[4*read_array_register[1:0] +: 4];
        default: begin
        end
      endcase
    end else if (read_tile_space) begin
      case (read_tile_register)
        3'd0: register_read = {5'd0, staged_offset[read_tile_index], 12'd0, staged_phase_load[read_tile_index],
                               staged_passes[read_tile_index], staged_enable[read_tile_index]};
        3'd1: register_read = {19'd0, staged_length[read_tile_index]};
        3'd2: register_read = staged_phase[read_tile_index];
        3'd3: register_read = staged_rate[read_tile_index];
        default: begin
        end
      endcase
    end
  end

  // Forward a setting written in the current data phase to a read of the same register
  always_comb begin
    write_mask = 32'd0;
    if (array_space) begin
      case (array_register)
        6'd2: write_mask = 32'h0000_ffff;
        6'd3: write_mask = 32'h0000_000f;
        6'd4: write_mask = 32'h0000_00ff;
        6'd8, 6'd9, 6'd10, 6'd11: write_mask = 32'hffff_ffff;
        default: write_mask = 32'd0;
      endcase
    end else if (tile_space) begin
      case (tile_register)
        3'd0: write_mask = 32'h07ff_000f;
        3'd1: write_mask = 32'h0000_1fff;
        3'd2, 3'd3: write_mask = 32'hffff_ffff;
        default: write_mask = 32'd0;
      endcase
    end
  end

  assign write_forward = write_done && setting_target && read_address == data_address;

  // Register the read data for the data phase
  always_ff @(posedge hclk) begin
    if (read_load) begin
      read_data <= write_forward ? (ahb_hwdata & write_mask) : register_read;
    end
  end

  assign ahb_hrdata = read_data;

endmodule

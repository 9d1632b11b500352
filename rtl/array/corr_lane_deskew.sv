// Lane deskew

module corr_lane_deskew
  import corr_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic [4*LANES-1:0]    lane_sample,
  input  logic [LANES-1:0]      lane_valid,
  input  logic [LANES-1:0]      lane_blank,

  input  logic                  copy_arrived,
  input  logic                  copy_align,
  input  logic                  copy_clear,
  input  logic [LANES-1:0]      lane_enable,
  input  logic [3:0]            deskew_window,
  input  logic [LANES-1:0][7:0] skip,

  output logic                  d_strobe,
  output logic [LANES-1:0][3:0] d_sample,
  output logic                  d_first,
  output logic                  d_last,
  output logic                  d_low,
  output logic                  d_high,
  output logic                  d_complete,
  output logic                  d_align,
  output logic                  d_align_mid,
  output logic                  d_clear,

  output logic [LANES-1:0]      lane_lock,
  output logic [LANES-1:0]      lane_fault,
  output logic [15:0]           clip_count,
  output logic                  aligning_status
);

  localparam logic [11:0] PHASE_LAST = 12'(SEGMENT_STEP - 1);
  localparam logic [11:0] PHASE_COMPLETE = 12'(SEGMENT_LENGTH - SEGMENT_STEP - 1);

  logic [LANES-1:0]      in_valid;
  logic [LANES-1:0][3:0] in_sample;
  logic [LANES-1:0]      in_blank;
  logic [LANES-1:0][3:0] in_code;
  logic [LANES-1:0]      clip;

  logic [LANES-1:0][3:0] head;
  logic [LANES-1:0]      locked;
  logic [LANES-1:0]      holding;
  logic [LANES-1:0]      ready;
  logic [LANES-1:0]      full;

  logic       align_pending;
  logic       clear_pending;
  logic       aligning;
  logic [3:0] window;
  logic [3:0] wait_count;
  logic [11:0] phase;
  logic       at_boundary;

  logic any_locked;
  logic all_ready;
  logic any_waiting;
  logic any_full;
  logic exec_ok;
  logic align_exec;
  logic clear_exec;
  logic lock_all;
  logic strobe;
  logic stall;
  logic window_drop;

  logic [3:0][2:0] clip_part;
  logic [4:0]      clip_total;
  logic [16:0]     clip_sum;
  logic            delivery_clk;

  // Register the lanes at the port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= '0;
    end else begin
      in_valid <= lane_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      in_sample[l] <= lane_sample[4*l +: 4];
    end
    in_blank <= lane_blank;
  end

  // Store blanks as the blank code and clip -8 to -7
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      clip[l] = in_valid[l] && !in_blank[l] && (in_sample[l] == BLANK_CODE);
      if (in_blank[l]) begin
        in_code[l] = BLANK_CODE;
      end else if (in_sample[l] == BLANK_CODE) begin
        in_code[l] = BLANK_CODE | 4'b0001;
      end else begin
        in_code[l] = in_sample[l];
      end
    end
  end

  // Lane FIFOs
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    corr_lane_fifo u_fifo (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .in_valid     (in_valid[l]),
      .in_code      (in_code[l]),
      .align_exec   (align_exec),
      .align_enable (lane_enable[l]),
      .align_skip   (skip[l]),
      .lock_all     (lock_all),
      .strobe       (strobe),
      .window_drop  (window_drop),
      .clear_exec   (d_clear),
      .head         (head[l]),
      .locked       (locked[l]),
      .holding      (holding[l]),
      .ready        (ready[l]),
      .full         (full[l]),
      .fault        (lane_fault[l])
    );
  end

  // Strobe and window
  assign any_locked = |locked;
  assign all_ready = &(~locked | holding);
  assign any_waiting = |(locked & holding);
  assign any_full = |(locked & full);
  assign exec_ok = at_boundary || !any_locked;
  assign align_exec = align_pending && exec_ok;
  assign clear_exec = clear_pending && exec_ok;
  assign lock_all = aligning && (&ready) && !align_exec;
  assign stall = any_waiting && !all_ready;
  // An empty locked lane falls out once the others have waited the window, or at once when another locked lane's
  // FIFO is full, so that no lane overflows while one is empty. The others deliver in that cycle, and the lane
  // that falls out delivers a blank.
  assign window_drop = stall && ((wait_count == window) || any_full) && !align_exec;
  assign strobe = any_locked && (all_ready || window_drop) && !align_exec;

  // Hold ALIGN and CLEAR until a segment boundary
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      align_pending <= 1'b0;
      clear_pending <= 1'b0;
    end else begin
      align_pending <= (align_pending && !align_exec) || (copy_arrived && copy_align);
      clear_pending <= (clear_pending && !clear_exec) || (copy_arrived && copy_clear);
    end
  end

  // Track the alignment
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aligning <= 1'b0;
      window <= 4'd0;
    end else if (align_exec) begin
      aligning <= 1'b1;
      window <= deskew_window;
    end else if (lock_all) begin
      aligning <= 1'b0;
    end
  end

  // Count the cycles that a sample waits for the other lanes
  always_ff @(posedge clk) begin
    if (!rst_n || !stall || window_drop) begin
      wait_count <= 4'd0;
    end else begin
      wait_count <= wait_count + 4'd1;
    end
  end

  // Count the position within the segment step
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 12'd0;
      at_boundary <= 1'b1;
    end else if (strobe) begin
      phase <= (phase == PHASE_LAST) ? 12'd0 : phase + 12'd1;
      at_boundary <= phase == PHASE_LAST;
    end
  end

  // Deliver the aligned samples
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d_strobe <= 1'b0;
      d_align <= 1'b0;
      d_align_mid <= 1'b0;
      d_clear <= 1'b0;
    end else begin
      d_strobe <= strobe;
      d_align <= align_exec;
      d_align_mid <= !at_boundary;
      d_clear <= clear_exec;
    end
  end

  corr_clock_gate u_delivery_gate (
    .clk         (clk),
    .enable      (strobe),
    .test_enable (scan_en),
    .gated_clk   (delivery_clk)
  );

  always_ff @(posedge delivery_clk) begin
    d_sample <= head;
    d_first <= phase == 12'd0;
    d_last <= phase == PHASE_LAST;
    d_low <= phase[11:10] == 2'b00;
    d_high <= phase[11];
    d_complete <= phase == PHASE_COMPLETE;
  end

  // Count clipped samples in three stages
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clip_part <= '0;
      clip_total <= 5'd0;
    end else begin
      for (int g = 0; g < 4; g++) begin
        clip_part[g] <= 3'(clip[4*g]) + 3'(clip[4*g+1]) + 3'(clip[4*g+2]) + 3'(clip[4*g+3]);
      end
      clip_total <= 5'(clip_part[0]) + 5'(clip_part[1]) + 5'(clip_part[2]) + 5'(clip_part[3]);
    end
  end

  assign clip_sum = (d_clear ? 17'd0 : {1'b0, clip_count}) + {12'd0, clip_total};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clip_count <= 16'd0;
    end else begin
      clip_count <= clip_sum[16] ? 16'hffff : clip_sum[15:0];
    end
  end

  assign lane_lock = locked;
  assign aligning_status = align_pending || aligning;

endmodule

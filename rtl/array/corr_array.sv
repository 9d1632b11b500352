// Correlator array

module corr_array
  import corr_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic [63:0]  lane_sample,
  input  logic [15:0]  lane_valid,
  input  logic [15:0]  lane_blank,

  input  logic         hclk,
  input  logic         hresetn,
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,

  input  logic         res_req_valid,
  input  logic [2:0]   res_req_tile,
  output logic         res_req_ready,
  output logic [7:0]   res_pending,
  output logic         res_valid,
  input  logic         res_ready,
  output logic [127:0] res_data,
  output logic [2:0]   res_tile,
  output logic         res_last,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [47:0]  scan_in,
  output logic [47:0]  scan_out
);

  // Resets
  logic core_rst_n;
  logic fabric_up;
  logic deskew_rst_n;
  logic crossbar_rst_n;
  logic scheduler_rst_n;
  logic readout_rst_n;
  logic settings_rst_n;
  logic status_rst_n;
  logic [TILES-1:0] tile_rst_n;

  // Settings
  logic                   copy_req;
  logic                   copy_ack;
  logic                   staged_align;
  logic                   staged_clear;
  logic [LANES-1:0]       staged_lane_enable;
  logic [3:0]             staged_deskew_window;
  logic [LANES-1:0][3:0]  staged_route;
  logic [LANES-1:0][7:0]  staged_skip;
  logic [TILES-1:0]       staged_enable;
  logic [TILES-1:0][1:0]  staged_passes;
  logic [TILES-1:0]       staged_phase_load;
  logic [TILES-1:0][10:0] staged_offset;
  logic [TILES-1:0][12:0] staged_length;
  logic [TILES-1:0][31:0] staged_phase;
  logic [TILES-1:0][31:0] staged_rate;

  logic [LANES-1:0]       held_lane_enable;
  logic [3:0]             held_deskew_window;
  logic [LANES-1:0][3:0]  held_route;
  logic [LANES-1:0][7:0]  held_skip;
  logic [TILES-1:0]       held_enable;
  logic [TILES-1:0][1:0]  held_passes;
  logic [TILES-1:0]       held_phase_load;
  logic [TILES-1:0][10:0] held_offset;
  logic [TILES-1:0][12:0] held_length;
  logic [TILES-1:0][31:0] held_phase;
  logic [TILES-1:0][31:0] held_rate;

  logic copy_arrived;
  logic copy_align;
  logic copy_clear;
  logic core_ready;
  logic fetch;
  logic reload_req;
  logic reload_ack;

  // Status
  logic                   snap_req;
  logic                   snap_ack;
  logic [LANES-1:0]       snap_lane_lock;
  logic [LANES-1:0]       snap_lane_fault;
  logic [15:0]            snap_clip_count;
  logic [15:0]            snap_segment;
  logic                   snap_empty_request;
  logic                   snap_aligning;
  logic [TILES-1:0][7:0]  snap_gap_max;
  logic [TILES-1:0]       snap_pending;
  logic [TILES-1:0]       snap_busy;
  logic [TILES-1:0][15:0] snap_drop_count;
  logic [TILES-1:0][15:0] snap_lost_count;

  logic [LANES-1:0]       lane_lock;
  logic [LANES-1:0]       lane_fault;
  logic [15:0]            clip_count;
  logic                   aligning;
  logic [15:0]            segment;
  logic [TILES-1:0]       busy;
  logic [TILES-1:0][15:0] drop_count;
  logic [TILES-1:0][15:0] lost_count;
  logic [TILES-1:0][7:0]  gap_max_q;
  logic                   empty_request;

  // Aligned samples
  logic                   d_strobe;
  logic [LANES-1:0][3:0]  d_sample;
  logic                   d_first;
  logic                   d_last;
  logic                   d_low;
  logic                   d_high;
  logic                   d_complete;
  logic                   d_align;
  logic                   d_align_mid;
  logic                   d_clear;

  // Crossbar and scheduler
  logic [LANES-1:0][3:0]  route;
  logic [TILES-1:0]       switch_route;
  logic [TILES-1:0][7:0]  next_route;
  logic [TILES-1:0]       write_next;
  logic [TILES-1:0]       rot_load_next;
  logic [TILES-1:0][57:0] done_info;
  logic [TILES-1:0]       dump_new;

  // Tile ports
  logic [TILES-1:0]         smp_valid;
  logic [TILES-1:0][3:0]    smp_prompt;
  logic [TILES-1:0]         smp_prompt_blank;
  logic [TILES-1:0][3:0]    smp_delayed;
  logic [TILES-1:0]         smp_delayed_blank;
  logic [TILES-1:0]         smp_write;
  logic [TILES-1:0]         rot_load;
  logic [TILES-1:0][31:0]   rot_phase;
  logic [TILES-1:0][31:0]   rot_rate;
  logic [TILES-1:0]         cmd_valid;
  logic [TILES-1:0][2:0]    cmd_pass;
  logic [TILES-1:0][2:0]    cmd_slot;
  logic [TILES-1:0][10:0]   cmd_offset;
  logic [TILES-1:0]         cmd_first;
  logic [TILES-1:0]         cmd_last;
  logic [TILES-1:0]         cmd_done;
  logic [TILES-1:0]         rd_valid;
  logic [8:0]              rd_addr;
  logic [TILES-1:0][127:0]  rd_data;
  logic [TILES-1:0]         rd_release;
  logic [TILES-1:0]         dump_ready;
  logic [TILES-1:0]         dump_lost;
  logic [TILES-1:0][7:0]    gap_max;
  logic [TILES-1:0][9:0]    tile_scan_in;
  logic [TILES-1:0][9:0]    tile_scan_out;

  // Synchronize the core reset and the fabric reset state
  corr_reset_sync u_core_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_n)
  );

  // Carry the fabric reset state into the core from a fabric flop
  // hresetn is an input of the hclk domain alone. The register file drops fabric_alive at a fabric reset and
  // raises it again once the core has seen it low and the file is cleared.
  logic fabric_alive;

  corr_sync u_fabric_up_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (fabric_alive),
    .q     (fabric_up)
  );

  // Pipeline the core reset to every unit and tile
  corr_spine_flop u_deskew_reset (.clk (clk), .d (core_rst_n), .q (deskew_rst_n));
  corr_spine_flop u_crossbar_reset (.clk (clk), .d (core_rst_n), .q (crossbar_rst_n));
  corr_spine_flop u_scheduler_reset (.clk (clk), .d (core_rst_n), .q (scheduler_rst_n));
  corr_spine_flop u_readout_reset (.clk (clk), .d (core_rst_n), .q (readout_rst_n));
  corr_spine_flop u_settings_reset (.clk (clk), .d (core_rst_n), .q (settings_rst_n));
  corr_spine_flop u_status_reset (.clk (clk), .d (core_rst_n), .q (status_rst_n));

  for (genvar t = 0; t < TILES; t++) begin : g_tile_reset
    corr_spine_flop u_tile_reset (.clk (clk), .d (core_rst_n), .q (tile_rst_n[t]));
  end

  // Register file
  corr_regfile u_regfile (
    .hclk                 (hclk),
    .hresetn              (hresetn),
    .test_mode            (test_mode),
    .scan_en              (scan_en),
    .ahb_hsel             (ahb_hsel),
    .ahb_haddr            (ahb_haddr),
    .ahb_htrans           (ahb_htrans),
    .ahb_hwrite           (ahb_hwrite),
    .ahb_hsize            (ahb_hsize),
    .ahb_hburst           (ahb_hburst),
    .ahb_hprot            (ahb_hprot),
    .ahb_hwdata           (ahb_hwdata),
    .ahb_hready           (ahb_hready),
    .ahb_hreadyout        (ahb_hreadyout),
    .ahb_hrdata           (ahb_hrdata),
    .ahb_hresp            (ahb_hresp),
    .core_rst_n           (core_rst_n),
    .core_ready           (core_ready),
    .fabric_up            (fabric_up),
    .fabric_alive         (fabric_alive),
    .fetch                (fetch),
    .copy_req             (copy_req),
    .copy_ack             (copy_ack),
    .staged_align         (staged_align),
    .staged_clear         (staged_clear),
    .staged_lane_enable   (staged_lane_enable),
    .staged_deskew_window (staged_deskew_window),
    .staged_route         (staged_route),
    .staged_skip          (staged_skip),
    .staged_enable        (staged_enable),
    .staged_passes        (staged_passes),
    .staged_phase_load    (staged_phase_load),
    .staged_offset        (staged_offset),
    .staged_length        (staged_length),
    .staged_phase         (staged_phase),
    .staged_rate          (staged_rate),
    .reload_req           (reload_req),
    .reload_ack           (reload_ack),
    .held_lane_enable     (held_lane_enable),
    .held_deskew_window   (held_deskew_window),
    .held_route           (held_route),
    .held_skip            (held_skip),
    .held_enable          (held_enable),
    .held_passes          (held_passes),
    .held_offset          (held_offset),
    .held_length          (held_length),
    .held_phase           (held_phase),
    .held_rate            (held_rate),
    .snap_req             (snap_req),
    .snap_ack             (snap_ack),
    .snap_lane_lock       (snap_lane_lock),
    .snap_lane_fault      (snap_lane_fault),
    .snap_clip_count      (snap_clip_count),
    .snap_segment         (snap_segment),
    .snap_empty_request   (snap_empty_request),
    .snap_aligning        (snap_aligning),
    .snap_gap_max         (snap_gap_max),
    .snap_pending         (snap_pending),
    .snap_busy            (snap_busy),
    .snap_drop_count      (snap_drop_count),
    .snap_lost_count      (snap_lost_count)
  );

  // Core side of the settings copy
  corr_settings_receiver u_settings (
    .clk                  (clk),
    .rst_n                (settings_rst_n),
    .scan_en              (scan_en),
    .sync_rst_n           (core_rst_n),
    .fabric_up            (fabric_up),
    .copy_req             (copy_req),
    .copy_ack             (copy_ack),
    .staged_align         (staged_align),
    .staged_clear         (staged_clear),
    .staged_lane_enable   (staged_lane_enable),
    .staged_deskew_window (staged_deskew_window),
    .staged_route         (staged_route),
    .staged_skip          (staged_skip),
    .staged_enable        (staged_enable),
    .staged_passes        (staged_passes),
    .staged_phase_load    (staged_phase_load),
    .staged_offset        (staged_offset),
    .staged_length        (staged_length),
    .staged_phase         (staged_phase),
    .staged_rate          (staged_rate),
    .lane_enable          (held_lane_enable),
    .deskew_window        (held_deskew_window),
    .route                (held_route),
    .skip                 (held_skip),
    .tile_enable          (held_enable),
    .tile_passes          (held_passes),
    .tile_phase_load      (held_phase_load),
    .tile_offset          (held_offset),
    .tile_length          (held_length),
    .tile_phase           (held_phase),
    .tile_rate            (held_rate),
    .copy_arrived         (copy_arrived),
    .copy_align           (copy_align),
    .copy_clear           (copy_clear),
    .core_ready           (core_ready),
    .fetch                (fetch),
    .reload_req           (reload_req),
    .reload_ack           (reload_ack)
  );

  // Core side of the status snapshot
  corr_status_sender u_status (
    .clk                (clk),
    .rst_n              (status_rst_n),
    .scan_en            (scan_en),
    .sync_rst_n         (core_rst_n),
    .fabric_up          (fabric_up),
    .lane_lock          (lane_lock),
    .lane_fault         (lane_fault),
    .clip_count         (clip_count),
    .segment            (segment),
    .empty_request      (empty_request),
    .aligning           (aligning),
    .gap_max            (gap_max_q),
    .pending            (res_pending),
    .busy               (busy),
    .drop_count         (drop_count),
    .lost_count         (lost_count),
    .snap_req           (snap_req),
    .snap_ack           (snap_ack),
    .snap_lane_lock     (snap_lane_lock),
    .snap_lane_fault    (snap_lane_fault),
    .snap_clip_count    (snap_clip_count),
    .snap_segment       (snap_segment),
    .snap_empty_request (snap_empty_request),
    .snap_aligning      (snap_aligning),
    .snap_gap_max       (snap_gap_max),
    .snap_pending       (snap_pending),
    .snap_busy          (snap_busy),
    .snap_drop_count    (snap_drop_count),
    .snap_lost_count    (snap_lost_count)
  );

  // Lane deskew
  corr_lane_deskew u_deskew (
    .clk             (clk),
    .rst_n           (deskew_rst_n),
    .scan_en         (scan_en),
    .lane_sample     (lane_sample),
    .lane_valid      (lane_valid),
    .lane_blank      (lane_blank),
    .copy_arrived    (copy_arrived),
    .copy_align      (copy_align),
    .copy_clear      (copy_clear),
    .lane_enable     (held_lane_enable),
    .deskew_window   (held_deskew_window),
    .skip            (held_skip),
    .d_strobe        (d_strobe),
    .d_sample        (d_sample),
    .d_first         (d_first),
    .d_last          (d_last),
    .d_low           (d_low),
    .d_high          (d_high),
    .d_complete      (d_complete),
    .d_align         (d_align),
    .d_align_mid     (d_align_mid),
    .d_clear         (d_clear),
    .lane_lock       (lane_lock),
    .lane_fault      (lane_fault),
    .clip_count      (clip_count),
    .aligning_status (aligning)
  );

  // Crossbar and tile sample ports
  corr_crossbar u_crossbar (
    .clk               (clk),
    .rst_n             (crossbar_rst_n),
    .scan_en           (scan_en),
    .d_strobe          (d_strobe),
    .d_sample          (d_sample),
    .d_first           (d_first),
    .switch_route      (switch_route),
    .next_route        (next_route),
    .write_next        (write_next),
    .rot_load_next     (rot_load_next),
    .rate              (held_rate),
    .route             (route),
    .smp_valid         (smp_valid),
    .smp_prompt        (smp_prompt),
    .smp_prompt_blank  (smp_prompt_blank),
    .smp_delayed       (smp_delayed),
    .smp_delayed_blank (smp_delayed_blank),
    .smp_write         (smp_write),
    .rot_load          (rot_load),
    .rot_rate          (rot_rate)
  );

  // Scheduler
  corr_scheduler u_scheduler (
    .clk            (clk),
    .rst_n          (scheduler_rst_n),
    .scan_en        (scan_en),
    .d_strobe       (d_strobe),
    .d_last         (d_last),
    .d_low          (d_low),
    .d_high         (d_high),
    .d_complete     (d_complete),
    .d_align        (d_align),
    .d_align_mid    (d_align_mid),
    .d_clear        (d_clear),
    .core_ready     (core_ready),
    .copy_arrived   (copy_arrived),
    .set_enable     (held_enable),
    .set_passes     (held_passes),
    .set_phase_load (held_phase_load),
    .set_offset     (held_offset),
    .set_length     (held_length),
    .set_phase      (held_phase),
    .set_route      (held_route),
    .route          (route),
    .cmd_done       (cmd_done),
    .dump_ready     (dump_ready),
    .dump_lost      (dump_lost),
    .gap_max        (gap_max),
    .cmd_valid      (cmd_valid),
    .cmd_pass       (cmd_pass),
    .cmd_slot       (cmd_slot),
    .cmd_offset     (cmd_offset),
    .cmd_first      (cmd_first),
    .cmd_last       (cmd_last),
    .rot_phase      (rot_phase),
    .switch_route   (switch_route),
    .next_route     (next_route),
    .write_next     (write_next),
    .rot_load_next  (rot_load_next),
    .done_info      (done_info),
    .dump_new       (dump_new),
    .segment        (segment),
    .busy           (busy),
    .drop_count     (drop_count),
    .lost_count     (lost_count),
    .gap_max_q      (gap_max_q)
  );

  // Readout
  corr_dump_readout u_readout (
    .clk           (clk),
    .rst_n         (readout_rst_n),
    .scan_en       (scan_en),
    .res_req_valid (res_req_valid),
    .res_req_tile  (res_req_tile),
    .res_req_ready (res_req_ready),
    .res_pending   (res_pending),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_data      (res_data),
    .res_tile      (res_tile),
    .res_last      (res_last),
    .dump_new      (dump_new),
    .done_info     (done_info),
    .clear_event   (d_clear),
    .empty_request (empty_request),
    .rd_valid      (rd_valid),
    .rd_addr       (rd_addr),
    .rd_release    (rd_release),
    .rd_data       (rd_data)
  );

  // Scan chains run through both tiles of a column
  for (genvar c = 0; c < 4; c++) begin : g_scan
    assign tile_scan_in[c] = scan_in[10*c +: 10];
    assign tile_scan_in[c+4] = tile_scan_out[c];
    assign scan_out[10*c +: 10] = tile_scan_out[c+4];
  end

  // The flow stitches the chains of the top's own flops
  assign scan_out[47:40] = 8'd0;

  // Tile 0, upper row, column 0
  corr_tile u_tile0 (
    .clk               (clk),
    .rst_n             (tile_rst_n[0]),
    .smp_valid         (smp_valid[0]),
    .smp_prompt        (smp_prompt[0]),
    .smp_prompt_blank  (smp_prompt_blank[0]),
    .smp_delayed       (smp_delayed[0]),
    .smp_delayed_blank (smp_delayed_blank[0]),
    .smp_write         (smp_write[0]),
    .rot_load          (rot_load[0]),
    .rot_phase         (rot_phase[0]),
    .rot_rate          (rot_rate[0]),
    .cmd_valid         (cmd_valid[0]),
    .cmd_pass          (cmd_pass[0]),
    .cmd_slot          (cmd_slot[0]),
    .cmd_offset        (cmd_offset[0]),
    .cmd_first         (cmd_first[0]),
    .cmd_last          (cmd_last[0]),
    .cmd_done          (cmd_done[0]),
    .rd_valid          (rd_valid[0]),
    .rd_addr           (rd_addr),
    .rd_data           (rd_data[0]),
    .rd_release        (rd_release[0]),
    .dump_ready        (dump_ready[0]),
    .dump_lost         (dump_lost[0]),
    .gap_max           (gap_max[0]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (tile_scan_in[0]),
    .scan_out          (tile_scan_out[0])
  );

  // Tile 1, upper row, column 1
  corr_tile u_tile1 (
    .clk               (clk),
    .rst_n             (tile_rst_n[1]),
    .smp_valid         (smp_valid[1]),
    .smp_prompt        (smp_prompt[1]),
    .smp_prompt_blank  (smp_prompt_blank[1]),
    .smp_delayed       (smp_delayed[1]),
    .smp_delayed_blank (smp_delayed_blank[1]),
    .smp_write         (smp_write[1]),
    .rot_load          (rot_load[1]),
    .rot_phase         (rot_phase[1]),
    .rot_rate          (rot_rate[1]),
    .cmd_valid         (cmd_valid[1]),
    .cmd_pass          (cmd_pass[1]),
    .cmd_slot          (cmd_slot[1]),
    .cmd_offset        (cmd_offset[1]),
    .cmd_first         (cmd_first[1]),
    .cmd_last          (cmd_last[1]),
    .cmd_done          (cmd_done[1]),
    .rd_valid          (rd_valid[1]),
    .rd_addr           (rd_addr),
    .rd_data           (rd_data[1]),
    .rd_release        (rd_release[1]),
    .dump_ready        (dump_ready[1]),
    .dump_lost         (dump_lost[1]),
    .gap_max           (gap_max[1]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (tile_scan_in[1]),
    .scan_out          (tile_scan_out[1])
  );

  // Tile 2, upper row, column 2
  corr_tile u_tile2 (
    .clk               (clk),
    .rst_n             (tile_rst_n[2]),
    .smp_valid         (smp_valid[2]),
    .smp_prompt        (smp_prompt[2]),
    .smp_prompt_blank  (smp_prompt_blank[2]),
    .smp_delayed       (smp_delayed[2]),
    .smp_delayed_blank (smp_delayed_blank[2]),
    .smp_write         (smp_write[2]),
    .rot_load          (rot_load[2]),
    .rot_phase         (rot_phase[2]),
    .rot_rate          (rot_rate[2]),
    .cmd_valid         (cmd_valid[2]),
    .cmd_pass          (cmd_pass[2]),
    .cmd_slot          (cmd_slot[2]),
    .cmd_offset        (cmd_offset[2]),
    .cmd_first         (cmd_first[2]),
    .cmd_last          (cmd_last[2]),
    .cmd_done          (cmd_done[2]),
    .rd_valid          (rd_valid[2]),
    .rd_addr           (rd_addr),
    .rd_data           (rd_data[2]),
    .rd_release        (rd_release[2]),
    .dump_ready        (dump_ready[2]),
    .dump_lost         (dump_lost[2]),
    .gap_max           (gap_max[2]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (tile_scan_in[2]),
    .scan_out          (tile_scan_out[2])
  );

  // Tile 3, upper row, column 3
  corr_tile u_tile3 (
    .clk               (clk),
    .rst_n             (tile_rst_n[3]),
    .smp_valid         (smp_valid[3]),
    .smp_prompt        (smp_prompt[3]),
    .smp_prompt_blank  (smp_prompt_blank[3]),
    .smp_delayed       (smp_delayed[3]),
    .smp_delayed_blank (smp_delayed_blank[3]),
    .smp_write         (smp_write[3]),
    .rot_load          (rot_load[3]),
    .rot_phase         (rot_phase[3]),
    .rot_rate          (rot_rate[3]),
    .cmd_valid         (cmd_valid[3]),
    .cmd_pass          (cmd_pass[3]),
    .cmd_slot          (cmd_slot[3]),
    .cmd_offset        (cmd_offset[3]),
    .cmd_first         (cmd_first[3]),
    .cmd_last          (cmd_last[3]),
    .cmd_done          (cmd_done[3]),
    .rd_valid          (rd_valid[3]),
    .rd_addr           (rd_addr),
    .rd_data           (rd_data[3]),
    .rd_release        (rd_release[3]),
    .dump_ready        (dump_ready[3]),
    .dump_lost         (dump_lost[3]),
    .gap_max           (gap_max[3]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (tile_scan_in[3]),
    .scan_out          (tile_scan_out[3])
  );

  // Tile 4, lower row, column 0
  corr_tile u_tile4 (
    .clk               (clk),
    .rst_n             (tile_rst_n[4]),
    .smp_valid         (smp_valid[4]),
    .smp_prompt        (smp_prompt[4]),
    .smp_prompt_blank  (smp_prompt_blank[4]),
    .smp_delayed       (smp_delayed[4]),
    .smp_delayed_blank (smp_delayed_blank[4]),
    .smp_write         (smp_write[4]),
    .rot_load          (rot_load[4]),
    .rot_phase         (rot_phase[4]),
    .rot_rate          (rot_rate[4]),
    .cmd_valid         (cmd_valid[4]),
    .cmd_pass          (cmd_pass[4]),
    .cmd_slot          (cmd_slot[4]),
    .cmd_offset        (cmd_offset[4]),
    .cmd_first         (cmd_first[4]),
    .cmd_last          (cmd_last[4]),
    .cmd_done          (cmd_done[4]),
    .rd_valid          (rd_valid[4]),
    .rd_addr           (rd_addr),
    .rd_data           (rd_data[4]),
    .rd_release        (rd_release[4]),
    .dump_ready        (dump_ready[4]),
    .dump_lost         (dump_lost[4]),
    .gap_max           (gap_max[4]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (tile_scan_in[4]),
    .scan_out          (tile_scan_out[4])
  );

  // Tile 5, lower row, column 1
  corr_tile u_tile5 (
    .clk               (clk),
    .rst_n             (tile_rst_n[5]),
    .smp_valid         (smp_valid[5]),
    .smp_prompt        (smp_prompt[5]),
    .smp_prompt_blank  (smp_prompt_blank[5]),
    .smp_delayed       (smp_delayed[5]),
    .smp_delayed_blank (smp_delayed_blank[5]),
    .smp_write         (smp_write[5]),
    .rot_load          (rot_load[5]),
    .rot_phase         (rot_phase[5]),
    .rot_rate          (rot_rate[5]),
    .cmd_valid         (cmd_valid[5]),
    .cmd_pass          (cmd_pass[5]),
    .cmd_slot          (cmd_slot[5]),
    .cmd_offset        (cmd_offset[5]),
    .cmd_first         (cmd_first[5]),
    .cmd_last          (cmd_last[5]),
    .cmd_done          (cmd_done[5]),
    .rd_valid          (rd_valid[5]),
    .rd_addr           (rd_addr),
    .rd_data           (rd_data[5]),
    .rd_release        (rd_release[5]),
    .dump_ready        (dump_ready[5]),
    .dump_lost         (dump_lost[5]),
    .gap_max           (gap_max[5]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (tile_scan_in[5]),
    .scan_out          (tile_scan_out[5])
  );

  // Tile 6, lower row, column 2
  corr_tile u_tile6 (
    .clk               (clk),
    .rst_n             (tile_rst_n[6]),
    .smp_valid         (smp_valid[6]),
    .smp_prompt        (smp_prompt[6]),
    .smp_prompt_blank  (smp_prompt_blank[6]),
    .smp_delayed       (smp_delayed[6]),
    .smp_delayed_blank (smp_delayed_blank[6]),
    .smp_write         (smp_write[6]),
    .rot_load          (rot_load[6]),
    .rot_phase         (rot_phase[6]),
    .rot_rate          (rot_rate[6]),
    .cmd_valid         (cmd_valid[6]),
    .cmd_pass          (cmd_pass[6]),
    .cmd_slot          (cmd_slot[6]),
    .cmd_offset        (cmd_offset[6]),
    .cmd_first         (cmd_first[6]),
    .cmd_last          (cmd_last[6]),
    .cmd_done          (cmd_done[6]),
    .rd_valid          (rd_valid[6]),
    .rd_addr           (rd_addr),
    .rd_data           (rd_data[6]),
    .rd_release        (rd_release[6]),
    .dump_ready        (dump_ready[6]),
    .dump_lost         (dump_lost[6]),
    .gap_max           (gap_max[6]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (tile_scan_in[6]),
    .scan_out          (tile_scan_out[6])
  );

  // Tile 7, lower row, column 3
  corr_tile u_tile7 (
    .clk               (clk),
    .rst_n             (tile_rst_n[7]),
    .smp_valid         (smp_valid[7]),
    .smp_prompt        (smp_prompt[7]),
    .smp_prompt_blank  (smp_prompt_blank[7]),
    .smp_delayed       (smp_delayed[7]),
    .smp_delayed_blank (smp_delayed_blank[7]),
    .smp_write         (smp_write[7]),
    .rot_load          (rot_load[7]),
    .rot_phase         (rot_phase[7]),
    .rot_rate          (rot_rate[7]),
    .cmd_valid         (cmd_valid[7]),
    .cmd_pass          (cmd_pass[7]),
    .cmd_slot          (cmd_slot[7]),
    .cmd_offset        (cmd_offset[7]),
    .cmd_first         (cmd_first[7]),
    .cmd_last          (cmd_last[7]),
    .cmd_done          (cmd_done[7]),
    .rd_valid          (rd_valid[7]),
    .rd_addr           (rd_addr),
    .rd_data           (rd_data[7]),
    .rd_release        (rd_release[7]),
    .dump_ready        (dump_ready[7]),
    .dump_lost         (dump_lost[7]),
    .gap_max           (gap_max[7]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (tile_scan_in[7]),
    .scan_out          (tile_scan_out[7])
  );

endmodule

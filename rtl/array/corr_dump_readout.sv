// Dump readout

module corr_dump_readout
  import corr_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    res_req_valid,
  input  logic [2:0]              res_req_tile,
  output logic                    res_req_ready,
  output logic [TILES-1:0]        res_pending,

  output logic                    res_valid,
  input  logic                    res_ready,
  output logic [127:0]            res_data,
  output logic [2:0]              res_tile,
  output logic                    res_last,

  input  logic [TILES-1:0]        dump_new,
  input  logic [TILES-1:0][57:0]  done_info,
  input  logic                    clear_event,
  output logic                    empty_request,

  output logic [TILES-1:0]        rd_valid,
  output logic [8:0]              rd_addr,
  output logic [TILES-1:0]        rd_release,
  input  logic [TILES-1:0][127:0] rd_data
);

  localparam logic [1:0] WORD_LAG = 2'd0;
  localparam logic [1:0] WORD_COUNT = 2'd1;
  localparam logic [1:0] WORD_INFO = 2'd2;
  localparam int INFO_WIDTH = 59;
  localparam int STAGES = 4;

  logic       running;
  logic       accept;
  logic       request_valid;
  logic [2:0] request_tile;
  logic       request_full;
  logic [57:0] request_info;

  logic [1:0]                 context_count;
  logic                       context_head;
  logic [1:0][2:0]            context_tile;
  logic [1:0][1:0]            context_passes;
  logic [1:0][INFO_WIDTH-1:0] context_info;

  logic [1:0] issue_slot;
  logic [1:0] issue_kind;
  logic [7:0] issue_address;
  logic [1:0] accept_kind;
  logic [7:0] accept_address;
  logic       pause;

  logic [STAGES-1:0] stage_valid;
  logic [STAGES-1:0] stage_last;
  logic [STAGES-1:0] stage_count;

  logic                   from_request;
  logic                   issue;
  logic                   issue_context;
  logic                   push_context;
  logic [2:0]             issue_tile;
  logic [1:0]             issue_passes;
  logic [9:0]             issue_step;
  logic [2:0]             keep;
  logic [8:0]             word_address;
  logic                   room;
  logic                   load;
  logic                   discard;
  logic                   context_done;
  logic                   push;
  logic [9:0]             accept_step;
  logic [3:0][127:0]      column;
  logic [127:0]           merged;
  logic [127:0]           word;
  logic [1:0]             context_clk;
  logic                   output_clk;

  // Position of the word after a given one in a dump of R = 2^passes
  function automatic logic [9:0] next_word(input logic [1:0] kind, input logic [7:0] address,
                                           input logic [1:0] passes);
    logic [7:0] lag_last;
    lag_last = 8'((LAG_GROUPS << passes) - 1);
    if (kind == WORD_LAG && address != lag_last) begin
      next_word = {WORD_LAG, address + 8'd1};
    end else if (kind == WORD_LAG) begin
      next_word = {WORD_COUNT, 8'd0};
    end else if (kind == WORD_COUNT && !address[0] && passes == 2'd3) begin
      next_word = {WORD_COUNT, 8'd1};
    end else begin
      next_word = {WORD_INFO, 8'd0};
    end
  endfunction

  // Request port
  assign res_req_ready = running
                         && !(request_valid && request_full)
                         && (context_count == 2'd0
                             || (context_count == 2'd1
                                 && (issue_slot != 2'd0 || (issue_kind == WORD_INFO && !pause))));
  assign accept = res_req_valid && res_req_ready;

  always_ff @(posedge clk) begin
    running <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      request_tile <= res_req_tile;
      request_full <= res_pending[res_req_tile];
    end
  end

  // Pending dumps
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_pending <= '0;
    end else begin
      for (int t = 0; t < TILES; t++) begin
        res_pending[t] <= dump_new[t] || (res_pending[t] && !(accept && res_req_tile == 3'(t)));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      empty_request <= 1'b0;
    end else begin
      empty_request <= (empty_request && !clear_event) || (request_valid && !request_full);
    end
  end

  // Dumps being returned, oldest first
  assign request_info = done_info[request_tile];
  assign push = request_valid && request_full;
  assign context_done = load && stage_last[STAGES-1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      context_count <= 2'd0;
    end else begin
      context_count <= context_count + {1'b0, push} - {1'b0, context_done};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      context_head <= 1'b0;
    end else begin
      context_head <= context_head ^ context_done;
    end
  end

  // Write a new dump into the free slot
  assign push_context = context_head ^ context_count[0];

  for (genvar i = 0; i < 2; i++) begin : g_context
    corr_clock_gate u_context_gate (
      .clk         (clk),
      .enable      (push && push_context == 1'(i)),
      .test_enable (scan_en),
      .gated_clk   (context_clk[i])
    );

    logic [2:0]            tile;
    logic [1:0]            passes;
    logic [INFO_WIDTH-1:0] info;

    always_ff @(posedge context_clk[i]) begin
      tile <= request_tile;
      passes <= request_info[12:11];
      info <= {request_info[10:0], request_info[12:11],
               {1'b0, request_info[25:13]} + 14'd1,
               request_info[41:26], request_info[57:42]};
    end

    assign context_tile[i] = tile;
    assign context_passes[i] = passes;
    assign context_info[i] = info;
  end

  // Issue one word a cycle
  assign from_request = push && issue_slot == context_count;
  assign issue = !pause && (issue_slot != context_count || from_request);
  assign issue_context = context_head ^ issue_slot[0];
  assign issue_tile = from_request ? request_tile : context_tile[issue_context];
  assign issue_passes = context_passes[issue_context];
  assign issue_step = next_word(issue_kind, issue_address, issue_passes);
  assign word_address = (issue_kind == WORD_COUNT) ? {1'b1, 7'd0, issue_address[0]} : {1'b0, issue_address};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_slot <= 2'd0;
      issue_kind <= WORD_LAG;
      issue_address <= 8'd0;
    end else if (discard) begin
      issue_slot <= 2'd0;
      issue_kind <= accept_kind;
      issue_address <= accept_address;
    end else begin
      if (issue && issue_kind == WORD_INFO) begin
        issue_slot <= issue_slot + 2'd1 - {1'b0, context_done};
        issue_kind <= WORD_LAG;
        issue_address <= 8'd0;
      end else begin
        issue_slot <= issue_slot - {1'b0, context_done};
        if (issue) begin
          issue_kind <= issue_step[9:8];
          issue_address <= issue_step[7:0];
        end
      end
    end
  end

  // Word request registers at the tile ports
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_valid <= '0;
    end else begin
      for (int t = 0; t < TILES; t++) begin
        rd_valid[t] <= issue && issue_kind != WORD_INFO && issue_tile == 3'(t);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      rd_addr <= word_address;
    end
  end

  // Words in flight
  always_ff @(posedge clk) begin
    if (!rst_n || discard) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], issue};
    end
  end

  always_ff @(posedge clk) begin
    stage_last <= {stage_last[STAGES-2:0], issue_kind == WORD_INFO};
    stage_count <= {stage_count[STAGES-2:0], issue_kind == WORD_COUNT};
  end

  // Merge the columns on the way east
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      column[c] = rd_data[c] | rd_data[c+4];
    end
    merged = column[0];
    for (int c = 1; c < 4; c++) begin
      merged = merged | column[c];
    end
  end

  // Zero the counts of passes at or above R
  assign keep[2] = !stage_count[STAGES-1] || context_passes[context_head][1];
  assign keep[1] = keep[2];
  assign keep[0] = keep[2] || context_passes[context_head][0];

  // The word at the output always belongs to the oldest dump, which also supplies the info word
  assign word = {merged[127:96] & {32{keep[2]}},
                 merged[95:64] & {32{keep[1]}},
                 merged[63:32] & {32{keep[0]}},
                 merged[31:0]}
                | {{(128-INFO_WIDTH){1'b0}}, context_info[context_head] & {INFO_WIDTH{stage_last[STAGES-1]}}};

  // East output register
  assign room = !res_valid || res_ready;
  assign load = stage_valid[STAGES-1] && room;
  assign discard = stage_valid[STAGES-1] && !room;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= load || !room;
    end
  end

  corr_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    res_data <= word;
    res_tile <= context_tile[context_head];
    res_last <= stage_last[STAGES-1];
  end

  // Re-read from the first word not loaded
  assign accept_step = next_word(accept_kind, accept_address, context_passes[context_head]);

  always_ff @(posedge clk) begin
    if (!rst_n || context_done) begin
      accept_kind <= WORD_LAG;
      accept_address <= 8'd0;
    end else if (load) begin
      accept_kind <= accept_step[9:8];
      accept_address <= accept_step[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pause <= 1'b0;
    end else begin
      pause <= res_valid && !res_ready;
    end
  end

  // Release the bank once the last word is taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_release <= '0;
    end else begin
      for (int t = 0; t < TILES; t++) begin
        rd_release[t] <= res_valid && res_ready && res_last && res_tile == 3'(t);
      end
    end
  end

endmodule

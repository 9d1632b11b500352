// Lane FIFO and lock state

module corr_lane_fifo
  import corr_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,

  input  logic       in_valid,
  input  logic [3:0] in_code,

  input  logic       align_exec,
  input  logic       align_enable,
  input  logic [7:0] align_skip,
  input  logic       lock_all,
  input  logic       strobe,
  input  logic       window_drop,
  input  logic       clear_exec,

  output logic [3:0] head,
  output logic       locked,
  output logic       holding,
  output logic       ready,
  output logic       full,
  output logic       fault
);

  localparam logic [1:0] LANE_OFF = 2'd0;
  localparam logic [1:0] LANE_ALIGN = 2'd1;
  localparam logic [1:0] LANE_LOCK = 2'd2;

  logic [1:0]       state;
  logic [7:0]       skip_count;
  logic [15:0][3:0] entries;
  logic [3:0]       write_pointer;
  logic [3:0]       read_pointer;
  logic [4:0]       count;

  logic aligning;
  logic skip_done;
  logic take;
  logic pop;
  logic overflow;
  logic lose_lock;
  logic push;
  logic [15:0] entry_clk;

  // Lane flags
  assign aligning = state == LANE_ALIGN;
  assign locked = state == LANE_LOCK;
  assign skip_done = skip_count == 8'd0;
  assign full = count[4];
  assign holding = count != 5'd0;
  assign ready = !aligning || (skip_done && holding);

  // Push, pop and loss of lock
  assign take = in_valid && (locked || (aligning && skip_done));
  assign pop = strobe && locked && holding;
  assign overflow = take && full && !pop;
  assign lose_lock = !align_exec && (overflow || (window_drop && locked && !holding));
  assign push = take && !overflow && !align_exec;

  // A locked lane that is empty delivers a blank only in the cycle in which the window takes it out of lock
  assign head = (locked && holding) ? entries[read_pointer] : BLANK_CODE;

  // Update the lane state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= LANE_OFF;
    end else if (align_exec) begin
      state <= align_enable ? LANE_ALIGN : LANE_OFF;
    end else if (lose_lock) begin
      state <= LANE_OFF;
    end else if (lock_all && aligning) begin
      state <= LANE_LOCK;
    end
  end

  // Count down the skipped samples
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skip_count <= 8'd0;
    end else if (align_exec) begin
      skip_count <= align_skip;
    end else if (aligning && in_valid && !skip_done) begin
      skip_count <= skip_count - 8'd1;
    end
  end

  // Move the FIFO pointers
  always_ff @(posedge clk) begin
    if (!rst_n || align_exec || lose_lock) begin
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
      count <= 5'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 4'd1;
      end
      count <= count + {4'd0, push} - {4'd0, pop};
    end
  end

  // Store the sample, one clock gate per entry
  for (genvar i = 0; i < 16; i++) begin : g_entry
    corr_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push && write_pointer == 4'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    logic [3:0] entry;

    always_ff @(posedge entry_clk[i]) begin
      entry <= in_code;
    end

    assign entries[i] = entry;
  end

  // Keep the fault bit until the next alignment or clear
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fault <= 1'b0;
    end else if (lose_lock) begin
      fault <= 1'b1;
    end else if (align_exec || clear_exec) begin
      fault <= 1'b0;
    end
  end

endmodule

// Fold and lag banks

module corr_fold
  import corr_pkg::*;
(
  input  logic                                clk,
  input  logic                                reset,

  input  logic                                pass_end,
  input  logic [2:0]                          end_pass,
  input  logic                                end_first,
  input  logic                                end_last,
  input  logic [3:0][SHORT_WIDTH-1:0]         head,
  input  logic [11:0]                         pass_count,
  output logic                                shadow_shift,

  input  logic                                release_dump,
  input  logic                                read_valid,
  input  logic [8:0]                          read_address,
  output logic                                read_bank,
  output logic [1:0][7:0][24:0]               counts,

  output logic [1:0]                          bank_enable,
  output logic [1:0]                          bank_write,
  output logic [1:0][7:0]                     bank_address,
  output logic [3:0][LAG_WIDTH-1:0]           bank_write_data,
  input  logic [1:0][3:0][LAG_WIDTH-1:0]      bank_read_data,

  output logic                                dump_ready,
  output logic                                dump_lost
);

  localparam int FOLD_STEPS = 2 * LAG_GROUPS;

  logic                    folding;
  logic [7:0]              fold_step;
  logic [1:0]              phase;
  logic [2:0]              fold_pass;
  logic                    fold_first;
  logic                    fold_last;
  logic [7:0]              fold_word;
  logic                    fold_done;
  logic                    deciding;
  logic                    swap;
  logic                    write_bank;
  logic                    released;

  logic                    access_enable;
  logic                    access_write;
  logic [7:0]              access_address;
  logic [3:0][LAG_WIDTH-1:0] lags;
  logic [24:0]             count_old;

  // Start the fold as the shadow chain takes the short sums
  assign phase = fold_step[1:0];
  assign fold_done = folding && fold_step == 8'(FOLD_STEPS - 1);

  always_ff @(posedge clk) begin
    if (reset)
      folding <= 1'b0;
    else
      folding <= pass_end | (folding & ~fold_done);
  end

  always_ff @(posedge clk) begin
    if (pass_end)
      fold_step <= '0;
    else if (folding)
      fold_step <= fold_step + 8'd1;
  end

  always_ff @(posedge clk) begin
    if (pass_end) begin
      fold_pass <= end_pass;
      fold_first <= end_first;
      fold_last <= end_last;
    end
  end

  // Walk the words of the pass in pairs: read, read, write, write
  always_ff @(posedge clk) begin
    if (pass_end)
      fold_word <= 8'(end_pass * LAG_GROUPS);
    else if (folding && phase == 2'd3)
      fold_word <= fold_word + 8'd2;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      access_enable <= 1'b0;
      access_write <= 1'b0;
    end else begin
      access_enable <= folding & (phase[1] | ~fold_first);
      access_write <= folding & phase[1];
    end
  end

  always_ff @(posedge clk) begin
    access_address <= fold_word + {7'd0, phase[0]};
  end

  assign shadow_shift = folding & phase[1];

  // Add four short sums to the word read, or store them alone in a first-segment pass.
  // The adders take the memory output directly, which keeps the fold at two cycles a word.
  always_comb begin
    for (int j = 0; j < 4; j++)
      lags[j] = fold_first ? '0 : bank_read_data[write_bank][j];
  end

  always_ff @(posedge clk) begin
    if (shadow_shift) begin
      for (int j = 0; j < 4; j++)
        bank_write_data[j] <= lags[j] + {{(LAG_WIDTH-SHORT_WIDTH){head[j][SHORT_WIDTH-1]}}, head[j]};
    end
  end

  // Fold the valid-step count of the pass
  always_ff @(posedge clk) begin
    if (folding && fold_step == 8'd0)
      count_old <= counts[write_bank][fold_pass];
  end

  always_ff @(posedge clk) begin
    if (folding && fold_step == 8'd1) begin
      for (int q = 0; q < 8; q++) begin
        if (q == 32'(fold_pass))
          counts[write_bank][q] <= (fold_first ? 25'd0 : count_old) + {13'd0, pass_count};
        else if (fold_first && q > 32'(fold_pass))
          counts[write_bank][q] <= '0;
      end
    end
  end

  // Swap the banks after the last fold of a dump if the read bank is free
  always_ff @(posedge clk) begin
    if (reset)
      deciding <= 1'b0;
    else
      deciding <= fold_done & fold_last;
  end

  assign swap = deciding & (released | release_dump);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_bank <= 1'b0;
      released <= 1'b1;
      dump_ready <= 1'b0;
      dump_lost <= 1'b0;
    end else begin
      dump_ready <= swap;
      dump_lost <= deciding & ~swap;
      if (swap) begin
        write_bank <= ~write_bank;
        released <= 1'b0;
      end else if (release_dump) begin
        released <= 1'b1;
      end
    end
  end

  assign read_bank = ~write_bank;

  // Route the fold to the write bank and the read port to the other
  for (genvar b = 0; b < 2; b++) begin : g_bank
    assign bank_enable[b] = write_bank == 1'(b) ? access_enable : read_valid & ~read_address[8];
    assign bank_write[b] = write_bank == 1'(b) && access_write;
    assign bank_address[b] = write_bank == 1'(b) ? access_address : read_address[7:0];
  end

endmodule

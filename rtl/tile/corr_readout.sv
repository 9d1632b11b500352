// Dump readout

module corr_readout
  import corr_pkg::*;
(
  input  logic                           clk,
  input  logic                           reset,
  input  logic                           read_valid,
  input  logic [8:0]                     read_address,
  input  logic                           read_bank,
  input  logic [1:0][3:0][LAG_WIDTH-1:0] bank_read_data,
  input  logic [1:0][7:0][24:0]          counts,
  output logic [3:0][LAG_WIDTH-1:0]      read_data
);

  logic             bank_hit;
  logic             count_hit;
  logic             bank_select;
  logic             count_high;

  // Note the source of the word while the bank is read
  always_ff @(posedge clk) begin
    if (reset) begin
      bank_hit <= 1'b0;
      count_hit <= 1'b0;
    end else begin
      bank_hit <= read_valid & ~read_address[8];
      count_hit <= read_valid & read_address[8:1] == 8'h80;
    end
  end

  always_ff @(posedge clk) begin
    bank_select <= read_bank;
    count_high <= read_address[0];
  end

  // Register the word for the port, zero without a read. Count word c
  // holds the counts of passes 4c to 4c+3.
  always_ff @(posedge clk) begin
    if (reset) begin
      read_data <= '0;
    end else begin
      for (int j = 0; j < 4; j++) begin
        if (bank_hit)
          read_data[j] <= bank_read_data[bank_select][j];
        else if (count_hit)
          read_data[j] <= {7'd0, counts[bank_select][4*count_high + j]};
        else
          read_data[j] <= '0;
      end
    end
  end

endmodule

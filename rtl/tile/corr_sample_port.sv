// Sample memory port

module corr_sample_port (
  input  logic        clk,
  input  logic        reset,

  input  logic        read,
  input  logic [8:0]  read_address,
  output logic [63:0] read_data,

  input  logic        write_pending,
  input  logic [8:0]  write_address,
  output logic        write_taken,

  output logic        enable_low,
  output logic        enable_high,
  output logic        write,
  output logic [7:0]  address,
  input  logic [63:0] read_data_low,
  input  logic [63:0] read_data_high
);

  logic       access_read;
  logic       access_write;
  logic [8:0] access_address;
  logic       return_valid;
  logic       return_high;

  // Give the replay read priority over the fill write
  always_ff @(posedge clk) begin
    if (reset) begin
      access_read <= 1'b0;
      access_write <= 1'b0;
    end else begin
      access_read <= read;
      access_write <= ~read & write_pending & ~access_write;
    end
  end

  always_ff @(posedge clk) begin
    access_address <= read ? read_address : write_address;
  end

  // Drive the two memories, words 0 to 255 low and 256 to 511 high
  assign enable_low = (access_read | access_write) & ~access_address[8];
  assign enable_high = (access_read | access_write) & access_address[8];
  assign write = access_write;
  assign address = access_address[7:0];
  assign write_taken = access_write;

  // Register the read word
  always_ff @(posedge clk) begin
    if (reset)
      return_valid <= 1'b0;
    else
      return_valid <= access_read;
  end

  always_ff @(posedge clk) begin
    return_high <= access_address[8];
  end

  always_ff @(posedge clk) begin
    if (return_valid)
      read_data <= return_high ? read_data_high : read_data_low;
  end

endmodule

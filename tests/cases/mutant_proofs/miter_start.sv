// Start of a miter

module miter_start (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  output logic started
);

  // Reset in the first cycle, scan off
  initial started = 1'b0;

  always @(posedge clk) begin
    started <= 1'b1;
  end

  always @* begin
    if (!started) assume (!rst_n);
    assume (!scan_en);
  end

endmodule

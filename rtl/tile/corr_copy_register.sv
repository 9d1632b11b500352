// Copy register

// Synthesis would merge identical copies of this register, which are placed one per group of loads, so its
// hierarchy is kept.
(* keep_hierarchy *)
module corr_copy_register #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  always_ff @(posedge clk) begin
    q <= d;
  end

endmodule

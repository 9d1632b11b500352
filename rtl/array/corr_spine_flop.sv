// Spine flop

// Synthesis would merge identical copies of this flop, which the floorplan places one per tile or unit, so its hierarchy is kept.
(* keep_hierarchy *)
module corr_spine_flop (
  input  logic clk,
  input  logic d,
  output logic q
);

  always_ff @(posedge clk) begin
    q <= d;
  end

endmodule

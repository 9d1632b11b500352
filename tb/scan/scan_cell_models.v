// Sequential cell models for the scan simulation

`timescale 1ns/1ps

// Model the rising-edge scan flop
// The kit's own model is built on UDP tables that Verilator does not simulate, so this one replaces it.
// Every flop updates with a non-blocking assignment, so a clock that reaches one flop through more
// buffers than its neighbour still samples the neighbour's old output.
module SDFHx1_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;

  always @(posedge CLK)
    QN <= SE ? ~SI : ~D;
endmodule

// Model the clock gate with its test enable
// The latch is open while CLK is low, so an enable that changes after a rising edge waits for the next
// low phase and never clips the high one.
module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable_latched;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latched = ENA | SE;

  assign GCLK = CLK & enable_latched;
endmodule

// Model the synchronizer flop with asynchronous set and reset, both active low
// Set wins over reset, as in the kit's table.
module DFFASRHQNx1_ASAP7_75t_R (QN, D, RESETN, SETN, CLK);
  output reg QN;
  input D, RESETN, SETN, CLK;

  always @(posedge CLK or negedge RESETN or negedge SETN)
    if (!SETN)
      QN <= 1'b0;
    else if (!RESETN)
      QN <= 1'b1;
    else
      QN <= ~D;
endmodule

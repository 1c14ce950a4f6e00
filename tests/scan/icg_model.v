`timescale 1ns/1ps

// integrated clock gate: the enable latch is open while CLK is low
module icg_latch (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);
  reg enable_q;

  always @(CLK or ENA or SE)
    if (!CLK) enable_q = ENA | SE;

  assign GCLK = CLK & enable_q;
endmodule

// Clock gate cell model

`timescale 1ns/1ps

module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);

  output GCLK;
  input  GATE;
  input  CLK;
  input  SCE;

  reg enable_latched;

  // Follow the enables while CLK is low
  // The Liberty view has no function for this latch, and a generated
  // latch would hand the new enable to a flop on the same edge.
  always @(CLK or GATE or SCE) begin
    if (!CLK) begin
      enable_latched = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule

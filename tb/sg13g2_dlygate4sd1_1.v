// Delay cell model

`timescale 1ns/1ps

module sg13g2_dlygate4sd1_1 (X, A);

  output X;
  input  A;

  reg X;

  // The kit's own model has no delay, which hides the shift clock step in
  // simulation. 0.2 ns lies between the typical (0.12 to 0.17 ns) and slow
  // (0.18 to 0.25 ns) Liberty figures at light load. The delay is a
  // transport delay, so no clock edge is filtered.
  initial X = 1'b0;

  always @(A) begin
    X <= #0.2 A;
  end

endmodule

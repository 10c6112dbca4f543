// Delay cell

module delay_cell (
  input  logic signal_in,
  output logic signal_out
);

  sg13g2_dlygate4sd1_1 u_cell (
    .A(signal_in),
    .X(signal_out)
  );

endmodule

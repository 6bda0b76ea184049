module clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk_out
);

  // not glitch-free, so select changes only with every reset asserted
  assign clk_out = select ? clk1 : clk0;

endmodule

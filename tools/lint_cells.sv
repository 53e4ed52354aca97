// Port declarations of the kit cells that the RTL instantiates, for the linter.
module sg13g2_mux2_2 (
  input  A0,
  input  A1,
  input  S,
  output X
);
endmodule

module sg13g2_slgcp_1 (
  input  GATE,
  input  SCE,
  input  CLK,
  output GCLK
);
endmodule

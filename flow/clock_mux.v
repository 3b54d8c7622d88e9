// Clock mux wrapper as synthesis sees it: the functional clock only, so that register enables become clock gates; the layout puts the mux cell back.
module clock_mux (
  input  clk_in,
  input  scan_clk,
  input  test_mode,
  output clk_out
);

  assign clk_out = clk_in;

endmodule

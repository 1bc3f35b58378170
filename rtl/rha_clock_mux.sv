// Clock root mux between a functional clock and the scan clock.
module rha_clock_mux (
  input  logic clk_functional,
  input  logic clk_test,
  input  logic select_test,
  output logic clk_out);

  // The ASAP7 library has no mux cell, and select_test is static in each mode,
  // so a plain mux is mapped to gates and timed with the select held constant.
  assign clk_out = select_test ? clk_test : clk_functional;

endmodule

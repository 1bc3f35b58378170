// Clock root mux between a functional clock and the scan clock.
module rha_clock_mux (
  input  logic clk_functional,
  input  logic clk_test,
  input  logic select_test,
  output logic clk_out);

  logic select_functional;

  // The kit has no mux cell, so the mux is built from named kit cells. This lets
  // the layout find and place each clock root and keeps synthesis from merging it
  // into other logic.
  INVx2_ASAP7_75t_R u_select_inverter (
    .A(select_test),
    .Y(select_functional));

  AO22x2_ASAP7_75t_R u_mux (
    .A1(clk_functional),
    .A2(select_functional),
    .B1(clk_test),
    .B2(select_test),
    .Y(clk_out));

endmodule

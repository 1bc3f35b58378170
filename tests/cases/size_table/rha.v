module rha(clk, a, y);
  input clk;
  input a;
  output y;
  wire n1;
  wire n2;
  INVx1_ASAP7_75t_R _1_ (
    .A(a),
    .Y(n1)
  );
  BUFx2_ASAP7_75t_R _2_ (
    .A(n1),
    .Y(n2)
  );
  DFFHQNx1_ASAP7_75t_R \u_align.state$_DFF_P_  (
    .CLK(clk),
    .D(n2),
    .QN(y)
  );
endmodule

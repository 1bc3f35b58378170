module rha (clk, d, q);
  input clk;
  input d;
  output q;
  wire buffered;

  BUFx4_ASAP7_75t_R u_buffer (.A(d), .Y(buffered));
  SDFHx1_ASAP7_75t_R u_flop (.CLK(clk), .D(buffered), .SE(1'b0), .SI(1'b0), .QN(q));
  fakeram_256x128 u_queue ();
endmodule

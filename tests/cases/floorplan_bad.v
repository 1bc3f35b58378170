module rha(clk_core);
  input clk_core;
  fakeram_256x64 \u_core.u_bank0.u_sram.u_ram  (
    .clk(clk_core)
  );
  INVx1_ASAP7_75t_R intruder (
    .A(clk_core)
  );
endmodule

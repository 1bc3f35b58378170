module rha(clk_core, rxclk0, rxclk1, rxclk2, rxclk3, scan_en, scan_in, scan_out);
  input clk_core, rxclk0, rxclk1, rxclk2, rxclk3, scan_en;
  input [11:0] scan_in;
  output [11:0] scan_out;
  wire spare_west_tie_0_lo, spare_west_tie_1_lo;
  SDFHx1_ASAP7_75t_R chain0_flop (.CLK(clk_core), .SE(scan_en), .SI(scan_in[0]), .QN(scan_out[0]));
  SDFHx1_ASAP7_75t_R chain1_flop (.CLK(clk_core), .SE(scan_en), .SI(scan_in[1]), .QN(scan_out[1]));
  SDFHx1_ASAP7_75t_R chain2_flop (.CLK(clk_core), .SE(scan_en), .SI(scan_in[2]), .QN(scan_out[2]));
  SDFHx1_ASAP7_75t_R chain3_flop (.CLK(clk_core), .SE(scan_en), .SI(scan_in[3]), .QN(scan_out[3]));
  SDFHx1_ASAP7_75t_R chain4_flop (.CLK(clk_core), .SE(scan_en), .SI(scan_in[4]), .QN(scan_out[4]));
  SDFHx1_ASAP7_75t_R chain5_flop (.CLK(clk_core), .SE(scan_en), .SI(scan_in[5]), .QN(scan_out[5]));
  SDFHx1_ASAP7_75t_R chain6_flop (.CLK(clk_core), .SE(scan_en), .SI(scan_in[6]), .QN(scan_out[6]));
  SDFHx1_ASAP7_75t_R chain7_flop (.CLK(clk_core), .SE(scan_en), .SI(scan_in[7]), .QN(scan_out[7]));
  SDFHx1_ASAP7_75t_R chain8_flop (.CLK(rxclk0), .SE(scan_en), .SI(scan_in[8]), .QN(scan_out[8]));
  SDFHx1_ASAP7_75t_R chain9_flop (.CLK(rxclk1), .SE(scan_en), .SI(scan_in[9]), .QN(scan_out[9]));
  SDFHx1_ASAP7_75t_R chain10_flop (.CLK(rxclk2), .SE(scan_en), .SI(scan_in[10]), .QN(scan_out[10]));
  SDFHx1_ASAP7_75t_R chain11_flop (.CLK(rxclk3), .SE(scan_en), .SI(scan_in[11]), .QN(scan_out[11]));
  INVx1_ASAP7_75t_R spare_west_inv_0 (.A(spare_west_tie_0_lo));
  NAND2x1_ASAP7_75t_R spare_west_nand2_0 (.A(spare_west_tie_0_lo));
  SDFHx1_ASAP7_75t_R spare_west_ff_clk_core_0 (.CLK(spare_west_tie_1_lo), .D(spare_west_tie_0_lo),
    .SE(spare_west_tie_1_lo), .SI(spare_west_tie_0_lo));
  TIELOx1_ASAP7_75t_R spare_west_tie_0 (.L(spare_west_tie_0_lo));
  TIELOx1_ASAP7_75t_R spare_west_tie_1 (.L(spare_west_tie_1_lo));
endmodule

// Faulty stand-in for the four-state check: res_valid comes from a register that no reset clears.
module rha (
  input  logic         clk_core,
  input  logic         core_rst_n,
  input  logic         rxclk0,
  input  logic         rxclk1,
  input  logic         rxclk2,
  input  logic         rxclk3,
  input  logic [32:0]  lane0_data,
  input  logic [32:0]  lane1_data,
  input  logic [32:0]  lane2_data,
  input  logic [32:0]  lane3_data,
  input  logic         lane0_rst_n,
  input  logic         lane1_rst_n,
  input  logic         lane2_rst_n,
  input  logic         lane3_rst_n,
  output logic [127:0] res_data,
  output logic         res_valid,
  input  logic         res_ready,
  input  logic         scan_clk,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [11:0]  scan_in,
  output logic [11:0]  scan_out);

  logic pending;

  always_ff @(posedge clk_core) begin
    pending <= pending ^ (lane0_data[32] & res_ready);
  end

  assign res_valid = pending;
  assign res_data = '0;
  assign scan_out = '0;

endmodule

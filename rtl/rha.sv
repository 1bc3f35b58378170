// Mannheim-RHA top with clock roots, resets, four lanes, the aligner and the core pipeline.
module rha #(
  parameter int EB_DEPTH = 48) (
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
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [11:0]  scan_out);

  localparam int SKID_DEPTH = 8;

  // CLOCK ROOTS
  logic clk;
  logic [3:0] rx_clk;

  rha_clock_mux u_clock_mux_core (
    .clk_functional(clk_core),
    .clk_test(scan_clk),
    .select_test(test_mode),
    .clk_out(clk));

  rha_clock_mux u_clock_mux_lane0 (
    .clk_functional(rxclk0),
    .clk_test(scan_clk),
    .select_test(test_mode),
    .clk_out(rx_clk[0]));

  rha_clock_mux u_clock_mux_lane1 (
    .clk_functional(rxclk1),
    .clk_test(scan_clk),
    .select_test(test_mode),
    .clk_out(rx_clk[1]));

  rha_clock_mux u_clock_mux_lane2 (
    .clk_functional(rxclk2),
    .clk_test(scan_clk),
    .select_test(test_mode),
    .clk_out(rx_clk[2]));

  rha_clock_mux u_clock_mux_lane3 (
    .clk_functional(rxclk3),
    .clk_test(scan_clk),
    .select_test(test_mode),
    .clk_out(rx_clk[3]));

  // CORE RESET
  logic rst_n;
  // verilator lint_off UNUSEDSIGNAL
  logic core_running;                   // not needed in clk_core
  // verilator lint_on UNUSEDSIGNAL

  rha_reset_sync u_reset_sync_core (
    .clk(clk),
    .arst_n(core_rst_n),
    .test_mode(test_mode),
    .rst_n(rst_n),
    .running(core_running));

  // LANES
  logic [3:0] lane_rst_n;
  logic [3:0] word_valid;
  logic [3:0][33:0] word;
  logic [3:0] credit_return;
  logic [3:0] overflow_event;

  rha_lane #(
    .EB_DEPTH(EB_DEPTH),
    .CREDITS(SKID_DEPTH)) u_lane0 (
    .rx_clk(rx_clk[0]),
    .lane_data(lane0_data),
    .lane_rst_n(lane0_rst_n),
    .core_rst_n(core_rst_n),
    .clk(clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .credit_return(credit_return[0]),
    .word_valid(word_valid[0]),
    .word(word[0]),
    .rst_n(lane_rst_n[0]),
    .overflow_event(overflow_event[0]));

  rha_lane #(
    .EB_DEPTH(EB_DEPTH),
    .CREDITS(SKID_DEPTH)) u_lane1 (
    .rx_clk(rx_clk[1]),
    .lane_data(lane1_data),
    .lane_rst_n(lane1_rst_n),
    .core_rst_n(core_rst_n),
    .clk(clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .credit_return(credit_return[1]),
    .word_valid(word_valid[1]),
    .word(word[1]),
    .rst_n(lane_rst_n[1]),
    .overflow_event(overflow_event[1]));

  rha_lane #(
    .EB_DEPTH(EB_DEPTH),
    .CREDITS(SKID_DEPTH)) u_lane2 (
    .rx_clk(rx_clk[2]),
    .lane_data(lane2_data),
    .lane_rst_n(lane2_rst_n),
    .core_rst_n(core_rst_n),
    .clk(clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .credit_return(credit_return[2]),
    .word_valid(word_valid[2]),
    .word(word[2]),
    .rst_n(lane_rst_n[2]),
    .overflow_event(overflow_event[2]));

  rha_lane #(
    .EB_DEPTH(EB_DEPTH),
    .CREDITS(SKID_DEPTH)) u_lane3 (
    .rx_clk(rx_clk[3]),
    .lane_data(lane3_data),
    .lane_rst_n(lane3_rst_n),
    .core_rst_n(core_rst_n),
    .clk(clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .credit_return(credit_return[3]),
    .word_valid(word_valid[3]),
    .word(word[3]),
    .rst_n(lane_rst_n[3]),
    .overflow_event(overflow_event[3]));

  // ALIGNER
  logic rec_valid;
  logic [127:0] rec_data;
  logic rec_ready;
  logic lock_loss;

  rha_align #(
    .SKID_DEPTH(SKID_DEPTH)) u_align (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .lane_rst_n(lane_rst_n),
    .word_valid(word_valid),
    .word(word),
    .credit_return(credit_return),
    .rec_valid(rec_valid),
    .rec_data(rec_data),
    .rec_ready(rec_ready),
    .lock_loss(lock_loss));

  // CORE PIPELINE
  rha_core u_core (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .rec_valid(rec_valid),
    .rec_data(rec_data),
    .rec_ready(rec_ready),
    .overflow_event(overflow_event),
    .lock_loss(lock_loss),
    .res_data(res_data),
    .res_valid(res_valid),
    .res_ready(res_ready));

  // SCAN
  // Chains are stitched after placement, which connects scan_in and scan_out.
  assign scan_out = '0;

endmodule

// Shifts a pseudo-random pattern through every scan chain of a stitched Mannheim-RHA netlist.
`timescale 1ns / 1ps

module rha_scan_tb;

  `include "rha_scan_chains.svh"

  localparam real HALF_PERIOD_NS = 5.0;      // scan_clk at 100 MHz
  localparam int CHECKED_BITS = 256;         // compared at each scan_out once its chain is full
  localparam int CYCLES = LONGEST_CHAIN + CHECKED_BITS;

  // DESIGN PORTS
  logic clk_core = 1'b0;
  logic core_rst_n = 1'b1;
  logic rxclk0 = 1'b0;
  logic rxclk1 = 1'b0;
  logic rxclk2 = 1'b0;
  logic rxclk3 = 1'b0;
  logic [32:0] lane0_data = '0;
  logic [32:0] lane1_data = '0;
  logic [32:0] lane2_data = '0;
  logic [32:0] lane3_data = '0;
  logic lane0_rst_n = 1'b1;
  logic lane1_rst_n = 1'b1;
  logic lane2_rst_n = 1'b1;
  logic lane3_rst_n = 1'b1;
  logic [127:0] res_data;
  logic res_valid;
  logic res_ready = 1'b0;
  logic scan_clk = 1'b0;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [11:0] scan_in = '0;
  logic [11:0] scan_out;

  rha dut (
    .clk_core(clk_core),
    .core_rst_n(core_rst_n),
    .rxclk0(rxclk0),
    .rxclk1(rxclk1),
    .rxclk2(rxclk2),
    .rxclk3(rxclk3),
    .lane0_data(lane0_data),
    .lane1_data(lane1_data),
    .lane2_data(lane2_data),
    .lane3_data(lane3_data),
    .lane0_rst_n(lane0_rst_n),
    .lane1_rst_n(lane1_rst_n),
    .lane2_rst_n(lane2_rst_n),
    .lane3_rst_n(lane3_rst_n),
    .res_data(res_data),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out));

  // PATTERN
  // One xorshift generator per chain, so that neighbouring chains carry
  // different bits and a swapped pair of chains is caught.
  logic [31:0] state [CHAIN_COUNT];
  logic sent [CHAIN_COUNT][CYCLES];
  int checked [CHAIN_COUNT];
  int mismatches [CHAIN_COUNT];

  function automatic logic [31:0] next_state(logic [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  // SHIFT
  // scan_in changes half a period before each rising edge. After edge n the
  // chain of length L shows at scan_out the bit that entered at edge n - L + 1,
  // inverted where the chain holds an odd number of inversions. L counts flops
  // only: a lock-up latch is open while its clock is low and holds through the
  // high phase, so it adds no cycle.
  initial begin
    logic expected;
    int failed_chains;
    int latches;

    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      state[chain] = 32'h9E37_79B9 * (chain + 1);
      checked[chain] = 0;
      mismatches[chain] = 0;
      if (CHAIN_LENGTH[chain] < 1) begin
        $error("chain %0d has no length", chain);
      end
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        state[chain] = next_state(state[chain]);
        sent[chain][cycle] = state[chain][7];
        scan_in[chain] = state[chain][7];
      end
      #(HALF_PERIOD_NS);
      scan_clk = 1'b1;
      #(HALF_PERIOD_NS);
      scan_clk = 1'b0;

      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        if (cycle >= CHAIN_LENGTH[chain] - 1) begin
          expected = sent[chain][cycle - CHAIN_LENGTH[chain] + 1] ^ CHAIN_INVERTS[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 3) begin
              $display("chain %0d: scan_out %b after edge %0d, expected %b", chain, scan_out[chain], cycle, expected);
            end
          end
        end
      end
    end

    // RESULT
    failed_chains = 0;
    latches = 0;
    $display("chain  flops  polarity  checked  mismatches");
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      $display("%5d %6d %9s %8d %11d", chain, CHAIN_LENGTH[chain], CHAIN_INVERTS[chain] ? "inverted" : "true",
               checked[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || checked[chain] < CHECKED_BITS) begin
        failed_chains++;
      end
      latches += CHAIN_LATCHES[chain];
    end
    if (failed_chains != 0) begin
      $error("SCAN FAIL: %0d of %0d chains broken", failed_chains, CHAIN_COUNT);
    end else if (latches == 0) begin
      $display("SCAN PASS: %0d chains shifted %0d bits each", CHAIN_COUNT, CHECKED_BITS);
    end else begin
      $display("SCAN PASS: %0d chains shifted %0d bits each, through %0d lock-up latches", CHAIN_COUNT, CHECKED_BITS,
               latches);
    end
    $finish;
  end

endmodule

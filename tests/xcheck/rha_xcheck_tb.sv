// Four-state check that no Mannheim-RHA control output is unknown after reset.
`timescale 1ns / 1ps

module rha_xcheck_tb;

  localparam real CORE_HALF_NS = 0.941 / 2.0;
  localparam real LANE_HALF_NS = 1.882 / 2.0;
  localparam real LAUNCH_NS = 0.3;            // lane data change after its rxclk edge
  localparam real RESET_NS = 20.0;            // every reset, longer than the 8 ns minimum
  localparam int CHECK_FROM_EDGE = 5;         // res_valid is low from the third edge, or the fourth
  localparam int MARKER_SPACING = 64;
  localparam int SLOTS = 1600;
  localparam logic [31:0] MARKER = 32'hB5A3_C01E;
  localparam logic [31:0] IDLE = 32'h1D1E_0000;

  // RECORD KINDS
  localparam logic [1:0] ACTIVATION = 2'd0;
  localparam logic [1:0] FAIL_CAPTURE = 2'd1;
  localparam logic [1:0] REFRESH = 2'd2;
  localparam logic [1:0] CONFIGURATION = 2'd3;

  // DESIGN PORTS
  logic clk_core = 1'b0;
  logic core_rst_n = 1'b0;
  logic [3:0] rxclk = '0;
  logic [3:0] lane_rst_n = '0;
  logic [32:0] lane_data [4] = '{default: {1'b1, IDLE}};
  logic [127:0] res_data;
  logic res_valid;
  logic res_ready = 1'b1;
  logic scan_clk = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [11:0] scan_in = '0;
  logic [11:0] scan_out;

  rha dut (
    .clk_core(clk_core),
    .core_rst_n(core_rst_n),
    .rxclk0(rxclk[0]),
    .rxclk1(rxclk[1]),
    .rxclk2(rxclk[2]),
    .rxclk3(rxclk[3]),
    .lane0_data(lane_data[0]),
    .lane1_data(lane_data[1]),
    .lane2_data(lane_data[2]),
    .lane3_data(lane_data[3]),
    .lane0_rst_n(lane_rst_n[0]),
    .lane1_rst_n(lane_rst_n[1]),
    .lane2_rst_n(lane_rst_n[2]),
    .lane3_rst_n(lane_rst_n[3]),
    .res_data(res_data),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out));

  // CLOCKS
  // The lanes run at one rate with fixed phase offsets, as one transmitter's lanes do.
  always #(CORE_HALF_NS) clk_core = ~clk_core;
  always #5.0 scan_clk = ~scan_clk;

  for (genvar lane = 0; lane < 4; lane++) begin : lane_clocks
    initial begin
      #(0.13 + 0.29 * lane);
      forever #(LANE_HALF_NS) rxclk[lane] = ~rxclk[lane];
    end
  end

  // SLOTS
  // Each slot is one 128-bit record or a marker or idle word on all four lanes.
  logic [127:0] slot_record [SLOTS];
  logic [1:0] slot_kind [SLOTS];               // 0 record, 1 marker, 2 idle
  int records_sent = 0;

  function automatic logic [127:0] make_record(logic [1:0] kind, logic [2:0] bank, logic [9:0] row);
    logic [127:0] value;
    value = {$urandom(), $urandom(), $urandom(), $urandom()};
    value[1:0] = kind;
    value[4:2] = bank;
    value[14:5] = row;
    return value;
  endfunction

  initial begin
    logic [127:0] value;
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_kind[slot] = 2'd2;
      slot_record[slot] = '0;
      if (slot % MARKER_SPACING == 0) begin
        slot_kind[slot] = 2'd1;
      end else if (slot > 2 * MARKER_SPACING && $urandom_range(7) != 0) begin
        slot_kind[slot] = 2'd0;
      end
    end

    // A threshold of zero in bank 0 makes fail captures there give result
    // records. Later packets write nothing and may ask for status records.
    value = make_record(CONFIGURATION, 3'd0, 10'd0);
    value[7:5] = 3'd2;
    value[8] = 1'b1;
    value[127:64] = '0;
    slot_record[2 * MARKER_SPACING + 1] = value;
    slot_kind[2 * MARKER_SPACING + 1] = 2'd0;
    for (int slot = 2 * MARKER_SPACING + 2; slot < SLOTS; slot++) begin
      if (slot_kind[slot] != 2'd0) begin
        continue;
      end
      case ($urandom_range(9))
        0, 1, 2, 3, 4: value = make_record(ACTIVATION, 3'($urandom_range(1)), 10'($urandom_range(24)));
        5, 6, 7: value = make_record(FAIL_CAPTURE, 3'($urandom_range(1)), 10'($urandom_range(24)));
        8: value = make_record(REFRESH, 3'd0, 10'd0);
        default: begin
          value = make_record(CONFIGURATION, 3'($urandom_range(7)), 10'd0);
          value[7:5] = 3'($urandom_range(3, 7));
          value[8] = 1'($urandom_range(1));
        end
      endcase
      if (value[1:0] == REFRESH) begin
        value[23:16] = 8'b0000_0010;
      end
      slot_record[slot] = value;
    end
  end

  // LANES
  for (genvar lane = 0; lane < 4; lane++) begin : lanes
    initial begin
      wait (lane_rst_n[lane] && core_rst_n);
      repeat (40) @(posedge rxclk[lane]);
      for (int slot = 0; slot < SLOTS; slot++) begin
        @(posedge rxclk[lane]);
        #(LAUNCH_NS);
        case (slot_kind[slot])
          2'd0: lane_data[lane] = {1'b0, slot_record[slot][32 * lane +: 32]};
          2'd1: lane_data[lane] = {1'b1, MARKER};
          default: lane_data[lane] = {1'b1, IDLE};
        endcase
        if (lane == 0 && slot_kind[slot] == 2'd0) begin
          records_sent++;
        end
      end
      @(posedge rxclk[lane]);
      #(LAUNCH_NS);
      lane_data[lane] = {1'b1, IDLE};
    end
  end

  // RESETS
  initial begin
    #(RESET_NS);
    lane_rst_n = 4'hF;
    core_rst_n = 1'b1;
  end

  // READY
  always @(posedge clk_core) begin
    res_ready <= #0.05 ($urandom_range(3) != 0);
  end

  // CHECKS
  // Outputs are sampled in the middle of each core cycle.
  int edges = 0;
  int unknown_valid = 0;
  int unknown_scan = 0;
  int unknown_data = 0;
  int results = 0;

  always @(negedge clk_core) begin
    edges++;
    if (edges >= CHECK_FROM_EDGE) begin
      if ($isunknown(res_valid)) begin
        unknown_valid++;
        if (unknown_valid <= 3) $display("%t: res_valid is %b", $realtime, res_valid);
      end
      if ($isunknown(scan_out)) begin
        unknown_scan++;
        if (unknown_scan <= 3) $display("%t: scan_out is %b", $realtime, scan_out);
      end
      if (res_valid === 1'b1) begin
        results++;
        if ($isunknown(res_data)) begin
          unknown_data++;
          if (unknown_data <= 3) $display("%t: res_data is %h with res_valid high", $realtime, res_data);
        end
      end
    end
  end

  // RESULT
  initial begin
    #(RESET_NS + 80.0 + 1.9 * (SLOTS + 100));
    $display("core cycles checked %0d, records sent %0d, cycles with res_valid high %0d", edges - CHECK_FROM_EDGE + 1,
             records_sent, results);
    $display("unknown res_valid %0d, unknown scan_out %0d, unknown res_data while valid %0d", unknown_valid,
             unknown_scan, unknown_data);
    if (results == 0) begin
      $display("no record reached the port, so res_data went unchecked");
    end
    if (unknown_valid != 0 || unknown_scan != 0 || unknown_data != 0) begin
      $error("XCHECK FAIL");
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule

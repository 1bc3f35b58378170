`timescale 1ns/1ps

module rha_align_tb;

  localparam logic [31:0] MARKER = 32'hB5A3_C01E;
  localparam int HOLD_CYCLES = 25;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = !clk;

  // DEVICE UNDER TEST
  logic [3:0]       word_valid = '0;
  logic [3:0][33:0] word = '0;
  logic [3:0]       credit_return;
  logic             rec_valid;
  logic [127:0]     rec_data;
  logic             lock_loss;

  rha_align u_align (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .lane_rst_n({4{rst_n}}),
    .word_valid(word_valid),
    .word(word),
    .credit_return(credit_return),
    .rec_valid(rec_valid),
    .rec_data(rec_data),
    .rec_ready(1'b1),
    .lock_loss(lock_loss));

  int errors = 0;
  int edge_count = 0;
  int credit_edge [4];

  task automatic fail(string message);
    errors++;
    $display("ERROR at edge %0d: %s", edge_count, message);
  endtask

  // Edges are counted from the one that samples the first marker, and each
  // lane's credit is noted at the edge that samples it.
  always @(posedge clk) begin
    edge_count++;
    for (int lane = 0; lane < 4; lane++) begin
      if (credit_return[lane] === 1'b1) begin
        if (credit_edge[lane] >= 0)
          fail($sformatf("lane %0d returned a second credit", lane));
        credit_edge[lane] = edge_count;
      end
    end
  end

  task automatic apply_reset();
    @(negedge clk);
    rst_n = 1'b0;
    word_valid = '0;
    repeat (4)
      @(negedge clk);
    rst_n = 1'b1;
    repeat (3)
      @(negedge clk);
  endtask

  // MARKER HOLD
  // Lanes 0 to 2 deliver a marker and lane 3 delivers its own `late` edges
  // later, after `idle` cycles with no word at all. A marker is dropped at
  // the end of its 25th cycle at the head, and a group that completes in that
  // cycle is still taken. The credit of a popped word is sampled two edges
  // after the cycle that pops it.
  task automatic hold_case(int idle, int late);
    int taken_edge;
    int lane3_edge;
    apply_reset();
    repeat (idle)
      @(negedge clk);
    for (int lane = 0; lane < 4; lane++) begin
      credit_edge[lane] = -1;
      word[lane] = {2'b01, MARKER};
    end
    word_valid = late == 0 ? 4'b1111 : 4'b0111;
    edge_count = -1;
    @(negedge clk);
    word_valid = '0;
    if (late > 0) begin
      repeat (late - 1)
        @(negedge clk);
      word_valid = 4'b1000;
      @(negedge clk);
      word_valid = '0;
    end
    repeat (2 * HOLD_CYCLES + late + 4)
      @(negedge clk);

    if (late < HOLD_CYCLES) begin
      taken_edge = late + 2;
      lane3_edge = taken_edge;
    end else begin
      taken_edge = HOLD_CYCLES + 1;
      lane3_edge = late + HOLD_CYCLES + 1;
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (credit_edge[lane] != (lane == 3 ? lane3_edge : taken_edge))
        fail($sformatf("idle %0d, lane 3 late by %0d: lane %0d marker credit at edge %0d, expected %0d",
                       idle, late, lane, credit_edge[lane], lane == 3 ? lane3_edge : taken_edge));
    end
  endtask

  // MAIN
  int lateness [8] = '{0, 1, 10, 23, 24, 25, 26, 31};

  initial begin
    for (int lane = 0; lane < 4; lane++)
      credit_edge[lane] = -1;
    foreach (lateness[index]) begin
      hold_case(0, lateness[index]);
      hold_case(7, lateness[index]);
    end
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule

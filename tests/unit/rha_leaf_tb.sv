`timescale 1ns/1ps

module rha_leaf_tb;

  // CLOCK
  // The reset synchronizer has a clock of its own that the bench can stop.
  logic clk = 1'b0;
  logic sync_clk = 1'b0;
  bit   sync_clk_run = 1'b1;

  always #0.5 clk = !clk;
  always @(clk) sync_clk = clk && sync_clk_run;

  int errors = 0;

  task automatic fail(string message);
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
  endtask

  // DEVICES UNDER TEST
  logic [7:0] sync_d = '0;
  logic [7:0] sync_q;

  rha_sync #(
    .WIDTH(8)) u_sync (
    .clk(clk),
    .d(sync_d),
    .q(sync_q));

  logic arst_n = 1'b1;
  logic test_mode = 1'b0;
  logic rst_n;
  logic running;

  rha_reset_sync u_reset_sync (
    .clk(sync_clk),
    .arst_n(arst_n),
    .test_mode(test_mode),
    .rst_n(rst_n),
    .running(running));

  logic         counter_enable = 1'b0;
  logic         counter_write = 1'b0;
  logic [7:0]   counter_address = '0;
  logic [63:0]  counter_write_data = '0;
  logic [63:0]  counter_read_data;
  logic         queue_enable = 1'b0;
  logic         queue_write = 1'b0;
  logic [7:0]   queue_address = '0;
  logic [127:0] queue_write_data = '0;
  logic [127:0] queue_read_data;

  rha_sram_256x64 u_counter_ram (
    .clk(clk),
    .chip_enable(counter_enable),
    .write_enable(counter_write),
    .address(counter_address),
    .write_data(counter_write_data),
    .read_data(counter_read_data));

  rha_sram_256x128 u_queue_ram (
    .clk(clk),
    .chip_enable(queue_enable),
    .write_enable(queue_write),
    .address(queue_address),
    .write_data(queue_write_data),
    .read_data(queue_read_data));

  // BIT SYNCHRONIZER
  // q shows at each edge what d held two edges before.
  task automatic run_sync();
    logic [7:0] sampled [$];
    $display("test sync");
    repeat (400) begin
      @(negedge clk);
      sync_d = 8'($urandom);
      @(posedge clk);
      sampled.push_back(sync_d);
      #0.1;
      if (sampled.size() > 2) begin
        void'(sampled.pop_front());
        if (sync_q !== sampled[0])
          fail($sformatf("synchronizer gives %h, two edges ago d was %h", sync_q, sampled[0]));
      end
    end
  endtask

  // RESET SYNCHRONIZER
  // rst_n and running as the registers behind them sample them at each edge
  logic sampled_rst_n;
  logic sampled_running;

  task automatic sync_edge();
    @(posedge sync_clk);
    sampled_rst_n = rst_n;
    sampled_running = running;
    #0.1;
  endtask

  task automatic expect_sampled(string step, int edge_number, logic reset_expected, logic running_expected);
    if (sampled_rst_n !== !reset_expected)
      fail($sformatf("%s: rst_n is %b at edge %0d", step, sampled_rst_n, edge_number));
    if (sampled_running !== running_expected)
      fail($sformatf("%s: running is %b at edge %0d", step, sampled_running, edge_number));
  endtask

  // Registers are in reset at every edge from the second after the fall up to
  // the third after the rise, and running is set by the fourth after the rise.
  // With the clock stopped across the reset, both counts start at the first
  // edge after the clock returns.
  task automatic check_edges(string step, int first_reset, int last_reset);
    for (int edge_number = 1; edge_number <= last_reset + 3; edge_number++) begin
      sync_edge();
      expect_sampled(step, edge_number, edge_number >= first_reset && edge_number <= last_reset,
                     edge_number >= last_reset + 2);
    end
  endtask

  task automatic run_reset_sync();
    $display("test reset_sync");
    arst_n = 1'b0;
    repeat (6)
      @(posedge clk);
    #0.25;
    arst_n = 1'b1;
    repeat (8)
      sync_edge();
    expect_sampled("first release", 0, 1'b0, 1'b1);

    // clock running
    for (int round = 0; round < 4; round++) begin
      @(negedge sync_clk);
      #0.2;
      arst_n = 1'b0;
      #0.05;
      if (running !== 1'b0)
        fail("running did not clear at once");
      sync_edge();
      expect_sampled("fall", 1, 1'b0, 1'b0);
      for (int edge_number = 2; edge_number <= 2 + round; edge_number++) begin
        sync_edge();
        expect_sampled("fall", edge_number, 1'b1, 1'b0);
      end
      @(negedge sync_clk);
      #0.2;
      arst_n = 1'b1;
      check_edges("rise", 1, 3);
    end

    // clock stopped across the whole reset
    for (int round = 0; round < 3; round++) begin
      repeat (3)
        sync_edge();
      @(negedge sync_clk);
      sync_clk_run = 1'b0;
      #3.2;
      arst_n = 1'b0;
      #0.05;
      if (running !== 1'b0)
        fail("running did not clear at once with the clock stopped");
      #(4 + 3 * round);
      arst_n = 1'b1;
      #5;
      if (running !== 1'b0)
        fail("running set while the clock was stopped");
      @(negedge clk);
      sync_clk_run = 1'b1;
      check_edges("stopped clock", 2, 3);
    end

    // test mode holds the reset released
    test_mode = 1'b1;
    @(negedge sync_clk);
    arst_n = 1'b0;
    repeat (4) begin
      sync_edge();
      if (rst_n !== 1'b1)
        fail("rst_n low in test mode");
    end
    arst_n = 1'b1;
    repeat (6)
      sync_edge();
    test_mode = 1'b0;
  endtask

  // MEMORIES
  // A write stores the whole word, a read leaves it as it was, and nothing
  // changes while the chip enable is low. write_data carries noise whenever
  // it is not written.
  logic [63:0]  counter_image [256];
  logic [127:0] queue_image [256];

  function automatic logic [127:0] noise();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  task automatic memory_cycle(bit enable, bit write, logic [7:0] address, logic [127:0] data);
    @(negedge clk);
    counter_enable = enable;
    counter_write = write;
    counter_address = address;
    counter_write_data = data[63:0];
    queue_enable = enable;
    queue_write = write;
    queue_address = address;
    queue_write_data = data;
    @(posedge clk);
    #0.1;
    if (enable && write) begin
      counter_image[address] = data[63:0];
      queue_image[address] = data;
    end
    if (enable && !write) begin
      if (counter_read_data !== counter_image[address])
        fail($sformatf("counter memory word %0d reads %h, written %h", address, counter_read_data, counter_image[address]));
      if (queue_read_data !== queue_image[address])
        fail($sformatf("queue memory word %0d reads %h, written %h", address, queue_read_data, queue_image[address]));
    end
  endtask

  task automatic read_all();
    for (int address = 0; address < 256; address++)
      memory_cycle(1'b1, 1'b0, 8'(address), noise());
  endtask

  task automatic run_memories();
    $display("test memories");
    for (int address = 0; address < 256; address++)
      memory_cycle(1'b1, 1'b1, 8'(address), noise());
    read_all();
    read_all();
    repeat (300)
      memory_cycle(1'b0, 1'($urandom), 8'($urandom), noise());
    repeat (2000)
      memory_cycle(1'b1, $urandom_range(2) == 0, 8'($urandom), noise());
    read_all();
  endtask

  // MAIN
  initial begin
    run_sync();
    run_reset_sync();
    run_memories();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
